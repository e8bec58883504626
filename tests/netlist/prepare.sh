# Gate-level inputs shared by the netlist simulations

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Stop unless every named file exists, naming the kind of file that is missing
require_files() {
  local what=$1
  shift
  local file
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      echo "$tool: FAIL: $what $file is missing"
      exit 1
    fi
  done
}

# Take a Verilog netlist as it is, or write one from a flow database
prepare_netlist() {
  local source=$1
  local folder=$2
  require_files netlist "$source"
  case $source in
    *.v)
      netlist=$source
      ;;
    *.odb)
      netlist=$folder/netlist.v
      echo "$tool: writing $netlist from $source"
      NETSIM_DB=$source NETSIM_NETLIST=$netlist openroad -no_init -exit -threads 1 \
        tests/netlist/write_netlist.tcl >"$folder/write_netlist.log" 2>&1 || {
        echo "$tool: FAIL: openroad could not write the netlist, see $folder/write_netlist.log"
        exit 1
      }
      ;;
    *)
      echo "$tool: FAIL: $source is neither a Verilog netlist nor a database"
      exit 1
      ;;
  esac
  grep -q '^module simrx_top' "$netlist" || {
    echo "$tool: FAIL: $netlist holds no module simrx_top"
    exit 1
  }
}

# Generate cell models from the kit Liberty
prepare_cells() {
  local folder=$1
  cells=$folder/cells.sv
  python3 tests/netlist/cell_models.py "$cells" "$netlist" || {
    echo "$tool: FAIL: no cell models"
    exit 1
  }
}

# Build one Verilator model, parsing .v files as Verilog-2005 because the netlist has a port named soft
# The C++ is compiled without optimization, which halves the build of a full netlist.
verilate() {
  local folder=$1
  local top=$2
  shift 2
  echo "$tool: building $top in $folder/obj"
  verilator --binary --timing -j "$threads" --build-jobs "$threads" -O1 --top-module "$top" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT +1364-2005ext+v \
    --x-assign unique --x-initial unique -DFUNCTIONAL -I"$folder" -Itests/netlist \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$folder/obj" -o sim "$@" >"$folder/build.log" 2>&1 || {
    echo "$tool: FAIL: verilator could not build $top, see $folder/build.log"
    tail -5 "$folder/build.log"
    exit 1
  }
}
