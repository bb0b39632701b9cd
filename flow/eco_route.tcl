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
# - Each route runs in an OpenROAD session of its own
#   (flow/eco_route_worker.tcl) on a copy of the database, since a second
#   detailed_route in one session keeps the first one's state. There every
#   other signal net is held as a special net: its wire is detached from it
#   and its shapes are written as special wires, which the router takes as
#   fixed shapes of that net. It neither rips them up nor routes the net,
#   and pin access is computed only for the pins of the nets that it
#   routes. The held nets' route guides are taken off, since the router
#   reads the guides of every net, and the stored access points are
#   cleared. The routed nets' wires come back to this session by name.
#   (With the wires held as FIXED regular wires instead, run 23, the
#   router still visited every net in its first two passes, 20 minutes
#   each, and ended with 12 markers that it could not clear.)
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
    # Nets held as special for the route: name -> {wire guides}
    variable held       {}
    # Peak memory of the route workers in MB, and nets that the last held
    variable worker_peak 0
    variable worker_held 0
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

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# Route guides of a net as {layer via_layer x0 y0 x1 y1 congested
# on_pin jumper}, all that eco_route::release_all needs to put a held net's
# guides back as they were (make test-eco-route compares them). The route
# worker never puts them back: its database is thrown away.
proc eco_route::guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
                            [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}

# Holds a routed signal net as a special net: its wire's shapes become
# special wires, the wire itself is detached and kept, and its guides are
# kept and taken off. Returns the bounding box of the wire's shapes.
proc eco_route::hold {net} {
    variable held
    set wire   [$net getWire]
    set swire  [odb::dbSWire_create $net ROUTED]
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set item   [odb::dbWirePathShape]
    set box    {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            set box [eco_route::grow $box [$shape xMin] [$shape yMin]]
            set box [eco_route::grow $box [$shape xMax] [$shape yMax]]
        }
    }
    dict set held [$net getName] [list $wire [eco_route::guides $net]]
    $net clearGuides
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    return $box
}

# Takes every stored access point out of the database: those of the
# masters' pins, the pins' preferred ones and those of the ports. The
# router then computes them again for the pins of the nets that it routes
# and stores them. With the stored ones left in, the ECO session's router
# crashed when it stored its own (run 24, a segfault in
# dbITerm::setAccessPoint after a clean route), and with every pin's
# access points computed ahead and read from the database
# (detailed_route -no_pin_access) it visited every net again, as slow as
# the route with FIXED wires.
proc eco_route::clear_access_points {} {
    set block [ord::get_db_block]
    set sets  [dict create]
    foreach inst [$block getInsts] {
        dict set sets [[$inst getMaster] getName] [$inst getPinAccessIdx] 1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    set cleared 0
    dict for {name indices} $sets {
        set master [[ord::get_db] findMaster $name]
        foreach index [dict keys $indices] {
            if {$index >= 0} {
                $master clearPinAccess $index
                incr cleared
            }
        }
    }
    set ports 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr ports
    }
    puts "ECO route: access points cleared ($cleared pin-access sets of masters, $ports others)"
}

# Ends the hold of every held net: special wires off, the kept wire and
# guides back. A held net that the router gave a wire of its own stops it.
proc eco_route::release_all {} {
    variable held
    set block [ord::get_db_block]
    dict for {name entry} $held {
        lassign $entry wire guides
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        if {[$net getWire] ne "NULL"} {
            error "eco_route: held net $name has a wire of its own after the route"
        }
        $wire attach $net
        # A guide is put at the head of the net's list, so the kept list is
        # written back to front to keep its order
        foreach guide [lreverse $guides] {
            lassign $guide layer via_layer x0 y0 x1 y1 congested on_pin jumper
            set rect [odb::Rect]
            $rect init $x0 $y0 $x1 $y1
            set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
            $new setIsConnectedToTerm $on_pin
            $new setIsJumper $jumper
        }
    }
    set held [dict create]
}

