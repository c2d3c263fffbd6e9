# ----------------------------------------------------------------------
# revision_ties.tcl
# A spare tie beside each REVISION tie cell
# ----------------------------------------------------------------------

# Each bit of the REVISION register comes from a tie cell of its own
# (u_ingest.u_revision.g_bit[N].g_high.u_tie or .g_low.u_tie), which the
# constraints keep under dont_touch. Global placement has put it by the
# gate that reads it; here a tie of the other kind goes beside it, with
# its output open, so that a later metal-only change moves the bit's net
# from one tie to the other. The detailed placement that follows
# legalizes both. The script checks its own result and stops on a fault.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set other_kind {
  TIEHIx1_ASAP7_75t_R {TIELOx1_ASAP7_75t_R L}
  TIELOx1_ASAP7_75t_R {TIEHIx1_ASAP7_75t_R H}
}

set ties {}
foreach inst [$block getInsts] {
  # The database keeps the netlist's escapes before the brackets
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_ingest\.u_revision\.g_bit\[(\d+)\]\.g_(high|low)\.u_tie$} $name -> bit kind]} {
    dict set ties $bit $inst
  }
}
if {[dict size $ties] != 16} {
  utl::error FLW 981 "[dict size $ties] REVISION tie cells found, not 16"
}

foreach bit [lsort -integer [dict keys $ties]] {
  set tie [dict get $ties $bit]
  set master [[$tie getMaster] getName]
  if {![dict exists $other_kind $master]} {
    utl::error FLW 982 "REVISION tie [$tie getName] is a $master, not a tie cell"
  }
  if {![$tie isDoNotTouch]} {
    utl::error FLW 983 "REVISION tie [$tie getName] is not under dont_touch"
  }
  lassign [dict get $other_kind $master] spare_master spare_pin
  regsub {g_(high|low)\.u_tie$} [$tie getName] u_spare_tie name
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 984 "Spare tie $name exists already"
  }
  set spare [odb::dbInst_create $block [$db findMaster $spare_master] $name]
  lassign [$tie getLocation] x y
  $spare setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
  if {[[$spare findITerm $spare_pin] getNet] ne "NULL"} {
    utl::error FLW 985 "Spare tie $name has a connected output"
  }
}
# The spare ties join the supply nets
global_connect
utl::info FLW 986 "[dict size $ties] spare ties placed beside the REVISION tie cells"
