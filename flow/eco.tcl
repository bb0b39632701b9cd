# ----------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database (the ECO stage)
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/eco_route.tcl
source flow/eco_ports.tcl
source flow/eco_skew.tcl
source flow/routed.tcl

set ::clock_tree_built 1

set rules       $platform_dir/rcx_patterns.rules
set before_spef $build_dir/9_eco_before.spef
set after_spef  $build_dir/9_eco_after.spef

# ----------------------------------------------------------------------
# Extraction of the routed database
# ----------------------------------------------------------------------

# Extraction rewrites every wire in memory and drops the router's patches.
# The routed database is therefore extracted in a session of its own, and
# this session edits a clean copy that reads the SPEF.
exec openroad -exit -no_init -no_splash << "
    read_db $build_dir/8_route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $before_spef
" >@ stdout 2>@ stderr

load_routed $build_dir/8_route.odb flow/talus_func.sdc $before_spef

set block [ord::get_db_block]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Slew and capacitance. The fanout count is left out, because
# sta::max_fanout_violation_count stops this OpenROAD with a segmentation
# fault.
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set report [open $reports_dir/9_eco_summary.txt w]
proc summary {report title} {
    puts $report $title
    puts $report [format "  %-30s %10.1f ps" "worst setup slack" [ps [sta::worst_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "worst hold slack"  [ps [sta::worst_slack_cmd min]]]
    puts $report [format "  %-30s %10.1f ps" "total negative setup slack" [ps [sta::total_negative_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "total negative hold slack"  [ps [sta::total_negative_slack_cmd min]]]
    puts $report [format "  %-30s %10d"    "electrical violations" [electrical_violations]]
    puts $report "  [eco_ports::summary_line]"
}

summary $report "routed database, extracted"
set markers_before [eco_route::marker_count $reports_dir/8_route_drc.rpt]
set markers_after  $markers_before

# Port registers beyond their balance limits (flow/eco_ports.tcl)
set ports_beyond [eco_ports::beyond [eco_ports::offsets [eco_ports::registers]]]

# A database that meets timing, the electrical limits and the port
# register balance is copied as it is
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [electrical_violations] == 0 && $ports_beyond == 0} {
    file copy -force $build_dir/8_route.odb $build_dir/9_eco.odb
    file mtime $build_dir/9_eco.odb [clock seconds]
    puts $report "the routed database meets timing and is copied unchanged"
    puts $report [format "%-32s %10d" "router markers" $markers_before]
    close $report
    puts [exec cat $reports_dir/9_eco_summary.txt]
    return
}

# ----------------------------------------------------------------------
# Threshold swaps on the failing setup paths
# ----------------------------------------------------------------------

# True when the instance drives a net of the clock tree. A path's pins
# run on from its launch register into the clock tree, whose buffers must
# not change flavour: a slower trunk buffer delays every register behind
# it. The tree's names do not tell them all (delaybuf_*_clk, eco_skew*),
# its nets' signal type does.
proc drives_clock {inst} {
    # The top instance, whose pins are the ports, has no database instance
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq ""} {
        return 0
    }
    foreach iterm [$db_inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Cells of the kit's three threshold flavours share outline and pins, so a
# swap to the SLVT flavour changes no wire. The swaps are made ahead of the
# incremental route, which would otherwise route their nets again. Clock
# cells, registers and macros stay.
proc swap_candidates {{margin 0}} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                          -group_path_count 2000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            set cell [get_name [$inst cell]]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base flavour]} continue
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell]} continue
            set name [get_full_name $inst]
            if {[string match clk* $name] || [string match *delaybuf* $name]
                || [string match hold* $name] || [drives_clock $inst]} continue
            if {![llength [get_lib_cells -quiet */${base}SL]]} continue
            dict set names $name ${base}SL
        }
    }
    return $names
}

# Swaps until the worst setup slack reaches margin_ps. Returns the number
# of cells swapped.
proc setup_swaps {label {margin_ps 0}} {
    set margin  [sta::time_ui_sta $margin_ps]
    set swapped 0
    for {set round 1} {$round <= 6 && [sta::worst_slack_cmd max] < $margin} {incr round} {
        set candidates [swap_candidates $margin]
        if {![dict size $candidates]} break
        dict for {name cell} $candidates {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
            incr swapped
        }
        puts [format "ECO %s round %d: %d cells to SLVT, worst setup %.1f ps" $label $round \
                  [dict size $candidates] [ps [sta::worst_slack_cmd max]]]
    }
    return $swapped
}
set swapped [setup_swaps "setup"]

# ----------------------------------------------------------------------
# Threshold swaps on the failing hold paths
# ----------------------------------------------------------------------