# A box {x0 y0 x1 y1} grown to hold a point
proc eco_route::grow {box x y} {
    if {![llength $box]} {
        return [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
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

# One detailed route, in an OpenROAD process of its own
# (flow/eco_route_worker.tcl) on a copy of the database: a second
# detailed_route in one session keeps the router's state of the first, and
# refused every net that had been held in the first route as not connected
# to the design (DRT-0218, run 24), while a new session read the same nets
# without complaint. The worker holds every routed net, routes the nets
# without wire and writes their wires out by name, and they are written
# into this session's database here.
#
# It can stop with DRT-1231 (a pin without access point); the net is then
# taken up and the route started again. A clock net is not taken up: the
# stage stops instead. Returns the router's markers.
proc eco_route::detailed {drc_report} {
    variable worker_peak
    variable worker_held
    set block [ord::get_db_block]
    set stem  [file rootname $drc_report]
    set log   $stem.log
    set wires ${stem}_wires.tcl
    set ::env(ECO_ROUTE_IN)       ${stem}_in.odb
    set ::env(ECO_ROUTE_DRC)      $drc_report
    set ::env(ECO_ROUTE_WIRES)    $wires
    set ::env(ECO_ROUTE_END_ITER) $eco_route::end_iteration
    for {set attempt 1} {1} {incr attempt} {
        file delete $drc_report $wires
        write_db ${stem}_in.odb
        set failed [catch {exec openroad -exit -no_init -no_splash flow/eco_route_worker.tcl >& $log} message]
        set file [open $log]
        set text [read $file]
        close $file
        foreach {- peak} [regexp -all -inline {peak = ([\d.]+) \(MB\)} $text] {
            set worker_peak [expr {max($worker_peak, $peak)}]
        }
        if {!$failed} break
        set pins {}
        foreach {- pin} [regexp -all -inline {DRT-1231\]\s+Pin (\S+) does not have access point} $text] {
            lappend pins $pin
        }
        if {![llength $pins] || $attempt >= $eco_route::attempts} {
            error "detailed route failed on attempt $attempt, see $log: [lindex [split [string trim $message] \n] end]"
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
            set net [$term getNet]
            if {[$net getSigType] eq "CLOCK"} {
                error "DRT-1231 on $pin of clock net [$net getName], which the ECO may not take up"
            }
            incr taken [eco_route::take_up $net "DRT-1231 on $pin"]
            puts "ECO route: DRT-1231 on $pin of [$net getName], taken up"
        }
        # A pin of a net that is already taken up would stop the next
        # attempt in the same place
        if {!$taken} {
            error "DRT-1231 on nets without wires, so a new attempt cannot pass, see $log"
        }
    }
    file delete ${stem}_in.odb
    if {![file exists $drc_report]} {
        error "the detailed route wrote no marker report $drc_report"
    }
    set worker_held [eco_route::import $wires]
    return [eco_route::markers $drc_report]
}

# ----------------------------------------------------------------------
# Wires by name, between the worker and the ECO session
# ----------------------------------------------------------------------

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

# A routed wire as a list of ops that name layers, vias and pins, so that
# eco_route::encode can write it into another database
proc eco_route::decode {net} {
    set wire    [$net getWire]
    set patches [eco_route::patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 1 {
                # PATH or JUNCTION; a net with a non-default rule is not
                # routed by an ECO (clock nets are never taken up)
                if {[$decoder peek] == 11} {
                    error "eco_route::decode: [$net getName] has a wire with a non-default rule"
                }
                if {$op == 0} {
                    lappend ops [list path [[$decoder getLayer] getName]]
                } else {
                    lappend ops [list junction [$decoder getJunctionValue]]
                }
            }
            4  { lappend ops [list point {*}[$decoder getPoint]] }
            5  { lappend ops [list point {*}[$decoder getPoint_ext]] }
            6  { lappend ops [list via [[$decoder getVia] getName]] }
            7  { lappend ops [list techvia [[$decoder getTechVia] getName]] }
            8  {
                if {[llength $patches] < 4} {
                    error "eco_route::decode: [$net getName] has more patches than opcodes"
                }
                lappend ops [list rect {*}[lrange $patches 0 3]]
                set patches [lrange $patches 4 end]
            }
            9  {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
            12 { break }
            default {
                error "eco_route::decode: op $op in the wire of [$net getName] is not handled"
            }
        }
    }
    if {[llength $patches]} {
        error "eco_route::decode: [$net getName] has fewer patches than opcodes"
    }
    return $ops
}

# Writes a net's wire from ops of eco_route::decode, every path ROUTED
proc eco_route::encode {net ops} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach entry $ops {
        set args [lrange $entry 1 end]
        switch -- [lindex $entry 0] {
            path {
                set layer [$tech findLayer [lindex $args 0]]
                if {$layer eq "NULL"} {
                    error "eco_route::encode: no layer [lindex $args 0] for [$net getName]"
                }
                $encoder newPath $layer ROUTED
            }
            junction { $encoder newPath [lindex $args 0] ROUTED }
            point    { $encoder addPoint {*}$args }
            via {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    error "eco_route::encode: no block via [lindex $args 0] for [$net getName]"
                }
                $encoder addVia $via
            }
            techvia {
                set via [$tech findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    error "eco_route::encode: no via [lindex $args 0] for [$net getName]"
                }
                $encoder addTechVia $via
            }
            rect     { $encoder addRect {*}$args }
            iterm {
                lassign $args inst_name mterm_name
                set inst [$block findInst $inst_name]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm_name]}]
                if {$iterm eq "NULL"} {
                    error "eco_route::encode: no pin $inst_name/$mterm_name for [$net getName]"
                }
                $encoder addITerm $iterm
            }
            bterm {
                set bterm [$block findBTerm [lindex $args 0]]
                if {$bterm eq "NULL"} {
                    error "eco_route::encode: no port [lindex $args 0] for [$net getName]"
                }
                $encoder addBTerm $bterm
            }
            default {
                error "eco_route::encode: op [lindex $entry 0] is not handled"
            }
        }
    }
    $encoder end
}

