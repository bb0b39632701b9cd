# ----------------------------------------------------------------------
# final.tcl   Fill, hand-off views, GDS stream and layout picture
# ----------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_design $build_dir/9_eco.odb flow/talus_func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Every gap in every row is filled and the taps stay. The kit's fillers are
# one and two sites wide, so the wide decap cells, whose metal stays inside
# the rails, fill the long gaps and keep the instance count down. Each
# threshold flavour is offered, since a gap takes the implant of the cells
# beside it.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out fill and taps, which have no function
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/final.v

# ----------------------------------------------------------------------
# GDS stream
# ----------------------------------------------------------------------

# The platform's technology file with the flow's LEFs. The paths are made
# absolute because KLayout resolves relative ones from the DEF's folder,
# and a LEF that it misses costs the vias with only a warning.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lef_files ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology
set layer_file $build_dir/talus.lyt
set file [open $layer_file w]
puts -nonewline $file $technology
close $file

# Cells stay instances of the kit's cell GDS. The macros ship no GDS and
# stay empty cells, which the checks read as black boxes.
set cell_gds {}
foreach flavour {L R SL} {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
exec klayout -zz \
    -rd design_name=$design_name \
    -rd in_def=$build_dir/final.def \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$layer_file \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr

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
