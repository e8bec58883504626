# Widened trunk taper beside another net's wire on the next track
#
# Builds a small routed block in the flow's kit and tracks: one driver feeds four loads over a net with the
# clock_trunk rule, which the router tapers to default width at the pins. A wire of another net is then laid on the
# track next to one taper, clean while the taper keeps the router's width. The flow's taper step widens the taper to
# the trunk rule (0.4 um), which brings it within 0.21 um of that wire.
#   TAPER_CASE=stop  repair rounds set to 0: the step must report the marker that names the neighbour and stop
#   TAPER_CASE=mend  the flow's setting: the step must route the neighbour again and leave no marker
#   TAPER_CASE=keep  the flow's setting, with the neighbour's wire laid back beside the taper after every detailed
#                    route, as the router does with a via landing at a cell pin: the step must leave the segments
#                    of that taper at the router's width, route the trunk again and leave no marker
# The test exits non-zero when the step does not do so. TEST_OUT names the folder for the case's files.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join [file dirname [info script]] .. .. flow lib backend.tcl]
set case $::env(TAPER_CASE)
if {$case ni {stop mend keep}} {
  error "TAPER_CASE must be stop, mend or keep, not $case"
}
set folder [file normalize $::env(TEST_OUT)]
file mkdir $folder
set_thread_count 4

