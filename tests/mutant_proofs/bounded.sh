#!/usr/bin/env bash
# ==============================================================================
# bounded.sh : bounded equivalence of the RTL and one mutant
# ==============================================================================

# Arguments: mutant number, frames (core_clk cycles), folder for the results,
# time limit of the search in seconds
set -uo pipefail

mutant=$1
frames=$2
out=$(realpath -m "$3")
seconds=${4:-3600}
here=$(cd "$(dirname "$0")" && pwd)
"$here/model.sh" "$mutant" "$out" || exit 3

# Miter, reset sequence and one clock
"$here/miter.sh" "$out/gold.ys" "$out/mutant.ys" "$out/proof.aig" "$out/proof.log" || exit 3

# Merge the equal registers of both designs, then search every frame
yosys-abc -c "read_aiger $out/proof.aig; print_stats; &get; &scl; &lcorr; &scorr; &put; print_stats; bmc3 -F $frames -T $seconds -v" \
  > "$out/bmc.log" 2>&1 || exit 3
grep -E 'i/o =|asserted|No output|Reached' "$out/bmc.log"

if grep -q 'was asserted in frame' "$out/bmc.log"; then
  echo "BOUNDED DIFFERENCE mutant $mutant: $(grep -o 'asserted in frame [0-9]*' "$out/bmc.log")"
  exit 1
elif grep -q "No output asserted in $frames frames" "$out/bmc.log"; then
  echo "BOUNDED EQUAL mutant $mutant: $frames frames"
  exit 0
fi
echo "BOUNDED UNDECIDED mutant $mutant: $(tail -1 "$out/bmc.log")"
exit 2
