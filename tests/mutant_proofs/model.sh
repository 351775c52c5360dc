#!/usr/bin/env bash
# ==============================================================================
# model.sh : RTL and mutant copies prepared for the open-tool proofs
# ==============================================================================

# Arguments: mutant number, result folder. Writes gold.ys and mutant.ys there.
# MUTANT_SOURCE names the folder holding design.json and rtl/ (the
# repository's own if not set), so that a patched release can be proved.
set -euo pipefail

mutant=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${MUTANT_SOURCE:-$here/../..}" && pwd)
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

rm -rf "$out"
mkdir -p "$out"

# Both copies get the clock gates as enables
for side in gold mutant; do
  mkdir -p "$out/$side/rtl"
  cp "$root"/rtl/*.sv "$out/$side/rtl/"
  for edit in "$here"/model.*.sed; do
    target=$(basename "$edit" .sed)
    target=${target#model.}
    [ -f "$root/rtl/$target.sv" ] || continue
    sed -f "$edit" "$root/rtl/$target.sv" > "$out/$side/rtl/$target.sv"
  done
done

# The mutant's own change
edit=$(ls "$here/$mutant".*.sed)
target=$(basename "$edit" .sed)
target=${target#*.}
sed -f "$edit" "$out/mutant/rtl/$target.sv" > "$out/mutant/rtl/$target.sv.new"
mv "$out/mutant/rtl/$target.sv.new" "$out/mutant/rtl/$target.sv"
if cmp -s "$out/gold/rtl/$target.sv" "$out/mutant/rtl/$target.sv"; then
  echo "mutant $mutant changes nothing in $target.sv" >&2
  exit 1
fi

# Each design flat, without the bank ports' assertions, and with the SRAM
# pins as ports
for side in gold mutant; do
  sources=$(for file in $files; do printf '%s ' "$out/$side/$file"; done)
  cat > "$out/$side.ys" <<YOSYS
read_slang --top sfsched $here/cells.sv $sources
hierarchy -top sfsched
proc
flatten
memory
setundef -zero
chformal -remove
expose -evert t:RM_IHPSG13_1P_256x32_c2_bm_bist
expose -evert t:RM_IHPSG13_1P_256x8_c3_bm_bist
rename sfsched $side
YOSYS
done
