# ----------------------------------------------------------------------
# eco_forecast.tcl   Global-route estimates against extracted timing and slew
# ----------------------------------------------------------------------

# openroad -exit -no_init -no_splash scripts/eco_forecast.tcl
#   FORECAST_DB      route stage database, build/talus/8_global.odb by default
#   FORECAST_SPEF    extraction of its detailed route,
#                    build/talus/9_eco_before.spef by default
#   FORECAST_DIR     tables and endpoint lists,
#                    build/talus/reports/eco_forecast by default
#   FORECAST_REPAIR  a hold margin in ps: run the route stage's hold repair
#                    at that margin on the estimates instead, and judge it
#                    against the endpoint lists of a run without it
#   FORECAST_SCOPE   all (default) or macros, the endpoints of that margin
#   FORECAST_SLEW    a slew margin in percent: run the route stage's
#                    repair_design at that margin on the estimates instead

source flow/common.tcl

set design_db  [expr {[info exists ::env(FORECAST_DB)]   ? $::env(FORECAST_DB)   : "$build_dir/8_global.odb"}]
set spef       [expr {[info exists ::env(FORECAST_SPEF)] ? $::env(FORECAST_SPEF) : "$build_dir/9_eco_before.spef"}]
set output_dir [expr {[info exists ::env(FORECAST_DIR)]  ? $::env(FORECAST_DIR)  : "$reports_dir/eco_forecast"}]
foreach path [list $design_db $spef] {
    if {![file readable $path]} {
        error "eco_forecast: missing $path"
    }
}
file mkdir $output_dir

# Margins and limits of the route and ECO stages and the constraints
set route_hold_margin  5.0
set eco_hold_margin    5.0
set hold_uncertainty   8.0
set slew_limit         320.0
set slew_margin        10.0
set scan_ports         {scan_en scan_mode}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc percentile {sorted fraction} {
    set count [llength $sorted]
    if {!$count} {
        return ""
    }
    set index [expr {max(0, min($count - 1, int(ceil($fraction * $count)) - 1))}]
    return [lindex $sorted $index]
}

# Top-level unit of a pin: the first name of its instance path
proc unit_of {pin_name} {
    if {[string first / $pin_name] < 0} {
        return ports
    }
    set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set head [lindex [split $instance .] 0]
    if {[string match u_* $head]} {
        return $head
    }
    return top
}

proc say {line} {
    puts $::output $line
    puts $line
}

# Half perimeter of a net's pins in um, cached by name
set hpwl_cache [dict create]
proc net_hpwl {net} {
    set name [get_full_name $net]
    if {[dict exists $::hpwl_cache $name]} {
        return [dict get $::hpwl_cache $name]
    }
    set db_net [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$db_net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    set length 0.0
    if {[llength $xs] > 1} {
        set units  [[ord::get_db_tech] getDbUnitsPerMicron]
        set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    }
    dict set ::hpwl_cache $name $length
    return $length
}

# Wire of a data path: the nets that its output pins drive, from the
# endpoint back to the startpoint. The path object lists its pins from the
# endpoint backwards and goes on through the launching clock tree, which
# is left out.
proc path_length {path} {
    set start  [[$path start_path] pin]
    set length 0.0
    foreach pin [$path pins] {
        if {[string first / [get_full_name $pin]] < 0} break
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set length [expr {$length + [net_hpwl $net]}]
            }
        }
        if {$pin eq $start} break
    }
    return $length
}

# Every constrained endpoint in ps: slack, data arrival, required time,
# arrival at the startpoint (launch clock and clock to output), capture
# clock arrival, and the data path's wire in um when asked
proc endpoint_table {delay scene with_length} {
    set table [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
        set pin   [get_full_name [$path_end pin]]
        set slack [ps [$path_end slack]]
        if {[dict exists $table $pin] && [lindex [dict get $table $pin] 0] <= $slack} continue
        set path   [$path_end path]
        set length [expr {$with_length ? [path_length $path] : 0.0}]
        dict set table $pin [list $slack [ps [$path_end data_arrival_time]] \
                                 [ps [$path_end data_required_time]] $length \
                                 [ps [[$path start_path] arrival]] [ps [$path_end target_clk_delay]]]
    }
    return $table
}

