# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] lib routed_layers.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_root/place_global/place_global.odb"}]
read_views
read_db $database
set block [ord::get_db_block]
puts "checking $database"

set passed 0
set failed 0
proc verdict {name problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    incr ::passed
    puts "pass $name"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Check utilization and the core outline
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.1f x %.1f um, aspect %.2f, utilization %.1f%%" $core_width $core_height $aspect [expr {100 * $utilization}]]
set problems {}
if {$core_utilization != 0.52} {
  lappend problems "flow setting core_utilization is $core_utilization, not 0.52"
}
if {$utilization < $core_utilization - 0.04 || $utilization > $core_utilization + 0.04} {
  lappend problems [format "utilization %.1f%% is more than 4 points from %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
if {abs($aspect - 2.5) > 0.1} {
  lappend problems [format "core aspect %.2f is not 5:2 with the long side south" $aspect]
}
verdict utilization $problems

# Check macro orientation, rows and legality
set problems {}
set row_a 0
set row_b_y {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  set wanted [expr {[$core yMax] - [$box yMax] <= [dbu $macro_halo_um] ? "R0" : "MX"}]
  if {$orient ne $wanted} {
    lappend problems "$name is $orient, its row needs $wanted"
  }
  if {$wanted eq "R0"} {
    incr row_a
  } else {
    dict set row_b_y [$box yMin] 1
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set peer [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$peer xMax] && [$peer xMin] < [$box xMax] && [$box yMin] < [$peer yMax] && [$peer yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {$row_a != $row_a_count} {
  lappend problems "row A at the north edge holds $row_a SRAMs, not $row_a_count"
}
if {[dict size $row_b_y] != 1} {
  lappend problems "the SRAMs below row A do not form one row"
}
verdict macros $problems

# Check halos and the blockages between neighbouring SRAMs
set problems {}
if {$macro_halo_um < 20} {
  lappend problems "flow setting macro_halo_um is $macro_halo_um, below 20"
}
set halo [dbu $macro_halo_um]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend problems "row [$row getName] enters the halo of $name"
    }
  }
}
# Judge cells against the halos once they are legal, that is on the sites of the rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % [dbu $row_height]} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set cx [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set cy [expr {$y + [[$inst getMaster] getHeight] / 2}]
    foreach keep_out $keep_outs {
      lassign $keep_out name x1 y1 x2 y2
      if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
        lappend problems "[$inst getName] lies in the halo of $name"
      }
    }
  }
} else {
  puts "cells are not legalized yet, so the halos are judged by rows and blockages"
}
set covered 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      incr covered
    }
  }
}
if {$covered < [llength $keep_outs]} {
  lappend problems "[expr {[llength $keep_outs] - $covered}] SRAM halos have no placement blockage"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < [llength $macros] - 2} {
  lappend problems "$soft soft blockages for [llength $macros] SRAMs in two rows"
}
verdict halos $problems

# Check pad sides and order against the inherited pinout
set expected [dict create \
  south {gain[4] gain[3] gain[2] gain[1] gain[0] adc_clk adc_ovr adc_data[9] adc_data[8] adc_data[7] adc_data[6]
         adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0] out_clk soft_valid soft[3] soft[2]
         soft[1] soft[0] rx_lock} \
  west {IOVDD IOVSS VDD VSS ring_clk ring_frame ring_din ring_dout VDD VSS} \
  north {IOVDD IOVSS scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en VDD VSS core_clk rst_n VDD VSS
         scan_out[0] scan_out[1] scan_out[2] scan_out[3] IOVDD IOVSS} \
  east {IOVDD IOVSS VDD VSS bist_en bist_done bist_fail test_mode VDD VSS}]
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set found [dict create south {} west {} north {} east {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  if {[dict exists $supplies $master]} {
    set label [dict get $supplies $master]
  } else {
    set net [[$inst findITerm pad] getNet]
    set label [expr {$net eq "NULL" || ![llength [$net getBTerms]] ? "unbonded" : [[lindex [$net getBTerms] 0] getName]}]
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}] \
    west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  dict lappend found $side [list [expr {$side in {south north} ? $cx : $cy}] $label]
}
set problems {}
dict for {side names} $expected {
  set placed [lmap entry [lsort -integer -index 0 [dict get $found $side]] {lindex $entry 1}]
  if {[join $placed] ne [join $names]} {
    lappend problems "$side side holds [join $placed]"
  }
}
verdict pinout $problems

