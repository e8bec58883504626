# Back-end procedures and settings

# Corners
set fast_corner fast_1p32V_m40C
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_${fast_corner}.lib
set fast_pad_lib $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set fast_sram_libs [list $sram_dir/lib/${sram_small}_fast_1p32V_m55C.lib $sram_dir/lib/${sram_large}_fast_1p32V_m55C.lib]

# Clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_trunk_buffer sg13g2_buf_16
set clock_delay_buffer sg13g2_buf_2
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 120
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead_ns 0.7

# Forwarded outputs
set forwarded_delay_ns 0.7
set forwarded_delay_cell sg13g2_dlygate4sd3_1

# Timing repair
# The delay cells stay barred in synthesis but serve hold repair.
set backend_dont_use [lsearch -all -inline -not $dont_use sg13g2_dlygate*]
set setup_margin_ns 0.1
set hold_margin_ns 0.05
set split_hold_margin_ns 0.15
set delay_net_spread_um 400
set shift_hold_margin_ns 0.1
set divided_hold_margin_ns 0.1
set clock_slew_target_ns 0.13
set eco_clock_slew_target_ns 0.17
set eco_setup_margin_ns 0.15

# Routing
set route_signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_guard_share 0.9
set antenna_guard_limit 200
set antenna_iterations 5

# Finishing
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the kit views at the slow and fast corners
proc read_corner_views {} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [concat $::pad_lefs $::sram_lefs] {
    read_lef $lef
  }
  foreach lib [concat [list $::cell_lib $::pad_lib] $::sram_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [list $::fast_cell_lib $::fast_pad_lib] $::fast_sram_libs] {
    read_liberty -corner fast $lib
  }
}

# Sign-off's scaling of extracted capacitance by corner
# Sign-off's slow corner takes the extracted capacitance times 1.12 (max RC) and its fast corner times 0.88
# (min RC), which it writes as the SPEF's capacitance unit. The kit's extraction rules hold one process corner.
set spef_cap_scale [dict create $corner 1.12 typ_1p20V_25C 1 $fast_corner 0.88]
set corner_cap_scale [list slow [dict get $spef_cap_scale $corner] fast [dict get $spef_cap_scale $fast_corner]]

# Write a copy of a SPEF with its capacitance unit scaled
proc scale_spef {spef scale copy} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "$spef has no capacitance unit of 1 PF"
  }
  set channel [open $copy w]
  puts -nonewline $channel $scaled
  close $channel
}

# Read an extracted SPEF at both corners with the sign-off scaling of its capacitance, from a copy for each corner
proc read_corner_spef {spef} {
  foreach {corner scale} $::corner_cap_scale {
    set copy [file rootname $spef]_$corner.spef
    scale_spef $spef $scale $copy
    read_spef -corner $corner $copy
  }
}

proc load_corner_stage {stage} {
  read_corner_views
  read_db [file join $::build_root $stage $stage.odb]
}

# Read the mode SDC with the tree's latencies, so that port budgets follow the built tree
proc read_built_sdc {mode} {
  set ::clock_tree_built 1
  read_mode_sdc $mode
  set_propagated_clock [all_clocks]
}

# Leave the divided-clock registers and the forwarded outputs out of a two-corner hold repair
# With both corners in one session, core_div4 and out_clk take the slow corner's latency up to the divider at the
# fast corner too, which asks for several nanoseconds of hold that no single-corner analysis sees. Their hold is
# repaired by the ECO stage, one corner per session.
proc skip_generated_clock_hold {} {
  set ::generated_clock_hold_skipped 1
  set_false_path -hold -to [get_clocks core_div4]
  set_false_path -hold -to [get_ports {gain[*] soft[*] soft_valid rx_lock}]
}

# Delay the data into chosen endpoints until their hold is met
# Each round adds one forwarded-output delay cell right ahead of every endpoint that still misses, so that the delay
# reaches no other load of the net, and leaves an endpoint alone once its setup slack falls under 1 ns. The path
# search takes the options of find_timing_paths that pick the endpoints.
set endpoint_hold_cells 0
proc repair_endpoint_hold {margin label search} {
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    # Read the path ends before any edit, which frees them
    set ends [lmap end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 {*}$search] {get_property $end endpoint}]
    set changed 0
    foreach pin $ends {
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < 1.0} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      # A later session of the same stage counts from 0 again, so skip names already taken
      set name [lindex [split $label ,] 0]_hold_[incr ::endpoint_hold_cells]
      while {[[ord::get_db_block] findInst $name] ne "NULL"} {
        set name [lindex [split $label ,] 0]_hold_[incr ::endpoint_hold_cells]
      }
      add_buffer $::forwarded_delay_cell $name [$iterm getNet] [list $iterm] [microns $x] [microns $y]
      incr added
      incr changed
    }
    if {!$changed} break
    estimate_edit_parasitics
  }
  set left [lmap end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    {*}$search] {get_full_name [get_property $end endpoint]}]
  puts "$label: added $added delay cells, [llength $left] endpoints still miss: [join [lrange $left 0 9] {, }]"
}

