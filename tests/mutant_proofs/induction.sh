#!/usr/bin/env bash
# ==============================================================================
# induction.sh : unbounded equivalence of the RTL and one mutant by induction
# ==============================================================================

# Arguments: mutant number, folder for the results, frames of the base case
# (8 if not given). Registers and wires of the two designs are paired by name.
# Every register and port must agree over the first frames from reset (base),
# and the pairs must stay equal once they have been equal for four cycles
# (step). The base must cover the four cycles of the step.
set -uo pipefail

mutant=$1
out=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
base_frames=${3:-8}
"$here/model.sh" "$mutant" "$out" || exit 3

sed -e 's/miter u_miter/equiv u_miter/' -e 's/\.in_/./' "$here/proof_top.sv" > "$out/proof_top_equiv.sv"

# Pairs by name, inside the reset sequence
cat > "$out/pairs.ys" <<YOSYS
script $out/gold.ys
design -stash gold_design
script $out/mutant.ys
design -copy-from gold_design -as gold gold
equiv_make gold mutant equiv
read_verilog -sv $out/proof_top_equiv.sv
hierarchy -top proof_top
proc
flatten
async2sync
setundef -init -zero
YOSYS

# Base: no register and no port differs in the first frames
for side in gold mutant; do
  sed "s/^rename /expose -dff\nrename /" "$out/$side.ys" > "$out/${side}_registers.ys"
done
"$here/miter.sh" "$out/gold_registers.ys" "$out/mutant_registers.ys" "$out/base.aig" "$out/base.log" || exit 3
yosys-abc -c "read_aiger $out/base.aig; print_stats; bmc3 -F $base_frames" > "$out/base_bmc.log" 2>&1 || exit 3
grep -E 'asserted|No output' "$out/base_bmc.log"
if grep -q 'was asserted in frame' "$out/base_bmc.log"; then
  echo "INDUCTION DIFFERENCE mutant $mutant: a register or port differs $(grep -o 'in frame [0-9]*' "$out/base_bmc.log")"
  exit 1
elif ! grep -q "No output asserted in $base_frames frames" "$out/base_bmc.log"; then
  echo "INDUCTION UNDECIDED mutant $mutant: base not finished"
  exit 2
fi

# Step
cat > "$out/step.ys" <<YOSYS
script $out/pairs.ys
equiv_simple
equiv_induct -seq 4
equiv_status
YOSYS
yosys -q -l "$out/step.log" -s "$out/step.ys" > /dev/null || exit 3
grep -A2 'Found [0-9]* \$equiv cells in proof_top' "$out/step.log" | tail -2
if grep -q 'Equivalence successfully proven' "$out/step.log"; then
  echo "INDUCTION EQUAL mutant $mutant: base $base_frames frames and step proven"
  exit 0
fi
echo "INDUCTION UNDECIDED mutant $mutant: $(grep -c 'Unproven \$equiv' "$out/step.log") pairs unproven in the step"
grep 'Unproven \$equiv' "$out/step.log" | head -10
exit 2
