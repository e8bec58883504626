# Clock trunk width check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lib common.tcl]
set database [check_database]
read_views
read_db $database
set block [ord::get_db_block]
puts "checking core_clk trunk widths in $database"

# Follow the root from the pad through the buffer beside it to the trunk buffer
set pad [$block findInst u_pad_core_clk]
if {$pad eq "NULL"} {
  error "no core_clk pad u_pad_core_clk"
}
set root [[$pad findITerm p2c] getNet]
set root_nets {}
set driver [$pad findITerm p2c]
set net $root
while {1} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "the root net [$net getName] does not end on one buffer"
  }
  lappend root_nets $net
  set trunk_buffer [[lindex $loads 0] getInst]
  set driver [$trunk_buffer findITerm X]
  set net [$driver getNet]
  set next [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $next] != 1 || ![string match sg13g2_buf_* [[[[lindex $next 0] getInst] getMaster] getName]] ||
      [llength $root_nets] == 2} break
}
set trunk $net

# Follow the first level through each buffer chain to the net where it branches
# Balance buffers sit in a chain of single loads, and the net after the last one still belongs to the trunk.
set nets [concat $root_nets [list $trunk]]
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} break
    lappend nets $net
    set next [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
  }
}
puts "root [$root getName], trunk buffer [$trunk_buffer getName], [llength $nets] trunk nets"

# Measure every routed segment against twice the layer's minimum width
# The wire is decoded path by path: a segment takes its width from the path's rule, or from the net's
# non-default rule on the layer that a via leads to. Segments of 1 um or less are via landings, and are left
# out. A narrow segment that a ruled segment of the same net covers on the same layer is as wide as that one. A
# narrow segment of at most 5 um that ends within 5 um of a pad cell's pin is that pin's access, which keeps the
# router's width beside the pad's own metal.
proc covered {segment ruled_segments} {
  lassign $segment layer x1 y1 x2 y2
  foreach wide $ruled_segments {
    lassign $wide wide_layer wx1 wy1 wx2 wy2
    if {$wide_layer ne $layer} continue
    if {$x1 == $x2 && $wx1 == $wx2 && $wx1 == $x1 && min($wy1, $wy2) <= min($y1, $y2) && max($wy1, $wy2) >= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $wy1 == $wy2 && $wy1 == $y1 && min($wx1, $wx2) <= min($x1, $x2) && max($wx1, $wx2) >= max($x1, $x2)} {
      return 1
    }
  }
  return 0
}

proc segment_width {layer ruled net} {
  set ndr [$net getNonDefaultRule]
  if {$ruled && $ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
    return [[$ndr getLayerRule $layer] getWidth]
  }
  return [$layer getWidth]
}

set shortest_judged [dbu 1.0]
set total_pad_access 0
set problems {}
set judged 0
set narrowest_ratio 1e9
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend problems "[$net getName] has no routed wire"
    continue
  }
  set segments 0
  set length 0.0
  set net_ratio 1e9
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set ruled 0
  set previous {}
  set ruled_segments {}
  set narrow_segments {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set ruled 0
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set span [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        if {$span > $shortest_judged} {
          set width [segment_width $layer $ruled $net]
          incr segments
          set length [expr {$length + [microns $span]}]
          set segment [list $layer {*}$previous {*}$point]
          if {$width >= 2 * [$layer getWidth]} {
            lappend ruled_segments $segment
            set net_ratio [expr {min($net_ratio, double($width) / [$layer getWidth])}]
          } else {
            lappend narrow_segments [list $segment $width $span]
          }
        }
      }
      set previous $point
    }
  }
  set widened 0
  set pad_access 0
  foreach entry $narrow_segments {
    lassign $entry segment width span
    lassign $segment layer x1 y1 x2 y2
    if {[covered $segment $ruled_segments]} {
      incr widened
      continue
    }
    if {$span <= [dbu 5.0] && ([near_pad_pin $net $x1 $y1 [dbu 5.0]] || [near_pad_pin $net $x2 $y2 [dbu 5.0]])} {
      incr pad_access
      incr total_pad_access
      continue
    }
    set net_ratio [expr {min($net_ratio, double($width) / [$layer getWidth])}]
    lappend problems [format "%s: %.3f um wide on %s for %.2f um, minimum width %.3f um" [$net getName] \
      [microns $width] [$layer getName] [microns $span] [microns [$layer getWidth]]]
  }
  if {$segments == 0} {
    lappend problems "[$net getName] has no routed segment longer than 1 um"
    continue
  }
  incr judged $segments
  set narrowest_ratio [expr {min($narrowest_ratio, $net_ratio)}]
  puts [format "  %-40s %4d segments, %8.1f um, %d narrow under a ruled one, %d pad pin access, narrowest %.2f times minimum width" \
    [$net getName] $segments $length $widened $pad_access $net_ratio]
}

if {$judged} {
  puts [format "FIGURE clock_trunk_width_ratio %.2f" $narrowest_ratio]
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  puts "FAIL clock_trunks: [llength $problems] trunk segments or nets below twice minimum width"
  exit 1
}
puts "pass clock_trunks: $judged segments on [llength $nets] nets at twice minimum width or more, $total_pad_access pad pin access segments at the router's width"
