#!/usr/bin/env bash
# ==============================================================================
# miter.sh : RTL and mutant as one AIGER under the reset sequence
# ==============================================================================

# Arguments: script of the original, script of the mutant, AIGER to write,
# log. The miter asserts that every output of the two designs agrees.
set -uo pipefail

gold=$1
mutant=$2
aiger=$3
log=$4
here=$(cd "$(dirname "$0")" && pwd)
script="${aiger%.aig}.ys"

cat > "$script" <<YOSYS
script $gold
design -stash gold_design
script $mutant
design -copy-from gold_design -as gold gold
miter -equiv -flatten -make_assert gold mutant miter
hierarchy -top miter
read_verilog -formal -sv $here/proof_top.sv
hierarchy -top proof_top
proc
flatten
setundef -undriven -anyseq
opt_clean
async2sync
setundef -init -zero
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
stat
write_aiger -zinit $aiger
YOSYS
yosys -q -l "$log" -s "$script" > /dev/null
