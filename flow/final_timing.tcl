# ----------------------------------------------------------------------
# final_timing.tcl   Timing report of the final database on its extraction
# ----------------------------------------------------------------------

# Run by flow/final.tcl once it has written final.odb and final.spef

source flow/common.tcl
source flow/routed.tcl
source flow/eco_ports.tcl

set ::clock_tree_built 1
load_routed $build_dir/final.odb flow/talus_func.sdc $build_dir/final.spef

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
puts $summary [eco_ports::summary_line]
set file [open $reports_dir/8_route_summary.txt]
puts -nonewline $summary [read $file]
close $file
close $summary
puts [exec cat $reports_dir/9_final_summary.txt]