# Delay the data and scan pins of the registers behind the clock splits made since a snapshot
proc delay_split_data {before label} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match *_split_* [$inst getName]]} continue
    foreach iterm [[output_net $inst] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      foreach pin {D SCD} {
        if {[$sink findITerm $pin] ne "NULL"} {
          lappend pins [get_pins "[$sink getName]/$pin"]
        }
      }
    }
  }
  puts "data pins behind new clock splits: [llength $pins]"
  if {[llength $pins]} {
    foreach corner {slow fast} {
      repair_endpoint_hold $::split_hold_margin_ns "$label, behind clock splits at $corner" \
        [list -corner $corner -to $pins]
    }
  }
}

# Repair hold into the divided-clock registers
# With both corners loaded, the slow corner's figures for core_div4 are exact, and the fast corner needs less,
# because the divided clock's extra latency and the delay cells both shrink there. The other hold repairs leave
# core_div4 out (skip_generated_clock_hold), so this one lifts that exception for its own search and sets it again.
# It runs after every edit that can speed a path into core_div4: a driver buffered for setup took 0.5 ns off the
# AGC gain paths into the output interface in one run, after the first divided-clock repair had met them.
proc repair_divided_hold {margin label} {
  set skipped [expr {[info exists ::generated_clock_hold_skipped] && $::generated_clock_hold_skipped}]
  if {$skipped} {
    unset_path_exceptions -hold -to [get_clocks core_div4]
  }
  repair_endpoint_hold $margin "$label, divided clock" [list -corner slow -to [get_clocks core_div4]]
  if {$skipped} {
    set_false_path -hold -to [get_clocks core_div4]
  }
}

# Extract the routed wires into the stage's SPEF and time with them at both corners
# Save the database first, because extract_parasitics rewrites the router's wires in a form that a later
# detailed_route cannot read back (DRT-1010).
proc extract_stage {stage} {
  set spef [file join [stage_dir $stage] $stage.spef]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
  set ::extracted 1
}

# Bring the parasitics up to date after an edit, from placement unless the wires are extracted
proc estimate_edit_parasitics {} {
  if {![info exists ::extracted] || !$::extracted} {
    estimate_parasitics -placement
  }
}

# Upsize or split the clock drivers whose loads see more slew than the tree target at the slow corner
# The tree builder sizes for the kit's slew limit, but the clock-pin slew target is far tighter, and a leaf buffer
# with a long cluster wire misses it. Every input on a clock net is judged: register and SRAM clock pins, clock
# gates, tree buffers and muxes. A pad, clock gate or mux cannot be upsized, so its loads move behind a buffer
# beside it. Past the largest buffer, a lone far load gets a buffer halfway along its wire, and more loads are split
# at their widest gap, a lone load of a part again halfway. A pad already driving one buffer keeps it, since the
# core ring holds any buffer about 50 um from the pad.
proc repair_clock_slew {limit {pins tree}} {
  set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set left 0
  dict for {inst slew} [slow_clock_drivers $limit $pins] {
    set master [[$inst getMaster] getName]
    set net [output_net $inst]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && (abs($load_x - $x) + abs($load_y - $y) < [dbu 20] ||
        ([[$inst getMaster] isPad] && [string match sg13g2_buf_* [$load_master getName]]))} {
      puts [format "%s (%s) keeps %.3f ns at its one load beside it" [$inst getName] $master $slew]
      incr left
    } elseif {![string match sg13g2_buf_* $master]} {
      puts [format "drive the loads of %s (%s) through a buffer, %.3f ns" [$inst getName] $master $slew]
      add_buffer $::clock_root_buffer clock_split_drive $net $loads [microns $x] [microns $y]
      incr resized
    } elseif {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      incr resized
    } elseif {[llength $loads] == 1} {
      puts [format "repeat the line of %s (%s) halfway, %.3f ns" [$inst getName] $master $slew]
      add_buffer $::clock_root_buffer "[$net getName]_split_half" $net $loads [microns [expr {($x + $load_x) / 2}]] \
        [microns [expr {($y + $load_y) / 2}]]
      incr resized
    } elseif {[llength $loads] > 1} {
      puts [format "split the loads of %s (%s), %.3f ns" [$inst getName] $master $slew]
      split_clock_net [output_net $inst] $::clock_root_buffer gap
      incr resized
    } else {
      puts [format "%s (%s) keeps %.3f ns at its clock loads" [$inst getName] $master $slew]
      incr left
    }
  }
  puts "repaired $resized clock drivers for load slew over $limit ns, $left left"
  return $resized
}

