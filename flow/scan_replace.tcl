set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# The twins keep the pins of the plain flop and add SCD and SCE, so every
# connection carries over by pin name.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_masters [dict values $scan_twin]
set excluded_pattern [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*spare*" }]

# scan enable from the pad
set pad NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    set pad [$iterm getInst]
  }
}
if { $pad == "NULL" } {
  error "scan_en has no input pad"
}
set scan_enable [[$pad findITerm p2c] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en_p2c]
  [$pad findITerm p2c] connect $scan_enable
}

# swap
set swapped {}
set missing_twin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match $excluded_pattern $name] } {
    continue
  }
  if { ![dict exists $scan_twin $master] } {
    if { [regexp {^sg13g2_s?df} $master] && $master ni $scan_masters } {
      lappend missing_twin "$name ($master)"
    }
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # a flop that drives only Q_N gets a net on Q for the chain
  if { ![dict exists $nets Q] } {
    dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }

  # SCD takes the flop's own Q until the chains are stitched, so that no
  # input is left open and a shift before stitching holds the state.
  [$twin findITerm SCD] connect [dict get $nets Q]
  [$twin findITerm SCE] connect $scan_enable
  dict incr swapped $master
}
if { [llength $missing_twin] > 0 } {
  error "flops without a scan twin: [join $missing_twin {, }]"
}

# scan enable on every scan flop
# Flops that were swapped earlier, in a second run, must have SCE on the same
# net.
set scan_flops 0
set wrong_enable {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters || [string match $excluded_pattern [$inst getName]] } {
    continue
  }
  set sce [$inst findITerm SCE]
  if { [$sce getNet] == "NULL" } {
    $sce connect $scan_enable
  } elseif { [$sce getNet] != $scan_enable } {
    lappend wrong_enable [$inst getName]
  }
  incr scan_flops
}
if { [llength $wrong_enable] > 0 } {
  error "scan flops with SCE off [$scan_enable getName]: [join [lrange $wrong_enable 0 9] {, }]"
}

set summary {}
dict for {master count} $swapped {
  lappend summary "$count $master"
}
if { [llength $summary] == 0 } {
  set summary {no flop}
}
puts "scan replace: [join $summary {, }] swapped, $scan_flops scan flops on [$scan_enable getName]"