# Worst transition of every pin over both corners in ps, with the scan
# case lifted as sign-off judges it, and the pins that miss a slew limit.
# The worst corner is not always the slow one: the pins of the scan-enable
# nets of the line queue's clock gates read about 9 ps more at the fast
# corner.
proc slew_table {} {
    unset_case_analysis [get_ports $::scan_ports]
    set table [dict create]
    foreach pin [get_pins -hierarchical *] {
        set vertex [lindex [$pin vertices] 0]
        if {$vertex eq "" || $vertex eq "NULL"} continue
        set slew [ps [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
        dict set table [get_full_name $pin] $slew
    }
    with_output_to_variable report { report_check_types -max_slew -violators }
    set_case_analysis 0 [get_ports $::scan_ports]

    set misses {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || $line eq "max slew"
            || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            error "eco_forecast: line not understood in the slew report: '$line'"
        }
        lappend misses $pin
    }
    return [list $table [lsort -unique $misses]]
}

proc unannotated_drivers {} {
    with_output_to_variable report { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        error "eco_forecast: report_parasitic_annotation not understood: $report"
    }
    return $count
}

proc write_endpoints {path estimated extracted} {
    set file [open $path w]
    puts $file [join {endpoint unit wire_um est_slack ext_slack error est_arrival ext_arrival
                      est_required ext_required est_start ext_start est_capture ext_capture} \t]
    dict for {pin row} $extracted {
        if {![dict exists $estimated $pin]} continue
        lassign [dict get $estimated $pin] est_slack est_arrival est_required - est_start est_capture
        lassign $row ext_slack ext_arrival ext_required length ext_start ext_capture
        puts $file [join [list $pin [unit_of $pin] [format %.1f $length] \
            $est_slack $ext_slack [format %.3f [expr {$ext_slack - $est_slack}]] \
            $est_arrival $ext_arrival $est_required $ext_required \
            $est_start $ext_start $est_capture $ext_capture] \t]
    }
    close $file
}

# ----------------------------------------------------------------------
# Global route estimates
# ----------------------------------------------------------------------

set ::clock_tree_built 1
load_design $design_db flow/talus_func.sdc
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Hold repair at a wider margin
# ----------------------------------------------------------------------

# FORECAST_SCOPE=macros gives the wider margin to the data macros alone,
# as extra hold uncertainty on their clock pins over the route stage's own
# margin. That uncertainty is taken off again before the figures.
if {[info exists ::env(FORECAST_REPAIR)]} {
    set margin  $::env(FORECAST_REPAIR)
    set scope   [expr {[info exists ::env(FORECAST_SCOPE)] ? $::env(FORECAST_SCOPE) : "all"}]
    set pattern [expr {$scope eq "macros" ? "u_data_col*.u_macro/*" : "*"}]
    set misses_file $output_dir/hold.tsv
    if {![file readable $misses_file]} {
        error "eco_forecast: missing $misses_file, run without FORECAST_REPAIR first"
    }
    set block [ord::get_db_block]
    proc cell_area {block} {
        set area 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        return [expr {$area / $units / $units}]
    }
    proc under {table pattern margin} {
        set count 0
        dict for {pin row} $table {
            if {[lindex $row 0] < $margin && [string match $pattern $pin]} {
                incr count
            }
        }
        return $count
    }

    set cells_before [llength [$block getInsts]]
    set area_before  [cell_area $block]
    set setup_before [ps [sta::worst_slack_cmd max]]
    set under_before [under [endpoint_table min fast 0] $pattern $margin]

    # Same command and limits as the route stage, margin aside
    if {$scope eq "macros"} {
        set clock_pins {}
        foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
            lappend clock_pins [get_pins [get_full_name $cell]/clk]
        }
        if {[llength $clock_pins] != 16} {
            error "eco_forecast: [llength $clock_pins] data macros found, 16 expected"
        }
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin - $route_hold_margin}] $clock_pins
        repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20 -max_utilization 70
        unset_clock_uncertainty -hold $clock_pins
    } else {
        repair_timing -hold -hold_margin $margin -max_buffer_percent 20 -max_utilization 70
    }

    set hold_after  [endpoint_table min fast 0]
    set under_after [under $hold_after $pattern [expr {$margin - 0.05}]]
    set setup_failing [llength [find_timing_paths -path_delay max -scenes slow \
                                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]

    # Extracted slack after the repair, taking each endpoint's error from
    # the run without repair as unchanged
    set file [open $misses_file]
    gets $file
    set misses       0
    set covered      0
    set covered_zero 0
    while {[gets $file line] >= 0} {
        lassign [split $line \t] pin unit length est_slack ext_slack error
        if {$ext_slack >= $eco_hold_margin} continue
        incr misses
        set predicted [expr {[lindex [dict get $hold_after $pin] 0] + $error}]
        if {$predicted >= $eco_hold_margin} {
            incr covered
        }
        if {$predicted >= 0} {
            incr covered_zero
        }
    }
    close $file

    set output [open $output_dir/repair_${scope}_[string map {. p} $margin].txt w]
    say "hold repair on global route estimates at $margin ps, scope $scope ($design_db)"
    say [format "  %-46s %10d"       "endpoints in scope under the margin before" $under_before]
    say [format "  %-46s %10d"       "endpoints in scope under the margin after"  $under_after]
    say [format "  %-46s %10d"       "cells added"                 [expr {[llength [$block getInsts]] - $cells_before}]]
    say [format "  %-46s %10.1f um2" "cell area added"             [expr {[cell_area $block] - $area_before}]]
    say [format "  %-46s %10.1f ps"  "worst setup slack before"    $setup_before]
    say [format "  %-46s %10.1f ps"  "worst setup slack after"     [ps [sta::worst_slack_cmd max]]]
    say [format "  %-46s %10.1f ps"  "worst hold slack after"      [ps [sta::worst_slack_cmd min]]]
    say [format "  %-46s %10d"       "setup endpoints under 0 ps after" $setup_failing]
    say [format "  %-46s %10d"       "extracted hold misses under $eco_hold_margin ps" $misses]
    say [format "  %-46s %10d"       "of them forecast at $eco_hold_margin ps or more" $covered]
    say [format "  %-46s %10d"       "of them forecast at 0 ps or more" $covered_zero]
    close $output
    exit 0
}

