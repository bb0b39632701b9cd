# ----------------------------------------------------------------------
# eco_hold.tcl   Setup and hold repair by threshold swaps on the routed
#                wires (ECO round 3)
# ----------------------------------------------------------------------

# Every ECO round that adds a cell routes the block again, and a new route
# moves hold slack by a few picoseconds either way: on run 17, ECO round 2
# repaired hold to a 5 ps margin on the extracted wires, and after its
# reroute the write data of one data macro read -1.5 ps at FF
# (u_miss.refill_hold[131]_reg to u_data_col2.g_way[0].u_data.u_macro
# wd_in[131]). This round mends such misses without touching a wire, by
# threshold swaps of the failing data paths' cells to twins of the same
# footprint (flow/eco_swap.tcl), so nothing is routed again. The stage
# reads the extraction of its input that ECO round 2 wrote (a missing file stops
# make, since the file is one of the stage's hashed inputs). A miss that
# no swap mends is listed in the summary and stops the stage.

source flow/common.tcl
source flow/eco_swap.tcl
source flow/routed.tcl

set ::clock_tree_built 1

set input  $build_dir/9_eco_slew.odb
set spef   $build_dir/9_eco_slew_after.spef
set output $build_dir/9_eco_hold.odb

# Hold slack that each endpoint is brought to, and setup slack that a swap
# must leave through the swapped cell (both in ps, the libraries' unit)
set hold_margin  2.0
set setup_guard  10.0
set setup_margin 5.0

load_routed $input flow/talus_func.sdc $spef

set report [open $reports_dir/9_eco_hold_summary.txt w]
proc summary {report title} {
    puts $report $title
    puts $report [format "  %-30s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "worst hold slack"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report [format "  %-30s %10d" "slew and capacitance misses" [eco_swap::electrical_violations]]
    flush $report
}
summary $report "ECO round 2 database, extracted"

# Setup first: the last route may leave a path under the 5 ps margin that
# covers the port budgets' reference pick (flow/routed.tcl). Its swaps to
# faster twins keep the hold margin through the swapped cell, and the hold
# swaps below keep the setup guard.
set setup_swaps [eco_swap::mend_setup $report $setup_margin $hold_margin]
puts $report "threshold swaps for setup: $setup_swaps"
lassign [eco_swap::mend $report $hold_margin $setup_guard] swaps unmended
puts $report "threshold swaps for hold: $swaps"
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
