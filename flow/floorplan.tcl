# Floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
set_thread_count $threads

# Read the netlist
read_views
read_verilog $build_root/synth/simrx_synth.v
link_design $design_top
set block [ord::get_db_block]

# Sum cell area with every flop counted as its scan twin
set cell_area 0.0
set sram_area 0.0
set swaps [dict create {*}$scan_flop_map]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCore]} {
    if {[dict exists $swaps [$master getName]]} {
      set twin [[ord::get_db] findMaster [dict get $swaps [$master getName]]]
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.0f um2 with scan flops, SRAM area %.0f um2" $cell_area $sram_area]

# Place the frozen core inside the pad ring and report the utilization it starts at
# RTL changes after freeze move the cell area a little, and the outline stays as it was frozen.
puts [format "starting utilization %.1f%% of the frozen core" \
  [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
set margin [expr {$seal_ring_um + $bond_pad_um + $pad_length_um + $ring_clearance_um}]
set margin_x [expr {$site_width * ceil($margin / $site_width)}]
set margin_y [expr {$row_height * ceil($margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the pad ring and the SRAMs
source [file join [file dirname [info script]] pads.tcl]
source [file join [file dirname [info script]] macros.tcl]

# Remove the buffers that ABC added
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)_\d+_$} [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
    lappend synthesis_buffers [$inst getName]
  }
}
puts "removing [llength $synthesis_buffers] synthesis buffers"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# Split tie cells so that each drives nearby loads
repair_tie_fanout -separation 25 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 25 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# Swap flops for their scan twins
set scan_step replace
source [file join [file dirname [info script]] scan.tcl]

save_stage floorplan
