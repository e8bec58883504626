# Power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
set block [open_stage floorplan]

# Join cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay TopMetal2 straps clear of the ring
# Lines wider than 5 um on TopMetal2 need 5 um to a parallel neighbour, so the outer straps keep 10 um from the core edge.
set core [$block getCoreArea]
set core_height [microns [$core dy]]
set core_width [microns [$core dx]]
set tm2_spacing [expr {$strap_tm2_pitch / 2 - $strap_tm2_width}]
set tm2_span [expr {2 * $strap_tm2_width + $tm2_spacing}]
set tm2_count [expr {int(floor(($core_height - $tm2_span - 20.0) / $strap_tm2_pitch)) + 1}]
set tm2_offset [expr {($core_height - ($tm2_count - 1) * $strap_tm2_pitch - $tm2_span) / 2}]
set tm1_spacing [expr {$strap_tm1_dense_pitch / 2 - $strap_tm1_width}]
set tm1_span [expr {2 * $strap_tm1_width + $tm1_spacing}]
set tm1_count [expr {int(floor(($core_width - $tm1_span - $strap_tm1_dense_pitch - 20.0) / $strap_tm1_pitch)) + 1}]
set tm1_offset [expr {($core_width - ($tm1_count - 1) * $strap_tm1_pitch - $strap_tm1_dense_pitch - $tm1_span) / 2}]

# Build the core ring, follow-pins and top straps
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $core_ring_width -spacings $core_ring_spacing \
  -core_offsets $core_ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $follow_pin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -spacing $tm1_spacing -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
  -spacing $tm2_spacing -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross each SRAM's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells [list $sram_small $sram_large] -grid_over_boundary \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Size the front-end band from its cells at the planned local density
set front_end_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_core.g_front_end*} [$inst getName]]} {
    set master [$inst getMaster]
    set front_end_area [expr {$front_end_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$front_end_area == 0} {
  error "no front-end cells found under u_core.g_front_end"
}
set band_height [expr {$front_end_area / $front_end_density / $core_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_height [expr {min($band_height, [microns [expr {[[$inst getBBox] yMin] - [$core yMin]}]] - $macro_halo_um)}]
  }
}

# End the band in the middle of a row
# A strap end there cuts no via stack on a follow-pin, and it stays on the manufacturing grid.
set band_rows [expr {int(floor($band_height / $row_height))}]
set band_top [expr {[$core yMin] + [dbu [expr {($band_rows + 0.5) * $row_height}]]}]
puts [format "front-end band %.0f um high with %.0f um2 of cells" $band_height $front_end_area]

# Add TopMetal1 straps between the core straps over the front-end band
# Each new pair copies the pair beside it, with its via stacks, so it lands on the same follow-pins and TopMetal2 straps.
set shift [dbu $strap_tm1_dense_pitch]
set columns {}
for {set index 0} {$index < $tm1_count} {incr index} {
  set left [expr {[$core xMin] + [dbu [expr {$tm1_offset + $index * $strap_tm1_pitch}]]}]
  lappend columns [list $left [expr {$left + [dbu $tm1_span]}]]
}
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set added 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] >= $band_top || [$box getDX] > [dbu $tm1_span]} continue
      if {[$box isVia] && [$box yMax] > $band_top} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set inside 0
      foreach column $columns {
        if {$center > [lindex $column 0] && $center < [lindex $column 1]} {
          set inside 1
        }
      }
      if {!$inside} continue
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [expr {min([$box yMax], $band_top)}] STRIPE
        if {[$box getTechLayer] eq $tm1} {
          incr added
        }
      }
    }
  }
}
puts "added $added TopMetal1 straps over the front-end band"

# Join the ring to each core supply pad
# Each pad carries its vss rail nearest the core and its vdd rail behind it, on TopMetal2 only, so vdd links run on
# TopMetal2. A vss link on an east or west side steps from TopMetal2 to TopMetal1 past the outer vdd ring line.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set ring [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      if {[$box getTechLayer] eq $tm2} {
        set side [expr {[$box yMin] > [$core yMax] ? "north" : "south"}]
      } else {
        set side [expr {[$box xMin] > [$core xMax] ? "east" : "west"}]
      }
      dict set ring $net $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Lay a link as strips of at most 25 um across its width, 5 um apart
# TopMetal1 and TopMetal2 wider than 30 um need slits (the kit's Slt.c), and 5 um also meets TM2.bR.
proc add_strips {swire layer x1 y1 x2 y2 axis} {
  set gap [dbu 5.0]
  set across [expr {$axis eq "x" ? $x2 - $x1 : $y2 - $y1}]
  set count [expr {int(ceil(double($across + $gap) / [dbu 30.0]))}]
  set strip [expr {($across - ($count - 1) * $gap) / $count / 10 * 10}]
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {($axis eq "x" ? $x1 : $y1) + $index * ($strip + $gap)}]
    if {$axis eq "x"} {
      odb::dbSBox_create $swire $layer $low $y1 [expr {$low + $strip}] $y2 STRIPE
    } else {
      odb::dbSBox_create $swire $layer $x1 $low $x2 [expr {$low + $strip}] STRIPE
    }
  }
}

