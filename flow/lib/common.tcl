# Shared flow procedures

proc stage_dir {stage} {
  set folder [file join $::build_root $stage]
  file mkdir $folder
  return $folder
}

# Read kit views at the slow corner
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [concat $::pad_lefs $::sram_lefs] {
    read_lef $lef
  }
  read_liberty $::cell_lib
  read_liberty $::pad_lib
  foreach lib $::sram_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_views
  read_db [file join $::build_root $stage $stage.odb]
}

# Open a stage on the saved database of the stage before it
# -corners reads the slow and fast views (from the clock tree on), -layers sets the signal routing layers with the
# clock layers, and -dont_use the cells that repair must leave alone.
proc open_stage {previous args} {
  set_thread_count $::threads
  if {[dict exists $args -corners]} {
    load_corner_stage $previous
  } else {
    load_stage $previous
  }
  if {[dict exists $args -layers]} {
    set_layer_resistances
    set_routing_layers -signal [dict get $args -layers] -clock $::clock_layers
  }
  if {[dict exists $args -dont_use]} {
    set_dont_use [get_lib_cells [dict get $args -dont_use]]
  }
  return [ord::get_db_block]
}

proc save_stage {stage} {
  set folder [stage_dir $stage]
  write_db [file join $folder $stage.odb]
  puts "saved [file join $folder $stage.odb]"
}

# Read one mode's SDC and stop on any warning, such as a name that matches nothing
proc read_mode_sdc {mode} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {read_sdc [file join $::project_root constraints simrx_$mode.sdc]} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    error "simrx_$mode.sdc: $message"
  }
  if {[llength $::sdc_warnings]} {
    error "simrx_$mode.sdc: [llength $::sdc_warnings] warnings, first: [lindex $::sdc_warnings 0]"
  }
}

# Name the database that an own check reads: CHECK_DB, else the flow's last routed stage
proc check_database {} {
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $::build_root eco eco.odb]}]
  if {![file exists $database]} {
    error "no database $database"
  }
  return $database
}

proc set_layer_resistances {} {
  source $::platform_dir/setRC.tcl
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Tell whether a point lies within reach of a pad cell's pin on the net
# A pad pin's access taper runs beside the pad's own metal, so the trunk rule is not laid over it.
proc near_pad_pin {net x y reach} {
  foreach iterm [$net getITerms] {
    if {![string match PAD* [[[$iterm getInst] getMaster] getType]]} continue
    set box [$iterm getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# List unconstrained endpoints, inputs and outputs with no delay, unclocked registers, loops and
# generated clocks that miss their master; clock source ports count as timed
proc unconstrained_findings {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set found {}
  foreach {kind flags} {
    input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0}
    endpoint {0 0 0 0 1 0 0} loop {0 0 0 0 0 1 0} generated_clock {0 0 0 0 0 0 1}
  } {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach label [lrange $finding 1 end] {
        if {$label ni $sources} {
          lappend found "$kind $label"
        }
      }
    }
  }
  return $found
}

proc require_constrained {} {
  set found [unconstrained_findings]
  if {[llength $found]} {
    puts [join [lrange $found 0 19] "\n"]
    error "[llength $found] unconstrained items, such as [lindex $found 0]"
  }
  puts "constraints cover every endpoint, port and register"
}

# Stop on any supply pin without a net
proc require_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
  puts "every supply pin is connected"
}