# Map each clock driver whose loads see more slew than a limit to its worst load slew
# With pins set to sinks, only the clock pins of registers, SRAMs and clock gates count. A routed repair judges
# those alone, since a split there moves the slow wire up to the new buffers' inputs.
proc slow_clock_drivers {limit {pins tree}} {
  set worst [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {$pins eq "sinks" && ![$master isSequential] && ![$master isBlock] &&
          ![string match *lgcp* [$master getName]]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      set inst [$driver getInst]
      if {![dict exists $worst $inst] || [dict get $worst $inst] < $slew} {
        dict set worst $inst $slew
      }
    }
  }
  return $worst
}

# Find the arrival of a rising edge at a pin, the latest (max) or earliest (min) over both corners
# The slack query brings arrivals up to date first.
proc rise_arrival {pin side} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Print and record setup and hold slack at each corner
proc report_corner_slack {stage label} {
  set lines {}
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set wns [sta::worst_slack -corner $corner -$side]
      set tns [sta::total_negative_slack -corner $corner -$side]
      lappend lines [format "%-12s %-14s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $stage $label $corner $check $wns $tns]
    }
  }
  puts [join $lines "\n"]
  set channel [open [file join [stage_dir $stage] slack.txt] a]
  puts $channel [join $lines "\n"]
  close $channel
}

# List the nets of a clock tree from its root net down through buffers and inverters
# Each entry is {net depth}, where the root net is depth 0.
proc clock_tree_nets {root_net} {
  set found [list [list $root_net 0]]
  set queue $found
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] [expr {$depth + 1}]]
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Create a cell under a name that no other cell has, by adding a number if needed
proc new_cell {master name} {
  set block [ord::get_db_block]
  set base $name
  for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
    set name ${base}_$index
  }
  return [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}

# Add a placed buffer between a net and some of its loads
proc add_buffer {master name input loads x y} {
  set inst [new_cell $master $name]
  set output [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
  $output setSigType [$input getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Protect each SRAM input that logic drives with a diode outside the halo
# The SRAM abstract gives an input's metal on Metal2 alone, while the SRAM's own Metal3 lines already hold its gates
# near the antenna limit, so the router cannot judge these nets. Tied inputs have short nets and need none.
proc add_macro_diodes {master halo} {
  set block [ord::get_db_block]
  set clearance [dbu [expr {$halo + 2.0}]]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set below [expr {$y - [$box yMin]}]
      set above [expr {[$box yMax] - $y}]
      set height [[[ord::get_db] findMaster $master] getHeight]
      set y [expr {$below < $above ? [$box yMin] - $clearance - $height : [$box yMax] + $clearance}]
      set diode [new_cell $master macro_diode_$added]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr added
    }
  }
  puts "added $added diodes at SRAM inputs"
  return $added
}

# Split clock nets over the fanout limit between two new buffers
# The tree builder leaves a few leaf nets with more loads than the kit allows, and repair_design does not touch
# clock nets. Both halves get one buffer, so that they stay balanced against each other.
proc split_clock_fanout {limit master} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] <= $limit} continue
    split_clock_net $net $master
    incr split
  }
  puts "split $split clock nets over $limit loads"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# Split the loads of a clock net in two along its longer side, each part behind a new buffer at its centre
