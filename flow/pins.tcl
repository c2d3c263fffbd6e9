# ----------------------------------------------------------------------
# pins.tcl
# Signal pins on the west, east and south edges
# ----------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set die_ux   [expr {[$die xMax] / double($dbu)}]
set die_uy   [expr {[$die yMax] / double($dbu)}]

proc macro_box {master_name {pattern *}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($dbu)}}]
    }
  }
  return $boxes
}

# Ports of each bus or single port in the order given, bits in order
proc port_list {ports} {
  set names {}
  foreach port $ports {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend matched [list 0 $name]
      } elseif {[string first "$port\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
        lappend matched [list $index $name]
      }
    }
    if {$matched eq ""} {
      utl::error FLW 911 "No port $port"
    }
    foreach pair [lsort -integer -index 0 $matched] {
      lappend names [lindex $pair 1]
    }
  }
  return $names
}

# Spreads pins evenly along one edge between two coordinates
proc spread_pins {names layer edge from to} {
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------
# Edges kept clear by the memories
# ----------------------------------------------------------------------

set clearance  2.0
set banks      [lsort -real -index 0 [macro_box $::env(BANK_MASTER)]]
set bank_south [lindex $banks 0 1]
set regressor  [lindex [macro_box fakeram7_64x256] 0]
set coefficient [lindex [macro_box fakeram7_128x64] 0]

# ----------------------------------------------------------------------
# West: capture stream, south of the capture banks
# ----------------------------------------------------------------------

set west [port_list {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}]
spread_pins $west M4 west $clearance [expr {$bank_south - $clearance}]

# ----------------------------------------------------------------------
# East: coefficient stream, between the coefficient memory and the P banks
# ----------------------------------------------------------------------

set east [port_list {m_axis_tdata m_axis_tdest m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}]
spread_pins $east M4 east [expr {[lindex $coefficient 3] + $clearance}] [expr {$bank_south - $clearance}]

# ----------------------------------------------------------------------
# South: clock at the centre, reset and scan beside the memories
# ----------------------------------------------------------------------

set centre [expr {$die_ux / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name $::env(SCAN_ENABLE_PORT) -layer M5 -location [list [expr {$centre + 1.0}] 0] \
  -force_to_die_boundary

# Chains 0 to 7 end west of the regressor, the others east of it, each
# chain's input beside its output.
set chains $::env(SCAN_CHAINS)
set half   [expr {$chains / 2}]
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pair [list "$::env(SCAN_IN_PORT)\[$chain\]" "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$chain < $half} {
    lappend west_scan {*}$pair
  } else {
    lappend east_scan {*}$pair
  }
}
spread_pins $west_scan M5 south $clearance [expr {[lindex $regressor 0] - $clearance}]
spread_pins $east_scan M5 south [expr {[lindex $regressor 2] + $clearance}] \
  [expr {[lindex $coefficient 0] - $clearance}]

# Soft keep-outs at the capture macros' pin edges, where the build sets them
if {[info exists ::env(CAPTURE_PIN_KEEPOUT)] && $::env(CAPTURE_PIN_KEEPOUT) ne ""} {
  source $::env(FLOW_DIR)/channel_keepout.tcl
}
