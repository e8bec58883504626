# Stream an early stage's database to GDS, as the finish stage does but without fillers and fill
#
# Cells that the stage has not placed yet are removed first, so that the GDS holds the die, the pad ring, the SRAMs
# and the power grid. STAGE names the stage (for example pdn) under FLOW_BUILD, and TEST_OUT the folder for the DEF and
# the GDS (simrx_top.gds). Used to run the pad ring DRC on the power grid alone (record r21).

set script_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $script_root flow settings.tcl]
source [file join $script_root flow lib common.tcl]
set block [open_stage $::env(STAGE)]
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells that are not placed"
set folder [file normalize $::env(TEST_OUT)]
file mkdir $folder
write_def $folder/$design_top.def
set die [$block getDieArea]
set lefs [concat [list $tech_lef $cell_lef] $pad_lefs $sram_lefs]
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $sram_dir/gds/$sram_small.gds $sram_dir/gds/$sram_large.gds $platform_dir/gds/bondpad_70x70.gds]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r [file join $script_root flow stream.py] \
  -rd def_file=$folder/$design_top.def -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
  -rd map_file=$platform_dir/sg13g2.map -rd top=$design_top \
  -rd die_width=[microns [$die dx]] -rd die_height=[microns [$die dy]] \
  -rd output=$folder/$design_top.gds >@ stdout 2>@ stderr
puts "wrote $folder/$design_top.gds"
