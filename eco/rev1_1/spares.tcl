namespace eval spares {
  # The kit has no 2:1 mux, so AO22x1 stands in for it (mux0), with one of the
  # group's inverters on the select. XOR2x2 has its pins on M1, where XOR2x1
  # has them on M2 and would need room clear of routed M2. NAND2 inputs go to
  # the high tie so that moving one input makes an inverter, and every other
  # input goes to the low tie.
  variable group_cells {
    dff0 DFFHQNx1_ASAP7_75t_R low
    dff1 DFFHQNx1_ASAP7_75t_R low
    xor0 XOR2x2_ASAP7_75t_R low
    aoi0 AOI22x1_ASAP7_75t_R low
    mux0 AO22x1_ASAP7_75t_R low
    nand0 NAND2x1_ASAP7_75t_R high
    nand1 NAND2x1_ASAP7_75t_R high
    nor0 NOR2x1_ASAP7_75t_R low
    nor1 NOR2x1_ASAP7_75t_R low
    buf0 BUFx2_ASAP7_75t_R low
    buf1 BUFx2_ASAP7_75t_R low
    inv0 INVx1_ASAP7_75t_R low
    inv1 INVx1_ASAP7_75t_R low
    tiehi TIEHIx1_ASAP7_75t_R high
    tielo TIELOx1_ASAP7_75t_R low
  }
}

# Centres of the logic cells as {x y inst ...}: placed standard cells with signal
# pins, less spares, ties, taps and fillers.
proc spares::logic_cells {block} {
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isPlaced] && [$master getType] eq "CORE" && [llength [$master getMTerms]] > 2
        && ![string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
    }
  }
  return $logic
}

# intervals {a b a b ...} less cuts {{a b} ...}, both sorted
proc spares::subtract {intervals cuts} {
  set result {}
  foreach {a b} $intervals {
    foreach cut $cuts {
      lassign $cut left right
      if {$right <= $a || $left >= $b} {
        continue
      }
      if {$left > $a} {
        lappend result $a $left
      }
      set a [expr {max($a, $right)}]
      if {$a >= $b} {
        break
      }
    }
    if {$a < $b} {
      lappend result $a $b
    }
  }
  return $result
}