# The split falls in the middle for the fanout limit, or at the widest gap between loads for slew, so that two
# far groups of sinks get a buffer each.
proc split_clock_net {net master {at middle}} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  set places {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend places [list $iterm $x $y]
  }
  set xs [lmap entry $places {lindex $entry 1}]
  set ys [lmap entry $places {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  set half [expr {[llength $places] / 2}]
  if {$at eq "gap"} {
    set widest 0
    for {set index 1} {$index < [llength $places]} {incr index} {
      set gap [expr {[lindex $places $index $axis] - [lindex $places [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $index
      }
    }
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  foreach part [list [lrange $places 0 [expr {$half - 1}]] [lrange $places $half end]] index {0 1} {
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set count [llength $part]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    # Put a lone load's buffer halfway along its wire, where it halves the line instead of ending it
    if {$count == 1} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    add_buffer $master "[$net getName]_split_$index" $net [lmap entry $part {lindex $entry 0}] \
      [microns $x] [microns $y]
  }
}

# List the nets that carry a non-default rule
proc rule_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# Count the separate pieces of a routed net that hold its pins
# Wire boxes that touch on one layer are joined, a via joins the boxes on its two layers, and a pin joins the boxes
# that touch its outline on its own layers.
proc pin_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [llength [$net getITerms]]
  }
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend boxes [list $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    lappend boxes [list [lsort -unique $layers] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $iterm]
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layers_i rect_i
    lassign $rect_i ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] layers_j rect_j
      lassign $rect_j bx1 by1 bx2 by2
      if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} continue
      set shared 0
      foreach layer $layers_i {
        if {$layer in $layers_j} {
          set shared 1
        }
      }
      if {!$shared} continue
      set root_i $i
      while {$parent($root_i) != $root_i} {
        set root_i $parent($root_i)
      }
      set root_j $j
      while {$parent($root_j) != $root_j} {
        set root_j $parent($root_j)
      }
      set parent($root_i) $root_j
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    if {[llength [lindex $boxes $i]] < 3} continue
    set root $i
    while {$parent($root) != $root} {
      set root $parent($root)
    }
    lappend roots $root
  }
  return [llength [lsort -unique $roots]]
}

# Return the nets of a list whose pins are not joined by one piece of wire
proc broken_nets {nets} {
  set broken {}
  foreach net $nets {
    set pieces [pin_pieces $net]
    if {$pieces > 1} {
      puts "[$net getName] is in $pieces pieces"
      lappend broken $net
    }
  }
  return $broken
}

proc drop_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route the trunk nets again until each is whole, and stop if one stays open
# The router's checker reports no marker for an open, so a trunk that lost a wire piece would pass unseen.
proc route_broken_trunks {route_arguments} {
  set broken [broken_nets [rule_nets]]
  for {set round 0} {$round < 2 && [llength $broken]} {incr round} {
    drop_wires $broken
    detailed_route {*}$route_arguments
    set broken [broken_nets [rule_nets]]
  }
  if {[llength $broken]} {
    error "[llength $broken] trunk nets are open: [join [lmap net $broken {$net getName}] {, }]"
  }
  puts "every trunk net is whole"
}

# Add a placed buffer right after a driver, which keeps the net and its wires
# The driver moves to a new short net into the buffer, and the buffer drives the old net, so that the old net's
# extracted wires stay a fair estimate until it is routed again.
proc add_driver_buffer {master name driver} {
  set net [$driver getNet]
  set inst [new_cell $master $name]
  set input [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
  $input setSigType [$net getSigType]
  $driver disconnect
  $driver connect $input
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lassign [$driver getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The next larger buffer or inverter, for drivers that repair_timing cannot rebuffer on extracted wires
set larger_driver {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}
set weak_driver_slew_ns 1.0
set late_buffer_slew_ns 0.3
set late_gate_slew_ns 0.6
set driver_buffer sg13g2_buf_8
set eco_driver_buffers 0

# Upsize a driving buffer or inverter, or else drive its net through a new buffer
# A delay cell keeps its place on a functional net, where a buffer after it would add to the setup path. Where the
# caller buffers delay cells, the buffer keeps the cell's delay and takes its load.
proc strengthen_driver {iterm delay_cells} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $::larger_driver $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $::larger_driver $master]]
    return resized
  }
  if {[string match sg13g2_dlygate* $master] && $delay_cells eq "keep"} {
    return kept
  }
  add_driver_buffer $::driver_buffer eco_drive_[incr ::eco_driver_buffers] $iterm
  return buffered
}

# Strengthen each driver of a dict keyed by driver, and count what was done to them
proc strengthen_drivers {drivers {delay_cells keep}} {
  set counts [dict create resized 0 buffered 0 kept 0]
  foreach iterm [dict keys $drivers] {
    dict incr counts [strengthen_driver $iterm $delay_cells]
  }
  return $counts
}

# Signal drivers that a repair may change: not on a clock net, a port's net, a pad or a tie cell
proc repairable_driver {iterm} {
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    return 0
  }
  set net [$iterm getNet]
  set master [[$iterm getInst] getMaster]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$master isPad]} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [$master getName]]}]
}

# List the repairable drivers of nets with a pin over its slew or capacitance limit, as a dict keyed by driver
# A slew miss is reported at the load pin, where an SRAM input's limit of 0.595 ns at the slow corner lies below the
# drivers' own: in one run a sg13g2_sdfrbpq_1 across an SRAM channel gave 0.615 ns at an A_WEN pin, which the
# resizer found and could not rebuffer on extracted wires.
proc limit_drivers {label check} {
  set drivers [dict create]
  set report [file join [stage_dir eco] ${label}_${check}_before.txt]
  report_check_types -max_$check -violators > $report
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set iterm [$net getFirstOutput]
    if {[repairable_driver $iterm]} {
      dict set drivers $iterm $check
    }
  }
  close $channel
  puts "drivers of nets over a pin's $check limit: [dict size $drivers]"
  return $drivers
}

# Strengthen the drivers whose output slew at the slow corner passes a limit, and the drivers of slew and capacitance
# misses
# On extracted wires repair_design and repair_timing cannot rebuffer a net (RSZ-0075), and the kit's complex gates
# come in one size only, so a single gate that drives a net across an SRAM channel keeps slews of 2 to 3 ns.
proc repair_weak_drivers {limit} {
  set drivers [dict merge [limit_drivers eco slew] [limit_drivers eco capacitance]]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[repairable_driver $iterm] && ![dict exists $drivers $iterm]} {
      dict set drivers $iterm $slew
    }
  }
  puts "weak drivers over $limit ns or over a slew or capacitance limit: [dict size $drivers],\
    [strengthen_drivers $drivers]"
}

