# Removal repair in scan shift on the repaired database
# In shift the test clock muxes put the ring and ADC reset synchronizers on core_clk, so rst_n meets them after
# the register tree's latency, a removal check that the functional repair does not see. A session of its own reads
# the shift constraints alone.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set_thread_count $threads
load_corner_stage eco
set_layer_resistances
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $backend_dont_use]
set folder [stage_dir eco]

read_corner_spef [file join $folder eco.spef]
set extracted 1
read_built_sdc shift
report_corner_slack eco "shift, routed"

set before [cell_places]
global_route -start_incremental
set added $endpoint_hold_cells
foreach corner {fast slow} {
  repair_endpoint_hold $shift_removal_margin_ns "eco_shift, reset at $corner" [list -corner $corner \
    -from [get_ports rst_n] -to [get_clocks core_clk]] $shift_removal_cells
}
if {$endpoint_hold_cells == $added} {
  global_route -end_incremental
  puts "shift removal needs no repair, the database stays as it is"
  return
}

route_eco_edits $before $folder
save_stage eco

# Extract the repaired wires and report in shift
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/eco.spef
read_corner_spef $folder/eco.spef
report_corner_slack eco "shift, extracted"
