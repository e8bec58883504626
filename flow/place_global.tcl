# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
set block [open_stage pdn -layers $signal_layers -dont_use $dont_use]
read_mode_sdc func
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Place the cells
# Timing-driven mode stays off, because it crashed on this kit with scan flops.
global_placement -density $place_density -routability_driven

# Stitch the scan chains by location
set scan_step stitch
source [file join [file dirname [info script]] scan.tcl]

# Add groups of spare cells for metal-only fixes
# One group sits at the centre of each cell of a grid over the core, moved out of any SRAM keep-out. Every input is
# tied low but the flops' clock, which joins the ungated core clock so that the tree reaches them. The gates are
# dont_touch so that repair leaves them, and the flops stay free, because a dont_touch flop stops the tree builder.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo_um]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set group_width 0
foreach master $spare_group {
  incr group_width [[[ord::get_db] findMaster $master] getWidth]
}
set spare_clock [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set spare_cells 0
set held {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns - $group_width / 2}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$x + $group_width > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set y [expr {$y - $y1 < $y2 - $y || $y2 >= [$core yMax] ? $y1 - [ord::microns_to_dbu $row_height] : $y2}]
      }
    }
    set group "spare_${column}_$row"
    set inputs {}
    set offset 0
    set index 0
    foreach master $spare_group {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${group}_$index"]
      $inst setLocation [expr {int($x + $offset)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      if {[[$inst getMaster] isSequential]} {
        [$inst findITerm CLK] connect $spare_clock
      } else {
        lappend held $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend inputs $iterm
        }
      }
      incr offset [[$inst getMaster] getWidth]
      incr index
      incr spare_cells
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] "${group}_tie_$first"]
      $tie setLocation [expr {int($x + $offset)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      lappend held $tie
      set net [odb::dbNet_create $block "${group}_low_$first"]
      [$tie findITerm [lindex $tie_low 1]] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr offset [[$tie getMaster] getWidth]
    }
  }
}
puts "added $spare_cells spare cells in [expr {$spare_columns * $spare_rows}] groups"

# Join the new cells to the supplies, then hold the spare gates
global_connect
require_supplies
foreach inst $held {
  $inst setDoNotTouch 1
}

# Stop on anything that no constraint covers
require_constrained

save_stage place_global
