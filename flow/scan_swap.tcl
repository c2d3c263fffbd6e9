# ----------------------------------------------------------------------
# scan_swap.tcl
# Flip-flops replaced by their mux-D scan twins
# ----------------------------------------------------------------------

# scan_replace crashes on this platform, so the swap is done on the
# database. Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive
# in RVT, with SE on the scan enable. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 921 "No port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------
# Registers to swap
# ----------------------------------------------------------------------

set twins   [dict create DFFHQN SDFH DFFLQN SDFL]
set flops   {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFLQN)(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> kind drive]} {
    lappend flops [list $inst [dict get $twins $kind]$drive]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {$refused ne ""} {
  utl::error FLW 922 "[llength $refused] registers have no scan twin, such as [lindex $refused 0]"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

set swapped [dict create]
foreach pair $flops {
  lassign $pair inst twin
  set master [$db findMaster ${twin}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 923 "No master ${twin}_ASAP7_75t_R"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  dict incr swapped [$master getName]
}

dict for {name count} $swapped {
  utl::info FLW 924 [format "%-24s %6d" $name $count]
}
utl::info FLW 925 "[llength $flops] flip-flops swapped for scan flip-flops"

# ----------------------------------------------------------------------
# Test enables of the added clock gates
# ----------------------------------------------------------------------

# Synthesis ties the test enable of each clock gate that it adds low.
# Shift must clock every register, so each gate's SE joins the scan
# enable, and tie cells left without a load are removed.
set tie_nets [dict create]
set rewired  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se  [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $net
    $se disconnect
  }
  $se connect $enable_net
  incr rewired
}
dict for {name net} $tie_nets {
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  if {$driver ne "NULL"} {
    if {![string match TIELO* [[$driver getMaster] getName]]} {
      utl::error FLW 926 "Clock gate test enable $name is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
utl::info FLW 927 "$rewired clock gate test enables joined to $::env(SCAN_ENABLE_PORT)"
