# ----------------------------------------------------------------------
# place.tcl   Global placement, repair and legalization
# ----------------------------------------------------------------------

source flow/common.tcl

load_design $build_dir/4_scan.odb flow/talus_func.sdc

# Clock gates ahead of early tree
# The tree clocks each clock gate 120 to 190 ps ahead of the mean arrival at
# the registers, and the enables from bundle_ready lose that much after the
# tree. Clocks are ideal here, so the gates' clock pins are given that
# insertion for placement and its repair.
set gate_clock_pins {}
set gated_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_clock_pins [get_pins [$inst getName]/CLK]
        lappend gated_clock_pins [get_pins [$inst getName]/GCLK]
    }
}
set_clock_latency -150 $gate_clock_pins
set_clock_latency 0 $gated_clock_pins
puts "clock gates given early insertion: [llength $gate_clock_pins]"

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Signals stay on M2 to M7 because M8 and M9 carry the top's grid
set_routing_layers -signal M2-M7 -clock M4-M7

# The macro pin edges and the array channels carry most of the wiring, so
# the lower layers are derated as the placer estimates congestion
foreach {layer adjustment} {
    M2  0.50
    M3  0.40
    M4  0.30
    M5  0.20
    M6  0.20
    M7  0.20
} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Cells fill only about a fifth of the space left by the macros. A target
# density of 0.55 keeps each unit together instead of spreading it over
# the channels and strips.
global_placement \
    -density           0.55 \
    -pad_left          1 \
    -pad_right         1 \
    -timing_driven \
    -routability_driven

# Stray logic
# The routability pass pushes some way-select gates out of the crowded
# channels into the east strip and the corners, up to 200 um from every
# cell they connect to (-183 ps on the way select). Each logic gate more
# than 40 um from the median of its neighbours on small nets is put back
# at that median, and legalization finds it a place nearby.
set block [ord::get_db_block]
set strays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isFixed]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 3} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > 40 * [$block getDbUnitsPerMicron]} {
        $inst setLocation $x $y
        incr strays
    }
}
puts "stray logic: $strays gates moved back to their neighbours"

# Ties
# Synthesis maps each constant to a single tie cell (hilomap -singleton),
# so one TIELO drove 34 pins across the block in run 15, at 358 ps against
# the 0.32 ns slew limit. Each load gets a tie cell of its own beside it.
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set lib_port [get_lib_pins -quiet */$tie_port]
    if {![llength $lib_port]} {
        error "tie port $tie_port is not in the libraries"
    }
    repair_tie_fanout -separation 0.5 [lindex $lib_port 0]
}
detailed_placement

# ----------------------------------------------------------------------
# Repair and timing
# ----------------------------------------------------------------------

# Port buffers
# A buffer sits at every port that switches. scan_en, scan_mode and
# scan_in are buffered when the chains are stitched, since buffer_ports
# skips inputs held by case analysis.
buffer_ports -inputs -outputs

estimate_parasitics -placement

# scan_en is held at 0 here, so its scan flop loads stay on the port net
# unbuffered until the chains are stitched
repair_design -slew_margin 10 -cap_margin 10
global_connect

detailed_placement
estimate_parasitics -placement

# Setup repair is bounded by the slow corner, the only one that limits it
repair_timing -setup -setup_margin 10 -max_utilization 70
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------

# The stage fails on an unconstrained endpoint, an illegal macro or an
# unconnected supply pin. Names in the SDC that match nothing are judged
# by the sign-off command's early run.
# Scan inputs stay open until the chains are stitched, so SI pins are the
# only endpoints allowed to be unconstrained here.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
set setup_problems {}
foreach line [split $setup_report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match */SI $line] ||
        [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
        continue
    }
    lappend setup_problems $line
}
if {[llength $setup_problems]} {
    puts [join $setup_problems "\n"]
    error "check_setup found unconstrained or unclocked timing"
}

set core [$block getCoreArea]
set loose_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose_supplies
        }
    }
}
if {$loose_supplies} {
    error "$loose_supplies supply pins are not connected"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro [$macro getName] is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$macro getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macro [$macro getName] overlaps [$other getName]"
        }
    }
}

write_db $build_dir/5_place.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report $reports_dir/5_place_timing.txt
report_worst_slack -max -digits 1  > $report
report_tns -max -digits 1         >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report

# Way select, from the tag macros through the data columns
set tag_macros [get_cells -quiet u_tag_bank*u_macro]
if {[llength $tag_macros]} {
    report_checks -path_delay max -from $tag_macros -group_path_count 5 -format end >> $report
    report_checks -path_delay max -from $tag_macros -fields {fanout capacitance} -digits 1 >> $report
}

# Boundary loop, from the position register
set position {}
foreach register [all_registers -cells] {
    if {[string match {u_boundary.entry*} [get_full_name $register]] ||
        [string match {u_boundary.word*} [get_full_name $register]]} {
        lappend position $register
    }
}
if {[llength $position]} {
    report_checks -path_delay max -from $position -group_path_count 5 -format end >> $report
    report_checks -path_delay max -from $position -fields {fanout capacitance} -digits 1 >> $report
}

# Area, utilization and threshold mix
report_cell_usage -file $reports_dir/5_place_cells.txt

set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set summary [open $reports_dir/5_place_summary.txt w]
puts $summary [format "%-32s %10.1f ps" "worst setup slack (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-32s %10.1f ps" "total negative slack (slow)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-32s %10d" "logic cells" $cells]
puts $summary [format "%-32s %10.1f %%" "SLVT share of logic cells" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-32s %10.1f um2" "cell area (with taps)" $cell_area]
puts $summary [format "%-32s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-32s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports_dir/5_place_summary.txt]

# Layout picture. The offscreen platform lets Qt draw without a display.
# Cells are drawn only from about 10 pixels per micron, and the supply
# nets are left out so that the cells stay visible.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [ord::get_die_area] -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports_dir/5_place.png

# ----------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------

# Global routing here only measures overflow, and its guides are not kept.
# scan_en is left out: its 9,400 loads get their buffer tree when the chains
# are stitched, and unbuffered it took most of the router's time.
[$block findNet scan_en] setSpecial
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/5_place_congestion.rpt
