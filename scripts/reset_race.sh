#!/usr/bin/env bash
# usage: reset_race.sh FOLDER [--patch FILE] [--quick]
# The reset-race simulation (tests/reset_race/tpp_reset_race_tb.sv) over both kinds of cut access, ten split edges,
# four clk phases and every variant of the registers that pclk clocks; --patch runs it on a patched copy of the RTL,
# --quick on two phases and the first five split edges only. It passes only if every case printed RACE PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
patch=()
phases="0 600 1800 2300"
edges="1 2 3 4 5 6 7 8 9 10"
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=(--patch "$2"); shift 2 ;;
    --quick) phases="0 2300"; edges="1 2 3 4 5"; shift ;;
    *) echo "reset_race: unknown argument $1"; exit 2 ;;
  esac
done
jobs=${RACE_JOBS:-8}
design_json=${RACE_DESIGN:-design.json}
rm -rf "$out"
mkdir -p "$out/cases"

python3 scripts/reset_race.py --design "$design_json" --out "$out" "${patch[@]}" | tee "$out/prepare.log"
design=$(cat "$out/design_path")
python3 scripts/four_state.py --design "$design" --bench tests/reset_race/tpp_reset_race_tb.sv --out "$out" > /dev/null
iverilog -g2012 -Wno-timescale -s tpp_reset_race_tb -o "$out/race.vvp" -c "$out/files.f"

registers=$(sed -n 's/^localparam int REGISTERS = \([0-9]*\);$/\1/p' "$out/race_registers.svh")
variants=$((2 + 2 * registers))
: > "$out/cases.txt"
phase_index=0
for phase in $phases; do
  for op in read write; do
    for edge in $edges; do
      for ((variant = 0; variant < variants; variant++)); do
        echo "$op $edge $phase $variant $(((edge + variant + phase_index) % 4))" >> "$out/cases.txt"
      done
    done
  done
  phase_index=$((phase_index + 1))
done

export out
run_case() {
  local name="$1-$2-$3-$4"
  vvp -n "$out/race.vvp" +op=$1 +edge=$2 +phase=$3 +variant=$4 +release=$5 > "$out/cases/$name.log" 2>&1 || true
  grep -h "^RACE " "$out/cases/$name.log" || echo "RACE FAIL op=$1 edge=$2 phase=$3 variant=$4: no verdict"
}
export -f run_case
xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' _ < "$out/cases.txt" > "$out/results.txt"

cases=$(wc -l < "$out/cases.txt")
passed=$(grep -c "^RACE PASS" "$out/results.txt" || true)
failed=$(grep -c "^RACE FAIL" "$out/results.txt" || true)
grep "^RACE FAIL" "$out/results.txt" | sort | head -n 20 || true
echo "reset race: $cases cases, $passed passed, $failed failed, $registers registers on pclk"
if [ "$passed" -eq "$cases" ] && [ "$failed" -eq 0 ]; then
  echo "RESET RACE PASS"
else
  echo "RESET RACE FAIL"
  exit 1
fi
