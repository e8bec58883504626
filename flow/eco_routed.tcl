# Repair on the ECO's routed wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set block [open_stage eco -corners 1 -layers $route_signal_layers -dont_use $backend_dont_use]
set folder [stage_dir eco]

# Judge the last extraction of the routed database
# The ECO repairs on the wires of detailed routing and then routes every changed net again, which moved slack by
# up to 0.19 ns and left clock loads slower than they were judged. This session repairs what the new wires miss and
# routes its own edits. It runs twice, because a database cannot be routed again in the session that extracted it
# (DRT-1010).
read_corner_spef [file join $folder eco.spef]
set extracted 1
read_built_sdc func
skip_generated_clock_hold
report_corner_slack eco "again, routed"

# Report the worst clock pin load
proc report_worst_clock_load {label} {
  set worst 0.0
  set driver none
  dict for {inst slew} [slow_clock_drivers 0.0 sinks] {
    if {$slew > $worst} {
      set worst $slew
      set driver [$inst getName]
    }
  }
  puts [format "%s: worst clock pin slew at the slow corner %.3f ns, behind %s" $label $worst $driver]
}
report_worst_clock_load "routed"

# Repair clock pin slew, the drivers of slew misses, setup and hold
# Setup is repaired by sizing alone, which keeps every extracted wire. In trials a rebuffering move stopped with
# RSZ-0074 on a net whose global route the last pass had left incomplete, and a buffer removal crashed the tool.
set before [cell_places]
global_route -start_incremental
repair_clock_slew $eco_clock_slew_target_ns sinks
puts "strengthened drivers of slew misses: [strengthen_drivers [limit_drivers eco_routed slew]]"
delay_split_data $before eco_routed
repair_timing -setup -setup_margin $eco_setup_margin_ns -skip_pin_swap -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin_ns -verbose
repair_divided_hold $divided_hold_margin_ns eco_routed
if {[cell_places] eq $before} {
  global_route -end_incremental
  puts "nothing to repair on the routed wires, the database stays as it is"
  exit
}

# Route the edits, then extract and report
route_eco_edits $before $folder
save_stage eco
extract_stage eco
report_corner_slack eco "again, extracted"
report_worst_clock_load "extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical_again.txt
