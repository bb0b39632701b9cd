# ----------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database (the ECO stage)
# ----------------------------------------------------------------------
#
# Reads the routed database, times it on parasitics extracted from the
# routed wires, repairs what is left of setup and hold, and routes only
# what the repair changed. A database that already meets timing passes
# through unchanged, so the stage can always run.

source flow/common.tcl

set ::clock_tree_built 1
load_design $build_dir/8_route.odb flow/talus_func.sdc

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.20 M6 0.20 M7 0.20} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed wires, read for each corner
proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

set report [open $reports_dir/9_eco_summary.txt w]
proc summary {report title} {
    puts $report $title
    puts $report [format "  %-30s %10.1f ps" "worst setup slack" [ps [sta::worst_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "worst hold slack"  [ps [sta::worst_slack_cmd min]]]
    puts $report [format "  %-30s %10.1f ps" "total negative setup slack" [ps [sta::total_negative_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "total negative hold slack"  [ps [sta::total_negative_slack_cmd min]]]
}

extract_routed 9_eco_before
summary $report "routed database, extracted"

set cells_before [llength [$block getInsts]]
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    # Master and place of every cell before the repair
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -max_utilization 70
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 70

    # Only new and resized cells move in legalization
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            lappend unchanged $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Wires of every net on a new, resized or moved cell are taken up, so
    # that the router routes them again and leaves the rest as they are
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $reports_dir/9_eco_congestion.rpt

    detailed_route \
        -output_drc $reports_dir/9_eco_drc.rpt \
        -verbose    1
    if {![design_is_routed]} {
        error "the ECO route left unrouted nets"
    }
}
set added [expr {[llength [$block getInsts]] - $cells_before}]

# The database comes before extraction, which drops the router's patches
write_db $build_dir/9_eco.odb

extract_routed 9_eco_after
summary $report "after the ECO, extracted"
puts $report [format "%-32s %10d" "cells added by the ECO" $added]
close $report
puts [exec cat $reports_dir/9_eco_summary.txt]
