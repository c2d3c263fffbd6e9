# ----------------------------------------------------------------------
# pdn.tcl
# Supply mesh on M8 and M9 with stacked vias down
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Rails and mesh
# ----------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set pitch   $::env(RESERVED_M7_PITCH)
set column  [expr {$::env(RESERVED_M7_OFFSET) + $pitch / 3.0}]

# M9 straps are two 0.192 um track groups wide and centred between two
# free M7 tracks, so each holds two via columns (pdn_stacks.tcl). VDD and
# VSS straps stand 14 groups apart and repeat every 28, so no rail runs
# more than 2.7 um from its nearest stack.
set m9_centre [expr {$column + $pitch / 2.0}]
set m9_centre [expr {$m9_centre + $pitch * ceil(($core_lx + 2.7 - $m9_centre) / $pitch)}]
set m9_offset [format %.3f [expr {$m9_centre - $core_lx}]]

# M8 straps stop at the core edge, so that only the M9 straps reach the
# die edge and the block's supply pins lie on M9 alone.
# M8 straps are centred on a rail of their own net: the first row is R0,
# so ground rails lie an even number of rows above the core edge. VSS
# straps start 10 rows up and VDD straps 21 rows further, every 40 rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -nets VSS -width 0.400 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid core -layer M8 -nets VDD -width 0.400 -pitch 10.800 -offset 8.370
add_pdn_stripe -grid core -layer M9 -nets VSS -width 0.384 -pitch 5.376 -offset $m9_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -nets VDD -width 0.384 -pitch 5.376 \
  -offset [expr {$m9_offset + 2.688}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
