# ----------------------------------------------------------------------
# eco_route.tcl   Incremental placement and routing of ECO changes
# ----------------------------------------------------------------------
#
# Every ECO that changes cells (rev A's ECO stage and ECO round 2, the
# rev B pin move and the rev B repair) routes through this file:
#
#   eco_begin                      before the edits
#   eco_legalize CHANGED_CELLS     after them
#   eco_reroute TOUCHED_NETS DRC_REPORT
#
# eco_reroute routes the touched nets, and the nets of every cell that
# the ECO added, resized or moved, and leaves every other wire as it was:
#
# - Every other signal net's wire is written FIXED for the detailed route,
#   so that the router neither rips it up nor routes it again, and ROUTED
#   again after it.
# - Read back in a new session, a stored wire whose end has zero extension
#   on a gcell line can lie on a pin in a worker box that holds none of the
#   pin's access points, and the router then stops with DRT-1231. Such
#   nets are found by query and taken up too (clock nets aside).
# - Where markers stay after a route, the untouched signal nets that they
#   name are taken up and routed again, round by round up to
#   eco_route::rounds, with every untouched signal net whose wire comes
#   within eco_route::reach of the marker. A clock net is never taken up,
#   so against one the cells that the ECO changed on the other net move
#   two rows as well.
# - The stage fails when the route ends with a marker, or when a net that
#   it did not take up has another wire afterwards (compared opcode by
#   opcode with the wire at eco_begin).
#
# Each call writes a short summary next to its marker report (nets taken
# up, untouched nets rewired, markers, global-route overflow, route time
# and peak memory), which the stages copy into their own summaries.

namespace eval eco_route {
    variable placement  {}
    # Wire of every signal net at eco_begin, opcode by opcode
    variable wires      {}
    # DRT-1231 restarts of one route
    variable attempts   5
    # Routes of one eco_reroute call, each on the nets that the previous
    # one's markers named
    variable rounds     4
    # Passes of the router in one route. On run 22's probe the markers fell
    # to 12 by the sixth pass and stayed there until it was stopped in the
    # seventeenth; what stays after eight passes goes to the next round.
    variable end_iteration 8
    # Distance from a marker within which untouched nets are taken up in
    # the next round, in microns
    variable reach 1.0
    # Nets taken up in this call: name -> reason
    variable taken      {}
}

