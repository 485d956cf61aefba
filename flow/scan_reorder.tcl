# scan order on the built tree
# The chains were stitched by location before the tree existed, so most links
# join two flops on different leaf buffers, whose clocks part early and differ
# by the derates on the whole unshared branch. Each domain's run of a chain is
# ordered again here by the tree: flops on one leaf follow each other, and
# leaves follow the tree's branches, so that a link shares its clock path up
# to the leaf wherever it can. The chains keep their flops, domains, lockup
# latches and ends.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reorder_scan_load { iterm } {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if { $pin == "SCD" } {
    return flop
  }
  if { [string match scan_lockup_* $name] && $pin == "D" } {
    return lockup
  }
  if { [string match scan_out_gate_* $name] && $pin == "A" } {
    return gate
  }
  return ""
}

# scan loads on a net, also behind buffers and inverter pairs that repair
# may have added, which are noted so that those left without a load can go
set ::reorder_buffers {}
proc reorder_scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set kind [reorder_scan_load $iterm]
    if { $kind != "" } {
      lappend loads [list $kind [$iterm getInst]]
    } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]] } {
      lappend ::reorder_buffers [[$iterm getInst] getName]
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[reorder_scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

proc reorder_pad_pin { block port pin } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "scan port $port has no pad"
}

# clock path from a clock pin up to the pad, as driver names from the root
proc reorder_clock_path { iterm } {
  set path {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" || [[$driver getMaster] isPad] } {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_s?lgcp} $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_mux2} $master] } {
      set net [[$driver findITerm A1] getNet]
    } elseif { [$driver findITerm A] != "NULL" } {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock path of [[$iterm getInst] getName] stops at [$driver getName] ($master)"
    }
  }
  return $path
}

