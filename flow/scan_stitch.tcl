# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------

# The scan flip-flops are cut into equal chains by x, west to east, so
# that chain i lies over its own strip of the die. Each chain climbs the
# west half of its strip and comes down the east half, so it starts and
# ends near the south edge, where its ports are. Within a chain the flops
# of one clock gate follow each other. ASAP7's scan flops have QN only,
# and QN of one flop drives SI of the next.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net left with no load loses its driver, and so on upstream, when the
# driver is a buffer or tie cell
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      return
    }
    set upstream "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set upstream [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# ----------------------------------------------------------------------
# Order within a chain by clock gate
# ----------------------------------------------------------------------

# The clock gate that drives a flop's clock pin, or "" for a flop on the
# ungated clock. Before the tree is built a gated clock net runs straight
# from the gate's output to the flops.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# A scan link between flops behind different clock gates sees the skew
# between the gated branches, and needs hold padding where the capture
# clock comes later. In the 1.5 layout 2,111 of the 7,262 links joined
# such flops (runs/t08_lp_split.rst). Along the strip's path, the flops
# of one gate are kept together, at the median place of that gate's flops
# in the strip; ungated flops keep their own place.
proc by_clock_gate {members} {
  set groups [dict create]
  set position 0
  foreach inst $members {
    set gate [clock_gate_of $inst]
    set key [expr {$gate eq "" ? "flop:$position" : "gate:$gate"}]
    dict lappend groups $key [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {key items} $groups {
    set middle [lindex [lsort -integer -index 0 $items] [expr {[llength $items] / 2}] 0]
    foreach item $items {
      lappend keyed [list $middle [lindex $item 0] [lindex $item 1]]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  # lsort is a stable merge sort, so a group keeps its path order
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# ----------------------------------------------------------------------
# Scan flip-flops, by strip
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} {
    utl::error FLW 952 "Falling-edge scan flop [$inst getName]: chains hold rising-edge flops only"
  }
  if {[string match SDFH* $master_name]} {
    if {[$inst getPlacementStatus] eq "NONE"} {
      utl::error FLW 953 "Scan flop [$inst getName] is not placed"
    }
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 954 "$count scan flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set first 0
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip  [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set half   [expr {$length / 2}]
  set up     [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down   [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend order [by_clock_gate [lmap item [concat $up $down] {lindex $item 2}]]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set wire 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]

  set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
  set last_xy  {}
  set last_gate ""
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
    set gate [clock_gate_of $inst]
    if {$last_xy ne "" && $gate ne $last_gate} {
      incr crossings
    }
    set last_gate $gate
    set xy [centre $inst]
    if {$last_xy ne ""} {
      incr wire [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
    puts $report "$chain [$inst getName]"
  }

  # The scan outputs were tied low until now, and synthesis may have put
  # several of them, and other constant pins, on one net. Each output
  # leaves that net for a net of its own, driven by a buffer beside the
  # last flop.
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 956 "No port $::env(SCAN_OUT_PORT)\[$chain\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set location [[lindex $members end] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}
close $report

# The new output buffers join the supply nets
global_connect

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 955 "$count scan flops in $chains chains of $base to [expr {$base + ($extra ? 1 : 0)}],\
  [format %.0f [expr {$wire / double($dbu)}]] um between neighbours, $crossings links between clock domains"