# Master, location and orientation of every instance, keyed by name
proc eco_route::snapshot {} {
    set placement [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placement [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $placement
}

proc eco_route::signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# Nets that the detailed router routes: neither special nor supply
proc eco_route::routable {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# ----------------------------------------------------------------------
# Wires, opcode by opcode
# ----------------------------------------------------------------------

# The stored wire as its opcodes and operands, for comparison
proc eco_route::raw {wire} {
    set words {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    return $words
}

# Offsets of the wire's patches in order. The wire decoder gives them to no
# script, so they are read from the stored opcodes: a patch is opcode 14
# (low five bits) with its first offset, then three operands (opcode 11).
proc eco_route::patches {wire} {
    set offsets {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 14} continue
        lappend offsets [$wire getData $i]
        for {set k 1} {$k <= 3} {incr k} {
            if {$i + $k >= $length || ([$wire getOpcode [expr {$i + $k}]] & 0x1f) != 11} {
                error "eco_route::patches: the patch at opcode $i of [[$wire getNet] getName] has no three operands"
            }
            lappend offsets [$wire getData [expr {$i + $k}]]
        }
        incr i 3
    }
    return $offsets
}

# Decodes a wire into a list of ops that eco_route::encode writes again.
# grid_x and grid_y are dicts of the gcell lines; the second element of
# the result is 1 when a wire end with zero extension lies on one of them.
proc eco_route::decode {net grid_x grid_y} {
    set wire    [$net getWire]
    set patches [eco_route::patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set on_line 0
    set box {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 1 {
                # PATH or JUNCTION, with its rule when one follows
                set type [$decoder getWireType]
                set rule {}
                if {[$decoder peek] == 11} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                if {$op == 0} {
                    lappend ops [list path [$decoder getLayer] $rule]
                } else {
                    lappend ops [list junction [$decoder getJunctionValue] $rule]
                }
            }
            4  {
                set point [$decoder getPoint]
                lappend ops [list point {*}$point]
                set box [eco_route::grow $box {*}$point]
            }
            5  {
                set point [$decoder getPoint_ext]
                lappend ops [list point {*}$point]
                lassign $point x y ext
                set box [eco_route::grow $box $x $y]
                if {$ext == 0 && ([dict exists $grid_x $x] || [dict exists $grid_y $y])} {
                    set on_line 1
                }
            }
            6  { lappend ops [list via [$decoder getVia]] }
            7  { lappend ops [list techvia [$decoder getTechVia]] }
            8  {
                if {[llength $patches] < 4} {
                    error "eco_route::decode: [$net getName] has more patches than opcodes"
                }
                lappend ops [list rect {*}[lrange $patches 0 3]]
                set patches [lrange $patches 4 end]
            }
            9  { lappend ops [list iterm [$decoder getITerm]] }
            10 { lappend ops [list bterm [$decoder getBTerm]] }
            12 { break }
            default {
                error "eco_route::decode: op $op in the wire of [$net getName] is not handled"
            }
        }
    }
    if {[llength $patches]} {
        error "eco_route::decode: [$net getName] has fewer patches than opcodes"
    }
    return [list $ops $on_line $box]
}

# A box {x0 y0 x1 y1} grown to hold a point
proc eco_route::grow {box x y} {
    if {![llength $box]} {
        return [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Writes the net's wire again from decoded ops, every path with the type
proc eco_route::encode {net ops type} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach entry $ops {
        set args [lrange $entry 1 end]
        switch -- [lindex $entry 0] {
            path - junction {
                # A path begins on a layer, a junction at an earlier point
                lassign $args start rule
                if {$rule eq ""} {
                    $encoder newPath $start $type
                } else {
                    $encoder newPath $start $type $rule
                }
            }
            point   { $encoder addPoint {*}$args }
            via     { $encoder addVia {*}$args }
            techvia { $encoder addTechVia {*}$args }
            rect    { $encoder addRect {*}$args }
            iterm   { $encoder addITerm {*}$args }
            bterm   { $encoder addBTerm {*}$args }
        }
    }
    $encoder end
}

# Gcell lines of the block as dicts, for eco_route::decode
proc eco_route::grid_lines {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "eco_route: the block has no gcell grid"
    }
    set lines {}
    foreach axis {X Y} {
        set values [$grid getGrid$axis]
        if {![llength $values]} {
            error "eco_route: the gcell grid has no $axis lines"
        }
        set dict [dict create]
        foreach value $values {
            dict set dict $value 1
        }
        lappend lines $dict
    }
    return $lines
}

# Takes up a net's wire and records why; returns 1 if it had one
proc eco_route::take_up {net reason} {
    variable taken
    set name [$net getName]
    if {![dict exists $taken $name]} {
        dict set taken $name $reason
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# ----------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------

# Entries of a marker or congestion report; a missing report counts none
proc eco_route::marker_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    return $count
}

# Markers of a report as a list of {type layer nets}. A report without a
# marker is empty; a marker without its sources stops the reader.
proc eco_route::markers {report} {
    set markers {}
    set file [open $report]
    set type ""
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> next]} {
            if {$type ne ""} {
                error "eco_route::markers: marker '$type' in $report has no sources"
            }
            set type $next
            set nets {}
        } elseif {[string match "srcs:*" $line]} {
            foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[string match net:* $word]} {
                    lappend nets [string range $word 4 end]
                }
            }
        } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
                       $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} {
                error "eco_route::markers: a box without a marker in $report"
            }
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            lappend markers [list $type $layer $nets $box]
            set type ""
        } elseif {$line ne ""} {
            error "eco_route::markers: cannot read '$line' in $report"
        }
    }
    close $file
    if {$type ne ""} {
        error "eco_route::markers: the last marker in $report has no box"
    }
    return $markers
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# One detailed route. It can stop with DRT-1231 (a pin without access
# point) on a net whose stored wire the read-back gives an end that no
# access point of this session matches; that net is taken up and the route
# is started again. A clock net is not taken up: the stage stops instead.
proc eco_route::detailed {drc_report} {
    set block [ord::get_db_block]
    # The router's thread count is pinned as in the route stage
    if {[info exists ::env(ROUTE_THREADS)]} {
        set_thread_count $::env(ROUTE_THREADS)
    } else {
        set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
    }
    set log [file rootname $drc_report].log
    for {set attempt 1} {1} {incr attempt} {
        file delete $drc_report
        set command [list detailed_route -output_drc $drc_report -verbose 1 \
                         -droute_end_iter $eco_route::end_iteration]
        if {![catch {tee -file $log $command} message]} {
            break
        }
        set pins {}
        set file [open $log]
        foreach line [split [read $file] \n] {
            if {[regexp {DRT-1231\]\s+Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $file
        if {![llength $pins] || $attempt >= $eco_route::attempts} {
            error "detailed route failed on attempt $attempt: $message"
        }
        set wires 0
        foreach pin [lsort -unique $pins] {
            set term [$block findITerm $pin]
            if {$term eq "NULL"} {
                set term [$block findBTerm [regsub {^PIN/} $pin {}]]
            }
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                error "DRT-1231 names $pin, which is not a connected pin"
            }
            set net [$term getNet]
            if {[$net getSigType] eq "CLOCK"} {
                error "DRT-1231 on $pin of clock net [$net getName], which the ECO may not take up"
            }
            incr wires [eco_route::take_up $net "DRT-1231 on $pin"]
            puts "ECO route: DRT-1231 on $pin of [$net getName], taken up"
        }
        # A pin of a net that is already taken up would stop the next
        # attempt in the same place
        if {!$wires} {
            error "DRT-1231 on nets without wires, so a new attempt cannot pass: $message"
        }
    }
    if {![file exists $drc_report]} {
        error "the detailed route wrote no marker report $drc_report"
    }
    return [eco_route::markers $drc_report]
}

# Moves the named cells two rows and legalizes them with every other cell
# locked; their nets are taken up
proc eco_route::move_cells {names} {
    set block  [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core   [$block getCoreArea]
    global_route -start_incremental
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set step [expr {2 * $height}]
        if {$y + $step + [[$inst getMaster] getHeight] > [$core yMax]} {
            set step [expr {-$step}]
        }
        $inst setLocation $x [expr {$y + $step}]
        puts "ECO route: $name moved by [expr {$step / double([$block getDbUnitsPerMicron])}] um"
    }
    eco_legalize $names
    global_route -end_incremental -allow_congestion
    foreach name $names {
        foreach net [eco_route::signal_nets [$block findInst $name]] {
            eco_route::take_up $net "net of moved cell $name"
        }
    }
}

# ----------------------------------------------------------------------
# Start of an ECO
# ----------------------------------------------------------------------

# Fill is taken out so that new and resized cells find room, and the
# caller places it again. The snapshot marks which cells the ECO adds,
# resizes or moves, and the wires are kept opcode by opcode, so that the
# route can show which of them it changed.
proc eco_begin {} {
    set block   [ord::get_db_block]
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fillers
        }
    }
    if {$fillers} {
        remove_fillers
    }
    puts "ECO: $fillers fill cells removed"

    # The routed wires take their own tracks in the incremental router, so
    # the route stage's layer adjustments are not set again here
    set_routing_layers -signal M2-M7 -clock M5-M7

    set eco_route::placement [eco_route::snapshot]
    set eco_route::wires [dict create]
    foreach net [$block getNets] {
        if {![eco_route::routable $net] || [$net getWire] eq "NULL"} continue
        dict set eco_route::wires [$net getName] [eco_route::raw [$net getWire]]
    }
    puts "ECO: wires of [dict size $eco_route::wires] nets kept for comparison"
    global_route -start_incremental
}