# ----------------------------------------------------------------------
# Slew repair at a wider margin
# ----------------------------------------------------------------------

if {[info exists ::env(FORECAST_SLEW)]} {
    set margin $::env(FORECAST_SLEW)
    set block  [ord::get_db_block]
    set cells_before [llength [$block getInsts]]
    set setup_before [ps [sta::worst_slack_cmd max]]
    set hold_before  [ps [sta::worst_slack_cmd min]]

    # As the route stage runs it, with the scan case lifted
    unset_case_analysis [get_ports $scan_ports]
    repair_design -slew_margin $margin -cap_margin 10
    set_case_analysis 0 [get_ports $scan_ports]

    set output [open $output_dir/slew_repair_[string map {. p} $margin].txt w]
    say "slew repair on global route estimates at $margin % ($design_db)"
    say [format "  %-46s %10d"      "cells added"              [expr {[llength [$block getInsts]] - $cells_before}]]
    say [format "  %-46s %10.1f ps" "worst setup slack before" $setup_before]
    say [format "  %-46s %10.1f ps" "worst setup slack after"  [ps [sta::worst_slack_cmd max]]]
    say [format "  %-46s %10.1f ps" "worst hold slack before"  $hold_before]
    say [format "  %-46s %10.1f ps" "worst hold slack after"   [ps [sta::worst_slack_cmd min]]]
    close $output
    exit 0
}

