# Hand-off view check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lib common.tcl]
set views [file join $build_root views]
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/$design_top.lef"}]
set folder [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$project_root/build/checks/views"}]
set mode func
set corner_cells [dict create slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C \
  fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C]
puts "checking the hand-off views in $views with the abstract $abstract"

proc fail {message {problems {}}} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  puts "FAIL views: $message"
  exit 1
}

# Check that every view is there
set inputs [list $tech_lef $cell_lef $abstract $views/$design_top.v $views/${design_top}_pg.v $views/${design_top}_$mode.sdc]
dict for {corner cells} $corner_cells {
  lappend inputs $views/${design_top}_$corner.lib $platform_dir/lib/$cells.lib
}
set missing [lmap file $inputs {expr {[file exists $file] ? [continue] : "missing $file"}}]
if {[llength $missing]} {
  fail "[llength $missing] of [llength $inputs] files missing" $missing
}

# Read the abstract with the kit's technology and cells
# The cell LEF gives the board's driving cell in the mode SDC a master.
foreach lef [list $tech_lef $cell_lef $abstract] {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  fail "$abstract holds no macro $design_top"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}
puts "abstract: macro $design_top of [llength [$master getMTerms]] pins, supplies [join $supplies {, }]"

# Read each corner's timing model beside the kit cells of that corner
define_corners {*}[dict keys $corner_cells]
set liberty_pins {}
dict for {corner cells} $corner_cells {
  set model $views/${design_top}_$corner.lib
  foreach liberty [list $model $platform_dir/lib/$cells.lib] {
    if {[catch {read_liberty -corner $corner $liberty} message]} {
      fail "cannot read $liberty: $message"
    }
  }
  set library [sta::find_liberty ${design_top}_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design_top]}]
  if {$cell eq "NULL"} {
    fail "$model has no cell $design_top in library ${design_top}_$corner"
  }
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  dict set liberty_pins $corner $pins
  puts "$corner model: [dict size $pins] pins"
}

# Read the ports of both netlists
proc netlist_ports {file} {
  set ports {}
  set declarations {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction bus msb lsb name]} {
      lappend declarations [list $direction $bus $name]
      if {$bus eq ""} {
        dict set ports $name $direction
      } else {
        for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
          dict set ports "$name\[$index\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  return [list $ports $declarations]
}
lassign [netlist_ports $views/$design_top.v] netlist_pins declarations
set supply_netlist_pins [lindex [netlist_ports $views/${design_top}_pg.v] 0]
puts "netlist: [dict size $netlist_pins] ports, [dict size $supply_netlist_pins] with supplies"

# Compare the pins by name, and the signal pins by direction
proc compare_pins {label reference other} {
  set problems {}
  dict for {name direction} $reference {
    if {![dict exists $other $name]} {
      lappend problems "$label lacks $name"
    } elseif {$name ni $::supplies && [dict get $other $name] ne $direction} {
      lappend problems "$label has $name as [dict get $other $name], the abstract as $direction"
    }
  }
  foreach name [dict keys $other] {
    if {![dict exists $reference $name]} {
      lappend problems "$label has $name, which the abstract lacks"
    }
  }
  return $problems
}
set signal_pins [dict remove $lef_pins {*}$supplies]
set problems [concat [compare_pins netlist $signal_pins $netlist_pins] \
  [compare_pins "netlist with supplies" $lef_pins $supply_netlist_pins]]
dict for {corner pins} $liberty_pins {
  lappend problems {*}[compare_pins "$corner model" $lef_pins $pins]
}
if {[llength $problems]} {
  fail "[llength $problems] pin differences between the abstract, the models and the netlists" $problems
}
puts "pins: [dict size $lef_pins] pins match in the abstract, the [dict size $liberty_pins] models and the netlists"

# Wrap the block in a one-instance top
file mkdir $folder
set wrapper $folder/simrx_chip.v
set channel [open $wrapper w]
puts $channel "module simrx_chip ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction bus name
  puts $channel "  $direction $bus$name;"
}
set connections [lmap declaration $declarations {string cat ".[lindex $declaration 2]([lindex $declaration 2])"}]
puts $channel "  $design_top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
if {[catch {read_verilog $wrapper; link_design simrx_chip} message]} {
  fail "cannot link $wrapper: $message"
}
puts "wrote and linked $wrapper"

