# ----------------------------------------------------------------------
# eco_slew.tcl   Electrical repair on the ECO's new wires (ECO round 2)
# ----------------------------------------------------------------------

# The round also runs when a port register is beyond 55 ps of the mean, or
# a functional one beyond 30 ps, and balances the port registers again (flow/eco_ports.tcl); when it runs, it
# delays the capture clocks of setup paths under 5 ps as the ECO stage does
# (flow/eco_skew.tcl). It copies its input and that input's extraction
# unchanged when neither a slew or capacitance miss nor a port register
# calls for it.

# The ECO stage repairs slew and capacitance on the wires of the detailed
# route stage and then routes every signal wire again, so a long net can
# end over the limit on its new wires. Threshold swaps cannot mend a driver
# that is already the largest SLVT buffer: on run 16 a BUFx16f (SLVT) at
# y = 121.5 um drove the scan-enable pins of 9 clock-gate copies up to
# 165 um north of it, and the 3 farthest SE pins read 347 to 352 ps at SS
# against 320 ps. This round extracts the ECO's database, lists the slew
# and capacitance misses on the extracted wires with the scan case lifted
# (sign-off judges the scan nets in every mode), cuts each missing net
# half way with a buffer that takes its far loads (flow/eco_split.tcl),
# places the new buffers with every other cell locked, and routes again.
#
# Run 16 ran repair_design here instead. It inserted 3 buffers in 4 nets
# and left the three pins at 336/335/332 ps: after the incremental global
# route had started it timed the nets it made without wires (EST-0027),
# so it could not see where the routed wire had to be cut. On the same
# extracted database the cut predicts 83 ps at the new buffer's input and
# 62 ps at the far pins with placement wire estimates, which read the
# uncut net at 215 ps where extraction reads 352 ps.
#
# ECO_SLEW_SCOPE sets what is routed again: "all" (the default) takes up
# every signal wire and routes the block again along the kept guides, as
# the ECO stage does; "touched" routes the touched nets alone, after
# probing for DRT-1231 in sessions of their own (flow/eco_probe.tcl). On
# run 16 the first probe, in a session of its own from the database that
# the ECO stage had routed clean, stopped in the router's first pass on
# the SE pin of a flop about 190 um from every cell that the round had
# added or moved (u_line_queue.g_entry[0].data[453]_reg/SE), 18 minutes
# in, so a fresh session alone does not give the old wires their access
# points back, and "touched" is not the default.

source flow/common.tcl
source flow/eco_route.tcl
source flow/eco_split.tcl
source flow/eco_ports.tcl
source flow/eco_skew.tcl
source flow/routed.tcl

# The ECO stage balanced the port registers to 50 ps of the mean, and the
# functional ones to 25 ps (flow/eco_ports.tcl), and its route laid every
# clock wire again. This round is also run when that route has taken a
# port register beyond 55 ps, 3.8 ps inside the 58.8 ps bar, or a
# functional one beyond the plan's 30 ps, and balances again to those
# limits.
set eco_ports::limit_ps      55.0
set eco_ports::func_limit_ps 30.0

set scope [expr {[info exists ::env(ECO_SLEW_SCOPE)] ? $::env(ECO_SLEW_SCOPE) : "all"}]
if {$scope eq "touched"} {
    source flow/eco_probe.tcl
}

set ::clock_tree_built 1

set rules       $platform_dir/rcx_patterns.rules
set input       $build_dir/9_eco.odb
set output      $build_dir/9_eco_slew.odb
set before_spef $build_dir/9_eco_slew_before.spef
set after_spef  $build_dir/9_eco_slew_after.spef

# Extraction in a session of its own, since it drops the router's patches
proc extract {odb spef} {
    exec openroad -exit -no_init -no_splash << "
        read_db $odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::rules
        write_spef $spef
    " >@ stdout 2>@ stderr
}

# Slew and capacitance misses in every mode: the scan case is lifted for
# the count. The fanout count is left out, because
# sta::max_fanout_violation_count stops this OpenROAD with a segmentation
# fault.
proc electrical_violations {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return $count
}

set report [open $reports_dir/9_eco_slew_summary.txt w]
proc summary {report title} {
    puts $report $title
    puts $report [format "  %-30s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "  %-30s %10.1f ps" "worst hold slack"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report [format "  %-30s %10d" "slew and capacitance misses" [electrical_violations]]
    puts $report "  [eco_ports::summary_line]"
    flush $report
}

extract $input $before_spef
load_routed $input flow/talus_func.sdc $before_spef
summary $report "ECO database, extracted"

set ports_beyond [eco_ports::beyond [eco_ports::offsets [eco_ports::registers]]]

if {[electrical_violations] == 0 && $ports_beyond == 0} {
    file copy -force $input $output
    file copy -force $before_spef $after_spef
    file mtime $output [clock seconds]
    puts $report "no slew or capacitance miss and no port register beyond $eco_ports::limit_ps ps\
                  (functional ones $eco_ports::func_limit_ps ps):\
                  the ECO database and its extraction are copied unchanged"
    close $report
    puts [exec cat $reports_dir/9_eco_slew_summary.txt]
    exit
}

unset_case_analysis [get_ports {scan_en scan_mode}]
with_output_to_variable misses { report_check_types -max_slew -max_capacitance -violators }
puts $report $misses

eco_begin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
eco_ports::resize_leaves $report
eco_ports::balance $report
eco_skew::apply $report

# The route taken up and laid again moves slack by a few picoseconds either
# way: on run 16 this round's reroute took setup from +1.0 to +8.3 ps and
# hold from +1.4 to +0.2 ps. Both are given the route stage's 5 ps margin
# here, on the extracted wires and before any net is cut, with the ECO
# stage's moves (sizing and threshold swaps for setup, buffers for hold).
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 1

unset_case_analysis [get_ports {scan_en scan_mode}]
foreach line [eco_split::cut_nets $misses] {
    puts $report $line
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# New and resized cells move; every other cell is locked
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_route::placement $name]
        || [lindex [dict get $eco_route::placement $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
puts $report "cells added or resized: [llength $changed]"
eco_legalize $changed

set markers_before [eco_route::marker_count $reports_dir/9_eco_drc.rpt]
set markers_after  [eco_reroute $eco_ports::touched $reports_dir/9_eco_slew_drc.rpt $scope]
puts $report "router markers: $markers_before before, $markers_after after"
if {$markers_after > $markers_before} {
    write_db $build_dir/9_eco_slew_failed.odb
    close $report
    error "the touched-net route left $markers_after router markers against $markers_before"
}

write_db $output
extract $output $after_spef
foreach corner {slow fast} {
    read_spef -corner $corner $after_spef
}
summary $report "after the round, extracted"
close $report
puts [exec cat $reports_dir/9_eco_slew_summary.txt]