# Strengthen the slow drivers on paths that miss setup or recovery at the slow corner
# repair_timing leaves the asynchronous group alone, so a reset tree of small fanout buffers keeps its recovery
# misses. Buffers and inverters over one slew get the next size, other gates over a larger one a buffer after them.
proc repair_late_drivers {margin buffer_slew gate_slew} {
  set drivers [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 500 \
    -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {![repairable_driver $iterm] || [dict exists $drivers $iterm]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set slew [get_property $pin slew_max]
      set limit [expr {[dict exists $::larger_driver $master] ? $buffer_slew : $gate_slew}]
      if {$slew ne "" && $slew > $limit} {
        dict set drivers $iterm $slew
      }
    }
  }
  puts "slow drivers on paths under $margin ns: [dict size $drivers], [strengthen_drivers $drivers]"
}

# Half the perimeter of the box around a net's pins, in microns
proc net_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Drive each delay cell's net through a buffer where its pins spread over a length
# A delay cell is a weak driver with a 300 fF limit. Hold repair puts some at the head of a long net, where the
# placement estimate reads far less than the routed wire (303.6 fF routed on a net of about 1,200 um in one run).
proc buffer_long_delay_nets {length} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set driver [$inst findITerm X]
    set net [$driver getNet]
    if {$net eq "NULL" || [net_spread $net] <= $length} continue
    add_driver_buffer $::driver_buffer delay_drive_[incr ::delay_drive_buffers] $driver
    incr buffered
  }
  puts "buffered $buffered delay cells whose nets spread over $length um"
}
set delay_drive_buffers 0

# Size the signal buffers on the nets that a repair changed since a record of cell places, by the spread of loads
# On extracted wires repair_design times a changed net by wire-load model (EST-0027). It picks the smallest buffer
# for a new net, and it leaves the old driver of a net that it splits on whatever loads stay behind, which may be
# far away. Once routed, such a buffer drives a long wire (a sg13g2_buf_1 took 1.4 ns into 292 fF in one trial and
# 1.5 ns into 301 fF in another). Both the new buffers and the drivers of the nets they join are sized here.
set new_buffer_sizes {500 sg13g2_buf_8 150 sg13g2_buf_4}
proc size_new_buffers {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set resized 0
  foreach net [dict values $nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
    set spread [net_spread $net]
    foreach {length size} $::new_buffer_sizes {
      if {$spread > $length} {
        if {$size ne $master} {
          $inst swapMaster [[ord::get_db] findMaster $size]
          incr resized
        }
        break
      }
    }
  }
  puts "sized $resized buffers on [dict size $nets] changed nets by the spread of their loads"
}

# Record every cell's master and place, to find what a repair touches
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Place the new and resized cells, then route every net whose pins were added, resized or moved
# Unchanged cells are locked during legalization. The clock trunks are routed afresh with the changed nets: a trunk
# that is read back into the router with its wide rule loses the taper of its pin segments, and its repair in place
# can leave wire pieces out next to the pins without any marker.
# List the segments of a routed net, each as {ruled layer junction x y end_x end_y}
# A segment runs back from the wire point with that junction id, at (end_x, end_y), to (x, y), which may be a via;
# ruled is 1 where the path carries the net's non-default rule.
proc wire_segments {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set layer NULL
  set ruled 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set ruled 0
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set ruled 0
      set previous $points([$decoder getJunctionValue])
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set junction [$decoder getJunctionId]
      set points($junction) $point
      if {[llength $previous] && $previous ne $point} {
        lappend segments [list $ruled $layer $junction {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set points([$decoder getJunctionId]) $previous
      set layer [$decoder getLayer]
    }
  }
  return $segments
}

# List the segments of a ruled net that the router left at default width, each as {layer junction x y end_x end_y}
# The router tapers a ruled net to default width within three track pitches of each cell pin (its pin access
# taper), and the trunk rule must hold up to the pins.
proc default_width_segments {net} {
  set found {}
  foreach segment [wire_segments $net] {
    if {![lindex $segment 0]} {
      lappend found [lrange $segment 1 end]
    }
  }
  return $found
}

# List the segments of a ruled net that carry its rule, each as {layer x1 y1 x2 y2}
proc ruled_segments {net} {
  set found {}
  foreach segment [wire_segments $net] {
    lassign $segment ruled layer junction x1 y1 x2 y2
    if {$ruled} {
      lappend found [list $layer $x1 $y1 $x2 $y2]
    }
  }
  return $found
}


# Tell whether a ruled segment on the same layer covers a segment from (x1, y1) to (x2, y2)
proc segment_covered {layer x1 y1 x2 y2 ruled} {
  foreach wide $ruled {
    lassign $wide wide_layer wx1 wy1 wx2 wy2
    if {$wide_layer ne $layer} continue
    if {$x1 == $x2 && $wx1 == $wx2 && $wx1 == $x1 && min($wy1, $wy2) <= min($y1, $y2) &&
        max($wy1, $wy2) >= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $wy1 == $wy2 && $wy1 == $y1 && min($wx1, $wx2) <= min($x1, $x2) &&
        max($wx1, $wx2) >= max($x1, $x2)} {
      return 1
    }
  }
  return 0
}

# Read the markers of a router check report, each as {type layer {x1 y1 x2 y2} {net names} sources}
# x and y are in microns. A block that cannot be read stops the flow.
proc read_check_markers {report} {
  set markers {}
  set channel [open $report]
  set type ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type:\s*(.*\S)} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> listed]} {
      set sources [regexp -all -inline {\S+} $listed]
    } elseif {[regexp {^\s*bbox\s*=\s*\(\s*([-0-9.eE]+),\s*([-0-9.eE]+)\s*\)\s*-\s*\(\s*([-0-9.eE]+),\s*([-0-9.eE]+)\s*\)\s*on\s+Layer\s+(\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        close $channel
        error "a marker box without its type in $report: $line"
      }
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] [lsort -unique $nets] $sources]
      set type ""
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "an unread line in $report: $line"
    }
  }
  close $channel
  if {$type ne ""} {
    error "a marker without its box in $report"
  }
  return $markers
}