# ----------------------------------------------------------------------
# Estimated and extracted figures
# ----------------------------------------------------------------------

set output [open $output_dir/eco_forecast.txt w]

set estimated_worst  [list [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]
set estimated_hold   [endpoint_table min fast 0]
set estimated_setup  [endpoint_table max slow 0]
lassign [slew_table] estimated_slew estimated_slew_misses
set estimated_unannotated [unannotated_drivers]

foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# The SPEF must belong to the detailed route of this very database, so it
# may leave no driver without parasitics that the estimates covered
set extracted_unannotated [unannotated_drivers]
if {$extracted_unannotated > $estimated_unannotated} {
    error "eco_forecast: $spef leaves $extracted_unannotated drivers unannotated against $estimated_unannotated"
}

set extracted_worst  [list [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]
set extracted_hold   [endpoint_table min fast 1]
set extracted_setup  [endpoint_table max slow 0]
lassign [slew_table] extracted_slew extracted_slew_misses

write_endpoints $output_dir/hold.tsv  $estimated_hold  $extracted_hold
write_endpoints $output_dir/setup.tsv $estimated_setup $extracted_setup

set file [open $output_dir/slew.tsv w]
puts $file [join {pin unit net_um est_slew ext_slew} \t]
set slew_rows {}
dict for {pin ext_slew} $extracted_slew {
    if {![dict exists $estimated_slew $pin]} continue
    set est_slew [dict get $estimated_slew $pin]
    if {$ext_slew < 0.5 * $slew_limit} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set length [expr {[llength $net] ? [net_hpwl $net] : 0.0}]
    lappend slew_rows [list $pin $est_slew $ext_slew $length]
    puts $file [join [list $pin [unit_of $pin] [format %.1f $length] $est_slew $ext_slew] \t]
}
close $file

# ----------------------------------------------------------------------
# Error distributions
# ----------------------------------------------------------------------

say "database $design_db with global route estimates, against $spef"
say ""
say [format "%-32s %12s %12s" "" estimated extracted]
say [format "%-32s %12.1f %12.1f" "worst setup slack, slow (ps)"  [lindex $estimated_worst 0] [lindex $extracted_worst 0]]
say [format "%-32s %12.1f %12.1f" "worst hold slack, fast (ps)"   [lindex $estimated_worst 1] [lindex $extracted_worst 1]]
say [format "%-32s %12d %12d"     "slew misses, scan case lifted" [llength $estimated_slew_misses] [llength $extracted_slew_misses]]
say [format "%-32s %12d %12d"     "drivers without parasitics"    $estimated_unannotated $extracted_unannotated]
say ""

proc field_value {row field} {
    lassign $row slack arrival required length start capture
    switch $field {
        slack    { return $slack }
        start    { return $start }
        data     { return [expr {$arrival - $start}] }
        capture  { return $capture }
    }
}

# Extracted minus estimated, so a negative slack error is a loss
proc differences {estimated extracted field} {
    set values {}
    dict for {pin row} $extracted {
        if {[dict exists $estimated $pin]} {
            lappend values [expr {[field_value $row $field] - [field_value [dict get $estimated $pin] $field]}]
        }
    }
    return [lsort -real $values]
}

set fractions {0.001 0.01 0.05 0.10 0.50 0.90 0.95 0.99 0.999}
set header [format "%-28s %7s %8s" quantity count min]
foreach fraction $fractions {
    append header [format " %7s" "p[expr {$fraction * 100}]"]
}
append header [format " %8s" max]
say "error, extracted minus estimated (ps)"
say $header
foreach {label estimated extracted field} [list \
        "hold slack, fast"        $estimated_hold  $extracted_hold  slack \
        "  launch to startpoint"  $estimated_hold  $extracted_hold  start \
        "  startpoint to endpoint" $estimated_hold $extracted_hold  data \
        "  capture clock"         $estimated_hold  $extracted_hold  capture \
        "setup slack, slow"       $estimated_setup $extracted_setup slack \
        "  launch to startpoint"  $estimated_setup $extracted_setup start \
        "  startpoint to endpoint" $estimated_setup $extracted_setup data \
        "  capture clock"         $estimated_setup $extracted_setup capture] {
    set values [differences $estimated $extracted $field]
    set line [format "%-28s %7d %8.1f" $label [llength $values] [lindex $values 0]]
    foreach fraction $fractions {
        append line [format " %7.1f" [percentile $values $fraction]]
    }
    append line [format " %8.1f" [lindex $values end]]
    say $line
}
set values {}
set ratios {}
foreach row $slew_rows {
    lassign $row pin est_slew ext_slew
    lappend values [expr {$ext_slew - $est_slew}]
    if {$est_slew > 0} {
        lappend ratios [expr {$ext_slew / $est_slew}]
    }
}
set values [lsort -real $values]
set ratios [lsort -real $ratios]
set line [format "%-28s %7d %8.1f" "slew (pins over 160)" [llength $values] [lindex $values 0]]
foreach fraction $fractions {
    append line [format " %7.1f" [percentile $values $fraction]]
}
say [append line [format " %8.1f" [lindex $values end]]]
set line [format "%-28s %7d %8.2f" "slew ratio, extracted/est" [llength $ratios] [lindex $ratios 0]]
foreach fraction $fractions {
    append line [format " %7.2f" [percentile $ratios $fraction]]
}
say [append line [format " %8.2f" [lindex $ratios end]]]
say ""

# ----------------------------------------------------------------------
# Hold error by unit and by wire
# ----------------------------------------------------------------------

set by_unit   [dict create]
set by_length [dict create]
set length_bins {10 25 50 100 200 1e9}
dict for {pin row} $extracted_hold {
    if {![dict exists $estimated_hold $pin]} continue
    set error [expr {[lindex $row 0] - [lindex [dict get $estimated_hold $pin] 0]}]
    set miss  [expr {[lindex $row 0] < $eco_hold_margin}]
    dict lappend by_unit [unit_of $pin] [list $error $miss]
    foreach bin $length_bins {
        if {[lindex $row 3] < $bin} {
            dict lappend by_length $bin [list $error $miss]
            break
        }
    }
}

proc group_line {label rows} {
    set errors [lsort -real [lmap row $rows {lindex $row 0}]]
    set misses [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 1}]]
    return [format "%-28s %7d %8.1f %8.1f %8.1f %8.1f %8d" $label [llength $errors] \
                [lindex $errors 0] [percentile $errors 0.01] [percentile $errors 0.05] \
                [percentile $errors 0.5] $misses]
}
proc group_header {label} {
    return [format "%-28s %7s %8s %8s %8s %8s %8s" $label count min p1 p5 p50 misses]
}

