# Clock tree slew check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lib common.tcl]
set_thread_count 2
set database [check_database]
set spef_dir [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/simrx/parasitics"}]

# Slew figures in ns by kind of tree pin, judged at the typical corner
set judged_corner typ_1p20V_25C
set figures {
  "register clock"        0.150
  "SRAM clock"            0.150
  "clock gate input"      0.150
  "buffer input"          0.300
  "mux data input"        0.150
  "divider buffer input"  0.150
  "output pad input"      0.150
}

# Tree pins that are read and listed but not judged, with the reason
set unjudged {
  "port pad pin"  "the SDC's assumed driver sets it at a clock input port, and the board load at the forwarded\
    clock's port"
  "pad output"    "the input pad drives the root wire, and the first tree input on that wire is judged"
  "cell output"   "a driver's slew is taken on its lumped load, and every input that it drives is judged"
  "antenna diode" "the diode has no timing arc, and the other inputs on its net are judged"
}

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift bist}

# Run one session for each mode and corner, two at a time
# With several corners in one session a pin's slew is the worst of them, so each corner gets its own.
if {![info exists ::env(CHECK_MODE)]} {
  puts "checking clock tree slew of $database with parasitics from $spef_dir"
  set started [clock seconds]
  set failed {}
  set over {}
  set listed [dict create]
  set judged_pins [dict create]
  set notes [dict create]

  # Start a session behind a pipe
  proc start_session {mode corner} {
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set channel [open "|timeout 1800 openroad -no_init -exit [info script] 2>@1" r]
    return [list $channel $mode $corner [clock seconds]]
  }

  # Read a session's lines, print its figures and keep its offenders
  proc finish_session {session} {
    lassign $session channel mode corner started
    set output [read $channel]
    set status [catch {close $channel}]
    set checked 0
    foreach line [split $output "\n"] {
      switch -regexp -- $line {
        {^(slew|Error)} {
          puts $line
        }
        {^note} {
          if {![dict exists $::notes $line]} {
            dict set ::notes $line 1
            puts $line
          }
        }
        {^over } {
          lappend ::over [lrange $line 1 end]
        }
        {^judged } {
          dict set ::judged_pins $mode [lindex $line 1]
        }
        {^listed } {
          lassign [lrange $line 1 end] kind pin slew
          set typical [expr {$corner eq $::judged_corner ? $slew : 0.0}]
          if {![dict exists $::listed $kind $pin] || $typical > [dict get $::listed $kind $pin]} {
            dict set ::listed $kind $pin $typical
          }
        }
        {^checked } {
          set checked 1
        }
      }
    }
    if {$status || !$checked} {
      lappend ::failed "$mode $corner"
      puts "session $mode $corner failed after [expr {[clock seconds] - $started}] s"
    } else {
      puts "session $mode $corner done in [expr {[clock seconds] - $started}] s"
    }
  }

  # Keep two sessions running
  set running {}
  foreach mode $modes {
    foreach corner $corners {
      if {[llength $running] == 2} {
        finish_session [lindex $running 0]
        set running [lrange $running 1 end]
      }
      lappend running [start_session $mode $corner]
    }
  }
  foreach session $running {
    finish_session $session
  }

  # List the pins that are not judged
  dict for {kind reason} $unjudged {
    if {![dict exists $listed $kind]} continue
    set pins [dict get $listed $kind]
    set worst [lindex [lsort -stride 2 -index 1 -real -decreasing $pins] 1]
    set names [lsort [dict keys $pins]]
    if {[llength $names] > 8} {
      set names "[join [lrange $names 0 5] {, }] and [expr {[llength $names] - 6}] more"
    } else {
      set names [join $names ", "]
    }
    puts [format "note: not judged, %s (%d pins, worst %.3f ns at typical): %s, because %s" $kind \
      [dict size $pins] $worst $names $reason]
  }

  # Judge the figures over every mode
  set offenders [dict create]
  set by_mode [dict create]
  foreach entry $over {
    lassign $entry mode corner clock kind pin slew figure
    dict set by_mode $mode $pin 1
    if {![dict exists $offenders $pin] || $slew > [lindex [dict get $offenders $pin] 0]} {
      dict set offenders $pin [list $slew $figure $kind $mode $corner $clock]
    }
  }
  set ranked [lsort -index 1 -real -decreasing [lmap {pin data} $offenders {list $pin {*}$data}]]
  foreach entry [lrange $ranked 0 19] {
    lassign $entry pin slew figure kind mode corner clock
    puts [format "  %s %s %s %s %s at %.3f ns, figure %.3f ns" $mode $corner $clock $kind $pin $slew $figure]
  }
  set elapsed [expr {[clock seconds] - $started}]
  if {[llength $failed] || [llength $ranked]} {
    set reasons {}
    if {[llength $ranked]} {
      set kinds [dict create]
      foreach entry $ranked {
        dict incr kinds [lindex $entry 3]
      }
      set kinds [lmap {kind count} $kinds {format "%s %d" $kind $count}]
      set modes_over [lmap {mode pins} $by_mode {format "%s %d" $mode [dict size $pins]}]
      set worst [lmap entry [lrange $ranked 0 2] {format "%s %.3f ns" [lindex $entry 0] [lindex $entry 1]}]
      lappend reasons "[llength $ranked] tree pins over their figure ([join $kinds {, }]; by mode\
        [join $modes_over {, }]), worst [join $worst {, }]"
    }
    if {[llength $failed]} {
      lappend reasons "[llength $failed] of [expr {[llength $modes] * [llength $corners]}] sessions failed\
        ([join $failed {, }])"
    }
    puts "FAIL clock_slew: [join $reasons {; }] ($elapsed s)"
    exit 1
  }
  set counts [lmap {mode count} $judged_pins {format "%s %d" $mode $count}]
  puts "pass clock_slew: every judged tree pin within its figure at $judged_corner ([join $counts {, }] pins)\
    ($elapsed s)"
  exit 0
}

