# ----------------------------------------------------------------------
# cts_pre.tcl
# SRAM clock pins taken off before the clock tree
# ----------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well before
# the registers. The SRAM clock pins leave the clock net here, and
# cts_post.tcl hangs each on a leaf of the register tree.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