say "hold slack error by unit (ps), misses are extracted slack under $eco_hold_margin ps"
say [group_header unit]
foreach unit [lsort [dict keys $by_unit]] {
    say [group_line $unit [dict get $by_unit $unit]]
}
say ""
say "hold slack error by data path wire (ps)"
say [group_header "wire (um)"]
set low 0
foreach bin $length_bins {
    if {[dict exists $by_length $bin]} {
        set label [expr {$bin > 1e8 ? "$low and over" : "$low to $bin"}]
        say [group_line $label [dict get $by_length $bin]]
    }
    set low $bin
}
say ""

# ----------------------------------------------------------------------
# Hold misses on extracted wires and the margin that foresees them
# ----------------------------------------------------------------------

# A miss is an endpoint under the ECO stage's hold margin on extracted
# wires. A route stage repair to margin M leaves it at M + error once
# routed, if the error stays, so it needs M >= target - error. The
# targets are the ECO stage's margin and the sign-off's zero.
set miss_rows {}
dict for {pin row} $extracted_hold {
    if {![dict exists $estimated_hold $pin]} continue
    set ext_slack [lindex $row 0]
    set est_slack [lindex [dict get $estimated_hold $pin] 0]
    if {$ext_slack < $eco_hold_margin} {
        lappend miss_rows [list $pin $est_slack $ext_slack [expr {$ext_slack - $est_slack}]]
    }
}
set miss_rows [lsort -real -index 2 $miss_rows]