set mode $::env(CHECK_MODE)
if {[info exists ::env(CHECK_SDC_ROOT)]} {
  set project_root [file normalize $::env(CHECK_SDC_ROOT)]
}
set corner $::env(CHECK_CORNER)

# Read the corner's views
set pad_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner.lib
foreach macro [list $sram_small $sram_large] {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $database
set block [ord::get_db_block]

# Annotate the extracted parasitics, or estimate them from placement while the layout is not final
set unannotated [dict create]
if {$spef_dir eq "placement"} {
  set_layer_resistances
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, not extracted"
} else {
  set spef [file join $spef_dir $corner.spef]
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      dict set unannotated $driver 1
    }
  }
}

# Record every clock-path transition limit that an SDC sets
# set_max_transition is wrapped while each mode is read, so that its limits are known by clock.
rename ::set_max_transition ::set_max_transition_unrecorded
proc ::set_max_transition {args} {
  set values [lsearch -all -inline -not -regexp $args {^-}]
  if {"-clock_path" in $args} {
    foreach object [lrange $values 1 end] {
      foreach clock $object {
        lappend ::clock_limits [list [get_name $clock] [lindex $values 0]]
      }
    }
  }
  ::set_max_transition_unrecorded {*}$args
}

# Name the kind of a pin on a clock net, once for each cell and pin
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {![dict exists $::kinds $name/$pin]} {
    dict set ::kinds $name/$pin [master_pin_kind $master $name $pin [$iterm getIoType]]
  }
  return [dict get $::kinds $name/$pin]
}

proc master_pin_kind {master name pin direction} {
  if {[$master getType] eq "COVER"} {
    return "port pad pin"
  }
  if {[string match PAD* [$master getType]]} {
    switch -glob -- "$name/$pin" {
      sg13g2_IOPadIn/pad - sg13g2_IOPadOut*/pad {return "port pad pin"}
      sg13g2_IOPadIn/p2c {return "pad output"}
      sg13g2_IOPadOut*/c2p {return "output pad input"}
    }
    return ""
  }
  if {[string match RM_IHPSG13_* $name] && $pin in {A_CLK A_BIST_CLK}} {
    return "SRAM clock"
  }
  if {$name eq "sg13g2_antennanp"} {
    return "antenna diode"
  }
  if {$direction eq "OUTPUT" && [regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} $name]} {
    return "cell output"
  }
  if {[regexp {^sg13g2_(buf|inv)_} $name]} {
    return "buffer input"
  }
  if {[regexp {^sg13g2_s?lgcp_} $name] && $pin eq "CLK"} {
    return "clock gate input"
  }
  if {[regexp {^sg13g2_mux2_} $name] && $pin in {A0 A1}} {
    return "mux data input"
  }
  set library_pin [get_lib_pins -quiet */$name/$pin]
  if {[llength $library_pin] && [get_property [lindex $library_pin 0] is_register_clock]} {
    return "register clock"
  }
  return ""
}

