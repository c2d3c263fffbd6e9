# ----------------------------------------------------------------------
# m7_coupling.tcl
# Coupling to wires on the reserved M7 tracks
# ----------------------------------------------------------------------

# The step, the layout and every file come from M7C_* variables, which
# scripts/m7_coupling.py sets.
set step $::env(M7C_STEP)
set out_dir $::env(M7C_OUT)

foreach lef $::env(M7C_LEFS) {
    read_lef $lef
}

# ----------------------------------------------------------------------
# Timing step
# ----------------------------------------------------------------------

if {$step == "time"} {
    foreach library $::env(M7C_LIBS) {
        read_liberty $library
    }
    read_def $::env(M7C_DEF)

    # The port constraints propagate the clock once the tree is built.
    set clock_tree_built 1
    read_sdc $::env(M7C_SDC)

    # Late paths take the parasitics with the aggressors switching
    # against them, early paths those with the aggressors switching along.
    read_spef -max $::env(M7C_SPEF_LATE)
    read_spef -min $::env(M7C_SPEF_EARLY)

    foreach {check corner} {setup max hold min} {
        set slack [sta::worst_slack_cmd $corner]
        set total [sta::total_negative_slack_cmd $corner]
        set count [sta::endpoint_violation_count $corner]
        puts [format "M7C_RESULT %s %.2f %.2f %d" $check [expr {$slack * 1e12}] [expr {$total * 1e12}] $count]
    }

    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1 > $out_dir/setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1 > $out_dir/hold_paths.rpt
    report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $out_dir/setup_violations.rpt
    report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $out_dir/hold_violations.rpt
    exit
}

# ----------------------------------------------------------------------
# Extraction step
# ----------------------------------------------------------------------

read_def $::env(M7C_DEF)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(M7C_LAYER)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Reserved tracks, from the offset at the reserved pitch
set offset [expr {round($::env(M7C_OFFSET_UM) * $dbu)}]
set spacing [expr {round($::env(M7C_PITCH_UM) * $dbu)}]
set tracks [[$block findTrackGrid $layer] getGridX]
if {[lsearch -exact $tracks $offset] < 0 || $spacing % ([lindex $tracks 1] - [lindex $tracks 0]) != 0} {
    puts "M7C_ERROR the offset $::env(M7C_OFFSET_UM) um or the pitch $::env(M7C_PITCH_UM) um is off the $::env(M7C_LAYER) tracks"
    exit 1
}
set reserved {}
foreach x $tracks {
    if {($x - $offset) % $spacing == 0} {
        lappend reserved $x
    }
}
set half_width [expr {[$layer getWidth] / 2}]
puts "M7C_TRACKS [llength $reserved] of [llength $tracks], pitch $spacing dbu"

# Block shapes on reserved tracks, which the aggressors would short.
# A shape from x0 to x1 meets the track at X when x0 - w/2 < X < x1 + w/2.
set overlaps [dict create]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire != "NULL"} {
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![$shape isVia]} {
                    if {[$shape getTechLayer] == $layer} {
                        lappend boxes [$shape xMin] [$shape xMax]
                    }
                    continue
                }
                set via [$shape getTechVia]
                if {$via == "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] via_x via_y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] == $layer} {
                        lappend boxes [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]
                    }
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via == "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] via_x via_y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] == $layer} {
                        lappend boxes [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]
                    }
                }
            } elseif {[$box getTechLayer] == $layer} {
                lappend boxes [$box xMin] [$box xMax]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] == $layer} {
                    lappend boxes [$box xMin] [$box xMax]
                }
            }
        }
    }
    foreach {x0 x1} $boxes {
        set track [expr {$offset + (($x0 - $half_width - $offset) / $spacing + 1) * $spacing}]
        if {$track < $x1 + $half_width} {
            dict set overlaps "[$net getName] at x [expr {double($track) / $dbu}] um" 1
        }
    }
}
puts "M7C_OVERLAPS [dict size $overlaps]"
foreach overlap [lrange [dict keys $overlaps] 0 9] {
    puts "M7C_OVERLAP $overlap"
}

# Baseline, with the reserved tracks empty
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(M7C_RCX_RULES)
write_spef $out_dir/baseline.spef

# One aggressor net on each reserved track, over the whole die height
set index 0
foreach x $reserved {
    set net [odb::dbNet_create $block m7_aggressor_$index]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [$die yMin]
    $encoder addPoint $x [$die yMax]
    $encoder end
    incr index
}
write_def $out_dir/aggressors.def

extract_parasitics -ext_model_file $::env(M7C_RCX_RULES)
write_spef $out_dir/coupled.spef
puts "M7C_DONE"