say "hold misses on extracted wires: endpoints under $eco_hold_margin ps at the fast corner"
set estimated_slacks [lsort -real [lmap row $miss_rows {lindex $row 1}]]
set extracted_slacks [lsort -real [lmap row $miss_rows {lindex $row 2}]]
set below_zero 0
foreach slack $extracted_slacks {
    if {$slack < 0} {
        incr below_zero
    }
}
say [format "  %-44s %8d" "endpoints under $eco_hold_margin ps extracted" [llength $miss_rows]]
say [format "  %-44s %8d" "of them under 0 ps extracted"  $below_zero]
say [format "  %-44s %8.1f to %.1f ps, median %.1f" "their estimated slack" \
    [lindex $estimated_slacks 0] [lindex $estimated_slacks end] [percentile $estimated_slacks 0.5]]
say [format "  %-44s %8.1f to %.1f ps, median %.1f" "their extracted slack" \
    [lindex $extracted_slacks 0] [lindex $extracted_slacks end] [percentile $extracted_slacks 0.5]]
say ""

say "hold misses by their error (ps)"
say [format "%-24s %8s %12s" error misses "under 0 ps"]
set low -1e9
foreach high {-10.0 -5.0 -2.5 -1.0 1e9} {
    set count 0
    set below 0
    foreach row $miss_rows {
        set error [lindex $row 3]
        if {$error >= $low && $error < $high} {
            incr count
            if {[lindex $row 2] < 0} {
                incr below
            }
        }
    }
    set label [expr {$low < -1e8 ? "under $high" : ($high > 1e8 ? "$low and over" : "$low to $high")}]
    say [format "%-24s %8d %12d" $label $count $below]
    set low $high
}
say ""

set setup_rows {}
dict for {pin row} $extracted_setup {
    if {[lindex $row 0] < 0 && [dict exists $estimated_setup $pin]} {
        lappend setup_rows [list [lindex [dict get $estimated_setup $pin] 0] [lindex $row 0]]
    }
}
set setup_estimates [lsort -real [lmap row $setup_rows {lindex $row 0}]]
say "setup misses on extracted wires: endpoints under 0 ps at the slow corner"
say [format "  %-44s %8d" "endpoints" [llength $setup_rows]]
if {[llength $setup_rows]} {
    say [format "  %-44s %8.1f to %.1f ps, median %.1f" "their estimated slack" \
        [lindex $setup_estimates 0] [lindex $setup_estimates end] [percentile $setup_estimates 0.5]]
}
say ""

# ----------------------------------------------------------------------
# Margin that foresees the misses, and its cost
# ----------------------------------------------------------------------