# Lay one pad link on the widest part of its width that keeps clear of the other net's wires on its layer
# The core straps run on into the outer ring line, so a link across the ring can meet the end of a strap of the
# other net, which would short the two supplies. Only wires that reach into the link count, and they keep 5 um
# across its width.
proc add_link {swire layer x1 y1 x2 y2 axis} {
  set clearance [dbu 5.0]
  set own [[$swire getNet] getName]
  set other [expr {$own eq "VDD" ? "VSS" : "VDD"}]
  set blocked {}
  foreach foreign_wire [[[ord::get_db_block] findNet $other] getSWires] {
    foreach box [$foreign_wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set across [expr {$axis eq "x" ? $clearance : 0}]
      set along [expr {$axis eq "x" ? 0 : $clearance}]
      set bx1 [expr {[$box xMin] - $across}]
      set by1 [expr {[$box yMin] - $along}]
      set bx2 [expr {[$box xMax] + $across}]
      set by2 [expr {[$box yMax] + $along}]
      if {$bx1 > $x2 || $x1 > $bx2 || $by1 > $y2 || $y1 > $by2} continue
      lappend blocked [expr {$axis eq "x" ? [list $bx1 $bx2] : [list $by1 $by2]}]
    }
  }
  if {![llength $blocked]} {
    add_strips $swire $layer $x1 $y1 $x2 $y2 $axis
    return
  }
  lassign [expr {$axis eq "x" ? [list $x1 $x2] : [list $y1 $y2]}] low high
  set best {0 0}
  set start $low
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
    lassign $interval from to
    if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  lassign $best low high
  if {$high - $low < [dbu 10.0]} {
    error "no room for a $own pad link on [$layer getName]"
  }
  puts [format "narrowed a %s link on %s to %.1f um to keep clear of %s" $own [$layer getName] \
    [microns [expr {$high - $low}]] $other]
  if {$axis eq "x"} {
    add_strips $swire $layer $low $y1 $high $y2 x
  } else {
    add_strips $swire $layer $x1 $low $x2 $high y
  }
}

set die [$block getDieArea]
set margin [dbu 7.5]
set step [dbu 3.0]
set links 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD; set reach [dbu 38.5] }
    sg13g2_IOPadVss { set net VSS; set reach [dbu 20.0] }
    default { continue }
  }
  set pad [$inst getBBox]
  set cx [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set cy [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set gaps [list south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}] \
    west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  lassign [dict get $ring $net $side] rx1 ry1 rx2 ry2
  lassign [dict get $ring VDD $side] ox1 oy1 ox2 oy2
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  switch $side {
    north {
      set layer [expr {$net eq "VDD" ? $tm2 : $tm1}]
      add_link $swire $layer [expr {[$pad xMin] + $margin}] $ry1 [expr {[$pad xMax] - $margin}] \
        [expr {[$pad yMin] + $reach}] x
    }
    south {
      set layer [expr {$net eq "VDD" ? $tm2 : $tm1}]
      add_link $swire $layer [expr {[$pad xMin] + $margin}] [expr {[$pad yMax] - $reach}] \
        [expr {[$pad xMax] - $margin}] $ry2 x
    }
    east {
      set y1 [expr {[$pad yMin] + $margin}]
      set y2 [expr {[$pad yMax] - $margin}]
      if {$net eq "VDD"} {
        add_link $swire $tm2 $rx1 $y1 [expr {[$pad xMin] + $reach}] $y2 y
      } else {
        add_link $swire $tm2 $rx1 $y1 [expr {[$pad xMin] - $step}] $y2 y
        add_link $swire $tm1 [expr {$ox2 + $step}] $y1 [expr {[$pad xMin] + $reach}] $y2 y
      }
    }
    west {
      set y1 [expr {[$pad yMin] + $margin}]
      set y2 [expr {[$pad yMax] - $margin}]
      if {$net eq "VDD"} {
        add_link $swire $tm2 [expr {[$pad xMax] - $reach}] $y1 $rx2 $y2 y
      } else {
        add_link $swire $tm2 [expr {[$pad xMax] + $step}] $y1 $rx2 $y2 y
        add_link $swire $tm1 [expr {[$pad xMax] - $reach}] $y1 [expr {$ox1 - $step}] $y2 y
      }
    }
  }
  incr links
}
puts "joined the core ring to $links supply pads"

# Add the vias under the links
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_links -existing
add_pdn_connect -grid pad_links -layers {TopMetal1 TopMetal2}
pdngen

# Remove the vias that pdngen set inside the bond pads and the I/O pads
# The bond pads of the supply pads sit on the supply nets, so the link grid fills their TopMetal1 and TopMetal2 with
# TopVia2 arrays, which the kit forbids under the passivation opening (Pad.kR). The bond pad cell joins its own layers.
# A vdd link on TopMetal2 also crosses its pad's TopMetal1 vdd rail, where the pad has its own TopVia2 array; a second
# array over it breaks the kit's TopVia2 width and space rules (TV2.a, TV2.b). The link meets the pad's TopMetal2 vdd
# pin on the same layer, so it needs no via there.
set pad_boxes {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match bondpad_* $master_name] || [string match sg13g2_IOPad* $master_name]} {
    lappend pad_boxes [$inst getBBox]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach pad $pad_boxes {
        if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] && [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "removed $removed vias inside the bond pads and the I/O pads"

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
require_supplies

save_stage pdn
