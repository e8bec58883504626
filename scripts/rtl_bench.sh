# Build of the testbench on the RTL outside the sign-off command, shared by the RTL bench scripts.
# The caller sets tool, folder and rtl_folder, and sources tests/netlist/prepare.sh first.

threads=4
models=("$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cells=tests/latency/kit_cell_models.sv
bench=(tb/simrx_adc_source.sv tb/simrx_ring_host.sv tb/simrx_soft_monitor.sv tb/simrx_tb.sv)

# Build the bench with the sign-off bench's options: build_rtl_bench TOP [EXTRA_FILE...]
build_rtl_bench() {
  local top=$1
  shift
  local rtl=("$rtl_folder/simrx_pkg.sv" $(ls "$rtl_folder"/*.sv | grep -v '/simrx_pkg.sv$'))
  local begun=$SECONDS
  require_files "SRAM model" "${models[@]}"
  require_files "cell models" "$cells"
  require_files "RTL file" "${rtl[@]}"
  require_files "bench file" "${bench[@]}" "$@"
  echo "$tool: building top $top on ${#rtl[@]} files of $rtl_folder in $folder/obj"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" --cc --main --exe --prefix Vbench \
    --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups "$threads" \
    --output-split-cfuncs 1000 -Itb -I"$rtl_folder" -I. "${models[@]}" "$cells" "${rtl[@]}" "${bench[@]}" "$@" \
    >"$folder/build.log" 2>&1
  local verilated=$?

  # Compile the bench's main process without optimization, as the sign-off bench build does. It is
  # one coroutine of about 20 MB that cannot be split, takes over ten minutes at -O1 and little of
  # the run time.
  local file
  local class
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
  echo "$tool: built in $((SECONDS - begun)) s"
}
