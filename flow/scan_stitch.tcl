set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc scan_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set chain_ports [scan_setting SCAN_CHAINS {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}]
set chain_count [llength $chain_ports]
set excluded_pattern [scan_setting SCAN_EXCLUDE *spare*]
set strip_width [expr { round([scan_setting SCAN_STRIP_WIDTH 100] * $dbu) }]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# clock domain of a net
# The trace runs back through buffers, inverters and clock gates to a port.
# At a clock mux it follows A0, the functional clock, so that each domain is
# named after its clock in functional mode, with the inversions counted.
array unset ::scan_domain_of
proc scan_clock_domain { net } {
  if { [info exists ::scan_domain_of($net)] } {
    return $::scan_domain_of($net)
  }
  set driver [scan_net_driver $net]
  if { $driver == "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] != 1 } {
      error "clock net [$net getName] has no driver"
    }
    set domain [list [[lindex $bterms 0] getName] 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isPad] } {
      set domain [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] 0]
    } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] } {
      lassign [scan_clock_domain [[$inst findITerm A] getNet]] port inverted
      set domain [list $port [expr { $kind == "inv" ? !$inverted : $inverted }]]
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      set domain [scan_clock_domain [[$inst findITerm CLK] getNet]]
    } elseif { [regexp {^sg13g2_mux2} $master] } {
      set domain [scan_clock_domain [[$inst findITerm A0] getNet]]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  set ::scan_domain_of($net) $domain
  return $domain
}

proc scan_pad_pin { block port pin } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    error "scan port $port does not exist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "scan port $port has no pad"
}

# scan flops and their domains
set flops {}
set domain_size {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters || [string match $excluded_pattern [$inst getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan flop [$inst getName] is not placed"
  }
  if { [[$inst findITerm SCE] getNet] == "NULL" } {
    error "scan flop [$inst getName] has no scan enable"
  }
  lassign [scan_clock_domain [[$inst findITerm CLK] getNet]] port inverted
  set domain [expr { $inverted ? "${port}_inverted" : $port }]
  dict set flops [$inst getName] $domain
  dict incr domain_size $domain
}
if { [dict size $flops] == 0 } {
  error "no scan flops found"
}

# synchronizers
# A synchronizer's first stage is followed in its chain by its own second
# stage, so that no chain ends on it and it feeds no other flop. The stages
# of the input FIFO's read pointer synchronizer take opposite in_clk edges,
# so the pair goes with its second stage's domain, whose lockup latch before
# it is transparent while that clock is low, and the second stage takes the
# first one's bit without a latch: in test mode both are clocked on the same
# edge, the first one later through the write clock mux.
set follower {}
set leader {}
dict for {name domain} $flops {
  if { ![regexp {(^|[./])u_[^./]*sync[^./]*[./]first([$]|$)} $name] } {
    continue
  }
  set second NULL
  foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
    set other [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "D" && [string match *second* [$other getName]] } {
      set second [$other getName]
    }
  }
  if { $second == "NULL" || ![dict exists $flops $second] } {
    error "synchronizer stage $name drives no second stage"
  }
  if { [regsub {_inverted$} [dict get $flops $second] {}] != [regsub {_inverted$} $domain {}] } {
    error "synchronizer stages $name and $second lie in the domains of different clocks"
  }
  dict set follower $name $second
  dict set leader $second $name
}