# The repair at global route takes every endpoint estimated under the
# margin. The deficit is the sum of the shortfalls, in ps. Setup is at
# risk where the endpoint's own setup slack at the slow corner is less
# than twice the hold shortfall, twice being the slow to fast delay ratio
# of the route stage's BUFx2 (RVT) hold buffers (25 against 12 ps).
proc hold_forecast {title pattern} {
    set misses [lsearch -all -inline -glob -index 0 $::miss_rows $pattern]
    say "route stage hold margin that covers the misses, $title (ps)"
    say [format "%-34s %10s %10s %10s %10s" target misses all 95% 90%]
    set trial_margins [list 5.0 7.5 10.0 15.0 20.0]
    foreach target [list $::eco_hold_margin 0.0] {
        set needed {}
        foreach row $misses {
            lassign $row pin est_slack ext_slack error
            if {$ext_slack < $target} {
                lappend needed [expr {$target - $error}]
            }
        }
        set needed  [lsort -real $needed]
        set margins [list [lindex $needed end] [percentile $needed 0.95] [percentile $needed 0.90]]
        if {![llength $needed]} {
            say [format "%-34s %10d" "extracted $target ps or more" 0]
            continue
        }
        say [format "%-34s %10d %10.1f %10.1f %10.1f" "extracted $target ps or more" [llength $needed] {*}$margins]
        foreach value $margins {
            lappend trial_margins [expr {ceil($value * 10) / 10.0}]
        }
    }
    say ""

    say "endpoints that a route stage hold margin puts under repair, $title"
    say [format "%10s %10s %12s %12s %12s %12s" "margin ps" endpoints "deficit ps" \
             "setup risk" "covered $::eco_hold_margin" "covered 0"]
    foreach margin [lsort -real -unique $trial_margins] {
        set endpoints 0
        set deficit   0.0
        set risk      0
        dict for {pin row} $::estimated_hold {
            set slack [lindex $row 0]
            if {$slack >= $margin || ![string match $pattern $pin]} continue
            incr endpoints
            set deficit [expr {$deficit + $margin - $slack}]
            if {[dict exists $::estimated_setup $pin]
                && [lindex [dict get $::estimated_setup $pin] 0] < 2 * ($margin - $slack)} {
                incr risk
            }
        }
        set covered      0
        set covered_zero 0
        foreach row $misses {
            lassign $row pin est_slack ext_slack error
            set after [expr {max($est_slack, $margin) + $error}]
            if {$after >= $::eco_hold_margin} {
                incr covered
            }
            if {$after >= 0} {
                incr covered_zero
            }
        }
        say [format "%10.1f %10d %12.1f %12d %12d %12d" $margin $endpoints $deficit $risk \
                 $covered $covered_zero]
    }
    say ""
}

hold_forecast "all endpoints" *

# The write-data pins of the data macros carry the widest errors
hold_forecast "data macro write data" u_data_col*.u_macro/wd_in*

say "worst hold misses on extracted wires (ps)"
say [format "%-64s %9s %9s %9s" endpoint estimated extracted error]
foreach row [lrange $miss_rows 0 14] {
    say [format "%-64s %9.1f %9.1f %9.1f" {*}$row]
}
say ""

# ----------------------------------------------------------------------
# Slew misses on extracted wires and the margin that foresees them
# ----------------------------------------------------------------------

set limit_ecobound [expr {$slew_limit * (1 - $slew_margin / 100.0)}]
say "slew on extracted wires at the worst corner, scan case lifted (limit $slew_limit ps)"
say [format "%-10s %8s %10s %10s %10s %10s" "over ps" pins nets "est min" "est max" "ratio max"]
foreach bound [list $slew_limit $limit_ecobound] {
    set pins {}
    set nets [dict create]
    foreach row $slew_rows {
        lassign $row pin est_slew ext_slew
        if {$bound == $slew_limit ? $pin ni $extracted_slew_misses : $ext_slew <= $bound} continue
        lappend pins $row
        dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
    if {![llength $pins]} {
        say [format "%-10.1f %8d" $bound 0]
        continue
    }
    set estimates [lsort -real [lmap row $pins {lindex $row 1}]]
    set ratios    [lsort -real [lmap row $pins {expr {[lindex $row 2] / max(1e-3, [lindex $row 1])}}]]
    say [format "%-10.1f %8d %10d %10.1f %10.1f %10.2f" $bound [llength $pins] [dict size $nets] \
        [lindex $estimates 0] [lindex $estimates end] [lindex $ratios end]]
}
say ""

# repair_design with a slew margin of m percent mends every net with a pin
# over limit x (1 - m/100) on the estimates, so a net is foreseen once its
# worst estimated pin is over that bound. Mended to the bound, it reads
# bound x ratio on extracted wires if the ratio stays, so it needs
# m >= 100 (1 - estimated / extracted) to end under the limit.
set net_rows [dict create]
foreach row $slew_rows {
    lassign $row pin est_slew ext_slew length
    if {$ext_slew <= $limit_ecobound} continue
    set net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $net]
    if {![dict exists $net_rows $name]} {
        set est_worst 0.0
        set loads 0
        foreach net_pin [get_pins -of_objects $net] {
            set net_pin_name [get_full_name $net_pin]
            if {[dict exists $estimated_slew $net_pin_name]} {
                set est_worst [expr {max($est_worst, [dict get $estimated_slew $net_pin_name])}]
            }
            if {[get_property $net_pin direction] eq "input"} {
                incr loads
            }
        }
        dict set net_rows $name [list 0 0 $est_worst 0.0 $length $loads]
    }
    lassign [dict get $net_rows $name] over_limit over_bound est_worst ext_worst length loads
    if {$pin in $extracted_slew_misses} {
        incr over_limit
    }
    dict set net_rows $name [list $over_limit [incr over_bound] $est_worst \
                                 [expr {max($ext_worst, $ext_slew)}] $length $loads]
}
say "nets with pins over $limit_ecobound ps on extracted wires (ps, um)"
say [format "%-22s %6s %7s %7s %8s %9s %9s %9s %9s" net loads "> $slew_limit" "> $limit_ecobound" \
         "wire" "est worst" "ext worst" "foresee %" "mend %"]
