# ----------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database (the ECO stage)
# ----------------------------------------------------------------------
#
# Reads the routed database, times it on parasitics extracted from the
# routed wires, and swaps cells on the failing setup paths to the faster
# threshold flavour, which changes no wire. A database that already meets
# setup passes through unchanged, so the stage can always run.

source flow/common.tcl

set ::clock_tree_built 1
load_design $build_dir/8_route.odb flow/talus_func.sdc

set block [ord::get_db_block]

# Parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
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

# ----------------------------------------------------------------------
# Threshold swaps on the failing setup paths
# ----------------------------------------------------------------------

# A repair that resized cells or added buffers on the routed database was
# tried in run 14: the incremental global route of its 419 changed nets and
# the detailed route after it gave 1.2 million markers after 30% of the
# first pass, and was stopped. Cells of the kit's three threshold flavours
# share outline and pins, so a swap to the SLVT flavour changes no wire and
# the stage needs no routing. Clock cells, registers and macros stay.
proc swap_candidates {} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                          -group_path_count 2000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            set cell [get_name [$inst cell]]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base flavour]} continue
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell]} continue
            set name [get_full_name $inst]
            if {[string match clk* $name] || [string match *delaybuf* $name]
                || [string match hold* $name]} continue
            if {![llength [get_lib_cells -quiet */${base}SL]]} continue
            dict set names $name ${base}SL
        }
    }
    return $names
}

set swapped 0
for {set round 1} {$round <= 6 && [sta::worst_slack_cmd max] < 0} {incr round} {
    set candidates [swap_candidates]
    if {![dict size $candidates]} break
    dict for {name cell} $candidates {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        incr swapped
    }
    puts [format "ECO round %d: %d cells to SLVT, worst setup %.1f ps" $round \
              [dict size $candidates] [ps [sta::worst_slack_cmd max]]]
}

# Extraction drops the router's patches from the database in memory, so
# the swaps are made on a fresh copy of the routed database and that copy
# is written
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/8_route.odb
set routed_block [[$routed getChip] getBlock]
set changed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set copy   [$routed_block findInst [$inst getName]]
    if {$copy eq "NULL"} {
        error "[$inst getName] is missing from the routed database"
    }
    if {[[$copy getMaster] getName] ne $master} {
        $copy swapMaster [$routed findMaster $master]
        incr changed
    }
}
if {$changed != $swapped} {
    error "$changed cells differ from the routed database, $swapped were swapped"
}
odb::write_db $routed $build_dir/9_eco.odb

# The swaps change no wire, so the extracted parasitics still hold
summary $report "after the ECO"
puts $report [format "%-32s %10d" "cells swapped to SLVT" $swapped]
close $report
puts [exec cat $reports_dir/9_eco_summary.txt]