# Check the four scan chains by tracing them from scan_in to scan_out
set twins [dict values [dict create {*}$scan_flop_map]]
set synchronizers {}
foreach line [split [string trim [exec cat $build_root/synth/synchronizers.txt]] "\n"] {
  lappend synchronizers "[string map {[ \\[ ] \\]} $line]."
}
set flops 0
set spare_flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $twins} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr flops
    }
  }
}
set problems {}
set lengths {}
set stitched 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set pad [$block findInst u_pad_scan_in_$k]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {$pin eq "SCD" && $kind in $twins} {
        incr length
        set last $inst
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "D" && $kind eq $lockup_latch} {
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "A" && $kind eq $scan_output_gate} {
        set end [[[$inst findITerm X] getNet] getName]
      }
    }
    set net $next
  }
  set out [[[$block findInst u_pad_scan_out_$k] findITerm c2p] getNet]
  if {$length == 0} {
    lappend problems "chain $k is missing: scan_in\[$k\] drives no scan flop"
    continue
  }
  if {$out eq "NULL" || $end ne [$out getName]} {
    lappend problems "chain $k of $length flops does not reach scan_out\[$k\] through its test_mode gate"
  }
  foreach prefix $synchronizers {
    if {[string first $prefix [$last getName]] == 0} {
      lappend problems "chain $k ends on synchronizer flop [$last getName]"
    }
  }
  lappend lengths $length
  incr stitched $length
  puts "scan chain $k: $length flops"
}
if {$scan_chain_count != 4} {
  lappend problems "flow setting scan_chain_count is $scan_chain_count, not 4"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths {$lengths} are not balanced"
}
if {$stitched != $flops} {
  lappend problems "$stitched of $flops scan flops are in a chain"
}
puts "$spare_flops spare flops stay outside the chains until a fix takes them"
verdict scan $problems

# Check that spare cell groups reach every row
# A point of each row every 10 um is measured to the nearest group's lower left cell, in Manhattan distance.
set problems {}
set groups [dict create]
foreach inst $cells {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    if {![dict exists $groups $group]} {
      dict set groups $group [list $x $y]
    }
    lassign [dict get $groups $group] gx gy
    dict set groups $group [list [expr {min($x, $gx)}] [expr {min($y, $gy)}]]
  }
}
if {[dict size $groups] != $spare_columns * $spare_rows} {
  lappend problems "[dict size $groups] spare groups, not [expr {$spare_columns * $spare_rows}]"
}
set worst 0
set worst_at ""
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu 10]} {
    set nearest ""
    dict for {group place} $groups {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - [$box yMin])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_at [format "(%.1f, %.1f)" [microns $x] [microns [$box yMin]]]
    }
  }
}
puts [format "spare groups: %d, farthest row point %.1f um away at %s" [dict size $groups] [microns $worst] $worst_at]
if {[microns $worst] > $spare_reach_um} {
  lappend problems [format "a row point at %s is %.1f um from every spare group, over %.0f um" $worst_at \
    [microns $worst] $spare_reach_um]
}
verdict spares $problems

# Check the routing layers of the flow and the grid
set problems {}
if {$signal_layers ne "Metal1-Metal5"} {
  lappend problems "flow setting signal_layers is $signal_layers, not Metal1-Metal5"
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set outside [lindex [net_layer_use $net $lowest $highest] 1]
  if {[llength $outside]} {
    lappend problems "[$net getName] has [llength $outside] shapes outside Metal1 to Metal5, first [lindex $outside 0]"
  }
}
set grid_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set grid_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $grid_layers $layer]} {
    lappend problems "the grid has no $layer shapes"
  }
}
foreach layer [dict keys $grid_layers] {
  if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
    lappend problems "the grid has shapes on $layer"
  }
}
verdict layers $problems

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