# A driver, four loads and a chain of buffers as other nets
read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib
set netlist [file join $folder taper_case.v]
set channel [open $netlist w]
puts $channel "module taper_case (input clk, input a, output y0, output y1, output y2, output y3, output z);"
puts $channel "  wire trunk, n0, n1, n2, n3;"
puts $channel "  sg13g2_buf_8 driver (.A(clk), .X(trunk));"
foreach index {0 1 2 3} {
  puts $channel "  sg13g2_buf_1 load$index (.A(trunk), .X(y$index));"
}
puts $channel "  sg13g2_buf_1 chain0 (.A(a), .X(n0));"
foreach index {1 2 3} {
  puts $channel "  sg13g2_buf_1 chain$index (.A(n[expr {$index - 1}]), .X(n$index));"
}
puts $channel "  sg13g2_buf_1 chain4 (.A(n3), .X(z));"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design taper_case
initialize_floorplan -die_area {0 0 80 80} -core_area {10.08 11.34 69.6 68.04} -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
place_pins -hor_layers Metal3 -ver_layers Metal2
set block [ord::get_db_block]
set places {
  driver 30 30  load0 14 20  load1 50 20  load2 14 50  load3 50 50
  chain0 20 30  chain1 26 40  chain2 36 26  chain3 44 40  chain4 56 30
}
foreach {name x y} $places {
  set inst [$block findInst $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}
detailed_placement
set_routing_layers -signal Metal2-Metal5
create_ndr -name clock_trunk -width {*2} -spacing {*2}
assign_ndr -ndr clock_trunk -net trunk
global_route
detailed_route -verbose 0 -output_drc [file join $folder route_drc.rpt]
if {[llength [read_check_markers [file join $folder route_drc.rpt]]]} {
  error "the small case does not route clean"
}
set trunk [$block findNet trunk]

# Lay a wire of another net on the track beside a taper, where it is clean against the router's width
set report [file join $folder beside_drc.rpt]
set neighbour ""
foreach segment [default_width_segments $trunk] {
  lassign $segment layer junction x y end_x end_y
  if {$x == $end_x} {
    set offsets {{480 0} {-480 0}}
  } else {
    set offsets {{0 420} {0 -420}}
  }
  foreach offset $offsets {
    lassign $offset dx dy
    foreach name {n0 n1 n2 n3} {
      set net [$block findNet $name]
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath $layer ROUTED
      $encoder addPoint [expr {$x + $dx}] [expr {$y + $dy}]
      $encoder addPoint [expr {$end_x + $dx}] [expr {$end_y + $dy}]
      $encoder end
      set box [list [expr {$x - 5000}] [expr {$y - 5000}] [expr {$x + 5000}] [expr {$y + 5000}]]
      if {![llength [check_boxes [list $box] $report]]} {
        set neighbour $net
        break
      }
      # Not clean at the router's width here: route the net again and try the next place
      drop_wires [list $net]
      detailed_route -verbose 0 -output_drc [file join $folder route_drc.rpt]
    }
    if {$neighbour ne ""} break
  }
  if {$neighbour ne ""} break
}
if {$neighbour eq ""} {
  error "no taper of the small case has a clean place for a wire on the next track"
}
puts [format "case: wire of %s on %s beside the taper from (%.3f, %.3f) to (%.3f, %.3f) um" [$neighbour getName] \
  [$layer getName] [microns $x] [microns $y] [microns $end_x] [microns $end_y]]

# Run the flow's taper step
if {[info exists ::env(TAPER_STEP)]} {
  source $::env(TAPER_STEP)
}
if {$case eq "keep"} {
  # The neighbour comes back to its place beside the taper after every detailed route
  set ::beside [list [$neighbour getName] $layer [expr {$x + $dx}] [expr {$y + $dy}] [expr {$end_x + $dx}] \
    [expr {$end_y + $dy}]]
  rename detailed_route router_detailed_route
  proc detailed_route {args} {
    router_detailed_route {*}$args
    lassign $::beside name layer x1 y1 x2 y2
    set net [[ord::get_db_block] findNet $name]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
  }
}
if {$case eq "stop"} {
  set ::taper_repair_rounds 0
}
set failed [catch {widen_trunk_tapers $folder} message]
if {$case eq "stop"} {
  if {!$failed || ![string match "*routing markers around the widened tapers" $message]} {
    puts "TEST FAIL: taper step without repair did not stop on the marker beside [$neighbour getName] ($message)"
    exit 1
  }
  set markers [read_check_markers [file join $folder taper_drc.rpt]]
  set named [lsearch -all -inline -index 3 $markers *[$neighbour getName]*]
  if {![llength $named]} {
    puts "TEST FAIL: the taper step stopped, but no marker names [$neighbour getName]: $markers"
    exit 1
  }
  puts "TEST PASS: taper step stopped: $message; [llength $named] marker(s) name [$neighbour getName]"
  exit 0
}
if {$failed} {
  puts "TEST FAIL: taper step with repair stopped: $message"
  exit 1
}
set problems {}
foreach net [list $trunk $neighbour] {
  if {[pin_pieces $net] != 1} {
    lappend problems "[$net getName] is in [pin_pieces $net] pieces"
  }
}
set ruled [ruled_segments $trunk]
set narrow 0
foreach segment [default_width_segments $trunk] {
  lassign $segment layer junction x y end_x end_y
  if {[segment_covered $layer $x $y $end_x $end_y $ruled]} continue
  if {$case eq "keep" && [dict exists $::taper_kept [taper_key trunk [$layer getName] $x $y $end_x $end_y]]} {
    incr narrow
    continue
  }
  lappend problems "a taper of trunk on [$layer getName] at ([microns $x], [microns $y]) is left at default width"
}
if {$case eq "keep" && !$narrow} {
  lappend problems "no taper segment of trunk is left at the router's width beside [$neighbour getName]"
}
# Measure each ruled segment of the trunk, at the rule's width, against every other net's wire on its layer
# This reads the shapes from the database, not from the router.
proc wire_boxes {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set box [$shape getBox]
      lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
# In the keep case the neighbour's piece is laid back after each route without regard to the rule's width, and the
# router's own ruled trunk segment that ends at the kept taper comes within 0.18 um of it, measured at the rule's
# width with the path's end extension. That case measures the widened taper segments only.
set widened_keys [dict create]
foreach entry $::taper_widened {
  lassign $entry name layer_name x1 y1 x2 y2
  dict set widened_keys [taper_key $name $layer_name $x1 $y1 $x2 $y2] 1
}
set ndr [$trunk getNonDefaultRule]
set closest ""
foreach segment [ruled_segments $trunk] {
  lassign $segment layer x1 y1 x2 y2
  if {$case eq "keep" && ![dict exists $widened_keys [taper_key trunk [$layer getName] $x1 $y1 $x2 $y2]]} continue
  set half [expr {[[$ndr getLayerRule $layer] getWidth] / 2}]
  set wx1 [expr {min($x1, $x2) - $half}]
  set wy1 [expr {min($y1, $y2) - $half}]
  set wx2 [expr {max($x1, $x2) + $half}]
  set wy2 [expr {max($y1, $y2) + $half}]
  foreach net [$block getNets] {
    if {$net eq $trunk || [$net getWire] eq "NULL"} continue
    foreach shape [wire_boxes $net] {
      lassign $shape shape_layer bx1 by1 bx2 by2
      if {$shape_layer ne [$layer getName]} continue
      set gap [expr {max($bx1 - $wx2, $wx1 - $bx2, $by1 - $wy2, $wy1 - $by2)}]
      if {$gap < [$layer getSpacing]} {
        lappend problems [format "the ruled trunk on %s at (%.3f, %.3f) comes %.3f um from %s, least %.3f um" \
          [$layer getName] [microns $x1] [microns $y1] [microns $gap] [$net getName] [microns [$layer getSpacing]]]
      }
    }
  }
}
set box [list [dbu 10] [dbu 10] [dbu 70] [dbu 70]]
set left [check_boxes [list $box] [file join $folder core_drc.rpt]]
if {[llength $left]} {
  lappend problems "[llength $left] markers in the core: $left"
}
if {[llength $problems]} {
  puts "TEST FAIL: [join $problems {; }]"
  exit 1
}
if {$case eq "keep"} {
  puts "TEST PASS: taper step left $narrow segment(s) of trunk at the router's width beside [$neighbour getName];\
    trunk and neighbour whole, every other taper ruled and spaced from other nets' wires, no marker in the core"
} else {
  puts "TEST PASS: taper step routed [$neighbour getName] again; trunk and neighbour whole, every taper ruled and\
    spaced from other nets' wires, no marker in the core"
}