# ----------------------------------------------------------------------
# Legalization of the changed cells only
# ----------------------------------------------------------------------

proc eco_legalize {changed_instances} {
    set block   [ord::get_db_block]
    set changed [dict create]
    foreach name $changed_instances {
        dict set changed $name 1
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# Untouched nets whose wire differs from the one kept at eco_begin. Nets
# taken up, and nets that are gone, are left out.
proc eco_route::rewired {} {
    set block   [ord::get_db_block]
    set changed {}
    dict for {name words} $eco_route::wires {
        if {[dict exists $eco_route::taken $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [eco_route::raw $wire] ne $words} {
            lappend changed $name
        }
    }
    return $changed
}

# Routes the touched nets and every net on a new, resized or moved cell,
# with every other wire FIXED, and returns the router's marker count (0:
# the call stops with an error otherwise). The summary goes to
# <report stem>_route.txt.
proc eco_reroute {touched_nets drc_report} {
    set block   [ord::get_db_block]
    set stem    [file rootname $drc_report]
    set started [clock seconds]
    set eco_route::taken [dict create]

    set nets [dict create]
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "touched net $name is not in the design"
        }
        dict set nets $name $net
    }
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $eco_route::placement $name]
            && [dict get $eco_route::placement $name] eq $now} continue
        lappend changed_cells $name
        foreach net [eco_route::signal_nets $inst] {
            dict set nets [$net getName] $net
        }
    }

    # Congestion is allowed because otherwise the incremental router rips
    # up every routed net that crosses a congested gcell. The router writes
    # the congestion report only when it ends with overflow.
    set congestion ${stem}_congestion.rpt
    file delete $congestion
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion
    set overflow [expr {[file exists $congestion] ? [eco_route::marker_count $congestion] : 0}]

    # The touched nets are taken up. The global router has already taken
    # up the wires of the nets it routed again; any other net without wires
    # is taken up as well, since the detailed router routes it.
    dict for {name net} $nets {
        eco_route::take_up $net touched
    }
    foreach net [$block getNets] {
        if {![eco_route::routable $net] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        eco_route::take_up $net "no wire after global route"
    }

    # Every other wire: taken up when an end with zero extension lies on a
    # gcell line, FIXED otherwise
    lassign [eco_route::grid_lines] grid_x grid_y
    set fixed       {}
    set boxes       [dict create]
    set clock_lines 0
    foreach net [$block getNets] {
        if {![eco_route::routable $net] || [$net getWire] eq "NULL"} continue
        if {[dict exists $eco_route::taken [$net getName]]} continue
        lassign [eco_route::decode $net $grid_x $grid_y] ops on_line box
        if {$on_line && [$net getSigType] ne "CLOCK"} {
            eco_route::take_up $net "zero-extension end on a gcell line"
            continue
        }
        incr clock_lines $on_line
        eco_route::encode $net $ops FIXED
        lappend fixed $net
        if {[$net getSigType] ne "CLOCK" && [llength $box]} {
            dict set boxes [$net getName] $box
        }
    }
    set counts [dict create]
    dict for {name reason} $eco_route::taken {
        dict incr counts $reason
    }
    puts "ECO route: [dict size $eco_route::taken] nets taken up ([join [lmap {r n} $counts {string cat "$r $n"}] {, }]),\
          [llength $fixed] wires FIXED, $clock_lines clock nets with zero-extension ends on gcell lines kept"
    puts "ECO route round 1 nets: [join [dict keys $eco_route::taken] { }]"

    set unguided {}
    dict for {name reason} $eco_route::taken {
        set net [$block findNet $name]
        if {![llength [$net getGuides]]
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] nets to route have no route guides: [lrange $unguided 0 9]"
    }

    # Rounds: each route's markers name the nets of the next
    set route_seconds 0
    set moved       {}
    set round_log   {}
    set changed     [dict create]
    foreach name $changed_cells {
        dict set changed $name 1
    }
    for {set round 1} {1} {incr round} {
        set begun   [clock seconds]
        set markers [eco_route::detailed $drc_report]
        set seconds [expr {[clock seconds] - $begun}]
        incr route_seconds $seconds
        lappend round_log [format "  round %d: %d markers after %d min %02d s" \
                               $round [llength $markers] [expr {$seconds / 60}] [expr {$seconds % 60}]]
        puts "ECO route round $round: [llength $markers] markers"
        if {![llength $markers] || $round >= $eco_route::rounds} break

        # The next round's nets: every signal net that a marker names, and
        # every untouched signal net with wire within eco_route::reach of
        # the marker. Routing the named nets again alone, even with the
        # ECO's cells on them moved two rows, brought the same 12 markers
        # back at the same boxes (run 23), while the router had cleared them
        # where it could rip up the neighbours (run 22). Against a clock
        # net, which is never taken up, the changed cells on the other net
        # move as well.
        file copy -force $drc_report ${stem}_round$round.rpt
        set reach [expr {round($eco_route::reach * [$block getDbUnitsPerMicron])}]
        set next {}
        set to_move {}
        foreach marker $markers {
            lassign $marker type layer names box
            puts "ECO route round $round marker: $type on $layer, [join $names {, }]"
            set others {}
            set clock_net ""
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "a marker ($type on $layer) names $name, which is not a net"
                }
                if {[$net getSigType] eq "CLOCK"} {
                    set clock_net $name
                } else {
                    lappend others $net
                }
            }
            if {![llength $others]} {
                error "a marker ($type on $layer) names no net that the ECO may take up: $names"
            }
            foreach net $others {
                lappend next $net
                if {$clock_net eq ""} continue
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[dict exists $changed [$inst getName]]} {
                        lappend to_move [$inst getName]
                    }
                }
            }
            lassign $box x0 y0 x1 y1
            dict for {name net_box} $boxes {
                if {[dict exists $eco_route::taken $name]} continue
                lassign $net_box u0 v0 u1 v1
                if {$u1 < $x0 - $reach || $u0 > $x1 + $reach || $v1 < $y0 - $reach || $v0 > $y1 + $reach} continue
                lappend next [$block findNet $name]
            }
        }
        set to_move [lsort -unique $to_move]
        if {[llength $to_move]} {
            eco_route::move_cells $to_move
            lappend moved {*}$to_move
        }
        set names {}
        foreach net $next {
            eco_route::take_up $net "named by or near a marker"
            lappend names [$net getName]
        }
        puts "ECO route round [expr {$round + 1}] nets: [join [lsort -unique $names] { }]"
    }

    # The FIXED wires are ROUTED again; a net whose wire the router took up
    # has none
    foreach net $fixed {
        if {[$net getWire] ne "NULL"} {
            eco_route::encode $net [lindex [eco_route::decode $net {} {}] 0] ROUTED
        }
    }
    set rewired [eco_route::rewired]
    set markers [llength $markers]
    set counts [dict create]
    dict for {name reason} $eco_route::taken {
        dict incr counts $reason
    }

    set peak [exec grep VmHWM /proc/[pid]/status]
    set total [expr {[clock seconds] - $started}]
    set file [open ${stem}_route.txt w]
    puts $file [format "%-44s %10d" "nets taken up" [dict size $eco_route::taken]]
    dict for {reason count} $counts {
        puts $file [format "  %-42s %10d" $reason $count]
    }
    puts $file [format "%-44s %10d" "wires FIXED for the route" [llength $fixed]]
    puts $file [format "%-44s %10d" "cells moved off a marker" [llength $moved]]
    puts $file [format "%-44s %10d" "untouched nets rewired" [llength $rewired]]
    puts $file [format "%-44s %10d" "router markers" $markers]
    puts $file [format "%-44s %10d" "global-route overflow (congested gcells)" $overflow]
    puts $file [format "%-44s %7d min" "detailed route time" [expr {$route_seconds / 60}]]
    puts $file [format "%-44s %7d min" "time of the whole call" [expr {$total / 60}]]
    puts $file [format "%-44s %10s" "peak memory of the session" [lrange $peak 1 2]]
    puts $file [join $round_log \n]
    if {[llength $rewired]} {
        puts $file "untouched nets rewired: [join [lrange $rewired 0 49] { }]"
    }
    close $file
    puts [exec cat ${stem}_route.txt]

    if {$markers || [llength $rewired]} {
        write_db ${stem}_failed.odb
        error "the ECO route ended with $markers router markers and [llength $rewired]\
               untouched nets rewired, see ${stem}_route.txt, $drc_report and ${stem}_failed.odb"
    }
    return $markers
}