# Origins {distance x y} for a cell of width within radius of the anchor, the
# best of each free span, nearest first. Cells with M2 shapes of their own keep
# clear of routed M2 wires in the band of those shapes, through free spans of
# their own for each row.
proc spares::sites {width band ax ay radius} {
  variable free
  variable orient
  variable origin
  variable row_ys
  variable row_height
  variable site
  variable m2_wires
  variable m2_spacing
  set found {}
  set low [expr {round($ax - $radius - $width)}]
  set high [expr {round($ax + $radius + $width)}]
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height / 2.0 - $ay)}]
    if {$dy > $radius} {
      continue
    }
    set key $y
    if {$band ne "" && [info exists m2_wires($y)]} {
      lassign [dict get $band $orient($y)] bottom top
      set key $y,$bottom,$top
      if {![info exists free($key)]} {
        set cuts {}
        foreach wire $m2_wires($y) {
          lassign $wire x0 y0 x1 y1
          if {$y1 + $m2_spacing > $y + $bottom && $y0 - $m2_spacing < $y + $top} {
            set left [expr {$x0 - $m2_spacing - $origin($y)}]
            set right [expr {$x1 + $m2_spacing - $origin($y)}]
            lappend cuts [list [expr {$origin($y) + int(floor(double($left) / $site)) * $site}] \
              [expr {$origin($y) + int(ceil(double($right) / $site)) * $site}]]
          }
        }
        set free($key) [subtract $free($y) [lsort -integer -index 0 $cuts]]
      }
    }

    # The spans are sorted and disjoint, so their flat list is sorted too.
    set first [lsearch -sorted -integer -bisect $free($key) $low]
    set first [expr {$first < 0 ? 0 : $first + ($first % 2)}]
    foreach {a b} [lrange $free($key) $first end] {
      if {$a > $high} {
        break
      }
      if {$b - $a < $width} {
        continue
      }
      set x [expr {$a + round(($ax - $width / 2.0 - $a) / $site) * $site}]
      set x [expr {min(max($x, $a), $b - $width)}]
      set distance [expr {hypot($x + $width / 2.0 - $ax, $dy)}]
      if {$distance <= $radius} {
        lappend found [list $distance $x $y]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

# the sites of a cell placed at x in row y leave the free spans
proc spares::take {y x width} {
  variable free
  foreach key [concat $y [array names free $y,*]] {
    set free($key) [subtract $free($key) [list [list $x [expr {$x + $width}]]]]
  }
}

# Places group number around the anchor and returns its centre {x y}.
proc spares::place_group {block number ax ay} {
  variable free
  variable orient
  variable row_height
  variable bands
  variable fences
  variable group_cells
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix spare_g$number
  set nets [dict create low [odb::dbNet_create $block ${prefix}_low] high [odb::dbNet_create $block ${prefix}_high]]
  set box {}
  foreach {suffix name level} $group_cells {
    set master [$db findMaster $name]
    set width [$master getWidth]
    # Flops come first, as they need room clear of routed M2, and each later
    # cell goes as near as it can to the middle of those placed before it.
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      set ax [expr {($x0 + $x1) / 2.0}]
      set ay [expr {($y0 + $y1) / 2.0}]
    }
    set band [dict get $bands $name]
    set found {}
    foreach radius {4 8 16 32} {
      set found [sites $width $band $ax $ay [expr {$radius * $dbu}]]
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      error [format "spares: no free site for %s_%s within 32 um of (%.1f, %.1f)" \
        $prefix $suffix [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}]]
    }
    set choice [lindex $found 0]

    # Under routed M2 the nearest site for the first flop can leave the second
    # far from it. The first goes to the site within 16 um that gives the least
    # sum of its own distance and twice the second's distance from it.
    if {$suffix eq "dff0"} {
      set best ""
      foreach candidate [lrange [sites $width $band $ax $ay [expr {16 * $dbu}]] 0 59] {
        lassign $candidate distance x y
        if {$best ne "" && $distance >= $best} {
          break
        }
        set saved [concat [array get free $y] [array get free $y,*]]
        take $y $x $width
        set second [lindex [sites $width $band [expr {$x + $width / 2.0}] [expr {$y + $row_height / 2.0}] [expr {4 * $dbu}]] 0]
        array set free $saved
        if {$second ne "" && ($best eq "" || $distance + 2 * [lindex $second 0] < $best)} {
          set best [expr {$distance + 2 * [lindex $second 0]}]
          set choice $candidate
        }
      }
    }
    lassign $choice - x y
    take $y $x $width
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    $inst setOrient $orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED

    # inputs on the group's ties, outputs open
    set net [dict get $nets $level]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}
          && ([$mterm getIoType] eq "INPUT" || [string match TIE* $name])} {
        $term connect $net
      }
    }

    # A region (the result port strip) is a fence that the placer keeps for
    # its own group, so spares placed in one join that group.
    foreach {group x0 y0 x1 y1} $fences {
      if {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y + $row_height <= $y1} {
        $group addInst $inst
      }
    }

    if {$box eq ""} {
      set box [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
        [expr {max($x1, $x + $width)}] [expr {max($y1, $y + $row_height)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Places spare groups in free sites, one for each tile of pitch um that holds
# logic cells and more where cells are still out of reach, then checks the
# result against limit um with spare_cells_check.
proc place_spare_cells {{pitch 35} {limit 30}} {
  variable ::spares::free
  variable ::spares::orient
  variable ::spares::origin
  variable ::spares::row_ys
  variable ::spares::row_height
  variable ::spares::site
  variable ::spares::m2_wires
  variable ::spares::m2_spacing
  variable ::spares::bands
  variable ::spares::fences
  array unset free
  array unset orient
  array unset origin
  array unset m2_wires

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the database already holds spare cells ([$inst getName])"
    }
  }

  # rows
  set row_ys {}
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend row_ys $y
    set orient($y) [$row getOrient]
    dict lappend segments $y [$box xMin] [$box xMax]
    set site [$row getSpacing]
    set row_height [[$row getSite] getHeight]
  }
  set row_ys [lsort -integer -unique $row_ys]
  set row_base [lindex $row_ys 0]
  foreach y $row_ys {
    set origin($y) [lindex [dict get $segments $y] 0]
    foreach {left right} [dict get $segments $y] {
      if {($left - $origin($y)) % $site} {
        error "spares: the rows at y [expr {$y / double($dbu)}] um are off one site grid"
      }
    }
  }

  # occupied sites: cells, macros with their halos, blockages
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {($y1 - $row_base + $row_height - 1) / $row_height}]
    for {set index $first} {$index < $last} {incr index} {
      dict lappend taken [expr {$row_base + $index * $row_height}] [list $x0 $x1]
    }
  }

  # Routed wires: M1 shapes and V1 cuts of signal nets block every cell, M2
  # shapes and V2 cuts only cells with M2 shapes of their own.
  set m1_spacing [[[$db getTech] findLayer M1] getSpacing]
  set m2_spacing [[[$db getTech] findLayer M2] getSpacing]
  set wired 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    incr wired
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M1" ni $layers && "M2" ni $layers} {
          continue
        }
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
        set last [expr {($y1 - $row_base + $row_height - 1) / $row_height}]
        for {set index $first} {$index < $last} {incr index} {
          set y [expr {$row_base + $index * $row_height}]
          if {"M1" in $layers} {
            dict lappend taken $y [list [expr {[$shape xMin] - $m1_spacing}] [expr {[$shape xMax] + $m1_spacing}]]
          } else {
            lappend m2_wires($y) [list [$shape xMin] $y0 [$shape xMax] $y1]
          }
        }
      }
    }
  }

  # Fence edges split the rows, so that no spare straddles one, and rows that
  # a fence's north or south edge crosses are left alone within it.
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      lappend fences $group $x0 $y0 $x1 $y1
      foreach y $row_ys {
        if {$y >= $y1 || $y + $row_height <= $y0} {
          continue
        }
        if {$y >= $y0 && $y + $row_height <= $y1} {
          dict lappend taken $y [list $x0 $x0] [list $x1 $x1]
        } else {
          dict lappend taken $y [list $x0 $x1]
        }
      }
    }
  }

  # free sites, on each row segment's own site grid
  foreach y $row_ys {
    set cuts {}
    if {[dict exists $taken $y]} {
      set cuts [lsort -integer -index 0 [dict get $taken $y]]
    }
    set free($y) {}
    foreach {left right} [lsort -integer -stride 2 [dict get $segments $y]] {
      set snapped {}
      foreach cut $cuts {
        lassign $cut a b
        lappend snapped [list [expr {$left + (($a - $left) / $site) * $site}] \
          [expr {$left + (($b - $left + $site - 1) / $site) * $site}]]
      }
      lappend free($y) {*}[spares::subtract [list $left $right] $snapped]
    }
  }

  # M2 band of each master by row orientation
  set bands [dict create]
  foreach {suffix name level} $::spares::group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    set low ""
    set high ""
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M2"} {
        set low [expr {$low eq "" ? [$shape yMin] : min($low, [$shape yMin])}]
        set high [expr {$high eq "" ? [$shape yMax] : max($high, [$shape yMax])}]
      }
    }
    if {$low eq ""} {
      dict set bands $name ""
    } else {
      dict set bands $name [dict create R0 [list $low $high] \
        MX [list [expr {$row_height - $high}] [expr {$row_height - $low}]]]
    }
  }

  # tile anchors: the logic cell nearest the centroid of each tile's logic
  set logic [spares::logic_cells $block]
  set core [$block getCoreArea]
  set columns [expr {max(1, int(ceil([$core dx] / double($pitch * $dbu))))}]
  set lines [expr {max(1, int(ceil([$core dy] / double($pitch * $dbu))))}]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $lines}]
  set sums [dict create]
  set tiles {}
  foreach {x y inst} $logic {
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
    set line [expr {min($lines - 1, int(($y - [$core yMin]) / $tile_height))}]
    set tile [expr {$line * $columns + $column}]
    lappend tiles $tile
    lassign [expr {[dict exists $sums $tile] ? [dict get $sums $tile] : {0 0 0}}] sx sy count
    dict set sums $tile [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set anchors [dict create]
  foreach {x y inst} $logic tile $tiles {
    lassign [dict get $sums $tile] sx sy count
    set distance [expr {hypot($x - double($sx) / $count, $y - double($sy) / $count)}]
    if {![dict exists $anchors $tile] || $distance < [lindex [dict get $anchors $tile] 0]} {
      dict set anchors $tile [list $distance $x $y]
    }
  }

  # Groups, south-west first. Tiles that split a channel between macros put
  # their anchors side by side, so an anchor within half a pitch of a group
  # is left out.
  set number 0
  set centres {}
  foreach tile [lsort -integer [dict keys $anchors]] {
    lassign [dict get $anchors $tile] - ax ay
    set near 0
    foreach {cx cy} $centres {
      if {hypot($ax - $cx, $ay - $cy) < $pitch * $dbu / 2.0} {
        set near 1
      }
    }
    if {!$near} {
      lappend centres {*}[spares::place_group $block [incr number] $ax $ay]
    }
  }
  set tile_groups $number

  # A tile whose logic lies on both sides of a macro, or along the core edge,
  # can leave cells out of reach. Each further group goes on the cell out of
  # reach that has the most others out of reach around it (sampled), until none
  # is left. The target is 2 um inside the limit, for the cells that the ECO
  # places later.
  set target [expr {($limit - 2) * $dbu}]
  set nearest {}
  foreach {x y inst} $logic {
    set best ""
    foreach {cx cy} $centres {
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    lappend nearest $best
  }
  set added 0
  while {1} {
    set outside {}
    foreach distance $nearest {x y inst} $logic {
      if {$distance > $target} {
        lappend outside $x $y
      }
    }
    if {![llength $outside]} {
      break
    }
    if {$added == 50} {
      error "spares: [expr {[llength $outside] / 2}] logic cells still out of reach after 50 added groups"
    }
    set count [expr {[llength $outside] / 2}]
    set candidate_step [expr {2 * max(1, $count / 200)}]
    set sample_step [expr {2 * max(1, $count / 2000)}]
    set best -1
    for {set i 0} {$i < [llength $outside]} {incr i $candidate_step} {
      set ax [lindex $outside $i]
      set ay [lindex $outside [expr {$i + 1}]]
      set covered 0
      for {set j 0} {$j < [llength $outside]} {incr j $sample_step} {
        if {hypot([lindex $outside $j] - $ax, [lindex $outside [expr {$j + 1}]] - $ay) <= $target} {
          incr covered
        }
      }
      if {$covered > $best} {
        set best $covered
        set anchor [list $ax $ay]
      }
    }
    lassign [spares::place_group $block [incr number] {*}$anchor] cx cy
    incr added
    set nearest [lmap distance $nearest {x y inst} $logic {
      expr {min($distance, hypot($x - $cx, $y - $cy))}
    }]
  }

  # supplies
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      foreach supply {VDD VSS} {
        set net [[$inst findITerm $supply] getNet]
        if {$net eq "NULL" || [$net getName] ne $supply} {
          error "spares: [$inst getName]/$supply is not on $supply"
        }
      }
    }
  }

  puts [format "spares: %d groups on a %d um grid (%d x %d tiles), %d more for reach, %d routed nets read" \
    $tile_groups $pitch $columns $lines $added $wired]
  spare_cells_check $limit
}

