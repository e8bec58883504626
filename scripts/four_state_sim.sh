#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus

set -o pipefail
tool=four_state_sim
folder=${1:-build/netsim/four_state}
rtl_folder=${2:-rtl}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
started=$SECONDS

# Collect the RTL with the package first, then the kit SRAM models
rtl=("$rtl_folder/simrx_pkg.sv" $(ls "$rtl_folder"/*.sv | grep -v '/simrx_pkg.sv$'))
models=("$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${rtl[@]}" "${models[@]}" tests/netlist/four_state_tb.sv tests/netlist/simrx_top_dut.svh; do
  if [[ ! -f $file ]]; then
    echo "$tool: FAIL: $file is missing"
    exit 1
  fi
done
rm -rf "$folder"
mkdir -p "$folder"

# Model the pads and kit cells from Liberty
python3 tests/netlist/cell_models.py "$folder/cells.sv" || {
  echo "$tool: FAIL: no cell models"
  exit 1
}

# Compile with the assertions parsed but not elaborated
echo "$tool: compiling ${#rtl[@]} RTL files with iverilog $(iverilog -V 2>&1 | head -1 | cut -d' ' -f4)"
iverilog -g2012 -gno-assertions -DFUNCTIONAL -Itests/netlist -s four_state_tb -o "$folder/sim.vvp" \
  "$folder/cells.sv" "${models[@]}" "${rtl[@]}" tests/netlist/four_state_tb.sv >"$folder/compile.log" 2>&1
result=$?
if [[ $result -ne 0 ]]; then
  echo "$tool: FAIL: iverilog cannot read the RTL, so the check cannot run"
  grep -E ': error:' "$folder/compile.log" | head -40
  echo "$tool: $(grep -c ': error:' "$folder/compile.log") errors in $folder/compile.log"
  exit 1
fi

# Run and judge the last line
echo "$tool: running"
vvp -n "$folder/sim.vvp" | tee "$folder/sim.log"
if ! grep -v '^\S*\.sv:[0-9]*: \$finish' "$folder/sim.log" | tail -1 | grep -q '^FOUR STATE PASS'; then
  echo "$tool: FAIL after $((SECONDS - started)) s, see $folder/sim.log"
  exit 1
fi
echo "$tool: PASS in $((SECONDS - started)) s"
