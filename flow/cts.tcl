# Clock tree synthesis

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set block [open_stage place_detail -corners 1 -layers $signal_layers -dont_use $backend_dont_use]
read_mode_sdc func

# Take the SRAM clock pins off the core clock
# They join the register tree after the tree is built, about 0.7 ns ahead of the registers beside each macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}
puts "took the clock pins of [llength $macros] SRAMs off the core clock"

# Drive the core clock from a buffer beside its pad and a trunk buffer at the core centre
# The pad sits at the middle of the north edge, so the root line runs straight south to the trunk buffer. The pad
# alone gave 0.22 ns of slew at the far end at the typical corner, so a buffer beside it drives the line. Both are
# a size that the tree builder does not use, because it skips any net that already holds one of its own buffers.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set pad_output [[$block findInst u_pad_core_clk] findITerm p2c]
set root_net [$pad_output getNet]
lassign [$pad_output getAvgXY] found pad_x pad_y
set loads [lsearch -all -inline -not -exact [$root_net getITerms] $pad_output]
set root_buffer [add_buffer $clock_trunk_buffer clock_root $root_net $loads [microns $pad_x] [microns $pad_y]]
set root_line [[$root_buffer findITerm X] getNet]
set trunk [add_buffer $clock_trunk_buffer clock_trunk $root_line $loads $centre_x $centre_y]
set trunk_net [[$trunk findITerm X] getNet]
puts [format "root buffer beside the pad, trunk buffer at (%.1f, %.1f) drives %d loads" $centre_x $centre_y \
  [llength $loads]]

# Build the trees of every clock
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The tree builder counts
# the clock gates as macros, and with its default clustering one leaf reached four gates 640 um apart, so they get
# the registers' cluster diameter. The trunk rule is assigned below, because the tree builder's own rule doubles
# spacing only and upsets timing repair (ODB-0445).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none
split_clock_fanout 8 $clock_root_buffer

# Drive the divided clock's buffer from a buffer beside the divider register
# The tree builder moves u_div4_buf to the root of the core_div4 tree, about 540 um from the divider register,
# whose output then gave the buffer input 0.39 ns of slew at the typical corner.
set div4_input [[$block findInst u_core.u_div4_buf.u_cell] findITerm A]
lassign [[[$div4_input getNet] getFirstOutput] getAvgXY] found divider_x divider_y
add_buffer $clock_root_buffer div4_drive [$div4_input getNet] [list $div4_input] [microns $divider_x] \
  [microns $divider_y]
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Repair clock load slew before the branches are balanced
# The buffers put behind clock gates add to the gated branches, which the balance below then allows for.
for {set pass 0} {$pass < 4} {incr pass} {
  if {![repair_clock_slew $clock_slew_target_ns]} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Sort the core clock registers into those behind a clock gate and the rest
# The tree builder puts the clock gates on a tree of their own and balances it against the register tree only
# coarsely. Where the gated registers arrive later on average, the head of the ungated tree is delayed by a buffer
# chain to match.
set register_head [[[$block findNet clock_trunk_net_regs] getFirstOutput] getInst]
set ungated_nets {}
foreach entry [clock_tree_nets [$block findNet clock_trunk_net_regs]] {
  dict set ungated_nets [[lindex $entry 0] getName] 1
}
set gated {}
set ungated {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[dict exists $ungated_nets [$net getName]]} {
    lappend ungated [get_full_name $pin]
  } else {
    lappend gated [get_full_name $pin]
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin max]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set gated_mean [mean_arrival $gated]
set ungated_mean [mean_arrival $ungated]
puts [format "core clock at the slow corner: %d gated registers at %.3f ns, %d ungated at %.3f ns" \
  [llength $gated] $gated_mean [llength $ungated] $ungated_mean]

# Add buffers at the head of the ungated tree until it meets the gated mean
# Place each buffer halfway between the head and its present driver. Buffers that abut the head leave a net of
# pin-access tapers alone, which the extractor splits in two once the trunk rule widens them.
set head_input [$register_head findITerm A]
set start [rise_arrival [$head_input getName] max]
lassign [$register_head getLocation] head_x head_y
set added 0
while {[rise_arrival [$head_input getName] max] - $start < $gated_mean - $ungated_mean - 0.05 && $added < 20} {
  set driver [[$head_input getNet] getFirstOutput]
  lassign [expr {$driver eq "NULL" ? [list $head_x $head_y] : [[$driver getInst] getLocation]}] driver_x driver_y
  add_buffer $clock_delay_buffer clock_balance_$added [$head_input getNet] [list $head_input] \
    [microns [expr {($head_x + $driver_x) / 2}]] [microns [expr {($head_y + $driver_y) / 2}]]
  estimate_parasitics -placement
  incr added
}
detailed_placement
estimate_parasitics -placement
set ungated_mean [mean_arrival $ungated]
puts [format "added %d balance buffers, ungated registers now at %.3f ns" $added $ungated_mean]

# Estimate the SRAM pin arrival through a new buffer fed from a tap net
# Each micron from the tap's driver costs about 0.2 ps of wire, and the buffer about 0.15 ns.
proc tap_estimate {entry x y} {
  lassign $entry net arrival dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  return [list [expr {$arrival + 0.15 + 0.0002 * $distance}] $distance]
}

# Pick the buffered core clock net whose estimate comes nearest the target
# A candidate needs room for one more load under the fanout limit, and nearer taps win a tie.
proc pick_sram_tap {candidates target x y} {
  set best ""
  set best_score 1e9
  foreach entry $candidates {
    if {[llength [[lindex $entry 0] getITerms]] > 8} continue
    lassign [tap_estimate $entry $x $y] estimate distance
    set score [expr {abs($estimate - $target) + 0.0002 * $distance}]
    if {$score < $best_score} {
      set best $entry
      set best_score $score
    }
  }
  return $best
}

# List the buffered nets of the core clock tree with their driver arrival
set candidates {}
foreach entry [clock_tree_nets $trunk_net] {
  set net [lindex $entry 0]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set arrival [rise_arrival [$driver getName] max]
  if {$arrival eq ""} continue
  lassign [$driver getAvgXY] found dx dy
  lappend candidates [list $net $arrival [microns $dx] [microns $dy]]
}
puts "[llength $candidates] buffered core clock nets can serve as SRAM taps"

# Collect register clock pins with their places
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] rx ry
  lappend registers [list $name [microns $rx] [microns $ry]]
}

