# Flow settings by stage

# Design
set design_top simrx_top
set design_core u_core
set project_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLOW_BUILD)]} {
  set build_root [file normalize $::env(FLOW_BUILD)]
} else {
  set build_root [file join $project_root build flow]
}
set threads 8

# Kit views at the slow corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set cell_lib $platform_dir/lib/sg13g2_stdcell_${corner}.lib
set pad_lib $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_small RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_large RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lefs [list $sram_dir/lef/$sram_small.lef $sram_dir/lef/$sram_large.lef]
set sram_libs [list $sram_dir/lib/${sram_small}_${corner}.lib $sram_dir/lib/${sram_large}_${corner}.lib]

# Synthesis
set rtl_files [concat [list $project_root/rtl/simrx_pkg.sv] \
  [lsort [lsearch -all -inline -not [glob $project_root/rtl/*.sv] */simrx_pkg.sv]]]
set synth_units {adc_capture agc decimation_counter front_end* loop_engine combiner fade_log reg_ring mbist output_if}
set synth_period_ps 7142
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set latch_map $platform_dir/cells_latch.v
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_utilization 0.52
# Core of the outline fixed at RTL freeze, sized from the first synthesis at 52% and an aspect of 2.5
set core_width 2688.48
set core_height 1073.52
set seal_ring_um 70
set bond_pad_um 70
set pad_length_um 180
set ring_clearance_um 50

# Macros
set macro_halo_um 20
set macro_gap_um 60
set sram_channel_um 145
set row_a_count 4

# Scan
set scan_chain_count 4
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set scan_output_gate sg13g2_and2_1

# Power grid
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 4.5
set follow_pin_width 0.44
set strap_tm1_width 5.0
set strap_tm1_pitch 80.0
set strap_tm1_dense_pitch 40.0
set strap_tm2_width 5.0
set strap_tm2_pitch 80.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set front_end_density 0.55

# Placement
set place_density 0.60
set spare_group {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_columns 14
set spare_rows 7
set spare_tie_fanout 8
set spare_reach_um 220
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5
set routing_adjustment 0.3
set repair_slew_margin 20
set repair_cap_margin 20
