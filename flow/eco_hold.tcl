# ----------------------------------------------------------------------
# eco_hold.tcl   Hold repair by threshold swaps on the routed wires
#                (ECO round 3)
# ----------------------------------------------------------------------

# Every ECO round that adds a cell routes the block again, and a new route
# moves hold slack by a few picoseconds either way: on run 17, ECO round 2
# repaired hold to a 5 ps margin on the extracted wires, and after its
# reroute the write data of one data macro read -1.5 ps at FF
# (u_miss.refill_hold[131]_reg to u_data_col2.g_way[0].u_data.u_macro
# wd_in[131]). This round mends such misses without touching a wire: it
# swaps cells of the failing data path to a higher threshold of the same
# cell. The platform's RVT, LVT and SLVT cells share one footprint (same
# size, pin shapes and routing obstructions; only the threshold implant
# layers differ), and the stage checks that for every swap, so the routed
# wires stay connected as they are and nothing is routed again.
#
# A swap is kept only when the setup slack through the cell stays at least
# setup_guard and no slew or capacitance miss appears. The stage reads the
# extraction of its input that ECO round 2 wrote (a missing file stops
# make, since the file is one of the stage's hashed inputs). A miss that
# no swap mends is listed in the summary and stops the stage.

source flow/common.tcl

set ::clock_tree_built 1

set input  $build_dir/9_eco_slew.odb
set spef   $build_dir/9_eco_slew_after.spef
set output $build_dir/9_eco_hold.odb

# Hold slack that each endpoint is brought to, and setup slack that a swap
# must leave through the swapped cell (both in ps, the libraries' unit)
set hold_margin 2.0
set setup_guard 10.0

# Slower threshold of a cell: SLVT to LVT to RVT
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return {}
}

# Footprint of a master: size, and the shapes of each pin and obstruction
# on the routing and via layers (the threshold implant layers left out)
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [$layer getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc electrical_violations {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return $count
}

# Worst setup slack through the output pins of an instance (ps)
proc setup_through {inst} {
    set worst 1e9
    set cell [get_cells [string map {\\\[ \[ \\\] \]} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Hold slack of an endpoint (ps), or {} when no path ends there
proc hold_slack {endpoint} {
    set ends [find_timing_paths -path_delay min -to [get_pins $endpoint] -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Cells of the data path of a min path end: the instances of its output
# pins that drive signal nets (the clock tree's buffers drive clock nets)
proc data_path_cells {path_end} {
    set block [ord::get_db_block]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lappend cells [$iterm getInst]
    }
    return $cells
}

load_design $input flow/talus_func.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set report [open $reports_dir/9_eco_hold_summary.txt w]
proc summary {report title} {
    puts $report $title
    puts $report [format "  %-30s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "worst hold slack"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report [format "  %-30s %10d" "slew and capacitance misses" [electrical_violations]]
    flush $report
}
summary $report "ECO round 2 database, extracted"

set db         [ord::get_db]
set misses     [electrical_violations]
set swaps      0
set unmended   {}
set path_ends  [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1]
puts $report "endpoints under the $hold_margin ps hold margin: [llength $path_ends]"

foreach path_end $path_ends {
    set endpoint [get_full_name [[$path_end vertex] pin]]
    set start    [sta::time_sta_ui [$path_end slack]]
    set tried    [dict create]
    while {1} {
        set worst [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -endpoint_path_count 1] 0]
        if {$worst eq "" || [sta::time_sta_ui [$worst slack]] >= $hold_margin} break

        # The data-path cell with the most setup slack that has a slower
        # twin of the same footprint and has not been tried
        set best {}
        set best_setup -1e9
        foreach inst [data_path_cells $worst] {
            set name [$inst getName]
            if {[dict exists $tried $name]} continue
            set twin [$db findMaster [slower_master [[$inst getMaster] getName]]]
            if {$twin eq "NULL" || $twin eq ""} continue
            set slack [setup_through $inst]
            if {$slack > $best_setup} {
                set best $inst
                set best_setup $slack
                set best_twin $twin
            }
        }
        if {$best eq ""} {
            lappend unmended [format "%s %.1f ps" $endpoint [sta::time_sta_ui [$worst slack]]]
            break
        }
        set name [$best getName]
        dict set tried $name 1
        set old [$best getMaster]
        if {[footprint $old] ne [footprint $best_twin]} {
            puts $report "  $name: [$best_twin getName] has another footprint than [$old getName], not swapped"
            continue
        }
        $best swapMaster $best_twin
        if {[setup_through $best] < $setup_guard || [electrical_violations] > $misses} {
            $best swapMaster $old
            puts $report "  $name: [$best_twin getName] would cost setup or slew, not swapped"
            continue
        }
        # A swap may be tried again towards the next threshold
        dict unset tried $name
        incr swaps
        puts $report [format "  %s: %s to %s, hold at %s now %.1f ps, setup through it %.1f ps" \
            $name [$old getName] [$best_twin getName] $endpoint \
            [hold_slack $endpoint] [setup_through $best]]
    }
}
puts $report "threshold swaps: $swaps"
summary $report "after the round"

if {[llength $unmended]} {
    puts $report "hold misses that no swap mends:"
    foreach line $unmended {
        puts $report "  $line"
    }
    close $report
    puts [exec cat $reports_dir/9_eco_hold_summary.txt]
    error "ECO round 3 left [llength $unmended] hold misses"
}

write_db $output
close $report
puts [exec cat $reports_dir/9_eco_hold_summary.txt]
