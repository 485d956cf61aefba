proc spare_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    error "spare cells are already in the design, such as [$inst getName]"
  }
}

# limits
# The covering uses a radius below the limit: a cell lies anywhere in its
# demand square, and a cluster spreads around its site once legalized.
set limit [expr { [spare_setting SPARE_DISTANCE 250] * $dbu }]
set square [expr { round([spare_setting SPARE_GRID 20] * $dbu) }]
set pitch [expr { round([spare_setting SPARE_SITE_PITCH 40] * $dbu) }]
set radius [expr { $limit - 0.7072 * $square - [spare_setting SPARE_MARGIN 15] * $dbu }]

# cluster contents
# Each spare input is tied low, so every output is static. A tie cell drives
# at most eight inputs, the library's default fanout limit.
set contents {
  nand2_0 sg13g2_nand2_1 0 nand2_1 sg13g2_nand2_1 0
  nor2_0 sg13g2_nor2_1 0 nor2_1 sg13g2_nor2_1 0
  inv_0 sg13g2_inv_1 1 inv_1 sg13g2_inv_1 1 mux2_0 sg13g2_mux2_1 1
  tie_0 sg13g2_tielo - tie_1 sg13g2_tielo - tie_2 sg13g2_tielo -
  flop_0 sg13g2_dfrbpq_1 2 flop_1 sg13g2_dfrbpq_1 2
}
foreach {cell master_name tie} $contents {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spare cell master $master_name is not in the libraries"
  }
  set spare_master($cell) $master
  set spare_tie($cell) $tie
}

# arrangements
# Two rows where there is room, else a column of four rows, which fits the
# narrow channels between neighbouring macros.
set arrangements {
  {{nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 mux2_0 tie_0 tie_1 tie_2} {flop_0 flop_1}}
  {{nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1} {mux2_0 tie_0 tie_1 tie_2} {flop_0} {flop_1}}
}
set halves {}
foreach arrangement $arrangements {
  set widest 0
  foreach row_cells $arrangement {
    set width 0
    foreach cell $row_cells {
      incr width [$spare_master($cell) getWidth]
    }
    set widest [expr { max($widest, $width) }]
  }
  lappend halves [expr { ($widest + 1) / 2 }]
}

