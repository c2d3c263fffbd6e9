# ----------------------------------------------------------------------
# pdn_stacks.tcl
# Via stacks from M9 to the rails and SRAM pins
# ----------------------------------------------------------------------

# pdngen's stacks spread arrays over M6 and M7 and cover tracks that the
# top keeps for itself, so the stacks are drawn here instead: one cut per
# via, in columns on the first free M7 track of each 0.192 um group, with
# landing pads just large enough for each layer's minimum area.

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set pitch  [expr {round($::env(RESERVED_M7_PITCH) * $dbu)}]
set column [expr {round($::env(RESERVED_M7_OFFSET) * $dbu) + $pitch / 3}]

# Pads as half-sizes {x y} in database units
set pads [dict create \
  M3 {9 20} \
  M4 {43 12} \
  M5 {12 42} \
  M6 {35 16} \
  M7 {16 35}]
set vias [dict create \
  M2 VIA23 M3 VIA34 M4 VIA45 M5 VIA56 M6 VIA67 M7 VIA78 M8 VIA89]
set m8_half  20
set m8_space 40
set end_margin 50

proc supply_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc sram_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq "M4"} {
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# Where an M8 bar at y across x0..x1 would stand: "inside" a strap of the
# same net, "near" a shape within spacing of it, or "free"
proc m8_room {own other x0 x1 y} {
  upvar m8_half half m8_space space
  foreach box $own {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y - $half && $by1 >= $y + $half} {
      return inside
    }
  }
  foreach box [concat $own $other] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x0 - $space && $bx0 < $x1 + $space &&
        $by1 > $y - $half - $space && $by0 < $y + $half + $space} {
      return near
    }
  }
  return free
}

# One cut per via from the bottom layer up to the top one (M8 or M9)
proc draw_stack {swire bottom top x y} {
  upvar tech tech pads pads vias vias
  set layers {M2 M3 M4 M5 M6 M7 M8 M9}
  set from [lsearch $layers $bottom]
  set to   [lsearch $layers $top]
  foreach layer [lrange $layers $from [expr {$to - 1}]] {
    if {$layer ne $bottom && [dict exists $pads $layer]} {
      lassign [dict get $pads $layer] half_x half_y
      odb::dbSBox_create $swire [$tech findLayer $layer] \
        [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
    }
    odb::dbSBox_create $swire [$tech findVia [dict get $vias $layer]] $x $y STRIPE
  }
}

# A stack under an M8 strap of its own net stops there, since pdngen's
# vias join that strap to M9. Elsewhere it reaches M9 through an M8 bar
# across the M9 strap, unless the bar would come too near other M8.
foreach net_name {VDD VSS} other_name {VSS VDD} {
  set net      [$block findNet $net_name]
  set own_m8   [supply_boxes $net M8]
  set other_m8 [supply_boxes [$block findNet $other_name] M8]
  set targets  {}
  foreach box [supply_boxes $net M2] {
    lappend targets [list M2 {*}$box]
  }
  foreach box [sram_pin_boxes $net] {
    lappend targets [list M4 {*}$box]
  }

  set swire   [odb::dbSWire_create $net ROUTED]
  set stacks  0
  set skipped 0
  foreach strap [supply_boxes $net M9] {
    lassign $strap sx0 sy0 sx1 sy1
    set first [expr {$column + $pitch * int(ceil(($sx0 + $end_margin - $column) / double($pitch)))}]
    set columns {}
    for {set x $first} {$x <= $sx1 - $end_margin} {incr x $pitch} {
      lappend columns $x
    }
    foreach target $targets {
      lassign $target bottom tx0 ty0 tx1 ty1
      set y [expr {($ty0 + $ty1) / 2}]
      if {$tx1 < $sx0 || $tx0 > $sx1 || $y - $end_margin < $sy0 || $y + $end_margin > $sy1} {
        continue
      }
      set room [m8_room $own_m8 $other_m8 $sx0 $sx1 $y]
      if {$room eq "near"} {
        incr skipped
        continue
      }
      set top [expr {$room eq "inside" ? "M8" : "M9"}]
      set placed 0
      foreach x $columns {
        if {$x - $end_margin < $tx0 || $x + $end_margin > $tx1} {
          continue
        }
        draw_stack $swire $bottom $top $x $y
        incr placed
      }
      if {$placed && $top eq "M9"} {
        odb::dbSBox_create $swire [$tech findLayer M8] $sx0 [expr {$y - $m8_half}] \
          $sx1 [expr {$y + $m8_half}] STRIPE
      }
      incr stacks $placed
    }
  }
  utl::info FLW 931 "$net_name: $stacks via stacks, $skipped crossings left out beside M8 straps"
}

# ----------------------------------------------------------------------
# Connection check and kept M7 tracks
# ----------------------------------------------------------------------

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

source $::env(FLOW_DIR)/reserve_m7.tcl
