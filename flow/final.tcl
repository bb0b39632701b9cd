# ----------------------------------------------------------------------
# final.tcl   Fill, hand-off views, GDS stream and layout picture
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/finish.tcl

set ::clock_tree_built 1
load_design $build_dir/9_eco_hold.odb flow/talus_func.sdc

# ----------------------------------------------------------------------
# Fill, database, DEF, netlist and GDS stream (flow/finish.tcl)
# ----------------------------------------------------------------------

finish_fill
finish_write $build_dir
finish_stream $build_dir

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# The supply grid and the fill would cover everything else, so they are
# left out
set ::env(QT_QPA_PLATFORM) offscreen
file mkdir runs
save_image -area [ord::get_die_area] -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    runs/layout.png

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# Extraction comes after every view above, because it drops the router's
# patches. The SPEF is read once for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

set report $reports_dir/9_final_timing.txt
report_worst_slack -max -digits 1  > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1         >> $report
report_tns -min -digits 1         >> $report
report_clock_latency -digits 1    >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $reports_dir/9_final_summary.txt w]
puts $summary [format "%-32s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-32s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-32s %10.1f ps" "total negative setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-32s %10.1f ps" "total negative hold slack" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set file [open $reports_dir/8_route_summary.txt]
puts -nonewline $summary [read $file]
close $file
close $summary
puts [exec cat $reports_dir/9_final_summary.txt]