# Figures of the spare groups in the database, by their names. Fails when there
# is no group or when a logic cell is farther than limit um from the nearest
# group's centre (the middle of the box around its cells).
proc spare_cells_check {{limit 30}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  set cells 0
  set ties 0
  set area 0
  set status {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[string match CORE_TIE* [[$inst getMaster] getType]]} {
      incr ties
    } else {
      incr cells
    }
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    lappend status [$inst getPlacementStatus]
  }
  if {![dict size $groups]} {
    error "spares: no spare group in the database"
  }

  set footprint_x 0
  set footprint_y 0
  set centres {}
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    set footprint_x [expr {max($footprint_x, $x1 - $x0)}]
    set footprint_y [expr {max($footprint_y, $y1 - $y0)}]
    lappend centres $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  }
  set worst 0
  set worst_cell {}
  set over 0
  foreach {x y inst} [spares::logic_cells $block] {
    set nearest ""
    foreach {group cx cy} $centres {
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $limit * $dbu} {
      incr over
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [list [$inst getName] $x $y $nearest_group]
    }
  }

  puts [format "spares: %d groups, %d spare cells and %d ties, %.2f um2, placement %s" \
    [dict size $groups] $cells $ties [expr {$area / $dbu / $dbu}] [lsort -unique $status]]
  puts [format "spares: groups at most %.2f um wide and %.2f um tall" \
    [expr {$footprint_x / double($dbu)}] [expr {$footprint_y / double($dbu)}]]
  lassign $worst_cell name x y group
  puts [format "spares: largest distance from a logic cell to the nearest group centre %.1f um (%s at %.1f, %.1f to %s), limit %s um" \
    [expr {$worst / $dbu}] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group $limit]
  if {$over} {
    error "spares: $over logic cells are farther than $limit um from a group"
  }
}
