# Signal routing layer check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] lib routed_layers.tcl]
set database [check_database]
read_views
read_db $database
set block [ord::get_db_block]
puts "checking the layers of every signal and clock wire in $database"

set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]

# Tell the pad nets apart
# A port's net joins the bond pad to the pad cell's pad pin, which overlap, so it needs no routed wire. Those pins and
# the port's pin on the bond pad are the cells' own metal and are set aside.
proc pad_net {net} {
  if {![llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_IOPad* $master] && ![string match bondpad_* $master]} {
      return 0
    }
  }
  return 1
}

# Read every signal and clock net
set totals {}
set outside {}
set unreadable {}
set routed 0
set pad_nets 0
set port_pins {}
set single_pin {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set is_pad [pad_net $net]
  if {$is_pad} {
    incr pad_nets
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr port_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
    if {$is_pad} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend single_pin $name
    } else {
      lappend unreadable "$name has [llength [$net getITerms]] pins and no wire"
    }
    continue
  }
  if {[catch {net_layer_use $net $lowest $highest} use]} {
    lappend unreadable "$name cannot be decoded: $use"
    continue
  }
  incr routed
  lassign $use counts shapes
  dict for {key count} $counts {
    dict incr totals $key $count
  }
  foreach shape $shapes {
    lappend outside "$name: $shape"
  }
}

# Report the layers by routing level
puts [format "%-10s %10s %10s" layer segments vias]
set segments 0
set via_ends 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set wires [expr {[dict exists $totals [list $name wire]] ? [dict get $totals [list $name wire]] : 0}]
  set vias [expr {[dict exists $totals [list $name via]] ? [dict get $totals [list $name via]] : 0}]
  if {$wires || $vias} {
    puts [format "%-10s %10d %10d" $name $wires $vias]
  }
  incr segments $wires
  incr via_ends $vias
}
puts "$routed routed nets, $segments segments and patches, [expr {$via_ends / 2}] vias, each counted on both its layers"

# Report what is set aside
set pins [join [lmap {layer count} $port_pins {string cat "$count on $layer"}] ", "]
puts "set aside: $pad_nets pad nets without wire between a pad cell and its bond pad, with port pins ($pins)"
if {[llength $single_pin]} {
  puts "set aside: [llength $single_pin] nets with one pin and no wire ([join [lrange $single_pin 0 9] {, }])"
}

# Judge
if {[llength $outside] || [llength $unreadable]} {
  foreach problem [lrange [concat $unreadable $outside] 0 19] {
    puts "  $problem"
  }
  puts "FAIL routing_layers: [llength $outside] segments or vias outside Metal1 to Metal5,\
    [llength $unreadable] nets not read"
  exit 1
}
puts "pass routing_layers: every wire and via of $routed signal and clock nets lies on Metal1 to Metal5"
