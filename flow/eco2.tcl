# ----------------------------------------------------------------------
# eco2.tcl
# REVISION register as a metal-only change on spare cells
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)
load_design 6_eco2_start.odb 6_eco2_start.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# The 1.4 netlist answers a read of 0x1F with 0 and BAD_COMMAND. The patch
# decodes revision_read = op_read & (address == 0x1F), ORs it into the
# response value bits that are 1 in 0x0105 (0, 2 and 8), and holds STATUS
# bit 3 on such a read. Each tap is a 1.4 net named by its driver pin,
# with the function that it carries in the 1.4 netlist (scripts/eco_taps.py
# shows each function on that netlist). Most of them lie beside the read
# multiplexer next to the response register. Address bit 7 reaches only
# the middle of the die, so a spare buffer there drives it east, and the
# taps on the multiplexer's address paths are ones with more than 140 ps
# of setup slack in 1.4, each given a short branch.
set taps {
  address_1_0   _076947_/Y                                "address[1] & address[0]"
  address_2     rebuffer1110/Y                            "address[2]"
  address_3     load_slew7208/Y                           "address[3]"
  address_4     rebuffer1116/Y                            "address[4]"
  address_5     _065105_/Y                                "address[5]"
  address_6     _065106_/Y                                "address[6]"
  address_7     rebuffer7096/Y                            "address[7]"
  not_op_read   rebuffer3320/Y                            "~op_read"
  value_0       {u_ingest.response_value[0]$_SDFF_PP0_/D} "next response_value[0]"
  value_2       {u_ingest.response_value[2]$_SDFF_PP0_/D} "next response_value[2]"
  value_8       {u_ingest.response_value[8]$_SDFF_PP0_/D} "next response_value[8]"
  bad_command   {u_ingest.status[3]$_SDFF_PP0_/D}         "next status[3]"
  not_bad_held  {u_ingest.status[3]$_SDFF_PP0_/QN}        "~status[3]"
}

# Gates in the spare cells' functions: name, function, inputs in pin
# order, and the register whose D it drives, if any. Outputs are new nets
# named eco2_NAME.
set gates {
  not_address_2_0  nand2 {address_1_0 address_2}                    {}
  not_address_4_3  nand2 {address_3 address_4}                      {}
  address_low      nor2  {eco2_not_address_2_0 eco2_not_address_4_3} {}
  not_address_low  inv   {eco2_address_low}                         {}
  address_6_5      nor2  {address_5 address_6}                      {}
  address_7_east   buf   {address_7}                                {}
  read_7           nor2  {eco2_address_7_east not_op_read}          {}
  not_high         nand2 {eco2_address_6_5 eco2_read_7}             {}
  revision_read    nor2  {eco2_not_address_low eco2_not_high}       {}
  not_value_0      nor2  {value_0 eco2_revision_read}               {}
  value_0_new      inv   {eco2_not_value_0}                         {u_ingest.response_value[0]$_SDFF_PP0_}
  not_value_2      nor2  {value_2 eco2_revision_read}               {}
  value_2_new      inv   {eco2_not_value_2}                         {u_ingest.response_value[2]$_SDFF_PP0_}
  not_value_8      nor2  {value_8 eco2_revision_read}               {}
  value_8_new      inv   {eco2_not_value_8}                         {u_ingest.response_value[8]$_SDFF_PP0_}
  not_bad_command  inv   {bad_command}                              {}
  bad_command_new  aoi21 {eco2_revision_read not_bad_held eco2_not_bad_command} {u_ingest.status[3]$_SDFF_PP0_}
}

# Ways to build each function from a group's cells. A two-input function
# on a three-input cell ties the third input to the group's TIEHI or
# TIELO net. The cell's own function comes first.
set realizations {
  buf   {{buf   {A}}}
  inv   {{inv0  {A}} {inv1 {A}}}
  nor2  {{nor2  {A B}} {oai21 {A1 A2} B hi} {aoi21 {A1 B} A2 hi}}
  nand2 {{nand2 {A B}} {aoi21 {A1 A2} B lo} {oai21 {A1 B} A2 lo}}
  aoi21 {{aoi21 {A1 A2 B}}}
}

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

