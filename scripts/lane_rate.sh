#!/usr/bin/env bash
# usage: scripts/lane_rate.sh [PERMILLE[:SEED[:SHOT_CYCLES]] ...]
# each lane offers a hit in PERMILLE of its clk_tdc cycles and never waits;
# every run given must lose no word over 10,000,000 lane words; a run's SEED
# and SHOT_CYCLES default to LANE_RATE_SEED and LANE_RATE_SHOT_CYCLES;
# LANE_RATE_SPREAD=N ends lane L's sub-frames round(N * L / 7) clk_tdc cycles after lane 0's;
# LANE_RATE_SHOT_CYCLES=N makes every lane offer a shot end every N clk_tdc cycles of its sub-frame
set -u -o pipefail

cd "$(dirname "$0")/.."
work=${LANE_RATE_WORK:-build/scripts/lane_rate}
mkdir -p "$work"
words=${LANE_RATE_WORDS:-1250000}
seed=${LANE_RATE_SEED:-1}
[[ $seed =~ ^[0-9]+$ ]] || { echo "LANE RATE FAIL: LANE_RATE_SEED $seed is not a seed"; exit 1; }
spread=${LANE_RATE_SPREAD:-0}
shots=${LANE_RATE_SHOT_CYCLES:-0}
jobs=${LANE_RATE_JOBS:-4}
rates=("$@")
[ ${#rates[@]} -gt 0 ] || rates=(750 800)

fail() {
  echo "LANE RATE FAIL: $1"
  exit 1
}

[[ $spread =~ ^[0-9]+$ ]] || fail "LANE_RATE_SPREAD $spread is not a number of clk_tdc cycles"
[[ $shots =~ ^[0-9]+$ ]] || fail "LANE_RATE_SHOT_CYCLES $shots is not a number of clk_tdc cycles"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "LANE_RATE_JOBS $jobs is not a thread count"

command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

list=$(python3 -c 'import json; print("\n".join(json.load(open("designs/mazaruni_rte.json"))["files"]))') \
  || fail "cannot read the file list of designs/mazaruni_rte.json"
mapfile -t rtl <<< "$list"

# FUNCTIONAL selects the zero-delay branch of the SRAM models
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --top-module lane_rate_tb --Mdir "$work/obj" -o lane_rate \
  "${rtl[@]}" \
  tests/lane_rate/lane_rate_tb.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"

failed=0
for run in "${rates[@]}"; do
  [[ $run =~ ^[0-9]+(:[0-9]+(:[0-9]+)?)?$ ]] || fail "run $run is not PERMILLE[:SEED[:SHOT_CYCLES]]"
  IFS=: read -r rate run_seed run_shots <<< "$run"
  run_seed=${run_seed:-$seed}
  run_shots=${run_shots:-$shots}
  [ "$rate" -le 1000 ] || fail "rate $rate is not a number of words per thousand clk_tdc cycles"
  log=$work/rate_${rate}_seed${run_seed}_shots${run_shots}.log
  timeout 1800 "$work/obj/lane_rate" +permille="$rate" +words="$words" +seed="$run_seed" +end_spread="$spread" \
    +shot_cycles="$run_shots" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "run $run ended with status $status, see $log"
  dropped=$(sed -n 's/^FIGURE lane_rate_words_dropped \([0-9]*\)$/\1/p' "$log")
  rate_figure=$(sed -n 's/^FIGURE lane_rate_events_per_cycle \([0-9.]*\)$/\1/p' "$log")
  [ -n "$dropped" ] && [ -n "$rate_figure" ] || fail "no figures in $log"
  grep -h "^offered" "$log"
  echo "rate $rate per mille, seed $run_seed, shot ends every $run_shots clk_tdc cycles (0: none):" \
    "$rate_figure events per core cycle, $dropped words dropped"
  [ "$dropped" -eq 0 ] || failed=1
done
[ $failed -eq 0 ] || fail "words dropped, see $work"
echo "LANE RATE PASS"
