# Spare cell groups as revision 1.1 places them: plain flops with the clock tied
# low, gates with tied inputs and open outputs, each group in the free sites of
# one row. Fillers that stand in the way are removed.
set block [ord::get_db_block]
set db [ord::get_db]

# occupied spans and fillers by row
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spans {}
set fillers {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base + $row_height - 1) / $row_height}]
  for {set index $first} {$index < $last} {incr index} {
    set y [expr {$row_base + $index * $row_height}]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend fillers $y $inst
    } else {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
}

# the lowest row at or above y that reaches x
proc spare_row {x y} {
  global rows
  set found ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] >= $y && [$box xMin] <= $x && $x < [$box xMax]
        && ($found eq "" || [$box yMin] < [[$found getBBox] yMin])} {
      set found $row
    }
  }
  if {$found eq ""} {
    error "no row at or above $y reaches $x"
  }
  return $found
}

# Places inst in the first free sites of row from x on and returns the x taken,
# or an empty string when the row is full.
proc place_free {inst row x} {
  global spans fillers
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + max(0, ($x - [$box xMin] + $site - 1) / $site) * $site}]
  set taken [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$right <= $x} {
      continue
    }
    if {$left >= $x + $width} {
      break
    }
    set x [expr {[$box xMin] + (($right - [$box xMin] + $site - 1) / $site) * $site}]
  }
  if {$x + $width > [$box xMax]} {
    return ""
  }

  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend spans $y [list $x [expr {$x + $width}]]
  if {[dict exists $fillers $y]} {
    set kept {}
    foreach filler [dict get $fillers $y] {
      set filled [$filler getBBox]
      if {[$filled xMin] < $x + $width && [$filled xMax] > $x} {
        odb::dbInst_destroy $filler
      } else {
        lappend kept $filler
      }
    }
    dict set fillers $y $kept
  }
  return $x
}

# Places inst in the first free sites from x on, in the lowest row at or above y
# that has room.
proc place_near {inst x y} {
  set row [spare_row $x $y]
  while {[place_free $inst $row $x] eq ""} {
    set row [spare_row $x [[$row getBBox] yMax]]
  }
}

proc tie_inputs {inst net} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      $term connect $net
    }
  }
}

# one group near each quarter point of the core
set group_cells {
  dff0 DFFHQNx1_ASAP7_75t_R dff1 DFFHQNx1_ASAP7_75t_R
  nand0 NAND2xp5_ASAP7_75t_R nand1 NAND2xp5_ASAP7_75t_R
  nor0 NOR2xp33_ASAP7_75t_R nor1 NOR2xp33_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
  xor0 XOR2xp5_ASAP7_75t_R aoi0 AOI22xp5_ASAP7_75t_R
  buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R
}
set core [$block getCoreArea]
set cells 0
set flops 0
set group 0
foreach {fx fy} {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75} {
  set x [expr {round([$core xMin] + $fx * [$core dx])}]
  set y [expr {round([$core yMin] + $fy * [$core dy])}]
  set tie [odb::dbNet_create $block spare_g${group}_low]
  foreach {name master} [list tie TIELOx1_ASAP7_75t_R {*}$group_cells] {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_g${group}_$name]
    if {$name eq "tie"} {
      [$inst findITerm L] connect $tie
    } else {
      tie_inputs $inst $tie
    }
    place_near $inst $x $y
    incr cells
    incr flops [string match DFF* $master]
  }
  incr group
}
puts "edit: $cells spare cells in $group groups, $flops of them flops"
