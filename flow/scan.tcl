# Scan flops and chains

# Find the core-side net of a pad, making one where the RTL leaves the pad unread
proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "pad $pad not found"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "${pad}_$pin"]
  }
  return [$iterm getNet]
}

if {$scan_step eq "replace"} {

  # Swap each flop for its scan twin and join its enable to scan_en
  # The twin has two more pins, so the flop is made anew under its own name.
  set scan_enable [pad_net u_pad_scan_en p2c]
  set swaps [dict create {*}$scan_flop_map]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $swaps $name]} continue
    set twin [[ord::get_db] findMaster [dict get $swaps $name]]
    set flop [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr count
  }
  puts "replaced $count flops with scan flops"
}

if {$scan_step eq "stitch"} {

  # Group the scan flops by clock domain, then sort each group along rows 50 um high in alternate directions
  set twins [dict values [dict create {*}$scan_flop_map]]
  set domain_order {core_clk adc_clk ring_clk core_div4}
  proc clock_domain {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach clock $::domain_order {
      if {$clock in $names} {
        return $clock
      }
    }
    return unclocked
  }
  set band_height [dbu 50.0]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend groups [clock_domain $inst] [list $band $along $inst]
  }
  dict for {domain entries} $groups {
    set entries [lsort -integer -index 1 $entries]
    dict set groups $domain [lmap entry [lsort -integer -index 0 $entries] {linsert [lrange $entry 2 2] end $domain}]
  }

  # Read synchronizer instances, which no chain may end on
  set synchronizers {}
  set listing [open $build_root/synth/synchronizers.txt]
  foreach line [split [read $listing] "\n"] {
    if {$line ne ""} {
      lappend synchronizers [string map {[ \\[ ] \\]} $line].
    }
  }
  close $listing
  proc is_synchronizer {inst} {
    foreach prefix $::synchronizers {
      if {[string first $prefix [$inst getName]] == 0} {
        return 1
      }
    }
    return 0
  }

  # Flops whose clock comes straight from the core clock pad, ahead of any clock gate
  proc ungated {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isPad]}]
  }

  # Cut balanced chains, each a run of core_clk flops followed by at most one other domain
  # A chain thus crosses only from core_clk into a domain whose paths from core_clk are bounded.
  set total 0
  dict for {domain entries} $groups {
    incr total [llength $entries]
  }
  set core_entries [expr {[dict exists $groups core_clk] ? [dict get $groups core_clk] : {}}]
  set others [lsearch -all -inline -not [dict keys $groups] core_clk]
  if {[llength $others] >= $scan_chain_count} {
    error "[llength $others] clock domains besides core_clk, more than the chains can take"
  }
  set chains {}
  set taken 0
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    set length [expr {($k + 1) * $total / $scan_chain_count - $k * $total / $scan_chain_count}]
    set tail [expr {$k < [llength $others] ? [dict get $groups [lindex $others $k]] : {}}]
    set head_length [expr {$length - [llength $tail]}]
    if {$head_length < 0} {
      error "domain [lindex $others $k] holds more flops than one chain"
    }
    set chain [concat [lrange $core_entries $taken [expr {$taken + $head_length - 1}]] $tail]
    incr taken $head_length

    # Start the chain on the first flop of the ungated core clock
    # The first flop is the scan_in port's register, whose clock latency must stay close to the other port
    # registers'. Behind a clock gate it takes the gate's own subtree, which the tree builder balances only
    # coarsely (0.51 ns past the mean of the port registers in one run).
    for {set i 0} {$i < $head_length} {incr i} {
      set inst [lindex $chain $i 0]
      if {[ungated $inst] && ![is_synchronizer $inst]} break
    }
    if {$i == $head_length} {
      error "scan chain $k holds no flop of the ungated core clock"
    }
    set chain [linsert [lreplace $chain $i $i] 0 [lindex $chain $i]]
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      if {![is_synchronizer [lindex $chain $i 0]]} break
    }
    if {$i < 0} {
      error "scan chain $k holds only synchronizer flops"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    lappend chains $chain
  }

  proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
      $iterm connect $net
    }
    return $net
  }
  proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  # Stitch each chain, with a lockup latch where the clock domain changes
  set test_mode [pad_net u_pad_test_mode p2c]
  set report [open [stage_dir place_global]/scan_chains.txt w]
  set latches 0
  set ties_removed 0
  for {set k 0} {$k < $scan_chain_count} {incr k} {
    set previous ""
    set previous_domain ""
    set feed [pad_net u_pad_scan_in_$k p2c]
    set index 0
    foreach entry [lindex $chains $k] {
      lassign $entry inst domain
      if {$previous ne "" && $domain ne $previous_domain} {
        set latch [new_cell $lockup_latch scan_lockup_${k}_$index $previous]
        [$latch findITerm D] connect $feed
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set tie [new_cell [lindex $tie_high 0] scan_lockup_tie_${k}_$index $previous]
        [$latch findITerm RESET_B] connect [output_net $tie [lindex $tie_high 1]]
        set feed [output_net $latch Q]
        puts $report "$k latch [$latch getName] $previous_domain $domain"
        incr latches
      }
      [$inst findITerm SCD] connect $feed
      puts $report "$k $index [$inst getName] $domain"
      set feed [output_net $inst Q]
      set previous $inst
      set previous_domain $domain
      incr index
    }

    # Drive scan_out through a gate that holds it low outside test mode
    set pad [$block findInst u_pad_scan_out_$k]
    set gate [new_cell $scan_output_gate scan_out_gate_$k $previous]
    [$gate findITerm A] connect $feed
    [$gate findITerm B] connect $test_mode
    set pad_input [$pad findITerm c2p]
    set tied [$pad_input getNet]
    $pad_input disconnect
    $pad_input connect [output_net $gate X]

    # Remove the tie cell that held the pad before
    # The floorplan gave each scan_out pad a tie cell of its own, which now drives nothing.
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[[$tie getMaster] getName] ne [lindex $tie_low 0]} {
        error "scan_out_$k was held by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
      incr ties_removed
    }
    puts "scan chain $k: $index flops"
  }
  close $report
  puts "stitched $total flops into $scan_chain_count chains with $latches lockup latches,\
    $ties_removed scan_out tie cells removed"
}
