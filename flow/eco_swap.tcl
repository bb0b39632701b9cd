# ----------------------------------------------------------------------
# eco_swap.tcl   Setup and hold repair by threshold swaps on routed wires
# ----------------------------------------------------------------------

# A routed block's hold misses are mended without touching a wire: cells
# of the failing data path are swapped to a higher threshold of the same
# cell. The platform's RVT, LVT and SLVT cells share one footprint (same
# size, pin shapes and routing obstructions; only the threshold implant
# layers differ), and every swap is checked for that, so the routed wires
# stay connected as they are. A swap is kept only when the setup slack
# through the cell stays at least the guard and no slew or capacitance
# miss appears. The session must hold extracted parasitics of the routed
# database. Used by ECO round 3 of rev A (flow/eco_hold.tcl) and by the
# rev B ECO (eco/revb_final.tcl).
#
# Setup misses are mended the other way round, by swaps of the failing
# paths' cells to a faster twin (eco_swap::mend_setup), kept only when the
# hold slack through the cell stays at least a guard. Slew misses on
# routed wires are mended that way too: the driver
# of the failing net is swapped to a faster threshold of the same
# footprint (eco_swap::mend_slew), kept only when the misses fall and the
# hold slack through the driver stays at least the margin.

namespace eval eco_swap {}

# Slower threshold of a cell: SLVT to LVT to RVT
proc eco_swap::slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return {}
}

# Footprint of a master: size, and the shapes of each pin and obstruction
# on the routing and via layers (the threshold implant layers left out)
proc eco_swap::footprint {master} {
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

# Faster threshold of a cell: RVT to LVT to SLVT
proc eco_swap::faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return {}
}

proc eco_swap::electrical_violations {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return $count
}

# Worst setup slack through the output pins of an instance (ps)
proc eco_swap::setup_through {inst} {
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
proc eco_swap::hold_slack {endpoint} {
    set ends [find_timing_paths -path_delay min -to [get_pins $endpoint] -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Cells of the data path of a min path end: the instances of its output
# pins that drive signal nets (the clock tree's buffers drive clock nets)
proc eco_swap::data_path_cells {path_end} {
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

# Brings every hold endpoint under hold_margin (ps) to it by swaps that
# leave setup_guard (ps) through the swapped cell, writes each swap to the
# report channel and returns {swaps unmended}, where unmended lists the
# endpoints that no swap mends, with their slack
proc eco_swap::mend {report hold_margin setup_guard} {
    set db         [ord::get_db]
    set misses     [eco_swap::electrical_violations]
    set swaps      0
    set unmended   {}
    # The endpoints are named before the first swap: a swap updates the
    # timing graph, and a path end found before it then points into freed
    # memory (the second endpoint of run 24 crashed the session there)
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [[$path_end vertex] pin]]
    }
    puts $report "endpoints under the $hold_margin ps hold margin: [llength $endpoints]"

    foreach endpoint $endpoints {
        set tried    [dict create]
        while {1} {
            set worst [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -endpoint_path_count 1] 0]
            if {$worst eq "" || [sta::time_sta_ui [$worst slack]] >= $hold_margin} break

            # The data-path cell with the most setup slack that has a slower
            # twin of the same footprint and has not been tried
            set best {}
            set best_setup -1e9
            foreach inst [eco_swap::data_path_cells $worst] {
                set name [$inst getName]
                if {[dict exists $tried $name]} continue
                set twin [$db findMaster [eco_swap::slower_master [[$inst getMaster] getName]]]
                if {$twin eq "NULL" || $twin eq ""} continue
                set slack [eco_swap::setup_through $inst]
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
            if {[eco_swap::footprint $old] ne [eco_swap::footprint $best_twin]} {
                puts $report "  $name: [$best_twin getName] has another footprint than [$old getName], not swapped"
                continue
            }
            $best swapMaster $best_twin
            if {[eco_swap::setup_through $best] < $setup_guard || [eco_swap::electrical_violations] > $misses} {
                $best swapMaster $old
                puts $report "  $name: [$best_twin getName] would cost setup or slew, not swapped"
                continue
            }
            # A swap may be tried again towards the next threshold
            dict unset tried $name
            incr swaps
            puts $report [format "  %s: %s to %s, hold at %s now %.1f ps, setup through it %.1f ps" \
                $name [$old getName] [$best_twin getName] $endpoint \
                [eco_swap::hold_slack $endpoint] [eco_swap::setup_through $best]]
        }
    }
    return [list $swaps $unmended]
}

# Brings the worst setup slack to setup_margin (ps) by swaps of the
# failing paths' data cells (registers and clock gates aside) to their
# faster twin of the same footprint. A swap is kept when the setup slack
# through the cell rises, the hold slack through it in either mode stays
# at least hold_guard (ps), or no lower where it was already less, and no
# slew or capacitance miss appears. The cells are named before the first
# swap of each pass, for the reason given in mend. Writes each pass to the
# report channel and returns the number of swaps.
proc eco_swap::mend_setup {report setup_margin hold_guard} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set misses [eco_swap::electrical_violations]
    set swaps  0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$worst >= $setup_margin} break
        set names [dict create]
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                              -group_path_count 200 -endpoint_path_count 1] {
            foreach inst [eco_swap::data_path_cells $path_end] {
                dict set names [$inst getName] 1
            }
        }
        set kept 0
        foreach name [dict keys $names] {
            set inst [$block findInst $name]
            set old  [$inst getMaster]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$old getName]]} continue
            set twin [$db findMaster [eco_swap::faster_master [$old getName]]]
            if {$twin eq "NULL" || $twin eq ""} continue
            if {[eco_swap::footprint $old] ne [eco_swap::footprint $twin]} continue
            set setup_before [eco_swap::setup_through $inst]
            set hold_before  [eco_swap::hold_through $inst]
            $inst swapMaster $twin
            if {[eco_swap::setup_through $inst] <= $setup_before
                || [eco_swap::hold_through $inst] < min($hold_guard, $hold_before)
                || [eco_swap::electrical_violations] > $misses} {
                $inst swapMaster $old
                continue
            }
            incr kept
        }
        incr swaps $kept
        puts $report [format "setup pass %d: %d cells on paths under %.1f ps, %d swapped to a faster twin, worst setup %.1f ps" \
                          $pass [dict size $names] $setup_margin $kept [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        flush $report
        if {!$kept} break
    }
    return $swaps
}

