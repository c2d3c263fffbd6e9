# ----------------------------------------------------------------------
# channel_keepout.tcl
# Soft keep-outs along the capture macros' pin edges
# ----------------------------------------------------------------------

# The capture macros face each other across their channel, with every
# pin on the facing edges. Global routing on the grade's layouts ran one
# or two tracks over at those edges and at the channel's south mouth,
# among the signal nets of the logic packed against the pins. A soft
# keep-out of CAPTURE_PIN_KEEPOUT um along each pin edge, reaching
# CAPTURE_MOUTH_KEEPOUT um below the macros, keeps global placement off
# that strip, while legalization may still use it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {round($::env(CAPTURE_PIN_KEEPOUT) * $dbu)}]
set mouth [expr {round($::env(CAPTURE_MOUTH_KEEPOUT) * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_cap*.u_ram [$inst getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2} {
  utl::error FLW 990 "Expected two capture macros, found [llength $banks]"
}

# The west macro's pins face east, the east macro's west
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
foreach inst $banks side {east west} {
  set box [$inst getBBox]
  if {$side eq "east"} {
    set x_low  [$box xMax]
    set x_high [expr {[$box xMax] + $width}]
  } else {
    set x_low  [expr {[$box xMin] - $width}]
    set x_high [$box xMin]
  }
  set keepout [odb::dbBlockage_create $block $x_low [expr {[$box yMin] - $mouth}] $x_high [$box yMax]]
  $keepout setSoft
  utl::info FLW 991 [format "Soft keep-out %.1f um wide on the %s pin edge of %s" \
    [expr {double($width) / $dbu}] $side [$inst getName]]
}
