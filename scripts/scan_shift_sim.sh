#!/usr/bin/env bash
# Scan shift simulation on a netlist

set -o pipefail
tool=scan_shift_sim
netlist_source=${1:?usage: scan_shift_sim.sh NETLIST CHAIN_LIST [FOLDER]}
chain_list=${2:?usage: scan_shift_sim.sh NETLIST CHAIN_LIST [FOLDER]}
folder=${3:-build/netsim/scan}
threads=${NETSIM_THREADS:-2}
source tests/netlist/prepare.sh
started=$SECONDS

# Check the inputs
if [[ ! -f $chain_list ]]; then
  echo "$tool: FAIL: chain list $chain_list is missing"
  exit 1
fi
require_files "bench include" tests/netlist/simrx_top_dut.svh
rm -rf "$folder"
mkdir -p "$folder"
prepare_netlist "$netlist_source" "$folder"
prepare_cells "$folder"

# Probe every flop in chain order
python3 tests/netlist/scan_chain_probe.py "$chain_list" "$folder/chain_probe.svh" || {
  echo "$tool: FAIL: chain list $chain_list could not be read"
  exit 1
}

# Build and run the bench
verilate "$folder" scan_shift_tb "$cells" "$netlist" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/netlist/scan_shift_tb.sv
echo "$tool: running on $netlist"
"$folder/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 | tee "$folder/sim.log"
result=$?

# Judge the verdict line
if [[ $result -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$folder/sim.log" || grep -qE '^SCAN SHIFT FAIL|%Error' "$folder/sim.log"; then
  echo "$tool: FAIL after $((SECONDS - started)) s, see $folder/sim.log"
  exit 1
fi
echo "$tool: PASS in $((SECONDS - started)) s"
