# ----------------------------------------------------------------------
# eco_route.tcl   Incremental placement and routing of ECO changes
# ----------------------------------------------------------------------

namespace eval eco_route {
    variable placement    {}
    variable attempts     5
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

# In a routed block the detailed router can stop with DRT-1231 (a pin
# without access point) on a net that the ECO did not touch. The wires of
# that pin's net are then taken up and the route is started again.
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
        set command [list detailed_route -output_drc $drc_report -verbose 1]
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
        set taken 0
        foreach pin [lsort -unique $pins] {
            set term [$block findITerm $pin]
            if {$term eq "NULL"} {
                set term [$block findBTerm [regsub {^PIN/} $pin {}]]
            }
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                error "DRT-1231 names $pin, which is not a connected pin"
            }
            set net  [$term getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken
            }
            puts "ECO: DRT-1231 on $pin of [$net getName]"
        }

        # A pin of a net that is already routed again would stop the next
        # attempt in the same place
        if {!$taken} {
            error "DRT-1231 on nets without wires, so a new attempt cannot pass: $message"
        }
    }

    if {![design_is_routed]} {
        error "the ECO route left unrouted nets"
    }
    return [eco_route::marker_count $drc_report]
}

# ----------------------------------------------------------------------
# Start of an ECO
# ----------------------------------------------------------------------

# Fill is taken out so that new and resized cells find room, and the
# caller places it again. The snapshot marks which cells the ECO adds,
# resizes or moves.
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

# Routes the touched nets and every net on a new, resized or moved cell
# again and returns the router's marker count. With scope "touched" every
# other wire stays as it is. With scope "all" (the default) every signal
# wire is taken up and the detailed router routes the whole block again
# along the guides: the global route of the untouched nets stays, and only
# the touched nets get new guides.
#
# Why "all": on run 15 the touched-only route stopped four times with
# DRT-1231 (a pin without access point) on scan pins of untouched flops,
# in the router's third pass, where it rips up and reroutes every net near
# a marker. The router raises DRT-1231 when none of a pin's access points
# lies inside the worker's box, which happens when an old wire ends on the
# pin at a point that this session's pin access did not give it; this
# session's pin access found 596 unique instances against 597 in the
# detailed route stage, so the points can differ. That reading of the
# cause is not proven. A retry in the same session also started from the
# router's state of the failed attempt, and its markers after the first
# pass rose with each retry (3,029, 5,127, 7,241, 9,343). With every
# signal wire taken up, every net is routed against this session's access
# points, as in the detailed route stage.
proc eco_reroute {touched_nets drc_report {scope all}} {
    if {$scope ni {all touched}} {
        error "eco_reroute: scope is all or touched, not $scope"
    }
    set block [ord::get_db_block]

    set nets [dict create]
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "touched net $name is not in the design"
        }
        dict set nets $name $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $eco_route::placement $name]
            && [dict get $eco_route::placement $name] eq $now} continue
        foreach net [eco_route::signal_nets $inst] {
            dict set nets [$net getName] $net
        }
    }

    # Congestion is allowed because otherwise the incremental router rips
    # up every routed net that crosses a congested gcell, and the detailed
    # router then has to route those again among wires that stay
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file rootname $drc_report]_congestion.rpt

    # The router destroys the wires of the nets it routed again. Any other
    # net without wires is reported, since the detailed router will route it.
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend unrouted [$net getName]
    }
    set others {}
    foreach name $unrouted {
        if {![dict exists $nets $name]} {
            lappend others $name
        }
    }
    puts "ECO: [dict size $nets] touched nets, [llength $unrouted] nets without wires after global route,\
          [llength $others] of them not touched"
    if {[llength $others]} {
        puts "ECO: untouched nets without wires: [lrange $others 0 19]"
    }

    # Nets whose wires are taken up: the touched ones, or every signal net
    set reroute $nets
    if {$scope eq "all"} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set reroute [$net getName] $net
        }
    }
    set unguided {}
    set taken    0
    dict for {name net} $reroute {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
        if {![llength [$net getGuides]]
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] nets to route have no route guides: [lrange $unguided 0 9]"
    }
    puts "ECO: scope $scope, wires of $taken nets taken up for the detailed route"

    return [eco_route::detailed $drc_report]
}