# Collect every pin of a clock network with its kind, from its source through buffers, gates and muxes
# A cell is passed only where its output carries the clock, so that a mux input that case analysis
# deselects ends the walk there, and the tree behind it counts for the clock that the mux selects.
proc clock_network_pins {clock} {
  set block [ord::get_db_block]
  set clock_name [get_name $clock]
  set pins [dict create]
  set queue {}
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    lappend queue [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]

    # Take in the buffer on whose output a generated clock is created
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
          dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" "divider buffer input"
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [pin_kind $iterm]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" $kind
      if {$kind ni {"buffer input" "clock gate input" "mux data input" "port pad pin"}} continue
      if {$kind eq "port pad pin" && [[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        set output_name "[$inst getName]/[[$output getMTerm] getName]"
        set carried [lmap carried [get_property [get_pins $output_name] clocks] {get_name $carried}]
        if {$clock_name ni $carried} {
          puts "note: $::mode $clock_name ends at $kind [$inst getName]/[[$iterm getMTerm] getName],\
            whose cell passes [expr {[llength $carried] ? [join $carried {, }] : {no clock}}]"
          continue
        }
        dict set pins $output_name [pin_kind $output]
        lappend queue [$output getNet]
      }
    }
  }
  return $pins
}

# Read the mode and walk every clock network
set ::clock_limits {}
set ::kinds [dict create]
read_mode_sdc $mode
set_propagated_clock [all_clocks]
set figure_of [dict create {*}$figures]
set problems {}
set walked [dict create]
set judged [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [clock_network_pins $clock]
  if {![dict size $pins]} {
    lappend problems "clock $name reaches no pin"
    continue
  }
  set limit ""
  foreach entry $::clock_limits {
    if {[lindex $entry 0] eq $name && ($limit eq "" || [lindex $entry 1] < $limit)} {
      set limit [lindex $entry 1]
    }
  }

  # Read each pin's slew and sort the pins by kind
  set by_kind [dict create]
  dict for {pin kind} $pins {
    dict set walked $pin 1
    if {$kind eq ""} {
      lappend problems "$name pin $pin is of no known kind"
      continue
    }
    set slew [get_property [get_pins $pin] slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      lappend problems "$name pin $pin has no slew"
      continue
    }
    if {$kind ne "port pad pin" && [dict exists $unannotated $pin]} {
      lappend problems "$name net driven by $pin has no extracted parasitics"
    }
    dict lappend by_kind $kind [list $pin $slew]
  }

  # Judge each kind against its figure at the typical corner, and against any SDC limit at every corner
  foreach kind [concat [dict keys $figure_of] [dict keys $unjudged]] {
    if {![dict exists $by_kind $kind]} continue
    set entries [lsort -index 1 -real -decreasing [dict get $by_kind $kind]]
    lassign [lindex $entries 0] worst_pin worst
    set over 0
    if {[dict exists $figure_of $kind]} {
      set figure [dict get $figure_of $kind]
      if {$corner eq $judged_corner} {
        foreach entry $entries {
          dict set judged [lindex $entry 0] 1
        }
        foreach entry $entries {
          if {[lindex $entry 1] > $figure} {
            incr over
            puts [list over $mode $corner $name $kind {*}$entry $figure]
          }
        }
        set verdict [format "figure %.3f ns, %d over" $figure $over]
      } else {
        set verdict [format "figure %.3f ns judged at typical" $figure]
      }
    } else {
      foreach entry $entries {
        puts [list listed $kind {*}$entry]
      }
      set verdict "not judged"
    }
    if {$limit ne ""} {
      set sdc_over 0
      foreach entry $entries {
        if {[lindex $entry 1] > $limit} {
          incr sdc_over
          puts [list over $mode $corner $name "$kind (SDC limit)" {*}$entry $limit]
        }
      }
      append verdict [format ", SDC limit %.3f ns, %d over" $limit $sdc_over]
    }
    puts [format "slew %-5s %-15s %-9s %-20s %5d pins, worst %.3f ns at %s, %s" $mode $corner $name $kind \
      [llength $entries] $worst $worst_pin $verdict]
  }
}
if {$corner eq $judged_corner} {
  puts "judged [dict size $judged]"
}
if {![llength $::clock_limits]} {
  puts "note: $mode sets no clock-path transition limit in its SDC, so the figures alone are judged"
}

# Find register and SRAM clock pins that no walk reached
set unreached {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $walked $pin]} continue
    if {[pin_kind $iterm] in {"register clock" "SRAM clock"}} {
      lappend unreached $pin
    }
  }
}
if {[llength $unreached]} {
  lappend problems "[llength $unreached] register or SRAM clock pins lie on no clock tree,\
    such as [lindex $unreached 0]"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "Error: $mode $corner $problem"
  }
  puts "Error: $mode $corner has [llength $problems] pins or clocks that cannot be judged"
  exit 1
}
puts "checked $mode $corner: [llength [all_clocks]] clocks, [dict size $walked] tree pins"
