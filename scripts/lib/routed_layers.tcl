# Layers of routed nets

proc layer_location {x y} {
  return [format "(%.3f, %.3f)" [microns $x] [microns $y]]
}

# Count one shape on its layers and note it when a layer lies outside the routing levels given
proc tally_layers {kind layers description} {
  upvar 1 counts counts outside outside lowest lowest highest highest
  set names {}
  set out 0
  foreach layer $layers {
    set name [$layer getName]
    lappend names $name
    dict incr counts [list $name $kind]
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      set out 1
    }
  }
  if {$out} {
    lappend outside "$kind on [join $names { and }] $description"
  }
}

# Decode a net's routed wire and special wires into the layers that they use
# Returns a dict of counts by {layer kind}, kind wire or via, and the list of shapes outside the routing levels from
# lowest to highest. A via counts on both of its layers. A segment runs between two points of one path, and a patch
# is a rectangle that the router adds to a path.
proc net_layer_use {net lowest highest} {
  set counts {}
  set outside {}
  set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set point_opcodes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]

  # Walk the routed wire path by path
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $path_opcodes} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$opcode in $point_opcodes} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] && $point ne $previous} {
          tally_layers wire [list $layer] "from [layer_location {*}$previous] to [layer_location {*}$point]"
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        tally_layers via [list [$via getBottomLayer] [$via getTopLayer]] \
          "at [layer_location {*}$previous] ([$via getName])"
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        tally_layers wire [list $layer] "patch at [layer_location {*}$previous]"
      }
    }
  }

  # Add the special wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corner [layer_location [$box xMin] [$box yMin]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        tally_layers via [list [$via getBottomLayer] [$via getTopLayer]] "special via at $corner"
      } else {
        tally_layers wire [list [$box getTechLayer]] "special wire at $corner"
      }
    }
  }
  return [list $counts $outside]
}
