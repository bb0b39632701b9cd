# ----------------------------------------------------------------------
# revb_final.tcl   Rev B repair on extracted wires, fill and stream
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/eco_route.tcl
source flow/finish.tcl
source flow/eco_swap.tcl
source flow/routed.tcl

set revb_dir     build/talus_revb
set revb_reports $revb_dir/reports

# The pin move's extraction is read ahead of the functional SDC, so that
# the SDC picks the port budgets' reference register on the extracted
# wires, as the sign-off does (flow/routed.tcl)
set ::clock_tree_built 1
load_routed $revb_dir/1_pins.odb flow/talus_func.sdc $revb_dir/1_pins.spef

set block [ord::get_db_block]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Pins of every signal net, by net name
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set report [open $revb_reports/2_final_summary.txt w]
proc summary {report title} {
    puts $report $title
    puts $report [format "  %-30s %10.1f ps" "worst setup slack" [ps [sta::worst_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "worst hold slack"  [ps [sta::worst_slack_cmd min]]]
    puts $report [format "  %-30s %10.1f ps" "total negative setup slack" [ps [sta::total_negative_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "total negative hold slack"  [ps [sta::total_negative_slack_cmd min]]]
}

# Parasitics extracted from the routed pin move. Nets that repair changes
# fall back to the wire estimates, which replace every net's parasitics
# until the extraction is read again.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $revb_dir/1_pins.spef
}
summary $report "after the pin move, extracted"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Repair only runs when a check fails, because every detailed route costs
# a pass over the whole block however small the change
set repaired 0
set removed  0
set markers  0
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    eco_begin

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set connections [net_pins $block]

    # Margins as in the route stage
    repair_timing -setup -setup_margin 5 -max_utilization 70
    repair_timing -hold -hold_margin 5 -max_utilization 70

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    set repaired [llength $changed]
    dict for {name master} $before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    eco_legalize $changed

    # A removed buffer leaves no changed cell behind, only a net with other
    # pins, so nets are compared pin by pin as well
    set touched [dict create]
    dict for {name pins} [net_pins $block] {
        if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    set markers [eco_reroute [dict keys $touched] $revb_reports/2_final_drc.rpt]
    summary $report "after repair, extracted and estimated"

    # The new route is extracted in a session of its own, since extraction
    # drops the router's patches, and its parasitics replace the pin move's
    write_db $revb_dir/2_repair.odb
    exec openroad -exit -no_init -no_splash << "
        read_db $revb_dir/2_repair.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $revb_dir/2_repair.spef
    " >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $revb_dir/2_repair.spef
    }
    summary $report "after repair, extracted"
}

# Hold misses that a reroute leaves are mended by threshold swaps on the
# extracted wires, which touch no wire (flow/eco_swap.tcl), with the margins
# of rev A's ECO round 3
lassign [eco_swap::mend $report 2.0 10.0] swaps unmended
puts $report [format "%-32s %10d" "threshold swaps" $swaps]
if {[llength $unmended]} {
    puts $report "hold misses that no swap mends: [join $unmended {, }]"
    close $report
    error "the rev B ECO left [llength $unmended] hold misses"
}
summary $report "after the threshold swaps"

# The reroute moves wires of untouched nets too, and a longer wire can
# break the slew limit: on the rev B ECO of run 17, net _09145_ from
# u_miss.refill_hold[188]_reg in the north-east corner grew from 12.6 to
# 20.9 fF of wire and its far pin read 323.9 ps against 320 ps. Such
# misses are mended by swapping the driver to a faster threshold of the
# same footprint (flow/eco_swap.tcl), with the same 2 ps hold margin.
lassign [eco_swap::mend_slew $report 2.0] slew_swaps slew_unmended
puts $report [format "%-32s %10d" "slew threshold swaps" $slew_swaps]
if {[llength $slew_unmended]} {
    puts $report "slew or capacitance misses that no swap mends: [join $slew_unmended {, }]"
    close $report
    error "the rev B ECO left [llength $slew_unmended] slew or capacitance misses"
}
summary $report "after the slew swaps"
puts $report [format "%-32s %10d" "cells added or resized" $repaired]
puts $report [format "%-32s %10d" "cells removed" $removed]
puts $report [format "%-32s %10d" "router markers" $markers]

# ----------------------------------------------------------------------
# Fill, database, DEF, netlist and GDS stream, as in the final stage
# ----------------------------------------------------------------------

finish_fill
finish_write $revb_dir
finish_stream $revb_dir

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# Extraction comes after every view above, because it drops the router's
# patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $revb_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $revb_dir/final.spef
}
summary $report "final database, extracted"
set misses [eco_swap::electrical_violations]
puts $report [format "%-32s %10d" "slew and capacitance misses" $misses]
close $report

# Ports of the east edge, which are the moved ones
set moved_inputs  {}
set moved_outputs {}
foreach port [$block getBTerms] {
    if {[[$port getBBox] xMax] != [[$block getDieArea] xMax]} continue
    if {[$port getIoType] eq "INPUT"} {
        lappend moved_inputs [get_ports [$port getName]]
    } else {
        lappend moved_outputs [get_ports [$port getName]]
    }
}
set timing $revb_reports/2_final_timing.txt
report_worst_slack -max -digits 1  > $timing
report_worst_slack -min -digits 1 >> $timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $timing
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $timing
}
report_checks -path_delay max -from $moved_inputs  -group_path_count 5 -format end >> $timing
report_checks -path_delay min -from $moved_inputs  -group_path_count 5 -format end >> $timing
report_checks -path_delay max -to   $moved_outputs -group_path_count 5 -format end >> $timing
report_checks -path_delay min -to   $moved_outputs -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec cat $revb_reports/2_final_summary.txt]
if {$misses > 0} {
    error "the final rev B database has $misses slew or capacitance misses"
}
