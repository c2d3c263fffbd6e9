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