# Move the mode's clocks on internal pins to the block's pins
# The divided clock starts inside the block, and the model relates its arcs to the core_clk pin. The model has no arc
# to out_clk, so out_clk is the divided clock at the out_clk pin without latency.
set replacements [dict create \
  core_div4 "create_generated_clock -name core_div4 -source \[get_ports {core_clk}\] -master_clock \[get_clocks {core_clk}\]\
    -divide_by 4 -add \[get_ports {core_clk}\]" \
  out_clk "create_generated_clock -name out_clk -source \[get_ports {core_clk}\] -master_clock \[get_clocks {core_div4}\]\
    -divide_by 1 \[get_ports {out_clk}\]"]
set mode_sdc $views/${design_top}_$mode.sdc
set channel [open $mode_sdc]
set text [string map [list "\\\n" ""] [read $channel]]
close $channel
set budgets $folder/simrx_chip_$mode.sdc
set channel [open $budgets w]
set replaced 0
set inner_exceptions 0
foreach command [split $text "\n"] {
  if {[regexp {^current_design} $command]} continue
  if {[regexp {^set_propagated_clock \[get_clocks \{out_clk\}\]} $command]} continue
  # An exception from a port to pins inside the block bounds a path that the model holds inside itself
  if {[regexp {^(set_max_delay|set_false_path) .*-from \[get_ports [^]]*\] +-to \[list \[get_pins} $command]} {
    incr inner_exceptions
    continue
  }
  if {[string match *get_pins* $command]} {
    if {![regexp {^create_generated_clock -name (\S+)} $command -> clock] || ![dict exists $replacements $clock]} {
      fail "$mode_sdc refers to a pin inside the block: $command"
    }
    set command [dict get $replacements $clock]
    incr replaced
  }
  puts $channel $command
}
# The model's arcs to the forwarded outputs start at the core_clk pin, which carries core_clk as well as the divided
# clock that launches them inside the block.
puts $channel "set_false_path -from \[get_clocks {core_clk}\] -to \[get_clocks {out_clk}\]"
close $channel
puts "left out $inner_exceptions exceptions from a port to pins inside the block, which the model holds inside"
if {$replaced != [dict size $replacements]} {
  fail "$mode_sdc defines $replaced of the [dict size $replacements] clocks on internal pins"
}

# Apply the budgets and stop on any warning, such as a port that matches nothing
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  lappend ::warnings "STA-$id $message"
  ::sta::sta_warn_unchecked $id $message
}
set failed [catch {read_sdc $budgets} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
if {$failed} {
  fail "cannot read $budgets: $message"
}
if {[llength $warnings]} {
  fail "[llength $warnings] warnings in $budgets" $warnings
}
puts "applied the $mode budgets as $budgets"

# Find the block's pins that the model times in this mode
set timed {}
foreach edge [join [get_timing_edges -of_objects [get_cells u_block]]] {
  dict set timed [[$edge from_pin] port_name] 1
  dict set timed [[$edge to_pin] port_name] 1
}
set untimed [lmap pin [dict keys $signal_pins] {expr {[dict exists $timed $pin] ? [continue] : $pin}}]
puts "the $mode model has no arc at [llength $untimed] pins: [join $untimed {, }]"

# Check that every port has a budget or a clock
# An endpoint at a pin without an arc has nothing to time, and out_clk has no path from its master for the same reason.
set problems {}
set noted {}
foreach finding [unconstrained_findings] {
  lassign $finding kind name
  set pin [lindex [split $name /] end]
  if {($kind eq "endpoint" && $pin in $untimed) || ($kind eq "generated_clock" && $name eq "out_clk")} {
    lappend noted $name
  } else {
    lappend problems $finding
  }
}
if {[llength $noted]} {
  puts "left without a timed path: [join $noted {, }]"
}
if {[llength $problems]} {
  fail "[llength $problems] unconstrained ports or endpoints" $problems
}
puts "every port of simrx_chip has a clock or a $mode budget"

# Report timing at each corner, worst path of each group
puts [format "%-16s %-6s %-10s %9s  %s" corner check clock "slack ns" endpoint]
dict for {corner cells} $corner_cells {
  foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      puts [format "%-16s %-6s %-10s %9.3f  %s" $corner $check [get_name [get_property $end endpoint_clock]] \
        [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }
  sta::redirect_file_begin $folder/timing_$corner.rpt
  report_checks -corner $corner -path_delay min_max -group_path_count 5 -format full_clock_expanded
  sta::redirect_file_end
}
puts "wrote the paths of each corner as $folder/timing_CORNER.rpt"
puts "pass views: the abstract, [dict size $liberty_pins] models and the netlists agree on [dict size $lef_pins] pins,\
  and every port of the block is constrained in $mode"
