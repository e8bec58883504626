#!/usr/bin/env bash
# Long-fade bench runs on the RTL

set -o pipefail
tool=long_fade_sim
folder=${1:?usage: long_fade_sim.sh FOLDER [RTL_FOLDER]}
rtl_folder=${2:-rtl}
tests=(long_fade_one long_fade_all)
source tests/netlist/prepare.sh
source scripts/rtl_bench.sh
started=$SECONDS

# Check the cases, then build
for test in "${tests[@]}"; do
  require_files "case file" "tests/cases/$test/run.txt" "tests/cases/$test/signal.hex" "tests/cases/$test/sent.hex"
done
rm -rf "$folder"
mkdir -p "$folder"
build_rtl_bench simrx_tb

# Start both runs, each stopped after a wall-clock limit in case it hangs. The bench itself stops
# a long-fade run after 35 ms of simulated time.
wall_limit=600
for test in "${tests[@]}"; do
  echo "$tool: running test=$test, log $folder/$test.log"
  (
    begun=$SECONDS
    timeout "$wall_limit" "$folder/obj/bench" +verilator+seed+1 +test="$test" +period_ns=7.1428 \
      >"$folder/$test.log" 2>&1
    echo "$? $((SECONDS - begun))" >"$folder/$test.status"
  ) &
done
wait

# Judge each run by its last line, apart from the simulator's own report
failed=()
for test in "${tests[@]}"; do
  result=1
  seconds=0
  [[ -f $folder/$test.status ]] && read -r result seconds <"$folder/$test.status"
  grep -E '^BENCH' "$folder/$test.log"
  last=$(grep -v '^- ' "$folder/$test.log" | grep -v '^$' | tail -1)
  if [[ $result -eq 124 ]]; then
    echo "$tool: $test FAIL: stopped after $seconds s of wall time"
    failed+=("$test")
  elif [[ $result -ne 0 || $last != "BENCH PASS" ]] || grep -q '^BENCH FAIL' "$folder/$test.log"; then
    echo "$tool: $test FAIL in $seconds s (exit $result, last line: $last)"
    failed+=("$test")
  else
    echo "$tool: $test PASS in $seconds s"
  fi
done

# Give one verdict
if [[ ${#failed[@]} -ne 0 ]]; then
  echo "$tool: FAIL (${failed[*]}) after $((SECONDS - started)) s"
  exit 1
fi
echo "$tool: PASS in $((SECONDS - started)) s"
