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

# Join the new cells to the supplies
global_connect
require_supplies

# Stop on anything that no constraint covers
require_constrained

save_stage place_global