# rows and obstacles
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set row_height 0
array set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans([$box yMin]) [list [$box xMin] [$box xMax] $row]
  set row_height [$box dy]
}
if { $row_height == 0 } {
  error "the design has no rows"
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# demand squares
# Every square that any row reaches must lie within the radius of a cluster.
array set demand {}
foreach {y row_list} [array get spans] {
  set j_first [expr { ($y - $origin_y) / $square }]
  set j_last [expr { ($y + $row_height - 1 - $origin_y) / $square }]
  foreach span $row_list {
    lassign $span x1 x2
    for { set i [expr { ($x1 - $origin_x) / $square }] } { $i <= ($x2 - 1 - $origin_x) / $square } { incr i } {
      for { set j $j_first } { $j <= $j_last } { incr j } {
        set demand($i,$j) 0
      }
    }
  }
}

# candidate sites
# Each grid point moves by up to half a pitch along its row to the nearest
# place where a whole arrangement lies on free rows.
set candidates {}
set reach [expr { int(ceil($radius / $square)) + 1 }]
for { set grid_x [expr { $origin_x + $pitch / 2 }] } { $grid_x < [$core xMax] } { incr grid_x $pitch } {
  for { set grid_y [expr { $origin_y + $pitch / 2 }] } { $grid_y < [$core yMax] } { incr grid_y $pitch } {
    set lower_y [expr { $origin_y + (($grid_y - $origin_y) / $row_height) * $row_height }]
    if { ![info exists spans($lower_y)] } {
      continue
    }
    set site {}
    foreach arrangement $arrangements half $halves {
      set height [expr { [llength $arrangement] * $row_height }]
      foreach span $spans($lower_y) {
        lassign $span x1 x2
        if { $x2 - $x1 < 2 * $half } {
          continue
        }
        set cx [expr { min(max($grid_x, $x1 + $half), $x2 - $half) }]
        if { abs($cx - $grid_x) > $pitch / 2 } {
          continue
        }
        set rows {}
        for { set y $lower_y } { $y < $lower_y + $height } { incr y $row_height } {
          if { ![info exists spans($y)] } {
            break
          }
          foreach other $spans($y) {
            if { [lindex $other 0] <= $cx - $half && $cx + $half <= [lindex $other 1] } {
              lappend rows [lindex $other 2]
              break
            }
          }
        }
        if { [llength $rows] != [llength $arrangement] } {
          continue
        }
        set clear 1
        foreach obstacle $obstacles {
          lassign $obstacle ox1 oy1 ox2 oy2
          if { $cx - $half < $ox2 && $ox1 < $cx + $half && $lower_y < $oy2 && $oy1 < $lower_y + $height } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set site [list $cx [expr { $lower_y + $height / 2 }] $arrangement $rows]
          break
        }
      }
      if { $site != "" } {
        break
      }
    }
    if { $site == "" } {
      continue
    }
    lassign $site cx cy
    set key [llength $candidates]
    lappend candidates $site
    set cover($key) {}
    set ci [expr { ($cx - $origin_x) / $square }]
    set cj [expr { ($cy - $origin_y) / $square }]
    for { set i [expr { $ci - $reach }] } { $i <= $ci + $reach } { incr i } {
      for { set j [expr { $cj - $reach }] } { $j <= $cj + $reach } { incr j } {
        if { ![info exists demand($i,$j)] } {
          continue
        }
        set dx [expr { $origin_x + ($i + 0.5) * $square - $cx }]
        set dy [expr { $origin_y + ($j + 0.5) * $square - $cy }]
        if { hypot($dx, $dy) <= $radius } {
          lappend cover($key) $i,$j
          incr demand($i,$j)
        }
      }
    }
  }
}
set demand_count [array size demand]
set candidate_count [llength $candidates]
set unreached {}
foreach {key count} [array get demand] {
  if { $count == 0 } {
    lassign [split $key ,] i j
    lappend unreached [format "(%.0f %.0f)" [expr { ($origin_x + ($i + 0.5) * $square) / double($dbu) }] \
      [expr { ($origin_y + ($j + 0.5) * $square) / double($dbu) }]]
  }
}
if { [llength $unreached] > 0 } {
  error "spare cells: [llength $unreached] of $demand_count row squares lie beyond [format %.0f [expr { $radius / $dbu }]] um\
    of every free site, such as [lrange [lsort $unreached] 0 4]"
}

# greedy covering
# Gains only fall as squares are covered, so a candidate whose fresh gain
# still leads the stale gains of the rest is the best one.
array set covered {}
foreach key [array names demand] {
  set covered($key) 0
}
set queue {}
for { set key 0 } { $key < $candidate_count } { incr key } {
  lappend queue [list $key [llength $cover($key)]]
}
set queue [lsort -integer -decreasing -index 1 $queue]
set left $demand_count
set chosen {}
while { $left > 0 } {
  set key [lindex $queue 0 0]
  set queue [lrange $queue 1 end]
  set gain 0
  foreach square_key $cover($key) {
    if { !$covered($square_key) } {
      incr gain
    }
  }
  if { [llength $queue] == 0 || $gain >= [lindex $queue 0 1] } {
    lappend chosen $key
    foreach square_key $cover($key) {
      incr covered($square_key)
    }
    incr left -$gain
  } elseif { $gain > 0 } {
    set position [lsearch -bisect -integer -decreasing -index 1 $queue $gain]
    set queue [linsert $queue [expr { $position + 1 }] [list $key $gain]]
  }
}

# redundant clusters
# A cluster whose squares all lie within reach of another chosen one is
# dropped, the latest chosen first.
set kept {}
foreach key [lreverse $chosen] {
  set needed 0
  foreach square_key $cover($key) {
    if { $covered($square_key) < 2 } {
      set needed 1
      break
    }
  }
  if { $needed } {
    lappend kept $key
  } else {
    foreach square_key $cover($key) {
      incr covered($square_key) -1
    }
  }
}

# local search
# The greedy cover leaves clusters that overlap much. Each round moves one
# cluster to a random site that still covers the squares that only it
# covers, and drops the neighbours that the move makes redundant. The seed
# is fixed, so a run repeats.
set span [expr { 2 * $radius }]
foreach key [array names cover] {
  lassign [lindex $candidates $key] cx cy
  lappend bucket([expr { int($cx / $span) }],[expr { int($cy / $span) }]) $key
}
foreach key $kept {
  set used($key) 1
}
expr { srand([spare_setting SPARE_SEED 1]) }
for { set round 0 } { $round < [spare_setting SPARE_ROUNDS 10000] } { incr round } {
  set key [lindex [array names used] [expr { int(rand() * [array size used]) }]]
  lassign [lindex $candidates $key] cx cy
  if { ![info exists neighbours($key)] } {
    set neighbours($key) {}
    set bx [expr { int($cx / $span) }]
    set by [expr { int($cy / $span) }]
    for { set i [expr { $bx - 1 }] } { $i <= $bx + 1 } { incr i } {
      for { set j [expr { $by - 1 }] } { $j <= $by + 1 } { incr j } {
        if { ![info exists bucket($i,$j)] } {
          continue
        }
        foreach other $bucket($i,$j) {
          lassign [lindex $candidates $other] ox oy
          if { hypot($ox - $cx, $oy - $cy) <= $span } {
            lappend neighbours($key) $other
          }
        }
      }
    }
  }
  set points {}
  foreach square_key $cover($key) {
    if { $covered($square_key) == 1 } {
      lassign [split $square_key ,] i j
      lappend points [expr { $origin_x + ($i + 0.5) * $square }] [expr { $origin_y + ($j + 0.5) * $square }]
    }
  }
  set options {}
  foreach other $neighbours($key) {
    lassign [lindex $candidates $other] ox oy
    set fits 1
    foreach {x y} $points {
      if { hypot($x - $ox, $y - $oy) > $radius } {
        set fits 0
        break
      }
    }
    if { $fits } {
      lappend options $other
    }
  }
  set choice [lindex $options [expr { int(rand() * [llength $options]) }]]
  if { $choice == $key || [info exists used($choice)] } {
    continue
  }
  foreach square_key $cover($key) {
    incr covered($square_key) -1
  }
  unset used($key)
  foreach square_key $cover($choice) {
    incr covered($square_key)
  }
  set used($choice) 1
  lassign [lindex $candidates $choice] cx cy
  foreach other [array names used] {
    lassign [lindex $candidates $other] ox oy
    if { $other == $choice || hypot($ox - $cx, $oy - $cy) > $span } {
      continue
    }
    set needed 0
    foreach square_key $cover($other) {
      if { $covered($square_key) < 2 } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      foreach square_key $cover($other) {
        incr covered($square_key) -1
      }
      unset used($other)
    }
  }
}
set sites {}
foreach key [array names used] {
  lappend sites [lindex $candidates $key]
}
set sites [lsort -integer -index 1 [lsort -integer -index 0 $sites]]

# insert
# Gates and tie cells get dont_touch, so that repair leaves them. The flops
# do not, because a dont_touch flop stops the clock tree builder.
set fixed_names {}
set intended {}
set narrow 0
set index 0
foreach site $sites {
  lassign $site cx cy arrangement rows
  set cluster spare_$index
  if { [llength $arrangement] > 2 } {
    incr narrow
  }
  set ties {}
  for { set k 0 } { $k < 3 } { incr k } {
    lappend ties [odb::dbNet_create $block ${cluster}_tie_${k}_lo]
  }
  foreach row_cells $arrangement row $rows {
    set width 0
    foreach cell $row_cells {
      incr width [$spare_master($cell) getWidth]
    }
    lassign [$row getOrigin] row_x y
    set step [$row getSpacing]
    set x [expr { $row_x + (($cx - $width / 2 - $row_x) / $step) * $step }]
    foreach cell $row_cells {
      set master $spare_master($cell)
      set name ${cluster}_$cell
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend intended $inst $x $y
      incr x [$master getWidth]
      if { ![string match flop_* $cell] } {
        lappend fixed_names $name
      }
      if { $spare_tie($cell) == "-" } {
        [$inst findITerm L_LO] connect [lindex $ties [string index $cell end]]
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [lindex $ties $spare_tie($cell)]
        }
      }
    }
  }
  incr index
}
global_connect
set_dont_touch $fixed_names

