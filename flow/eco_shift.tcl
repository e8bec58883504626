# Hold repair in scan shift on the repaired database
# The routed wires move scan_en and the chain links from what the shift stage repaired before routing. A session of
# its own reads the shift constraints alone, because one session holds one mode's constraints.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set block [open_stage eco -corners 1 -layers $route_signal_layers -dont_use $backend_dont_use]
set folder [stage_dir eco]

read_corner_spef [file join $folder eco.spef]
set extracted 1
read_built_sdc shift
report_corner_slack eco "shift, routed"

set before [cell_places]
global_route -start_incremental

# Buffer the drivers that pass their capacitance limit in shift, delay cells included
# The scan enable is constant in functional mode, so the functional ECO never sees its load, and the shift hold
# repair puts delay cells on its trunk. A buffer after such a cell takes its load. Only capacitance misses are
# taken, since a functional net's slow driver is the functional ECO's, and the hold repair below follows, because
# a buffer after a delay cell shortens the path that the cell was placed on.
set drivers [limit_drivers eco_shift capacitance]
puts "drivers over their capacitance limit in shift: [dict size $drivers],\
  [strengthen_drivers $drivers buffer]"

# Delay the data right ahead of each scan endpoint that misses hold in shift, fast corner first
# Only paths from the scan ports and into the scan data pins are repaired. Neither is timed in functional mode,
# where scan_en holds every scan multiplexer, so the new cells cannot touch a functional path.
set added $endpoint_hold_cells
foreach corner {fast slow} {
  repair_endpoint_hold $hold_margin_ns "eco_shift, scan ports at $corner" [list -corner $corner \
    -from [get_ports {scan_en scan_in[*]}]]
  repair_endpoint_hold $hold_margin_ns "eco_shift, scan data at $corner" [list -corner $corner \
    -to [get_pins */SCD]]
}
if {$endpoint_hold_cells == $added && ![dict size $drivers]} {
  global_route -end_incremental
  puts "shift needs no repair, the database stays as it is"
  exit
}

route_eco_edits $before $folder
save_stage eco

# Extract the repaired wires and report in shift
extract_stage eco
report_corner_slack eco "shift, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical_shift.txt
