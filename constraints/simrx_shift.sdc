# SIMRX scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] simrx_clocks.sdc]

# Test controls
# scan_en stays free, so that both shift and capture are timed at 25 MHz.
set_case_analysis 1 [get_ports test_mode] ;# core_clk clocks every register through the test clock muxes
set_case_analysis 1 [get_ports rst_n] ;# the scan procedure holds rst_n high through every shift and capture

source [file join [file dirname [info script]] simrx_interfaces.sdc]