# Hang each SRAM on the tap nearest its target
# The target is the mean register clock arrival within 100 um of the macro's pin edge, less the lead. The buffer
# sits in the channel just outside the halo.
set leads {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set arrivals {}
  foreach entry $registers {
    lassign $entry name rx ry
    if {$rx < [microns [$box xMin]] - 20 || $rx > [microns [$box xMax]] + 20 || abs($ry - $pin_y) > 100} continue
    set arrival [rise_arrival $name max]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no registers found beside [$inst getName]"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_mean - $sram_clock_lead_ns}]
  set tap [pick_sram_tap $candidates $target $pin_x $pin_y]
  set buffer_name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]_clock_buffer
  set buffer_y [expr {$pin_y > [microns [$box yMin]] + 1 ? $pin_y + 25 : $pin_y - 25}]
  set loads [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
  add_buffer $sram_clock_buffer $buffer_name [lindex $tap 0] $loads $pin_x $buffer_y
  lappend leads [list $inst $register_mean [llength $arrivals] $buffer_name]
  set taps($buffer_name) $tap
}
detailed_placement
estimate_parasitics -placement

# Move each tap by the estimate's own error, twice
foreach entry [concat $leads $leads] {
  lassign $entry inst register_mean count buffer_name
  set tap $taps($buffer_name)
  set buffer [$block findInst $buffer_name]
  lassign [$buffer getLocation] bx by
  set arrival [rise_arrival [$inst getName]/A_CLK max]
  set model_error [expr {$arrival - [lindex [tap_estimate $tap [microns $bx] [microns $by]] 0]}]
  set target [expr {$register_mean - $sram_clock_lead_ns - $model_error}]
  set better [pick_sram_tap $candidates $target [microns $bx] [microns $by]]
  if {[lindex $better 0] ne [lindex $tap 0]} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $better 0]
    set taps($buffer_name) $better
    estimate_parasitics -placement
  }
}

# Report the lead of each SRAM clock
set channel [open [file join [stage_dir cts] sram_clock.txt] w]
foreach entry $leads {
  lassign $entry inst register_mean count
  set arrival [rise_arrival [$inst getName]/A_CLK max]
  set line [format "%-36s registers %4d mean %.3f ns  A_CLK %.3f ns  lead %.3f ns" [$inst getName] $count \
    $register_mean $arrival [expr {$register_mean - $arrival}]]
  puts $line
  puts $channel $line
}
close $channel

# Upsize or split the clock buffers whose sinks see too much slew
# The sign-off target for clock-pin slew at the typical corner is 150 ps. The routed slew at typical came out close
# to this placement estimate at the slow corner, so the target here is 0.13 ns.
for {set pass 0} {$pass < 4} {incr pass} {
  if {![repair_clock_slew $clock_slew_target_ns]} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Widen and space the root and first trunk level
# The first level runs from the trunk buffer through every chain of single-load buffers (balance buffers, the tree
# heads and the tree builder's first buffer) to the net where each tree branches. The rule doubles width and
# spacing on every routing layer.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_nets [list $root_net $root_line $trunk_net]
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set output [$inst findITerm X]
    set net [$output getNet]
    lappend trunk_nets $net
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock_trunk rule on [llength $trunk_nets] nets: [join [lmap net $trunk_nets {$net getName}] {, }]"

# Time the built tree with the port budgets it gives
read_built_sdc func
estimate_parasitics -placement
repair_divided_hold $divided_hold_margin_ns cts
skip_generated_clock_hold
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack cts "tree built"

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin_ns -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap -verbose
detailed_placement
check_placement -verbose
global_connect
require_supplies

# Report the repaired tree
estimate_parasitics -placement
report_corner_slack cts "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