# order
# Domains follow one another from the largest to the smallest, and each is
# walked as a serpentine over strips of the core, west to east and back. The
# chains are then cut from that one sequence. The core clock's domain comes
# first, so that no scan input feeds an input or spi register, whose path
# from the pin the functional mode bounds as a crossing.
set core_bottom [[$block getCoreArea] yMin]
set units {}
dict for {name domain} $flops {
  if { [dict exists $leader $name] } {
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  set strip [expr { ($y - $core_bottom) / $strip_width }]
  set key [expr { $strip % 2 ? -$x : $x }]
  set members [list $name]
  if { [dict exists $follower $name] } {
    lappend members [dict get $follower $name]
    set domain [dict get $flops [dict get $follower $name]]
  }
  lappend units [list [dict get $domain_size $domain] $domain $strip $key $members]
}
set units [lsort -integer -index 3 $units]
set units [lsort -integer -index 2 $units]
set units [lsort -index 1 $units]
set units [lsort -integer -decreasing -index 0 $units]

set total [dict size $flops]
set chains {}
set chain {}
set done 0
foreach unit $units {
  set members [lindex $unit 4]
  lappend chain {*}$members
  incr done [llength $members]
  if { [llength $chains] < $chain_count - 1 && $done >= round(double($total) * ([llength $chains] + 1) / $chain_count) } {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# stitch
set report {}
set order {}
set lockups 0
for { set i 0 } { $i < $chain_count } { incr i } {
  lassign [lindex $chain_ports $i] in_port out_port
  set scan_in [scan_pad_pin $block $in_port p2c]
  if { [$scan_in getNet] == "NULL" } {
    $scan_in connect [odb::dbNet_create $block [string map {[ _p2c[} $in_port]]]
  }
  set previous_net [$scan_in getNet]
  set previous NULL
  set chain_lockups 0
  set position 0
  foreach name [lindex $chains $i] {
    set inst [$block findInst $name]
    set domain [dict get $flops $name]

    # lockup latch
    # It is transparent while the clock of the flop before it is low, so the
    # next domain takes the bit that was launched one edge earlier, whatever
    # the skew between the two trees.
    set pair 0
    if { $previous != "NULL" && [dict exists $follower [$previous getName]] } {
      set pair [expr { [dict get $follower [$previous getName]] == $name }]
    }
    if { $previous != "NULL" && !$pair && [dict get $flops [$previous getName]] != $domain } {
      set latch_name scan_lockup_${i}_$chain_lockups
      lassign [$previous getLocation] x y
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master ${latch_name}_tie]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block ${latch_name}_reset_b]
      set latch_net [odb::dbNet_create $block ${latch_name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      lappend order [list $i $position $latch_name lockup [expr { $x / $dbu }] [expr { $y / $dbu }]]
      incr position
      incr chain_lockups
    }

    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous_net
    if { [[$inst findITerm Q] getNet] == "NULL" } {
      [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_scan_q]
    }
    set previous_net [[$inst findITerm Q] getNet]
    set previous $inst
    lassign [$inst getLocation] x y
    lappend order [list $i $position $name $domain [expr { $x / $dbu }] [expr { $y / $dbu }]]
    incr position
  }

  if { [dict exists $follower [$previous getName]] } {
    error "chain $i ends on synchronizer stage [$previous getName]"
  }

  # scan output
  # The last Q reaches the pad through an AND with scan_en, which replaces
  # the tie. Outside shift the pad then stays low, as in the RTL, and does
  # not toggle with the data in the last flop.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$i]
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block scan_out_gate_${i}_x]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect [[$previous findITerm SCE] getNet]
  [$gate findITerm X] connect $gate_net
  set scan_out [scan_pad_pin $block $out_port c2p]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gate_net
  if { $old_net != "NULL" } {
    set driver [scan_net_driver $old_net]
    if { [llength [$old_net getITerms]] == 1 && $driver != "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    } elseif { [llength [$old_net getITerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }

  set domains {}
  foreach name [lindex $chains $i] {
    dict incr domains [dict get $flops $name]
  }
  lappend report "chain $i: [llength [lindex $chains $i]] flops, $chain_lockups lockup latches, $in_port to $out_port, domains $domains"
  incr lockups $chain_lockups
}
global_connect

# report
set summary [list "scan flops by clock domain:"]
dict for {domain size} $domain_size {
  lappend summary "  $domain $size"
}
lappend summary "synchronizers kept whole: [dict size $follower]" {*}$report
set report_dir [scan_setting REPORTS_DIR .]
set handle [open $report_dir/scan_chains.rpt w]
puts $handle [join $summary \n]
close $handle
set handle [open $report_dir/scan_chains.tsv w]
puts $handle "chain\tposition\tinstance\tdomain\tx_um\ty_um"
foreach row $order {
  puts $handle [join $row \t]
}
close $handle
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
puts [join $summary \n]
