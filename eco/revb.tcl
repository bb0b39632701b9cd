# ----------------------------------------------------------------------
# revb.tcl   Rev B pin move on the rev A routed database
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/eco_route.tcl

set revb_dir     build/talus_revb
set revb_reports $revb_dir/reports
file mkdir $revb_reports

# Rev A as its sign-off judges it and as it is streamed, so that the frozen
# check compares with the same file. Its fill is taken out and placed again.
set ::clock_tree_built 1
load_design $build_dir/final.odb flow/talus_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------
# Incremental session
# ----------------------------------------------------------------------

eco_begin

# Every cell as rev A left it, without fill, to count what the ECO changes
set rev_a [dict create]
foreach inst [$block getInsts] {
    dict set rev_a [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The pin file has the format of the floorplan's: edge, layer, then groups
# of pins, each spread evenly over a span of the edge in the order listed.
set pin_file flow/pins/east_rev_b.pins
set edge     ""
set layer    ""
set groups   {}
set file [open $pin_file]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
        edge    { set edge  [lindex $line 1] }
        layer   { set layer [lindex $line 1] }
        span    { lappend groups [list [lindex $line 1] [lindex $line 2] {}] }
        default {
            if {[llength $groups] == 0} {
                error "$pin_file: pin $line comes before any span"
            }
            lset groups end 2 [concat [lindex $groups end 2] [list $line]]
        }
    }
}
close $file
if {$edge ne "east"} {
    error "$pin_file: rev B moves pins to the east edge, the file names '$edge'"
}

# The pins to move are those on the north edge, and the file must list
# exactly them, so that the north edge is left empty
set north_ports {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        if {[[$pin getBBox] yMax] == [$die yMax]} {
            lappend north_ports [$port getName]
            break
        }
    }
}
set file_ports {}
foreach group $groups {
    set file_ports [concat $file_ports [lindex $group 2]]
}
if {[lsort $north_ports] ne [lsort $file_ports]} {
    error "$pin_file lists [llength $file_ports] pins, the north edge holds [llength $north_ports] other ones"
}

# Same placement rule as the floorplan's, on the east edge: tracks of the
# layer from 12 nm above the die origin, pins 0.2 um deep
set layer_db [[ord::get_db_tech] findLayer $layer]
set pitch    [um [$layer_db getPitch]]
set width    [um [$layer_db getWidth]]
set depth    0.2
set offset   0.012
set length   [um [$die dy]]
set edge_x   [um [$die xMax]]

suppress_message PPL 70
foreach group $groups {
    lassign $group from to pins
    set start [expr {$from * $length}]
    set step  [expr {floor(($to - $from) * $length / [llength $pins] / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        error "$pin_file: span $from $to is too short for [llength $pins] pins"
    }
    set track [expr {ceil(($start + $step / 2 - $offset) / $pitch) * $pitch + $offset}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $edge_x $track] \
            -pin_size [list $depth $width] -force_to_die_boundary -placed_status
        set track [expr {$track + $step}]
    }
}

foreach name $north_ports {
    set box [[$block findBTerm $name] getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] == [$die yMax]} {
        error "$name did not reach the east edge"
    }
}

# ----------------------------------------------------------------------
# Edge buffers
# ----------------------------------------------------------------------

# Each moved port gets a buffer beside its new pin. It drives the long
# wire from the pin to the rev A port cell in the north strip (inputs), or
# the pin from the end of that wire (outputs), so every rev A cell keeps
# its place and its function.
set edge_buffer  BUFx4_ASAP7_75t_L
set buffer_width [um [[[ord::get_db] findMaster $edge_buffer] getWidth]]
set buffer_x     [expr {[um [$core xMax]] - $buffer_width}]
foreach name $north_ports {
    set port [$block findBTerm $name]
    set box  [$port getBBox]
    set y    [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $edge_buffer \
        -location [list $buffer_x $y] -buffer_name revb_edge -net_name revb_edge_net
}

# Repeaters on the long wires, placed on the wire estimates. Every other
# net is held, so that repair acts on the moved ports' nets alone.
estimate_parasitics -placement
set edge_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $rev_a [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set edge_nets [$net getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
        && ![dict exists $edge_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Repair places its repeaters on the straight line from the edge to the
# rev A cell, which crosses the head of the bank 1 channel. They are moved
# to even steps along the path the wire takes instead, north along the east
# edge and then west along the north strip.
proc other_end {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            return $other
        }
    }
    error "net [$net getName] has no second pin"
}
foreach name $north_ports {
    set net [[$block findBTerm $name] getNet]
    set edge_cell [[lindex [$net getITerms] 0] getInst]
    set pin [expr {[[$block findBTerm $name] getIoType] eq "INPUT" ? "Y" : "A"}]
    set repeaters {}
    set cell [[other_end [$edge_cell findITerm $pin]] getInst]
    while {![dict exists $rev_a [$cell getName]]} {
        lappend repeaters $cell
        set cell [[other_end [$cell findITerm $pin]] getInst]
    }
    if {![llength $repeaters]} continue
    lassign [$edge_cell getLocation] edge_x edge_y
    lassign [$cell getLocation] end_x end_y
    set rise   [expr {$end_y - $edge_y}]
    set length [expr {abs($rise) + abs($edge_x - $end_x)}]
    set step   [expr {$length / ([llength $repeaters] + 1)}]
    set along  $step
    foreach repeater $repeaters {
        if {$along <= abs($rise)} {
            $repeater setLocation $edge_x [expr {int($edge_y + ($rise < 0 ? -$along : $along))}]
        } else {
            $repeater setLocation [expr {int($edge_x - ($along - abs($rise)))}] $end_y
        }
        set along [expr {$along + $step}]
    }
}

# ----------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $rev_a $name] || [lindex [dict get $rev_a $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
eco_legalize $changed

# Touched nets: every net on a pin of a changed cell, which holds the
# moved ports' nets
set touched [dict create]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set markers [eco_reroute [dict keys $touched] $revb_reports/1_pins_drc.rpt]

# ----------------------------------------------------------------------
# Figures of the change
# ----------------------------------------------------------------------

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $rev_a $name]} {
        incr added
        continue
    }
    lassign [dict get $rev_a $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}

# Database first, because extraction drops the router's patches
write_db $revb_dir/1_pins.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $revb_dir/1_pins.spef
foreach corner {slow fast} {
    read_spef -corner $corner $revb_dir/1_pins.spef
}

set report [open $revb_reports/1_pins_summary.txt w]
puts $report [format "%-32s %10d" "pins moved to the east edge" [llength $north_ports]]
puts $report [format "%-32s %10d" "cells added" $added]
puts $report [format "%-32s %10d" "cells resized" $resized]
puts $report [format "%-32s %10d" "cells moved" $moved]
puts $report [format "%-32s %10d" "nets rerouted" [dict size $touched]]
puts $report [format "%-32s %10d" "router markers" $markers]
puts $report [format "%-32s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-32s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts [exec cat $revb_reports/1_pins_summary.txt]

set moved_inputs  {}
set moved_outputs {}
foreach name $north_ports {
    if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
        lappend moved_inputs [get_ports $name]
    } else {
        lappend moved_outputs [get_ports $name]
    }
}
set report $revb_reports/1_pins_timing.txt
report_checks -path_delay max -from $moved_inputs  -group_path_count 5 -format end  > $report
report_checks -path_delay min -from $moved_inputs  -group_path_count 5 -format end >> $report
report_checks -path_delay max -to   $moved_outputs -group_path_count 5 -format end >> $report
report_checks -path_delay min -to   $moved_outputs -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
