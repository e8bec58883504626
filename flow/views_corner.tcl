# Hand-off timing views of one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib backend.tcl]
set finish_dir [file join $build_root finish]

# Pick the corner's Liberty: standard cells, pads and the SRAMs' corner
# The pad views come from the kit, as in the sign-off configuration. The SRAMs have no view at -40 C, so the fast
# corner takes their -55 C one.
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner_views [dict create \
  slow_1p08V_125C [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C] \
  typ_1p20V_25C [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C] \
  fast_1p32V_m40C [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C]]
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {![dict exists $corner_views $view_corner]} {
  error "VIEW_CORNER must be one of [join [dict keys $corner_views] {, }]"
}
lassign [dict get $corner_views $view_corner] view_cell_lib view_pad_lib view_sram_corner
puts "writing the $view_corner views"

# Check the finish stage's database and the extraction rules
set rules $platform_dir/rcx_patterns.rules
foreach input [list $finish_dir/finish.odb $rules] {
  if {![file exists $input]} {
    error "no $input"
  }
}
set folder [stage_dir views]

# Read only this corner
# With several corners loaded, write_timing_model gives the fast model the slow corner's clock-to-output.
read_liberty $platform_dir/lib/$view_cell_lib.lib
read_liberty $io_lib_dir/$view_pad_lib.lib
foreach macro [list $sram_small $sram_large] {
  read_liberty $sram_dir/lib/${macro}_$view_sram_corner.lib
}
read_db $finish_dir/finish.odb

# Extract the routed wires and time with them, with sign-off's capacitance scaling for the corner
extract_parasitics -ext_model_file $rules
set spef $folder/${design_top}_$view_corner.spef
write_spef $spef
scale_spef $spef [dict get $spef_cap_scale $view_corner] $spef
puts "wrote $spef"
read_spef $spef

# Read the functional mode without the board's drive
# write_timing_model counts an input's driving cell into every arc from that input, and the model's user adds a
# driver of its own.
rename set_driving_cell set_driving_cell_board
proc set_driving_cell {args} {}
read_built_sdc func
rename set_driving_cell {}
rename set_driving_cell_board set_driving_cell

# Refer the divided clock's arcs to the core_clk port
# write_timing_model relates an output to a port of its launching clock. core_div4 starts at an internal buffer, so
# the forwarded outputs would get no arc. It is therefore given the core_clk port as a second source, stopped right
# behind the pad. The out_clk port is cut from the model, because its divided clock gave arcs with negative delays.
set div4_buffer [get_pins -of_objects [get_cells u_core.u_div4_buf.*] -filter "direction == output"]
delete_generated_clock [get_clocks out_clk]
delete_generated_clock [get_clocks core_div4]
create_generated_clock -name core_div4 -source [get_ports core_clk] -master_clock [get_clocks core_clk] \
  -divide_by 4 -add [list $div4_buffer [get_ports core_clk]]
set_propagated_clock [get_clocks core_div4]
set_sense -type clock -stop_propagation -clocks [get_clocks core_div4] [get_pins u_pad_core_clk/p2c]
set_disable_timing [get_cells u_pad_out_clk]

# Write the timing model
set model $folder/${design_top}_$view_corner.lib
write_timing_model -library_name ${design_top}_$view_corner $model
puts "wrote $model"
