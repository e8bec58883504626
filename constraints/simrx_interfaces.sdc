# SIMRX board interfaces and crossings

# Board load and drive
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count every port budget from its clock at the pin, as the budgets are stated

if {$sdc_mode ne "shift"} {

  # ADC bus
  set adc_inputs [get_ports {adc_data[*] adc_ovr}]
  set_input_delay -clock adc_clk -max 4.0 $adc_inputs
  set_input_delay -clock adc_clk -min 1.0 $adc_inputs

  # Gain code and soft decisions, forwarded with out_clk
  set forwarded [get_ports {gain[*] soft[*] soft_valid rx_lock}]
  set_output_delay -clock out_clk -max 13.0 $forwarded
  set_output_delay -clock out_clk -min 0.0 $forwarded

  # Register ring
  set ring_inputs [get_ports {ring_frame ring_din}]
  set_input_delay -clock ring_clk -max 24.0 $ring_inputs
  set_input_delay -clock ring_clk -min 0.0 $ring_inputs
  set_output_delay -clock ring_clk -max 22.0 [get_ports ring_dout]
  set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

  # BIST flags, launched by ring registers and read against ring_clk
  set bist_flags [get_ports {bist_done bist_fail}]
  set_output_delay -clock ring_clk -max 12.5 $bist_flags
  set_output_delay -clock ring_clk -min 0.0 $bist_flags

  # Test and scan pads, a quarter core period each way
  set quarter [expr {$core_period / 4}]
  set control_inputs [get_ports {bist_en test_mode scan_en scan_in[*]}]
  set_input_delay -clock core_clk -max $quarter $control_inputs
  set_input_delay -clock core_clk -min 0.0 $control_inputs
  set_output_delay -clock core_clk -max $quarter [get_ports {scan_out[*]}]
  set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

  # Reset pad
  # rst_n is asserted asynchronously and released through one reset_sync per domain, and these flops are its only
  # loads outside test mode. Their release paths into each domain stay timed. The pad's own path is bounded by one
  # core period from the pin, so that every synchronizer sees a release within the cycle that the specification's
  # reset timing counts from. Removal at these pins has no meaning, because the two stages absorb a release at any
  # phase of their clock.
  set reset_sync_pins [get_pins {u_core.u_divider_reset_sync.stage*_reg/RESET_B u_core.u_ring_reset_sync.stage*_reg/RESET_B
    u_core.u_core_reset_sync.stage*_reg/RESET_B u_core.u_adc_reset_sync.stage*_reg/RESET_B
    u_core.u_div4_reset_sync.stage*_reg/RESET_B}]
  set_input_delay -clock core_clk 0.0 [get_ports rst_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync_pins ;# asynchronous assertion, release bounded from the pin
  set_false_path -hold -from [get_ports rst_n] -to $reset_sync_pins ;# asynchronous assertion, bounded above

  # Crossings between unrelated clocks
  # Each path is bounded by the faster clock's period, so that a Gray pointer or a synchronized flag lands within one
  # destination cycle. Hold between unrelated clocks has no meaning, and only hold is cut.
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk] ;# ADC FIFO write pointer and the words it qualifies
  set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk] ;# asynchronous, bounded above
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk] ;# ADC FIFO read pointer
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk] ;# asynchronous, bounded above
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# ring request with its held data, and rx_reset into the core reset synchronizer
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous, bounded above
  set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# core acknowledge with held read data, ready and BIST flags
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous, bounded above
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks adc_clk] ;# rx_reset into the ADC reset synchronizer
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks adc_clk] ;# asynchronous, bounded above
  set_max_delay 28.5712 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_div4] ;# rx_reset into the divided-clock reset synchronizer
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_div4] ;# asynchronous, bounded above

} else {

  # Every port in shift, a quarter core period each way
  set quarter [expr {$core_period / 4}]
  set shift_inputs [get_ports -filter "direction == input" *]
  set shift_inputs [lsearch -all -inline -not $shift_inputs [get_ports core_clk]]
  set shift_outputs [lsearch -all -inline -not [all_outputs] [get_ports out_clk]]
  set_input_delay -clock core_clk -max $quarter $shift_inputs
  set_input_delay -clock core_clk -min 0.0 $shift_inputs
  set_output_delay -clock core_clk -max $quarter $shift_outputs
  set_output_delay -clock core_clk -min 0.0 $shift_outputs
}
