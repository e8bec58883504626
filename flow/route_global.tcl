# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set block [open_stage shift_hold -corners 1 -layers $route_signal_layers -dont_use $backend_dont_use]
read_built_sdc func
skip_generated_clock_hold
set folder [stage_dir route_global]

# Reserve tracks by layer
# Metal2 carries the pin escapes of every row, so it keeps the most room back.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the SRAM inputs, then legalize the diodes
add_macro_diodes $antenna_diode $macro_halo_um
detailed_placement
check_placement -verbose
global_connect
require_supplies

# Route every net
pin_access
global_route -congestion_report_file $folder/congestion.rpt -verbose

# Time the routed estimate
estimate_parasitics -global_routing
report_corner_slack route_global "routed"

# Repair what the routed wires broke, then route the changed nets again
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin_ns -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $folder/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack route_global "repaired"

# Protect long nets from antenna charge
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $folder/antennas.txt
global_connect
require_supplies

# Report the worst paths at each corner
estimate_parasitics -global_routing
report_corner_slack route_global "final"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $folder/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 1 -digits 3 > $folder/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
report_design_area

save_stage route_global
