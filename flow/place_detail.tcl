# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
set block [open_stage place_global -layers $signal_layers -dont_use $dont_use]
read_mode_sdc func

# Free the test controls, so that repair also buffers scan_en and test_mode for the test modes
unset_case_analysis [get_ports {test_mode scan_en bist_en}]

# Repair slew, capacitance and fanout on the placed nets
# The pads' outside pins face the 10 pF board load, which the resizer cannot help, so they are left to their tables.
estimate_parasitics -placement
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_pad_*] -filter "name == pad"]]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup at the slow corner in functional mode
# The clocks are still ideal here, so the repair works on the logic paths alone.
set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the area
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place_detail