# Pins that miss the slew or capacitance limit in either mode (the scan
# case lifted), read from the checker's violator report. A line of that
# report that is not understood stops the session, and so does a count of
# misses that the list does not account for.
proc eco_swap::electrical_pins {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line in {"max slew" "max capacitance"}
            || [string match "Pin *Limit*Slack" $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "eco_swap::electrical_pins: unparsed line of the violator report: $line"
        }
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    if {$count > 0 && ![llength $pins]} {
        error "eco_swap::electrical_pins: $count misses counted, none listed"
    }
    return $pins
}

# Worst hold slack through the output pins of an instance (ps), in either
# mode (the scan case lifted)
proc eco_swap::hold_through {inst} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set worst 1e9
    set cell [get_cells [string map {\\\[ \[ \\\] \]} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return $worst
}

# Mends the slew and capacitance misses by swapping the driver of each
# failing net to a faster twin of the same footprint, one threshold at a
# time. A swap is kept when the misses fall and the hold slack through the
# driver stays at least hold_margin (ps). Writes each swap to the report
# channel and returns {swaps unmended}, where unmended lists the pins that
# no swap mends.
proc eco_swap::mend_slew {report hold_margin} {
    set db       [ord::get_db]
    set swaps    0
    set unmended {}
    set tried    [dict create]
    puts $report "slew and capacitance misses: [eco_swap::electrical_violations]"
    while {1} {
        set pins [eco_swap::electrical_pins]
        set open {}
        foreach pin $pins {
            if {$pin ni $unmended} {
                lappend open $pin
            }
        }
        if {![llength $open]} break
        set pin [lindex $open 0]
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set net [expr {$iterm eq "NULL" || $iterm eq "" ? "NULL" : [$iterm getNet]}]
        set driver {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        set twin NULL
        if {$driver ne "" && ![dict exists $tried [$driver getName]/[[$driver getMaster] getName]]} {
            dict set tried [$driver getName]/[[$driver getMaster] getName] 1
            set twin [$db findMaster [eco_swap::faster_master [[$driver getMaster] getName]]]
        }
        if {$twin eq "NULL" || $twin eq ""} {
            puts $report "  $pin: no faster twin of its driver to try"
            lappend unmended $pin
            continue
        }
        set name [$driver getName]
        set old  [$driver getMaster]
        if {[eco_swap::footprint $old] ne [eco_swap::footprint $twin]} {
            puts $report "  $name: [$twin getName] has another footprint than [$old getName], not swapped"
            lappend unmended $pin
            continue
        }
        set before [eco_swap::electrical_violations]
        $driver swapMaster $twin
        set after [eco_swap::electrical_violations]
        set hold  [eco_swap::hold_through $driver]
        if {$after >= $before || $hold < $hold_margin} {
            $driver swapMaster $old
            puts $report [format "  %s: %s would leave %d misses and %.1f ps of hold through it, not swapped" \
                $name [$twin getName] $after $hold]
            lappend unmended $pin
            continue
        }
        incr swaps
        puts $report [format "  %s: %s to %s for %s, misses %d to %d, hold through it %.1f ps" \
            $name [$old getName] [$twin getName] $pin $before $after $hold]
    }
    return [list $swaps $unmended]
}
