# Signal wire moved to TopMetal1

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow lib common.tcl]
set database [check_database]
set copy $::env(CHECK_OUT)
read_views
read_db $database
set block [ord::get_db_block]

# Find a net whose first path is a plain run of points on one layer
# Only such a path can take another layer without a via that no longer lands on it.
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list via [$decoder getTechVia]]
    } else {
      set steps {}
      break
    }
  }
  set second [lsearch -start 1 -index 0 $steps path]
  if {$second > 2 && [lsearch -index 0 [lrange $steps 0 $second] via] < 0} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  error "no signal net starts with a plain path"
}

# Write the wire again with its first path on TopMetal1
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set encoder [odb::dbWireEncoder]
$encoder begin [$chosen getWire]
set first 1
foreach step $steps {
  lassign $step kind a b
  if {$kind eq "path"} {
    $encoder newPath [expr {$first ? $top_metal : $a}] $b
    set first 0
  } elseif {$kind eq "point"} {
    $encoder addPoint $a $b
  } else {
    $encoder addTechVia $a
  }
}
$encoder end
puts "moved the first path of [$chosen getName] from [[lindex $steps 0 1] getName] to TopMetal1"
write_db $copy
puts "wrote $copy"