proc pin_net {pin_name} {
  set iterm [$::block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 901 "ECO tap $pin_name is not in the start database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 902 "ECO tap $pin_name is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set nets [dict create]
foreach {tap pin_name function} $taps {
  dict set nets $tap [pin_net $pin_name]
}

# Changed paths before the change, on the start's parasitics
proc report_patch_paths {label} {
  foreach register {u_ingest.response_value[0]$_SDFF_PP0_ u_ingest.response_value[2]$_SDFF_PP0_
                    u_ingest.response_value[8]$_SDFF_PP0_ u_ingest.status[3]$_SDFF_PP0_} {
    set pin [get_pins "$register/D"]
    utl::info FLW 903 [format "%-8s %-40s setup %7.1f ps at %s, hold %7.1f ps at %s" $label $register \
      [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack] slow \
      [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack] fast]
  }
  # Paths through the taps, the capture banks' write data among them
  foreach {tap pin_name function} $::taps {
    if {[string match */D $pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    utl::info FLW 914 [format "%-8s through %-36s setup %7.1f ps at slow, hold %7.1f ps at fast" $label $pin_name \
      [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack] \
      [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0] slack]]
  }
  utl::info FLW 904 [format "%-8s design setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [worst_slack -max] [worst_slack -min]]
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_patch_paths start

# The wiring and rule checks of the start, which the change must not add to
# The wiring and rule checks of the start, which the change must not add
# to. The rule check writes an empty report when it finds nothing.
proc rule_markers {report} {
  drt::check_drc -output_file $report
  set handle [open $report]
  set markers [regexp -all -line {\S} [read $handle]]
  close $handle
  return $markers
}

set start_faults  [hook_wiring_faults]
set start_markers [rule_markers $::env(REPORTS_DIR)/6_eco2_start_drc.rpt]
utl::info FLW 912 "start: $start_faults wiring faults, $start_markers lines of rule markers"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]{2})_([a-z0-9]+)$} [$inst getName] -> group cell]} {
    dict set spares $group $cell $inst
  }
}
if {![dict size $spares]} {
  utl::error FLW 905 "No spare cells in the start database"
}

# Each gate goes to the nearest group that still has a cell to build it,
# taking the cell's own function first. A gate that reads taps aims at
# the pin of each tap net nearest to the registers that the gate reaches
# through the patch, so that a tap gains a short branch; the others aim
# at the mean of those registers.
proc gate_targets {name} {
  set found {}
  set work [list $name]
  while {[llength $work]} {
    set work [lassign $work gate]
    foreach {other function inputs register} $::gates {
      if {$other eq $gate && [llength $register]} {
        lappend found $register
      }
      if {"eco2_$gate" in $inputs && $other ni $work} {
        lappend work $other
      }
    }
  }
  lsort -unique $found
}