# Reads the worker's wires file: the number of nets that it held, then a
# net and its ops a line. Returns the number held.
proc eco_route::import {path} {
    set block [ord::get_db_block]
    set file  [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set first [lindex $lines 0]
    if {[lindex $first 0] ne "held" || ![string is integer -strict [lindex $first 1]]} {
        error "eco_route::import: $path does not begin with the count of held nets"
    }
    set count 0
    foreach line [lrange $lines 1 end] {
        if {[llength $line] != 3 || [lindex $line 0] ne "net"} {
            error "eco_route::import: cannot read a line of $path"
        }
        lassign $line - name ops
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route::import: $path names $name, which is not a net"
        }
        if {![dict exists $eco_route::taken $name]} {
            error "eco_route::import: $path gives a wire to $name, which this route did not take up"
        }
        eco_route::encode $net $ops
        incr count
    }
    puts "ECO route: wires of $count nets written from $path"
    return [lindex $first 1]
}

# Bounding box of each routed signal net's wire that is not a clock net and
# not taken up, by name, for the nets near a marker
proc eco_route::wire_boxes {} {
    set boxes [dict create]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {![eco_route::routable $net] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [dict exists $eco_route::taken [$net getName]]} continue
        set box {}
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                set box [eco_route::grow $box [$shape xMin] [$shape yMin]]
                set box [eco_route::grow $box [$shape xMax] [$shape yMax]]
            }
        }
        if {[llength $box]} {
            dict set boxes [$net getName] $box
        }
    }
    return $boxes
}

# Prepares the next round: moves the named cells two rows and legalizes
# them with every other cell locked, takes up the given nets, which keep
# the guides that they had, and takes up every routable net without a
# wire: the nets of the moved cells, and any net that the global router
# routed again on its own.
proc eco_route::next_round {names nets reason} {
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
    if {[llength $names]} {
        eco_legalize $names
    }
    global_route -end_incremental -allow_congestion
    foreach net $nets {
        eco_route::take_up $net $reason
    }
    foreach name $names {
        foreach net [eco_route::signal_nets [$block findInst $name]] {
            eco_route::take_up $net "net of moved cell $name"
        }
    }
    foreach net [$block getNets] {
        if {![eco_route::routable $net] || [$net getWire] ne "NULL"} continue
        if {[dict exists $eco_route::taken [$net getName]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        eco_route::take_up $net "no wire after global route"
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
# with every other signal net held as a special net, and returns the router's marker count (0:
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

    set counts [dict create]
    dict for {name reason} $eco_route::taken {
        dict incr counts $reason
    }
    puts "ECO route: [dict size $eco_route::taken] nets taken up ([join [lmap {r n} $counts {string cat "$r $n"}] {, }])"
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
    set eco_route::worker_peak 0
    set eco_route::worker_held 0
    set held_most 0
    for {set round 1} {1} {incr round} {
        set boxes   [eco_route::wire_boxes]
        set begun   [clock seconds]
        set markers [eco_route::detailed $drc_report]
        set seconds [expr {[clock seconds] - $begun}]
        set held_most [expr {max($held_most, $eco_route::worker_held)}]
        puts "ECO route round $round: $eco_route::worker_held nets held as special"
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
        lappend moved {*}$to_move
        set next [lsort -unique $next]
        set before [dict keys $eco_route::taken]
        eco_route::next_round $to_move $next "named by or near a marker"
        set names [lmap name [dict keys $eco_route::taken] {
            if {$name in $before} continue
            set name
        }]
        puts "ECO route round [expr {$round + 1}] nets: [join [lsort $names] { }]"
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
    puts $file [format "%-44s %10d" "nets held as special for the route" $held_most]
    puts $file [format "%-44s %10d" "cells moved off a marker" [llength $moved]]
    puts $file [format "%-44s %10d" "untouched nets rewired" [llength $rewired]]
    puts $file [format "%-44s %10d" "router markers" $markers]
    puts $file [format "%-44s %10d" "global-route overflow (congested gcells)" $overflow]
    puts $file [format "%-44s %7d min" "detailed route time" [expr {$route_seconds / 60}]]
    puts $file [format "%-44s %7d min" "time of the whole call" [expr {$total / 60}]]
    puts $file [format "%-44s %10s" "peak memory of the session" [lrange $peak 1 2]]
    puts $file [format "%-44s %7.1f GB" "peak memory of the route workers" [expr {$eco_route::worker_peak / 1024.0}]]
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