# Check boxes (in database units) with the router's own checker, and return the markers of all of them
# The router keeps the design that it read at its first command in a session, and a check in this session would
# read the wires as they were then. The database is written and checked in a session of its own.
proc check_boxes {boxes report} {
  set stem [file rootname $report]
  write_db $stem.odb
  set channel [open $stem.boxes w]
  puts $channel [join $boxes \n]
  close $channel
  file delete $report
  exec env CHECK_DB=$stem.odb CHECK_BOXES=$stem.boxes CHECK_REPORT=$report CHECK_THREADS=$::threads \
    [info nameofexecutable] -no_init -exit [file join $::project_root flow lib check_boxes.tcl] > $stem.log 2>@1
  if {![file exists $report]} {
    error "the router's check wrote no report, see $stem.log"
  }
  set markers [lsort -unique [read_check_markers $report]]
  file delete $stem.odb
  return $markers
}

# Name a taper segment by its net, layer and end points, in either direction
proc taper_key {net layer x1 y1 x2 y2} {
  if {$x2 < $x1 || ($x2 == $x1 && $y2 < $y1)} {
    lassign [list $x2 $y2 $x1 $y1] x1 y1 x2 y2
  }
  return [list $net $layer $x1 $y1 $x2 $y2]
}

# Read and write the taper segments that stay at the router's width, one key a line
# The first ECO session starts the file afresh; later sessions read it, so that their first widening leaves the
# same segments.
proc read_kept_tapers {file} {
  set ::taper_kept [dict create]
  if {![file exists $file]} {
    return
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} {
      close $channel
      error "an unread line in $file: $line"
    }
    dict set ::taper_kept $line 1
  }
  close $channel
}

proc write_kept_tapers {file} {
  set channel [open $file w]
  foreach key [dict keys $::taper_kept] {
    puts $channel $key
  }
  close $channel
}

