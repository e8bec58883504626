# Routed repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set block [open_stage route_detail -corners 1 -layers $route_signal_layers -dont_use $backend_dont_use]
set folder [stage_dir eco]
# The taper segments that stay at the router's width are found again in this first session
file delete -force [file join $folder taper_kept.txt]

# Read the routed wires' parasitics
# They were extracted at the end of detailed routing, because extract_parasitics rewrites the router's wires in a
# form that a later detailed_route cannot read back (DRT-1010).
read_corner_spef [file join $build_root route_detail route_detail.spef]
set extracted 1
read_built_sdc func

# Record every cell's master and place, to find what the repair touches
set before [cell_places]

# Repair fanout, slew, setup and hold on the extracted wires
# Setup is repaired with a margin, because routing the changed nets again cost up to 0.13 ns.
global_route -start_incremental
split_clock_fanout 8 $clock_root_buffer
repair_divided_hold $divided_hold_margin_ns eco
skip_generated_clock_hold
report_corner_slack eco "routed"

# Repair clock-pin slew on the extracted wires
# Slew at the slow corner runs 1.2 to 1.4 times that at typical, where the 150 ps target is stated, and the lower
# ratio holds where a long leaf wire sets the slew. A round after the first splits the nets whose driver could only
# be upsized.
for {set round 0} {$round < 3} {incr round} {
  if {![repair_clock_slew $eco_clock_slew_target_ns sinks]} break
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
size_new_buffers $before

# Strengthen slow drivers that the resizer cannot rebuffer on extracted wires
# Resizing first keeps the extracted wires of every net, so that the late paths are judged on them.
repair_late_drivers $eco_setup_margin_ns $late_buffer_slew_ns $late_gate_slew_ns
repair_weak_drivers $weak_driver_slew_ns
repair_timing -setup -setup_margin $eco_setup_margin_ns -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin_ns -verbose

# Delay the data into the registers behind a new clock split further
# Their new clock nets have no extracted wires until they are routed, so their clock arrives later than timed here.
# One trial lost 0.05 to 0.07 ns of hold on them once routed, and the scan links into them missed by 0.014 ns.
delay_split_data $before eco

# Delay each forwarded data output by about 0.7 ns at the fast corner
# The output pads' rise and fall differ by up to 0.35 ns there, more than the launching register's clock-to-output,
# and the two-corner repair cannot judge this hold because out_clk mixes the corners' latencies. The new cells sit
# beside the pad input and are timed without wires, which is close enough for their own delay.
foreach port [get_ports {gain[*] soft[*] soft_valid rx_lock}] {
  set pad [$block findInst "u_pad_[string map {[ _ ] {}} [get_name $port]]"]
  set pad_input [$pad findITerm c2p]
  set start [rise_arrival [$pad getName]/c2p min]
  set added 0
  while {$added < 4 && [rise_arrival [$pad getName]/c2p min] - $start < $forwarded_delay_ns} {
    lassign [$pad_input getAvgXY] found x y
    add_buffer $forwarded_delay_cell "[$pad getName]_delay_$added" [$pad_input getNet] [list $pad_input] \
      [microns $x] [microns $y]
    incr added
  }
  puts "added $added delay cells ahead of [$pad getName]"
}

# Repair divided-clock hold again, since the driver repairs above speed paths into core_div4
repair_divided_hold $divided_hold_margin_ns "eco, after the driver repairs"

# Place the new and resized cells and route the changed nets
route_eco_edits $before $folder

save_stage eco

# Extract the repaired wires and report
extract_stage eco
report_corner_slack eco "extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
