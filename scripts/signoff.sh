#!/usr/bin/env bash
# make signoff: the flow to GDS, the project's own checks and the sign-off run, each step logged
set -u
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-8}
# the router's result follows its thread count, so both are pinned: the flow and the repair round run at 12
flow_cores=${FLOW_CORES:-12}
eco_cores=${ECO_CORES:-12}
mkdir -p build/signoff-steps

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/signoff-steps/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 6 "build/signoff-steps/$name.log"
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "build/signoff-steps/$name.log"
    echo "--- $name FAILED"
  fi
}

# sign-off reads the design with the copy of the locked bench that adds the saturation and reset-pulse tests
step bench-sources make --no-print-directory bench-sources
step flow make --no-print-directory finish NUM_CORES="$flow_cores"
step eco make --no-print-directory eco NUM_CORES="$eco_cores"
step eco2 make --no-print-directory eco2 NUM_CORES="$eco_cores"
step eco3 make --no-print-directory eco3 NUM_CORES="$eco_cores"
step eco4 make --no-print-directory eco4 NUM_CORES="$eco_cores"
# the sign-off run judges the last repaired database that was built, and says which
variant=base
for round in eco eco2 eco3 eco4; do
  [ -f build/flow/results/ihp-sg13g2/tpp/$round/6_final.gds ] && variant=$round
done
echo "sign-off run on the $variant database"

# The views come first, because the sign-off run holds the abstract and the pin order to the committed ones.
# Their timing models need the sign-off extraction, taken here by a run of the parasitics check alone.
step views-parasitics signoff run signoff/tpp.toml --only parasitics -D variant=$variant -j "$jobs" \
  --out build/signoff/views-input
step views make --no-print-directory views VIEWS_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb \
  VIEWS_GDS=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.gds VIEWS_SPEF_DIR=build/signoff/views-input/parasitics
step views-selftest make --no-print-directory views-selftest VIEWS_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb
step signoff signoff run signoff/tpp.toml -D variant=$variant -j "$jobs" --out build/signoff/tpp
step power-breakdown make --no-print-directory power-breakdown POWER_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb
step floorplan-targets make --no-print-directory check-floorplan TPP_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb
step power-sources make --no-print-directory power-sources
step clock-report make --no-print-directory clock-report
step clock-report-final make --no-print-directory clock-report-final NUM_CORES="$jobs" \
  CLOCK_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb
step answer-reach make --no-print-directory answer-reach \
  ANSWER_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb
step scan-shift make --no-print-directory scan-sim SCAN_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb
step scan-shift-selftest make --no-print-directory scan-sim-selftest SCAN_ODB=build/flow/results/ihp-sg13g2/tpp/$variant/6_final.odb
step four-state make --no-print-directory four-state
step four-state-selftest make --no-print-directory four-state-selftest
step reset-race make --no-print-directory reset-race NUM_CORES="$jobs"
step reset-race-selftest make --no-print-directory reset-race-selftest NUM_CORES="$jobs"
step apb-timing make --no-print-directory apb-timing NUM_CORES="$jobs"
step apb-timing-selftest make --no-print-directory apb-timing-selftest NUM_CORES="$jobs"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
grep -h "^SIGNOFF" build/signoff-steps/signoff.log || echo "signoff: no sign-off verdict"
[ "$failed" -eq 0 ]