foreach name [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::net_rows $b] 3] > [lindex [dict get $::net_rows $a] 3] ? 1 : -1}}}} \
        [dict keys $net_rows]] {
    lassign [dict get $net_rows $name] over_limit over_bound est_worst ext_worst length loads
    say [format "%-22s %6d %7d %7d %8.1f %9.1f %9.1f %9.1f %9.1f" $name $loads $over_limit $over_bound \
             $length $est_worst $ext_worst [expr {100.0 * (1 - $est_worst / $slew_limit)}] \
             [expr {100.0 * (1 - $est_worst / $ext_worst)}]]
}
say ""

say "slew ratio, extracted over estimated, by net wire (pins over 160 ps extracted)"
say [format "%-16s %8s %8s %8s %8s" "wire (um)" pins p50 p95 max]
set low 0
foreach high {25 50 100 150 1e9} {
    set ratios {}
    foreach row $slew_rows {
        lassign $row pin est_slew ext_slew length
        if {$length >= $low && $length < $high && $est_slew > 0} {
            lappend ratios [expr {$ext_slew / $est_slew}]
        }
    }
    set ratios [lsort -real $ratios]
    set label [expr {$high > 1e8 ? "$low and over" : "$low to $high"}]
    if {[llength $ratios]} {
        say [format "%-16s %8d %8.2f %8.2f %8.2f" $label [llength $ratios] \
                 [percentile $ratios 0.5] [percentile $ratios 0.95] [lindex $ratios end]]
    }
    set low $high
}
say ""

say "pins that a route stage slew margin puts under repair on the estimates"
say [format "%10s %10s %10s %10s %12s %14s" "margin %" "bound ps" pins nets "nets 50 um+" "misses foreseen"]
foreach margin {10 12.5 16 22 27 30} {
    set bound [expr {$slew_limit * (1 - $margin / 100.0)}]
    set pins 0
    set nets [dict create]
    dict for {pin slew} $estimated_slew {
        if {$slew > $bound} {
            incr pins
            set net [get_nets -of_objects [get_pins $pin]]
            dict set nets [get_full_name $net] [net_hpwl $net]
        }
    }
    set long 0
    dict for {name length} $nets {
        if {$length >= 50} {
            incr long
        }
    }
    set foreseen 0
    set missing  0
    dict for {name row} $net_rows {
        if {[lindex $row 0]} {
            incr missing
            if {[lindex $row 2] > $bound} {
                incr foreseen
            }
        }
    }
    say [format "%10.1f %10.1f %10d %10d %12d %14s" $margin $bound $pins [dict size $nets] $long \
             "$foreseen of $missing"]
}
close $output
