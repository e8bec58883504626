#!/usr/bin/env bash
# Memory BIST simulation on a netlist, with the kit SRAM models and with a faulty one

set -o pipefail
tool=bist_sim
netlist_source=${1:?usage: bist_sim.sh NETLIST [FOLDER]}
folder=${2:-build/netsim/bist}
threads=${NETSIM_THREADS:-2}
fault_model=tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist_last_read_fault.v
source tests/netlist/prepare.sh
started=$SECONDS

# Check the inputs
require_files "SRAM model" "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$fault_model"
require_files "bench include" tests/netlist/simrx_top_dut.svh
rm -rf "$folder"
mkdir -p "$folder"
prepare_netlist "$netlist_source" "$folder"
prepare_cells "$folder"

# Count the SRAMs under test
small_count=$(grep -c '^ *RM_IHPSG13_1P_256x32_c2_bm_bist ' "$netlist")
large_count=$(grep -c '^ *RM_IHPSG13_1P_256x64_c2_bm_bist ' "$netlist")
echo "$tool: $small_count 256x32 and $large_count 256x64 SRAMs in $netlist"
if [[ $small_count -eq 0 || $large_count -eq 0 ]]; then
  echo "$tool: FAIL: the netlist lacks an SRAM type"
  exit 1
fi

# Run the march once with each 256x32 model
failed=0
for run in kit fault; do
  mkdir -p "$folder/$run"
  if [[ $run == kit ]]; then
    small_model=$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    plusargs=()
  else
    small_model=$fault_model
    plusargs=(+expect_fail)
  fi
  verilate "$folder/$run" bist_tb "$cells" "$netlist" "$small_model" \
    "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/netlist/bist_tb.sv
  echo "$tool: running the $run run on $netlist with $(basename "$small_model")"
  "$folder/$run/obj/sim" +verilator+rand+reset+2 +verilator+seed+11 "${plusargs[@]}" | tee "$folder/$run/sim.log"
  result=$?
  if [[ $result -ne 0 ]] || ! grep -q '^BIST PASS' "$folder/$run/sim.log" || grep -qE '^BIST FAIL|%Error' "$folder/$run/sim.log"; then
    echo "$tool: $run run FAIL, see $folder/$run/sim.log"
    failed=1
  fi
  if [[ $run == fault ]] && ! grep -q '^sram fault:' "$folder/$run/sim.log"; then
    echo "$tool: fault run FAIL: the faulty model never returned its wrong bit"
    failed=1
  fi
done

# Judge both runs
if [[ $failed -ne 0 ]]; then
  echo "$tool: FAIL after $((SECONDS - started)) s"
  exit 1
fi
echo "$tool: PASS in $((SECONDS - started)) s"