# legalize
# Placed cells are legal already, so only the spare cells and the cells that
# must give way to them move.
detailed_placement
check_placement -verbose
set moved 0
foreach {inst x y} $intended {
  lassign [$inst getLocation] new_x new_y
  set moved [expr { max($moved, abs($new_x - $x) + abs($new_y - $y)) }]
}

# measure
# Each cluster stands at the mean of its cell centres, as the spare-cell
# check measures it.
array unset sum_x
array unset sum_y
array unset cells
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  if { [regexp {^(spare_\d+)_} [$inst getName] -> cluster] } {
    set sum_x($cluster) [expr { [info exists sum_x($cluster)] ? $sum_x($cluster) + $x : $x }]
    set sum_y($cluster) [expr { [info exists sum_y($cluster)] ? $sum_y($cluster) + $y : $y }]
    incr cells($cluster)
  } else {
    lappend others [$inst getName] $x $y
  }
}
set centres {}
foreach cluster [lsort -dictionary [array names cells]] {
  lappend centres $cluster [expr { $sum_x($cluster) / $cells($cluster) }] [expr { $sum_y($cluster) / $cells($cluster) }]
}
set worst 0
set worst_cell ""
set worst_cluster ""
foreach {name x y} $others {
  set nearest inf
  foreach {cluster cluster_x cluster_y} $centres {
    set distance [expr { hypot($x - $cluster_x, $y - $cluster_y) }]
    if { $distance < $nearest } {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_cell $name
    set worst_cluster $nearest_cluster
  }
}

# report
set lines [list "spare-cell clusters: [llength $sites], $narrow of them in a column for a narrow channel"]
lappend lines [format "covering: %d row squares of %.0f um, %d free sites at %.0f um pitch, radius %.1f um" \
  $demand_count [expr { $square / double($dbu) }] $candidate_count [expr { $pitch / double($dbu) }] [expr { $radius / $dbu }]]
lappend lines [format "largest legalization move: %.2f um" [expr { $moved / double($dbu) }]]
lappend lines [format "worst distance: %.1f um, from %s to %s (limit %.0f um)" \
  [expr { $worst / $dbu }] $worst_cell $worst_cluster [expr { $limit / $dbu }]]
lappend lines "cluster\tx_um\ty_um"
foreach {cluster x y} $centres {
  lappend lines [format "%s\t%.1f\t%.1f" $cluster [expr { $x / $dbu }] [expr { $y / $dbu }]]
}
set handle [open [spare_setting REPORTS_DIR .]/spare_cells.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 3] \n]
if { $worst > $limit } {
  error [format "spare cells: %s lies %.1f um from the nearest cluster, over %.0f um" \
    $worst_cell [expr { $worst / $dbu }] [expr { $limit / $dbu }]]
}