set group_centres [dict create]
dict for {group cells} $spares {
  set points [lmap inst [dict values $cells] {centre $inst}]
  dict set group_centres $group [list \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# Gates next to a register are placed first, the shared decode after them
set order {}
set gate_inputs [dict create]
foreach {name function inputs register} $gates {
  lappend order [list $name $function $inputs $register [llength [gate_targets $name]]]
  dict set gate_inputs $name $inputs
}
set order [lsort -integer -index 4 $order]

set used [dict create]
set mapping {}
foreach entry $order {
  lassign $entry name function inputs register
  set points [lmap target [gate_targets $name] {centre [$block findInst $target]}]
  set aim_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set aim_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set tap_points {}
  foreach input $inputs {
    if {[string match eco2_* $input]} {
      continue
    }
    set nearest {}
    foreach iterm [[dict get $nets $input] getITerms] {
      set point [centre [$iterm getInst]]
      set distance [expr {hypot([lindex $point 0] - $aim_x, [lindex $point 1] - $aim_y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $point]
      }
    }
    lappend tap_points [lindex $nearest 1]
  }
  if {[llength $tap_points]} {
    set aim_x [expr {[tcl::mathop::+ {*}[lmap point $tap_points {lindex $point 0}]] / [llength $tap_points]}]
    set aim_y [expr {[tcl::mathop::+ {*}[lmap point $tap_points {lindex $point 1}]] / [llength $tap_points]}]
  }

  set best {}
  set best_distance -1
  dict for {group cells} $spares {
    lassign [dict get $group_centres $group] x y
    set distance [expr {hypot($x - $aim_x, $y - $aim_y)}]
    if {$best_distance >= 0 && $distance >= $best_distance} {
      continue
    }
    foreach way [dict get $realizations $function] {
      set cell [lindex $way 0]
      if {[dict exists $cells $cell] && ![dict exists $used $group/$cell]} {
        set best_distance $distance
        set best [list $group $way]
        break
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 906 "No free spare cell builds $function for $name"
  }
  lassign $best group way
  dict set used $group/[lindex $way 0] $name
  lappend mapping $name $function $group $way $register
  utl::info FLW 907 [format "%-16s %-6s spare_g%s_%-6s group %6.2f um from its aim" $name $function $group \
    [lindex $way 0] [expr {$best_distance / $dbu}]]
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Every net that gains or loses a pin is routed again: the new nets, the
# taps, the cut D nets and the tie nets of the groups used.
set changed [dict create]
dict for {tap net} $nets {
  dict set changed [$net getName] 1
}

foreach {name function group way register} $mapping {
  set net [odb::dbNet_create $block eco2_$name]
  dict set nets eco2_$name $net
  dict set changed eco2_$name 1
}

foreach {name function group way register} $mapping {
  lassign $way cell pins tie_pin tie
  set inst [dict get $spares $group $cell]
  $inst setDoNotTouch 0

  # The tie nets that lose or gain a pin leave dont_touch
  set pins_used [concat $pins $tie_pin Y]
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $pins_used && [$iterm getNet] ne "NULL"} {
      lappend ties [$iterm getNet]
    }
  }
  if {$tie_pin ne ""} {
    lappend ties [$block findNet spare_g${group}_$tie]
  }
  foreach tie_net [lsort -unique $ties] {
    $tie_net setDoNotTouch 0
    dict set changed [$tie_net getName] 1
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $pins_used} {
      $iterm disconnect
    }
  }
  foreach pin $pins input [dict get $gate_inputs $name] {
    [$inst findITerm $pin] connect [dict get $nets $input]
  }
  if {$tie_pin ne ""} {
    [$inst findITerm $tie_pin] connect [$block findNet spare_g${group}_$tie]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 913 "Input [[$iterm getMTerm] getName] of [$inst getName] is left open"
    }
  }
  [$inst findITerm Y] connect [dict get $nets eco2_$name]

  if {[llength $register]} {
    set d_pin [[$block findInst $register] findITerm D]
    $d_pin disconnect
    $d_pin connect [dict get $nets eco2_$name]
  }
}

# ----------------------------------------------------------------------
# Routing of the changed nets alone
# ----------------------------------------------------------------------

# The router moves neighbouring wires to make room, and dont_touch or a
# fixed wire type doesn't stop it. So every other net is held as special
# wiring, shape for shape, while the changed nets are routed on M2 to M6
# (the kept M7 tracks stay free), and gets its own wire back afterwards.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  hook_net_layers [get_nets $name] M2-M6
}

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
utl::info FLW 908 "[dict size $changed] nets to route, [expr {[llength $held] / 2}] nets held"

global_route -allow_congestion
hook_route_open_nets M2 M6

foreach {net wire} $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}

# ----------------------------------------------------------------------
# Checks and timing
# ----------------------------------------------------------------------

set faults  [hook_wiring_faults]
set markers [rule_markers $::env(REPORTS_DIR)/6_eco2_drc.rpt]
utl::info FLW 909 "routed: $faults wiring faults, $markers lines of rule markers"
if {$faults > $start_faults || $markers > $start_markers} {
  utl::error FLW 910 "The routed change adds wiring faults or routing rule markers"
}

set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco2.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_patch_paths routed

foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
  }
  utl::info FLW 911 [format "rerouted %-28s %3d pins %8.2f um" $name [$net getITermCount] [expr {double($length) / $dbu}]]
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
