# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set block [open_stage route_global -corners 1 -layers $route_signal_layers]
set folder [stage_dir route_detail]

# Route on the global guides
# The routing layers set above keep signals under the TopMetal grid.
set route_arguments [list -verbose 1 -output_drc $folder/drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_arguments

# Repair the antennas the final wires leave, and route the changes
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_arguments
}
route_broken_trunks $route_arguments
check_antennas -report_file $folder/antennas.txt
global_connect
require_supplies

# Report the routed figures
set channel [open $folder/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "router markers: $markers"
report_design_area
save_stage route_detail

# Extract the routed wires for the ECO and report
extract_stage route_detail
read_built_sdc func
skip_generated_clock_hold
report_corner_slack route_detail "extracted"
