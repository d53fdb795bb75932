#!/usr/bin/env bash
# usage: scripts/four_state_reset.sh [FILE.sv ...]
# a file given as an argument replaces the RTL file of the same name
set -u -o pipefail

cd "$(dirname "$0")/.."
work=build/scripts/four_state
mkdir -p "$work"

fail() {
  echo "FOUR-STATE FAIL: $1"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
# Icarus 12 rejects the crossbar's ports that are assigned for the north quadrants and registered for the south
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found: $(iverilog -V 2>&1 | head -1)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# design files in their stated order
list=$(python3 -c 'import json; print("\n".join(json.load(open("designs/mazaruni_rte.json"))["files"]))') \
  || fail "cannot read the file list of designs/mazaruni_rte.json"
mapfile -t rtl <<< "$list"
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement not found"
  name=$(basename "$replacement")
  found=0
  for i in "${!rtl[@]}"; do
    if [ "${rtl[$i]}" = "rtl/$name" ]; then
      rtl[$i]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$name is not an RTL file of the design"
  echo "rtl/$name replaced by $replacement"
done

# FUNCTIONAL selects the zero-delay branch of the SRAM models
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  "${rtl[@]}" \
  tests/four_state/four_state_tb.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  > "$work/build.log" 2>&1
status=$?
# sorry notes on the cell library's specify paths and on always_comb sensitivity stay in the log only
grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes" "$work/build.log"
[ $status -eq 0 ] || fail "build failed, see $work/build.log"

timeout 120 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -qx "FOUR-STATE FAIL" "$work/run.log" && exit 1
grep -qx "FOUR-STATE PASS" "$work/run.log" || fail "no verdict in $work/run.log"
exit 0