# A few hold misses are mended without new wires by moving cells of the
# failing paths to a slower threshold flavour (SLVT to LVT, LVT to RVT).
# On run 14 eleven such swaps took hold from -7.2 to -3.9 ps, and the hold
# buffers below take the rest.
proc slower_flavour {cell} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> base flavour]} {
        return ""
    }
    set slower [expr {$flavour eq "SL" ? "${base}L" : "${base}R"}]
    if {![llength [get_lib_cells -quiet */$slower]]} {
        return ""
    }
    return $slower
}

# The cells are collected before any swap, because a swap invalidates the
# paths that find_timing_paths returned
proc hold_candidates {} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                          -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            set cell [get_name [$inst cell]]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell]} continue
            set name [get_full_name $inst]
            if {[string match clk* $name] || [drives_clock $inst]} continue
            set slower [slower_flavour $cell]
            if {$slower ne ""} {
                dict set names $name [list $cell $slower]
            }
        }
    }
    return $names
}

# A swap may not take setup below 5 ps where it was above. Without that
# bound the swaps on run 14 took setup from +3.9 to 0.0 ps.
# Returns the number of cells swapped
proc hold_swaps {label} {
    set setup_keep   [sta::time_ui_sta 5]
    set hold_swapped 0
    for {set round 1} {$round <= 4 && [sta::worst_slack_cmd min] < 0} {incr round} {
        set candidates [hold_candidates]
        set kept 0
        dict for {name cells} $candidates {
            lassign $cells cell slower
            set setup_before [sta::worst_slack_cmd max]
            set hold_before  [sta::worst_slack_cmd min]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
            if {[sta::worst_slack_cmd max] < min($setup_keep, $setup_before)
                || [sta::worst_slack_cmd min] < $hold_before} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
            } else {
                incr kept
            }
            if {[sta::worst_slack_cmd min] >= 0} break
        }
        incr hold_swapped $kept
        puts [format "ECO %s round %d: %d cells tried, %d kept, worst hold %.1f ps" \
                  $label $round [dict size $candidates] $kept [ps [sta::worst_slack_cmd min]]]
        if {!$kept} break
    }
    return $hold_swapped
}
set hold_swapped [hold_swaps "hold"]

# ----------------------------------------------------------------------
# Threshold swaps on the drivers of slew and capacitance misses
# ----------------------------------------------------------------------

# After the block is routed again, a few pins can end just over the slew
# limit that repair_design met on the earlier wires (run 15: 320.5 and
# 322.8 ps on a scan-enable net, against 320). The driver of each such pin
# goes to the SLVT flavour, which drives harder on the same outline and
# pins. The scan case analysis is lifted, as for repair_design, because
# sign-off judges the scan nets in every mode. A swap that takes setup or
# hold below zero, or lower where it was already below, is undone. Ties
# are left out: an SLVT tie left run 15's tie-low net at 358 ps, and the
# placement stage gives each tie load a tie cell of its own.
proc electrical_swaps {label} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set drivers [dict create]
    foreach line [split $report \n] {
        set line [string trim $line]
        if {![string match "*(VIOLATED)" $line]} continue
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> name]} {
            error "electrical_swaps: cannot read '$line'"
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        foreach d $driver {
            set inst [get_cells -of_objects $d]
            set cell [get_name [get_lib_cells -of_objects $inst]]
            if {[string match TIE* $cell]} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base flavour]} continue
            if {![llength [get_lib_cells -quiet */${base}SL]]} continue
            dict set drivers [get_full_name $inst] [list $cell ${base}SL]
        }
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]

    set kept 0
    dict for {name cells} $drivers {
        lassign $cells cell faster
        set setup_before [sta::worst_slack_cmd max]
        set hold_before  [sta::worst_slack_cmd min]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
        if {[sta::worst_slack_cmd max] < min(0, $setup_before)
            || [sta::worst_slack_cmd min] < min(0, $hold_before)} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        } else {
            incr kept
        }
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set left [electrical_violations]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    puts [format "ECO %s: %d drivers tried, %d kept, %d slew and capacitance misses left" \
              $label [dict size $drivers] $kept $left]
    return $kept
}

# ----------------------------------------------------------------------
# Hold buffers, resizing and electrical repair
# ----------------------------------------------------------------------

# Master and signal nets of every cell before the repair
set before      [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
    dict set before      [$inst getName] [[$inst getMaster] getName]
    dict set before_nets [$inst getName] [lmap net [eco_route::signal_nets $inst] {$net getName}]
}