# Lay the trunk rule over the pin access tapers that the router left at default width
# Each taper gets a ruled path from its own wire point, which keeps the net one connected wire and tells the
# extractor and the trunk check its width, and the same widened shape again as a rectangle on the net's wire. The
# router and its checker read a ruled path that starts at a junction at default width; the rectangle is what they
# see at the real width, in this session and in any later one. Tapers within 5 um of a pad pin keep the router's
# width, because the pad's own metal beside the pin leaves no room for the trunk rule; tapers that a ruled segment
# of the net already covers are left alone, and so are the segments in ::taper_kept (see widen_trunk_tapers).
# Each widened segment is added to ::taper_widened as {net layer x1 y1 x2 y2 half-width}. Returns the boxes 5 um
# around the widened tapers.
proc widen_open_tapers {} {
  set boxes {}
  set ::tapers_at_pads 0
  if {![info exists ::taper_kept]} {
    set ::taper_kept [dict create]
  }
  foreach net [rule_nets] {
    set ruled [ruled_segments $net]
    set segments {}
    foreach segment [default_width_segments $net] {
      lassign $segment layer junction x y end_x end_y
      if {[near_pad_pin $net $x $y [dbu 5.0]] || [near_pad_pin $net $end_x $end_y [dbu 5.0]]} {
        incr ::tapers_at_pads
      } elseif {[dict exists $::taper_kept [taper_key [$net getName] [$layer getName] $x $y $end_x $end_y]]} {
        continue
      } elseif {![segment_covered $layer $x $y $end_x $end_y $ruled]} {
        lappend segments $segment
      }
    }
    if {![llength $segments]} continue
    set ndr [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach segment $segments {
      lassign $segment layer junction x y end_x end_y
      set half [expr {[[$ndr getLayerRule $layer] getWidth] / 2}]
      $encoder newPath $junction ROUTED [$ndr getLayerRule $layer]
      $encoder addPoint $x $y
      $encoder newPath $layer ROUTED
      $encoder addPoint $end_x $end_y
      $encoder addRect [expr {min($x, $end_x) - $half - $end_x}] [expr {min($y, $end_y) - $half - $end_y}] \
        [expr {max($x, $end_x) + $half - $end_x}] [expr {max($y, $end_y) + $half - $end_y}]
      lappend ::taper_widened [list [$net getName] [$layer getName] $x $y $end_x $end_y $half]
      lappend boxes [list [expr {$x - 5000}] [expr {$y - 5000}] [expr {$x + 5000}] [expr {$y + 5000}]]
    }
    $encoder end
  }
  return $boxes
}

# Keep the widened taper segments of ruled nets that come near a marker's box at the router's width
# rect is the marker's box in microns. A segment counts when its widened shape lies within 0.25 um of the box.
# Returns how many segments were added to ::taper_kept.
proc keep_tapers_near {nets layer rect} {
  set names [lmap net $nets {$net getName}]
  lassign [lmap value $rect {dbu $value}] x1 y1 x2 y2
  set margin [dbu 0.25]
  set added 0
  foreach entry $::taper_widened {
    lassign $entry name layer_name ax ay bx by half
    if {$name ni $names || $layer_name ne $layer} continue
    if {min($ax, $bx) - $half > $x2 + $margin || max($ax, $bx) + $half < $x1 - $margin ||
        min($ay, $by) - $half > $y2 + $margin || max($ay, $by) + $half < $y1 - $margin} continue
    set key [taper_key $name $layer_name $ax $ay $bx $by]
    if {![dict exists $::taper_kept $key]} {
      dict set ::taper_kept $key 1
      incr added
    }
  }
  return $added
}

# Widen the pin access tapers of the ruled nets, then clear what the router's checker finds around them
# A marker between a widened taper and a net without a rule moves that net: its wire is dropped and the router
# routes it again, now beside the taper at its real width. A marker within one ruled net (a notch that the wider
# taper leaves against the net's own wire) is filled with the net's metal over the marker's box. A marker that
# comes back in the next round at the same place, where the router put the neighbour back beside the taper (at a
# pin's access point, for one) or the fill did not close the notch, leaves the taper as the router made it: the
# widened segments of the ruled net near the marker go into ::taper_kept, the net's wire is dropped and routed
# again, and its tapers are widened again without them. The kept segments are written to taper_kept.txt in the
# folder, which later sessions read. A trunk that a reroute rips up comes back tapered, and its tapers are widened
# again. After the rounds, any marker left in the boxes, or any marker of a repair route, stops the flow.
# ::taper_repair_rounds sets the rounds.
proc widen_trunk_tapers {folder} {
  if {![info exists ::taper_repair_rounds]} {
    set ::taper_repair_rounds 4
  }
  set report [file join $folder taper_drc.rpt]
  set kept_file [file join $folder taper_kept.txt]
  set block [ord::get_db_block]
  read_kept_tapers $kept_file
  set read_kept [dict size $::taper_kept]
  set ::taper_widened {}
  set boxes [widen_open_tapers]
  set widened [llength $boxes]
  set at_pads $::tapers_at_pads
  set markers [check_boxes $boxes $report]
  set first [llength $markers]
  set moved {}
  set ripped_all {}
  set filled 0
  set seen [dict create]
  for {set round 0} {$round < $::taper_repair_rounds && [llength $markers]} {incr round} {
    set neighbours [dict create]
    set ripped [dict create]
    foreach marker $markers {
      lassign $marker type layer rect nets sources
      set ruled_nets {}
      set others {}
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getNonDefaultRule] ne "NULL"} {
          lappend ruled_nets $net
        } else {
          lappend others $net
        }
      }
      set place [list $type $layer $rect]
      if {[dict exists $seen $place]} {
        if {[keep_tapers_near $ruled_nets $layer $rect]} {
          foreach net $ruled_nets {
            dict set ripped [$net getName] $net
          }
        }
        continue
      }
      dict set seen $place 1
      foreach net $others {
        dict set neighbours [$net getName] $net
      }
      set only_nets [expr {[llength $sources] && [llength [lsearch -all -inline -not -regexp $sources {^net:}]] == 0}]
      if {![llength $others] && [llength $nets] == 1 && $only_nets && [llength $ruled_nets] == 1} {
        set net [lindex $ruled_nets 0]
        lassign $rect x1 y1 x2 y2
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [[$block getTech] findLayer $layer] ROUTED
        set px [dbu $x1]
        set py [dbu $y1]
        $encoder addPoint $px $py
        $encoder addRect 0 0 [expr {[dbu $x2] - $px}] [expr {[dbu $y2] - $py}]
        $encoder end
        incr filled
      }
    }
    if {[dict size $neighbours] || [dict size $ripped]} {
      if {[dict size $neighbours]} {
        puts "taper round $round: routing again [join [dict keys $neighbours] {, }]"
        lappend moved {*}[dict keys $neighbours]
      }
      if {[dict size $ripped]} {
        puts "taper round $round: the same markers again; [dict size $::taper_kept] taper segments kept at the\
          router's width, routing again [join [dict keys $ripped] {, }]"
        lappend ripped_all {*}[dict keys $ripped]
      }
      drop_wires [concat [dict values $neighbours] [dict values $ripped]]
      set route_report [file join $folder taper_route_drc.rpt]
      detailed_route -verbose 1 -output_drc $route_report
      route_broken_trunks [list -verbose 1 -output_drc $route_report]
      set routed [read_check_markers $route_report]
      if {[llength $routed]} {
        error "the router left [llength $routed] markers after routing the taper neighbours again"
      }
      lappend boxes {*}[widen_open_tapers]
    }
    set markers [check_boxes $boxes $report]
  }
  write_kept_tapers $kept_file
  puts [format "widened %d pin access tapers to the trunk rule, left %d at pad pins and %d at the router's width\
    (%d read from earlier sessions); %d markers around them at first, %d nets routed again (%s), %d trunks routed\
    again to keep tapers (%s), %d notches filled, %d markers left" $widened $at_pads [dict size $::taper_kept] \
    $read_kept $first [llength [lsort -unique $moved]] [join [lsort -unique $moved] {, }] \
    [llength [lsort -unique $ripped_all]] [join [lsort -unique $ripped_all] {, }] $filled [llength $markers]]
  set per_micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach key [dict keys $::taper_kept] {
    lassign $key name layer_name x1 y1 x2 y2
    puts [format "  kept at the router's width: %s on %s from (%.3f, %.3f) to (%.3f, %.3f) um" $name $layer_name \
      [expr {$x1 / $per_micron}] [expr {$y1 / $per_micron}] [expr {$x2 / $per_micron}] [expr {$y2 / $per_micron}]]
  }
  foreach marker $markers {
    lassign $marker type layer rect nets sources
    puts "  marker left: $type on $layer at $rect: $sources"
  }
  if {[llength $markers]} {
    error "[llength $markers] routing markers around the widened tapers"
  }
}

