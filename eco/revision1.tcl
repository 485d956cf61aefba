# revision 1 on the routed base: STATUS bit 10 and the REVISION word, wired
# from spare cells alone
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_INPUT)
source $::env(ECO_NETS)
set block [ord::get_db_block]

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc centre { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# registers by the name that synthesis gave them
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  if { $cut > 0 } {
    dict lappend registers [string range $name 0 [expr { $cut - 1 }]] $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1 } {
    error "register $name is not a single instance"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc registers { pattern } {
  set found {}
  dict for {name insts} $::registers {
    if { [string match $pattern $name] } {
      lappend found {*}$insts
    }
  }
  if { $found == {} } {
    error "no register matches $pattern"
  }
  return $found
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# spare clusters
# A cluster is unused while every input of its cells is still on one of its
# tie nets.
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster member] } {
    dict set clusters $cluster $member $inst
  }
}
set unused {}
dict for {cluster members} $clusters {
  set free 1
  dict for {member inst} $members {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        if { $net == "NULL" || ![string match "spare_${cluster}_tie_*" [$net getName]] } {
          set free 0
        }
      }
    }
  }
  if { $free } {
    dict set unused $cluster [location [dict get $members flop_0]]
  }
}
puts "spare clusters: [dict size $clusters], unused: [dict size $unused]"

proc nearest_cluster { point } {
  set best {}
  dict for {cluster place} $::unused {
    set length [distance $point $place]
    if { $best == {} || $length < [lindex $best 1] } {
      set best [list $cluster $length]
    }
  }
  dict unset ::unused [lindex $best 0]
  return [lindex $best 0]
}

# the library's fanout limit, which a net that takes a new load must keep
set max_fanout 8
proc has_room { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      incr loads
    }
  }
  return [expr { $loads < $::max_fanout }]
}

# existing nets by function
# Each function was found in the netlist with its polarity and its depth of
# logic behind the registers. The nearest net of the wanted polarity serves,
# and for the input from spi_mosi the deepest, which has the base's hold delay.
proc function_net { function polarity point { choice nearest } } {
  set best {}
  foreach candidate [dict get $::eco_functions $function] {
    lassign $candidate name sense depth
    if { $sense != $polarity } {
      continue
    }
    set net [$::block findNet $name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![has_room $net] } {
      continue
    }
    set score [expr { $choice == "deepest" ? -$depth : [distance $point [location [$driver getInst]]] }]
    if { $best == {} || $score < [lindex $best 1] } {
      set best [list $net $score]
    }
  }
  if { $best == {} } {
    error "no net with room for a load carries [expr { $polarity ? {} : {the complement of } }]$function"
  }
  return [lindex $best 0]
}

# wiring
set touched {}
set lengths {}
proc wire_length { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  return [expr { [$wire getLength] / double([$::block getDbUnitsPerMicron]) }]
}

proc touch { net } {
  set name [$net getName]
  if { ![dict exists $::lengths $name] } {
    dict set ::lengths $name [wire_length $net]
  }
  dict set ::touched $name $net
}