# A lockup latch takes the clock of the run's last flop. Where that leaf
# already drives as many pins as a clock net may, it takes the leaf of the
# run whose driver lies nearest the latch and has room.
proc reorder_gate_net { last units latch } {
  set limit 8
  set gate_net [[$last findITerm CLK] getNet]
  if { [llength [$gate_net getITerms]] <= $limit } {
    return $gate_net
  }
  set best NULL
  set best_distance 0
  set latch_center [reorder_center $latch]
  foreach flop [concat {*}$units] {
    # a synchronizer's first stage can take the other edge of the clock
    if { [reorder_is_first_stage [$flop getName]] } {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    if { [llength [$net getITerms]] > $limit } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set distance [reorder_distance [reorder_center [$iterm getInst]] $latch_center]
        if { $best == "NULL" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best == "NULL" } {
    set best [reorder_near_leaf $gate_net $latch_center $limit]
  }
  if { $best == "NULL" } {
    return $gate_net
  }
  return $best
}

proc reorder_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc reorder_is_clock_buffer { inst } {
  return [regexp {^sg13g2_buf} [[$inst getMaster] getName]]
}

# nets below a clock net through buffers only, so of the same edge and ungated
proc reorder_buffered_nets { net } {
  set nets {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [reorder_is_clock_buffer [$iterm getInst]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet] {*}[reorder_buffered_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# Where no leaf of the run has room either, the latch takes the nearest leaf
# with room that shares the full leaf's clock path the longest, through
# buffers only.
proc reorder_near_leaf { full_net center limit } {
  set driver [reorder_net_driver $full_net]
  while { $driver != "NULL" && [reorder_is_clock_buffer $driver] } {
    set parent [[$driver findITerm A] getNet]
    set best NULL
    set best_distance 0
    foreach net [reorder_buffered_nets $parent] {
      if { [llength [$net getITerms]] > $limit || [llength [reorder_buffered_nets $net]] > 0 } {
        continue
      }
      set distance [reorder_distance [reorder_center [reorder_net_driver $net]] $center]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best != "NULL" } {
      return $best
    }
    set driver [reorder_net_driver $parent]
  }
  return NULL
}

proc reorder_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc reorder_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# A node of the tree holds its units directly (a leaf) or its children. Each
# step goes to the nearest child or unit that is left, starting from where
# the chain stands.
proc reorder_walk { node position } {
  upvar 1 tree tree
  set order {}
  set pending [dict get $tree $node children]
  while { [llength $pending] > 0 } {
    set best 0
    set best_distance -1
    for { set i 0 } { $i < [llength $pending] } { incr i } {
      set child [lindex $pending $i]
      set distance [reorder_distance $position [dict get $tree $child center]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    set child [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    if { [dict exists $tree $child unit] } {
      lappend order [dict get $tree $child unit]
      set position [dict get $tree $child last]
    } else {
      set part [reorder_walk $child $position]
      lappend order {*}[lindex $part 0]
      set position [lindex $part 1]
    }
  }
  return [list $order $position]
}

proc reorder_segment { units position } {
  # tree of the units' clock paths, with each unit a leaf below its path
  set tree [dict create root [dict create children {} sum_x 0 sum_y 0 count 0]]
  set index 0
  foreach unit $units {
    set first [lindex $unit 0]
    set last [lindex $unit end]
    set path [list root {*}[reorder_clock_path [$first findITerm CLK]] unit_$index]
    set center [reorder_center $first]
    for { set level 1 } { $level < [llength $path] } { incr level } {
      set parent [lindex $path [expr { $level - 1 }]]
      set node [lindex $path $level]
      if { ![dict exists $tree $node] } {
        dict set tree $node [dict create children {} sum_x 0 sum_y 0 count 0]
        dict with tree $parent {
          lappend children $node
        }
      }
    }
    dict set tree unit_$index unit $unit
    dict set tree unit_$index last [reorder_center $last]
    foreach node [lrange $path 0 end] {
      dict with tree $node {
        incr sum_x [lindex $center 0]
        incr sum_y [lindex $center 1]
        incr count
      }
    }
    incr index
  }
  dict for {node fields} $tree {
    dict with fields {
      dict set tree $node center [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
  return [lindex [reorder_walk root $position] 0]
}

proc reorder_is_first_stage { name } {
  return [regexp {(^|[./])u_[^./]*sync[^./]*[./]first([$]|$)} $name]
}

set chain_ports $::env(SCAN_CHAINS)
set summary {}
set chain_index 0
foreach ports $chain_ports {
  lassign $ports in_port out_port
  set scan_in [reorder_pad_pin $block $in_port p2c]

  # trace the chain
  set elements {}
  set net [$scan_in getNet]
  while { 1 } {
    set loads [reorder_scan_loads $net]
    if { [llength $loads] != 1 } {
      error "chain $chain_index: net [$net getName] has [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind inst
    lappend elements [list $kind $inst]
    if { $kind == "gate" } {
      break
    }
    set net [[$inst findITerm Q] getNet]
    if { [llength $elements] > 100000 } {
      error "chain $chain_index does not end"
    }
  }

  # runs of flops between lockup latches, synchronizer stages kept as pairs
  set segments {}
  set units {}
  set pending_first NULL
  foreach element $elements {
    lassign $element kind inst
    if { $kind == "flop" } {
      if { $pending_first != "NULL" } {
        lappend units [list $pending_first $inst]
        set pending_first NULL
      } elseif { [reorder_is_first_stage [$inst getName]] } {
        set pending_first $inst
      } else {
        lappend units [list $inst]
      }
    } else {
      if { $pending_first != "NULL" } {
        error "synchronizer stage [$pending_first getName] is not followed by its second stage"
      }
      lappend segments [list $units $kind $inst]
      set units {}
    }
  }

  # order and stitch again
  set previous_net [$scan_in getNet]
  set position [reorder_center [$scan_in getInst]]
  set links 0
  set same_leaf 0
  set flop_count 0
  foreach segment $segments {
    lassign $segment units kind end_inst
    set previous_leaf NULL
    set last NULL
    foreach unit [reorder_segment $units $position] {
      foreach flop $unit {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous_net
        set leaf [[$flop findITerm CLK] getNet]
        if { $previous_leaf != "NULL" } {
          incr links
          if { $leaf == $previous_leaf } {
            incr same_leaf
          }
        }
        set previous_leaf $leaf
        set previous_net [[$flop findITerm Q] getNet]
        set last $flop
        incr flop_count
      }
      set position [reorder_center $last]
    }
    if { $kind == "lockup" } {
      [$end_inst findITerm D] disconnect
      [$end_inst findITerm D] connect $previous_net
      [$end_inst findITerm GATE_N] disconnect
      set gate_net [reorder_gate_net $last $units $end_inst]
      [$end_inst findITerm GATE_N] connect $gate_net
      # a latch on another leaf, or with LOCKUP_BESIDE_LEAF set any latch,
      # moves beside its leaf's driver
      if { $gate_net != [[$last findITerm CLK] getNet] || [info exists ::env(LOCKUP_BESIDE_LEAF)] } {
        foreach iterm [$gate_net getITerms] {
          if { [$iterm isOutputSignal] } {
            set driver_box [[$iterm getInst] getBBox]
            $end_inst setLocation [$driver_box xMin] [$driver_box yMin]
            $end_inst setPlacementStatus PLACED
          }
        }
      }
      set previous_net [[$end_inst findITerm Q] getNet]
      set position [reorder_center $end_inst]
    } else {
      [$end_inst findITerm A] disconnect
      [$end_inst findITerm A] connect $previous_net
      [$end_inst findITerm B] disconnect
      [$end_inst findITerm B] connect [[$last findITerm SCE] getNet]
    }
  }
  lappend summary "chain $chain_index: $flop_count flops, [expr { [llength $segments] - 1 }] lockup latches, $same_leaf of $links links on one leaf net"
  incr chain_index
}

# buffers left without a load, from the loads back towards the flops
set removed 0
foreach name [lreverse $::reorder_buffers] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output == "NULL" } {
    continue
  }
  set loaded 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      set loaded 1
    }
  }
  if { !$loaded && [llength [$output getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
lappend summary "buffers left without a load and removed: $removed"

set handle [open $::env(REPORTS_DIR)/scan_reorder.rpt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
