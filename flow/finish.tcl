# Fillers and GDS

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set source_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco"}]
set block [open_stage $source_stage]
set folder [stage_dir finish]

# Fill the rows with plain filler cells
# Decap cells are left out, because they break the kit's Metal1 spacing rule M1.b.
filler_placement $filler_cells
check_placement
global_connect
require_supplies
save_stage finish

# Write the netlist and the layout for streaming
write_verilog $folder/$design_top.v
write_def $folder/$design_top.def
set die [$block getDieArea]

# Stream the GDS with the kit's cells, pads, SRAMs and bond pads, and add the seal ring
set lefs [concat [list $tech_lef $cell_lef] $pad_lefs $sram_lefs]
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $sram_dir/gds/$sram_small.gds $sram_dir/gds/$sram_large.gds $platform_dir/gds/bondpad_70x70.gds]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set script_dir [file dirname [info script]]
puts "streaming $folder/${design_top}_sealed.gds"
exec klayout -n sg13g2 -zz -r $script_dir/stream.py \
  -rd def_file=$folder/$design_top.def -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
  -rd map_file=$platform_dir/sg13g2.map -rd top=$design_top \
  -rd die_width=[microns [$die dx]] -rd die_height=[microns [$die dy]] \
  -rd output=$folder/${design_top}_sealed.gds >@ stdout 2>@ stderr

# Fill Activ, GatPoly and Metal1 to Metal5 in tiles
# The kit's own Activ fill does not finish in reasonable time on a die of this size.
puts "filling Activ, GatPoly and the lower metals"
exec klayout -b -r $script_dir/fill.py -rd input_file=$folder/${design_top}_sealed.gds \
  -rd output_file=$folder/${design_top}_activ.gds >@ stdout 2>@ stderr

# Fill TopMetal1 and TopMetal2 with the kit's filler
puts "filling the top metals"
exec klayout -n sg13g2 -zz -r $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
  -rd output_file=$folder/$design_top.gds -rd no_activ -rd no_metal $folder/${design_top}_activ.gds >@ stdout 2>@ stderr
puts "wrote $folder/$design_top.gds"
