# ----------------------------------------------------------------------
# spares.tcl
# Spare-cell groups on a grid over the core
# ----------------------------------------------------------------------

# Runs after the scan chains are stitched, so the spare flops join no
# chain. The groups are placed near their grid points and legalized by
# the detailed placement that follows.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc nearest_distance {x y points} {
  set nearest -1
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

# Two rows: the flops beside their TIELO, the gates beside their TIEHI
set group_rows {
  {flop0 SDFHx1 flop1 SDFHx1 tielo TIELOx1}
  {tiehi TIEHIx1 inv0 INVx2 inv1 INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1
   aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1}
}

set group_masters [dict create]
set group_width   0
set row_widths    {}
foreach row $group_rows {
  set width 0
  foreach {suffix cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      utl::error FLW 991 "No master ${cell}_ASAP7_75t_R"
    }
    incr width [$master getWidth]
    dict set group_masters $suffix [$master getName]
  }
  lappend row_widths $width
  set group_width [expr {max($group_width, $width)}]
}
set group_size [dict size $group_masters]

# ----------------------------------------------------------------------
# Registers and free rows
# ----------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers [cell_centre $inst]
  }
}
if {![llength $registers]} {
  utl::error FLW 992 "No registers found for the spare grid"
}

# The rows stop at every macro's halo, so a place on a row wide enough
# for the group is free.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $group_width} {
    lappend free_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

# Equal steps of at most SPARE_PITCH, with the points at the centres of
# the grid's cells. A point off the rows goes to the nearest place on a
# row that takes the whole group, and each point's group starts on the
# row under it.
set core    [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set lines   [expr {int(ceil([$core dy] / double($pitch)))}]
set step_x  [expr {[$core dx] / double($columns)}]
set step_y  [expr {[$core dy] / double($lines)}]
set half    [expr {$group_width / 2}]

set points  {}
set moved   0
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]

    set best -1
    foreach box $free_rows {
      lassign $box lx ly ux uy
      set free_x [expr {min(max($x, $lx + $half), $ux - $half)}]
      set free_y [expr {min(max($y, $ly), $uy)}]
      set distance [expr {hypot($free_x - $x, $free_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best  $distance
        set place [list [expr {round($free_x)}] $ly]
      }
    }
    if {$best > 0} {
      incr moved
    }

    if {[nearest_distance {*}$place $registers] > $reach} {
      incr dropped
      continue
    }
    lappend points $place
  }
}

# ----------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------

set group 0
foreach point $points {
  lassign $point x y
  set prefix [format spare_g%02d_ $group]
  set high [odb::dbNet_create $block ${prefix}hi]
  set low  [odb::dbNet_create $block ${prefix}lo]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 993 "Spare nets ${prefix}hi and ${prefix}lo exist already"
  }

  set row_y $y
  foreach row $group_rows width $row_widths {
    set cell_x [expr {$x - $width / 2}]
    foreach {suffix cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master $prefix$suffix]
      if {$inst eq "NULL"} {
        utl::error FLW 994 "Spare cell $prefix$suffix exists already"
      }
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]

      switch -glob $suffix {
        tiehi   { [$inst getFirstOutput] connect $high }
        tielo   { [$inst getFirstOutput] connect $low }
        flop*   { set net $low }
        default { set net $high }
      }
      if {![string match tie* $suffix]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
    }
    incr row_y $row_height
  }
  incr group
}

global_connect

# The flops get no dont_touch, on which the tree builder stops. Every
# input is tied and every output open, so no repair reaches them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Complete groups, tied as named, outputs open. Taps and macros are
# left out of the cell count.
set members [dict create]
set cells   0
set spares  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_g[0-9]{2}_)([a-z0-9]+)$} $name -> prefix suffix]
      || ![dict exists $group_masters $suffix]
      || [[$inst getMaster] getName] ne [dict get $group_masters $suffix]} {
    utl::error FLW 995 "Spare cell $name ([[$inst getMaster] getName]) is not one of a group's cells"
  }
  incr spares
  dict lappend members $prefix $inst

  switch -glob $suffix {
    tiehi   { set output ${prefix}hi; set input "" }
    tielo   { set output ${prefix}lo; set input "" }
    flop*   { set output "";          set input ${prefix}lo }
    default { set output "";          set input ${prefix}hi }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set wanted $output
    } elseif {[$iterm isInputSignal]} {
      set wanted $input
    } else {
      continue
    }
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$found ne $wanted} {
      utl::error FLW 995 "Spare pin $name/[[$iterm getMTerm] getName] is on '$found', not '$wanted'"
    }
  }
}
if {$spares != $group * $group_size} {
  utl::error FLW 996 "$spares spare cells, not $group groups of $group_size"
}
dict for {prefix insts} $members {
  if {[llength $insts] != $group_size} {
    utl::error FLW 996 "Spare group $prefix holds [llength $insts] cells, not $group_size"
  }
}

# Every register within reach of a group's centre, the mean of its cells
set centres {}
dict for {prefix insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [cell_centre $inst] cell_x cell_y
    set sum_x [expr {$sum_x + $cell_x}]
    set sum_y [expr {$sum_y + $cell_y}]
  }
  lappend centres [list [expr {$sum_x / $group_size}] [expr {$sum_y / $group_size}]]
}
# A register that global placement left over a macro is moved off it by
# legalization, so it is judged there, by the floorplan check of the
# placed design.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set worst 0.0
set over_macros 0
foreach point $registers {
  lassign $point x y
  set inside 0
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr over_macros
    continue
  }
  set worst [expr {max($worst, [nearest_distance {*}$point $centres])}]
}
if {$worst > $reach} {
  utl::error FLW 997 [format "A register lies %.2f um from the nearest spare group, over %s um" \
    [expr {$worst / $dbu}] $::env(SPARE_REACH)]
}

utl::info FLW 998 [format "%d spare groups (%d moved off macros, %d dropped), %d cells,\
  %.2f%% of %d cells, registers at most %.2f um from a group (%d over macros left out)" \
  $group $moved $dropped $spares [expr {100.0 * $spares / $cells}] $cells [expr {$worst / $dbu}] $over_macros]
