proc boxes_overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

set block [ord::get_db_block]
set faults {}

# constraints that match nothing
# Every object query that the constraint file itself makes must find
# something. Queries made inside procedures are left alone, because they may
# probe for objects on purpose.
set ::empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query checked_$query
  proc $query args [string map [list QUERY $query] {
    set result [uplevel 1 [list checked_QUERY {*}$args]]
    if { [llength $result] == 0 && [dict get [info frame -1] type] != "proc" } {
      lappend ::empty_queries "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(CONSTRAINTS_SDC)
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}
foreach query $::empty_queries {
  lappend faults "constraint matches nothing: $query"
}

# unconstrained endpoints
# A port that is the source of a clock, such as the forwarded out_clk, is
# timed as a clock and not as data, so it is not counted.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
foreach line [split [read $handle] \n] {
  if { [regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_sources } {
    lappend faults "unconstrained endpoint $endpoint, see $report"
  }
}
close $handle

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend faults "macro $name is not fixed in place"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    lappend faults "macro $name is placed [$inst getOrient], not R0 or MX"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name lies outside the core"
  }
  foreach blockage [$block getBlockages] {
    if { [boxes_overlap $box [$blockage getBBox]] } {
      lappend faults "macro $name overlaps a placement blockage"
    }
  }
  foreach other $macros {
    if { [boxes_overlap $box [$other getBBox]] } {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt }] } {
    lappend faults "grid of $net is not connected, see $::env(REPORTS_DIR)/3_grid_$net.rpt"
  }
}

if { [llength $faults] > 0 } {
  error "placement checks failed:\n[join $faults \n]"
}
puts "placement checks passed: constraints, endpoints, [llength $macros] macros, supplies"