proc new_net { name } {
  set net [$::block findNet $name]
  if { $net != "NULL" } {
    error "net $name is already in the design"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# The spare cells are kept from repairs by dont_touch, which the change lifts
# for the edit alone.
proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
  puts [format "  %-24s %-6s %s" [$inst getName] $pin [$net getName]]
}

proc gate { cluster member inputs output } {
  set inst [dict get $::clusters $cluster $member]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set pin [expr { [string match flop_* $member] ? "Q" : ([string match mux2_* $member] ? "X" : "Y") }]
  connect $inst $pin $output
  return $output
}

# routing as in the base
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# output busy, in the clk domain beside the output fifo
set counts [registers {u_core.u_ofifo.count\[*\]}]
set points {}
foreach inst $counts {
  lappend points [location $inst]
}
set fifo [nearest_cluster [centre $points]]
set here [location [dict get $clusters $fifo flop_0]]
puts "output busy: cluster $fifo"
set count {}
foreach bit {0 1 2 3} {
  lappend count [pin_net [register u_core.u_ofifo.count\[$bit\]] Q]
}
set low_zero [gate $fifo nor2_0 [list A [lindex $count 0] B [lindex $count 1]] [new_net eco_count_low_zero]]
set high_zero [gate $fifo nor2_1 [list A [lindex $count 2] B [lindex $count 3]] [new_net eco_count_high_zero]]
set nonzero [gate $fifo nand2_0 [list A $low_zero B $high_zero] [new_net eco_count_nonzero]]
set empty [gate $fifo inv_0 [list A $nonzero] [new_net eco_count_zero]]

# out_valid is taken from an inverted copy beside the fifo, which keeps the
# new load off the output pad's net
set out_valid_n [function_net out_valid 0 $here]
set busy [gate $fifo nand2_1 [list A $empty B $out_valid_n] [new_net eco_output_busy]]

# status snapshot and its read, beside the spi read register
set status_flop [register u_core.u_spi.read_shift\[10\]]
set snapshots [registers {u_core.u_regs.status_snapshot\[*\]}]
set points [list [location $status_flop]]
foreach inst $snapshots {
  lappend points [location $inst]
}
set status [nearest_cluster [centre $points]]
set flop [dict get $clusters $status flop_0]
set here [location $flop]
puts "status snapshot: cluster $status"

# the snapshot clock and reset come from the nearest status snapshot registers
# whose nets have room for one more load
proc snapshot_net { pin } {
  set best {}
  foreach inst $::snapshots {
    set net [pin_net $inst $pin]
    set length [distance $::here [location $inst]]
    if { [has_room $net] && ($best == {} || $length < [lindex $best 1]) } {
      set best [list $net $length]
    }
  }
  if { $best == {} } {
    error "no $pin net of the status snapshot has room for a load"
  }
  return [lindex $best 0]
}
connect $flop CLK [snapshot_net CLK]
connect $flop RESET_B [snapshot_net RESET_B]
set held [gate $status flop_0 [list D $busy] [new_net u_core.u_regs.output_busy_snapshot]]
set idle [gate $status inv_0 [list A $held] [new_net eco_output_idle_snapshot]]

set address_done [function_net address_done 1 $here]
set high_zero [function_net high_zero 1 $here]
set low_nonzero [function_net low_0_8 0 $here]
set s2_low [function_net s2 0 $here]
set high_n [gate $status nand2_0 [list A $high_zero B $address_done] [new_net eco_status_high_n]]
set low [gate $status nor2_0 [list A $low_nonzero B $s2_low] [new_net eco_status_low]]
set low_n [gate $status inv_1 [list A $low] [new_net eco_status_low_n]]
set select [gate $status nor2_1 [list A $high_n B $low_n] [new_net eco_status_select]]
set status_d [pin_net $status_flop D]
set status_next [gate $status mux2_0 [list S $select A0 $status_d A1 $idle] [new_net eco_read_shift_10_d]]
connect $status_flop D $status_next

# revision word, bit 0 of address 5
set revision_flop [register u_core.u_spi.read_shift\[0\]]
set decode [nearest_cluster [location $revision_flop]]
set here [location [dict get $clusters $decode flop_0]]
puts "revision decode: cluster $decode"
set s0 [function_net s0 1 $here]
set s1_n [function_net s1 0 $here]
set s2_n [function_net s2 0 $here]
set mosi [function_net mosi 1 $here deepest]
set high_zero [function_net high_zero 1 $here]
set address_done [function_net address_done 1 $here]
set middle [gate $decode nor2_0 [list A $s1_n B $s0] [new_net eco_revision_middle]]
set low_n [gate $decode nand2_0 [list A $s2_n B $mosi] [new_net eco_revision_low_n]]
set middle_n [gate $decode nand2_1 [list A $high_zero B $middle] [new_net eco_revision_middle_n]]
set select [gate $decode nor2_1 [list A $low_n B $middle_n] [new_net eco_revision_select]]
set revision_d [pin_net $revision_flop D]
set revision_next [gate $decode mux2_0 [list S $select A0 $revision_d A1 $address_done] [new_net eco_read_shift_0_d]]
connect $revision_flop D $revision_next

# route the touched nets again
# A net whose pins changed loses its wires, the tie nets of the used clusters
# among them, and the router joins it anew.
puts "nets touched: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# antennas
# A metal change can add no diode, so a long new wire jumps to a higher metal
# near the gate instead.
if { [check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.log] } {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  if { [check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna_repaired.log] } {
    error "antenna violations remain after jumpers"
  }
}

set handle [open $::env(ECO_REPORTS)/eco_nets.txt w]
puts $handle "clusters: output busy $fifo, status snapshot $status, revision decode $decode"
puts $handle [format "%-40s %10s %10s" net "before um" "after um"]
set added 0
dict for {name net} $touched {
  set length [wire_length $net]
  set added [expr { $added + $length - [dict get $lengths $name] }]
  puts $handle [format "%-40s %10.1f %10.1f" $name [dict get $lengths $name] $length]
}
puts $handle [format "wire added: %.1f um on %d nets" $added [dict size $touched]]
close $handle

write_db $::env(ECO_OUTPUT_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT_DIR)/6_final.def
write_verilog $::env(ECO_OUTPUT_DIR)/6_final.v -remove_cells [find_physical_only_masters]
