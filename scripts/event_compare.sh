#!/usr/bin/env bash
# Loop engine events of the RTL against the reference model, on the cases that the bench plays first
# in test=workload, test=ppm and test=subset

set -o pipefail
tool=event_compare
folder=${1:?usage: event_compare.sh FOLDER [RTL_FOLDER]}
rtl_folder=${2:-rtl}
tests=(workload ppm subset)
source tests/netlist/prepare.sh
source scripts/rtl_bench.sh
started=$SECONDS

rm -rf "$folder"
mkdir -p "$folder"
build_rtl_bench simrx_event_tb tests/events/simrx_event_tb.sv

# Run the three bench tests side by side, each with its event log
wall_limit=300
for test in "${tests[@]}"; do
  (
    timeout "$wall_limit" "$folder/obj/bench" +verilator+seed+1 +test="$test" +period_ns=7.1428 \
      +event_log="$folder/$test.events" >"$folder/$test.log" 2>&1
    echo "$?" >"$folder/$test.status"
  ) &
done
wait

# Compare the first case of each run with the model; a failed bench run fails too
failed=()
for test in "${tests[@]}"; do
  result=1
  [[ -f $folder/$test.status ]] && read -r result <"$folder/$test.status"
  last=$(grep -v '^- ' "$folder/$test.log" | grep -v '^$' | tail -1)
  if [[ $result -ne 0 || $last != "BENCH PASS" ]]; then
    echo "$tool: test=$test FAIL (exit $result, last line: $last)"
    failed+=("$test")
    continue
  fi
  python3 tests/compare_events.py "$test" "$folder/$test.events" | tee "$folder/$test.compare" | grep -E '^(COMPARE|mismatch)'
  [[ ${PIPESTATUS[0]} -eq 0 ]] || failed+=("$test")
done

if [[ ${#failed[@]} -ne 0 ]]; then
  echo "$tool: FAIL (${failed[*]}) after $((SECONDS - started)) s"
  exit 1
fi
echo "$tool: PASS in $((SECONDS - started)) s"