set added   0
set removed 0
set resized 0
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
    || [electrical_violations] > 0 || $ports_beyond > 0} {
    eco_begin

    # The port registers are balanced first, by the size of their late
    # leaves' buffers and then one by one, and the capture clocks of the
    # setup paths that the swaps left under 5 ps are delayed where the
    # launched paths allow (flow/eco_skew.tcl), so that the repair below
    # times every path on the clock arrivals that it will have
    eco_ports::resize_leaves $report
    lassign [eco_ports::balance $report] port_buffers ports_moved
    set skew_buffers [eco_skew::apply $report]
    flush $report

    # The scan nets are constant in functional mode, so repair_design would
    # not see them, while sign-off checks their slew in every mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en scan_mode}]

    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
            -skip_buffering -skip_buffer_removal
    }

    # Hold is signed off at FF with the constraints' 8 ps uncertainty and
    # the macros' typical view, as timed here. The 5 ps margin covers the
    # wires of the new buffers, which are not estimated until they are
    # routed. A 10 ps margin put 4,099 endpoints under repair and stopped
    # at the buffer limit (RSZ-0060). Once repair_design has left new nets
    # unrouted, the changed nets are timed without wires (EST-0027): on
    # run 14 that took 163 buffers for 157 endpoints, against 50 with the
    # design still routed.
    repair_timing -hold -hold_margin 5 -max_buffer_percent 1

    # New cells and cells of another size, Vt swaps aside
    set changed {}
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] eq $master} {
            continue
        } elseif {[regsub {_ASAP7_75t_(R|L|SL)$} [dict get $before $name] {}]
                  eq [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
            incr swapped
            continue
        } else {
            incr resized
        }
        lappend changed $name
        foreach net [eco_route::signal_nets $inst] {
            dict set touched [$net getName] 1
        }
    }
    # Nets of removed cells, such as buffers taken out by the repair
    dict for {name nets} $before_nets {
        if {[$block findInst $name] ne "NULL"} continue
        incr removed
        foreach net_name $nets {
            if {[$block findNet $net_name] ne "NULL"} {
                dict set touched $net_name 1
            }
        }
    }
    # Clock nets of the port registers that the balance moved
    foreach name $eco_ports::touched {
        if {[$block findNet $name] ne "NULL"} {
            dict set touched $name 1
        }
    }
    puts "ECO: $added cells added, $removed removed, $resized resized, [dict size $touched] nets touched"

    eco_legalize $changed
    set markers_after [eco_reroute [dict keys $touched] $reports_dir/9_eco_drc.rpt]
    puts "ECO: router markers $markers_before before, $markers_after after"

    if {$markers_after > $markers_before} {
        write_db $build_dir/9_eco_failed.odb
        error "the ECO route left $markers_after router markers against\
               $markers_before before, see $reports_dir/9_eco_drc.rpt and 9_eco_failed.odb"
    }
}

# ----------------------------------------------------------------------
# Swaps on the new wires, database and extracted timing
# ----------------------------------------------------------------------

# The new wires are extracted in a session of their own, as at the start,
# so that this session keeps the router's patches. Their slack differs
# from the estimate that the repair saw, and threshold swaps, which change
# no wire, take the last setup and hold misses.
set routed_swapped 0
set routed_hold    0
if {$added || $removed || $resized || [llength $eco_ports::touched]} {
    write_db $build_dir/9_eco_routed.odb
    exec openroad -exit -no_init -no_splash << "
        read_db $build_dir/9_eco_routed.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $after_spef
    " >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $after_spef
    }
    summary $report "after the ECO route, extracted, before the swaps on the new wires"
    # The 5 ps margin covers the port budgets' reference register, which
    # the SDC picks at both corners at once here and at each corner alone
    # in sign-off (flow/routed.tcl); ECO round 2 runs only on a slew,
    # capacitance or port register miss, so this is the last setup repair
    # when it does not
    set routed_swapped [setup_swaps "routed setup" 5]
    set routed_hold    [hold_swaps "routed hold"]
    set routed_slew    [electrical_swaps "routed electrical"]
    incr swapped      [expr {$routed_swapped + $routed_slew}]
    incr hold_swapped $routed_hold
    write_db $build_dir/9_eco.odb
    file delete $build_dir/9_eco_routed.odb
} else {
    # Swaps alone change no wire, and the database is extracted here
    # after it is written, because extraction drops the router's patches
    write_db $build_dir/9_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $after_spef
    foreach corner {slow fast} {
        read_spef -corner $corner $after_spef
    }
}

summary $report "after the ECO, extracted"
puts $report [format "%-32s %10d" "swaps on the new wires, setup" $routed_swapped]
puts $report [format "%-32s %10d" "swaps on the new wires, hold"  $routed_hold]
puts $report [format "%-32s %10d" "cells added"           $added]
puts $report [format "%-32s %10d" "cells removed"         $removed]
puts $report [format "%-32s %10d" "cells resized"         $resized]
puts $report [format "%-32s %10d" "cells swapped to SLVT" $swapped]
puts $report [format "%-32s %10d" "cells swapped for hold" $hold_swapped]
puts $report [format "%-32s %10d" "router markers before" $markers_before]
puts $report [format "%-32s %10d" "router markers after"  $markers_after]
close $report
puts [exec cat $reports_dir/9_eco_summary.txt]
