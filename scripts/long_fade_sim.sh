#!/usr/bin/env bash
# Long-fade bench runs on the RTL

set -o pipefail
tool=long_fade_sim
folder=${1:?usage: long_fade_sim.sh FOLDER [RTL_FOLDER]}
rtl_folder=${2:-rtl}
threads=4
tests=(long_fade_one long_fade_all)
source tests/netlist/prepare.sh
started=$SECONDS

# Check the inputs
models=("$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cells=tests/latency/kit_cell_models.sv
rtl=("$rtl_folder/simrx_pkg.sv" $(ls "$rtl_folder"/*.sv | grep -v '/simrx_pkg.sv$'))
bench=(tb/simrx_adc_source.sv tb/simrx_ring_host.sv tb/simrx_soft_monitor.sv tb/simrx_tb.sv)
require_files "SRAM model" "${models[@]}"
require_files "cell models" "$cells"
require_files "RTL file" "${rtl[@]}"
require_files "bench file" "${bench[@]}"
for test in "${tests[@]}"; do
  require_files "case file" "tests/cases/$test/run.txt" "tests/cases/$test/signal.hex" "tests/cases/$test/sent.hex"
done
rm -rf "$folder"
mkdir -p "$folder"

# Build the bench with the sign-off bench's options
echo "$tool: building the bench on ${#rtl[@]} files of $rtl_folder in $folder/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" --cc --main --exe --prefix Vbench \
  --top-module simrx_tb -o bench --x-initial unique --x-assign unique --output-groups "$threads" \
  --output-split-cfuncs 1000 -Itb -I"$rtl_folder" -I. "${models[@]}" "$cells" "${rtl[@]}" "${bench[@]}" \
  >"$folder/build.log" 2>&1
verilated=$?

# Compile the bench's main process without optimization, as the sign-off bench build does. It is
# one coroutine of about 20 MB that cannot be split, takes over ten minutes at -O1 and little of
# the run time.
for file in $(find "$folder/obj" -name 'Vbench___024root__[0-9]*.cpp' -size +5M 2>/dev/null); do
  class=$(basename "$file" .cpp)
  sed -i "/^  $class \\\\\$/d" "$folder/obj/Vbench_classes.mk"
  echo "VM_CLASSES_SLOW += $class" >>"$folder/obj/Vbench_classes.mk"
  echo "$tool: compiling $class without optimization"
done
[[ $verilated -eq 0 ]] &&
  make -s -C "$folder/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >>"$folder/build.log" 2>&1
if [[ $? -ne 0 || ! -x $folder/obj/bench ]]; then
  echo "$tool: FAIL: the bench does not build, see $folder/build.log"
  tail -5 "$folder/build.log"
  exit 1
fi
echo "$tool: built in $((SECONDS - started)) s"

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