# Put a diode beside every logic gate that the router reads above a share of the antenna limit
# The router's check reads some long nets up to 2% below the sign-off deck, and its own repair acts only where its
# check fails. Only gates whose required cumulative ratio is the plain limit (no diode yet) are protected, and the
# report's via layers, which have no rule, give a required ratio of 0 and are passed over. The spare cells' tie nets
# are dont_touch and keep their own wiring.
proc protect_marginal_antennas {folder share limit} {
  set block [ord::get_db_block]
  set report [file join $folder antennas_verbose.txt]
  check_antennas -verbose -report_file $report
  set channel [open $report]
  set net ""
  set pin ""
  set ratio ""
  set parsed 0
  set marginal [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set ratio ""
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([-0-9.eE+]+)} $line -> ratio]} {
      incr parsed
    } elseif {[regexp {^\s*Required ratio:\s+([-0-9.eE+]+)\s+\(Cumulative area\)} $line -> required]} {
      if {$ratio ne "" && $pin ne "" && $required > 0 && $required <= $limit && $ratio > $share * $required} {
        dict set marginal $pin $net
      }
      set ratio ""
    }
  }
  close $channel
  if {!$parsed} {
    error "no cumulative area ratio read from $report"
  }
  set added 0
  dict for {pin net_name} $marginal {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin on $net_name, which the database does not hold"
    }
    if {[[$inst getMaster] isBlock] || [$net isDoNotTouch] || [$net isSpecial]} continue
    set diode [new_cell $::antenna_diode antenna_guard_$added]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "read $parsed cumulative ratios, added $added diodes at gates over [expr {round($share * 100)}]% of $limit"
  return $added
}

proc route_eco_edits {before folder {protect 1}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [rule_nets] {
    dict set touched [$net getName] $net
  }
  drop_wires [dict values $touched]
  puts "rerouting [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $folder/congestion.rpt
  set route_arguments [list -verbose 1 -output_drc $folder/drc.rpt]
  detailed_route {*}$route_arguments
  if {[check_antennas]} {
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
    detailed_route {*}$route_arguments
  }
  route_broken_trunks $route_arguments
  widen_trunk_tapers $folder
  global_connect

  # Protect the gates near the antenna limit, then route their diodes
  if {$protect} {
    set guarded [cell_places]
    global_route -start_incremental
    if {[protect_marginal_antennas $folder $::antenna_guard_share $::antenna_guard_limit]} {
      route_eco_edits $guarded $folder 0
      return
    }
    global_route -end_incremental
  }
  check_antennas -report_file $folder/antennas.txt
  require_supplies
}
