# ----------------------------------------------------------------------
# cts_pre.tcl
# SRAM clock gates taken off before the clock tree
# ----------------------------------------------------------------------

# The tree builder puts macros, and the gates that clock them alone, on
# a tree of their own, clocked well before the registers. The clock pin
# of each SRAM clock gate leaves the clock net here, and cts_post.tcl
# hangs it beside the nearest leaf of the register tree.

set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 960 "SRAM clock pin [get_full_name $pin] is not connected"
    }
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      utl::error FLW 964 "SRAM clock pin [get_full_name $pin] is not driven by a clock gate of its own"
    }
    set clock_pin [$gate findITerm CLK]
    set feed      [$clock_pin getNet]
    set branch    free
    if {[$feed getFirstOutput] ne "NULL" && [[[$feed getFirstOutput] getInst] getName] eq "u_engine_gate.u_icg"} {
      set branch engine
    }
    lappend ::sram_clock_gates [list $gate [$inst findITerm [get_property $pin lib_pin_name]] [$feed getName] $branch]
    $clock_pin disconnect
  }
}
utl::info FLW 961 "[llength $::sram_clock_gates] SRAM clock gates taken off the clock net"

# The engine clock gate at its site, where the design has one
source $::env(FLOW_DIR)/engine_gate_site.tcl
