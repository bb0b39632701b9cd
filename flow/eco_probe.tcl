# ----------------------------------------------------------------------
# eco_probe.tcl   Route of the touched nets alone, with DRT-1231 probes
# ----------------------------------------------------------------------

# In a routed block the detailed router can stop with DRT-1231 (a pin
# without access point) on a net that the ECO did not touch. The in-session
# retry of eco_route::detailed takes that net's wires up and routes again in
# the same session, but such a retry starts from the failed router's state:
# on run 15 the markers after the first pass rose with each retry (3,029,
# 5,127, 7,241, 9,343). Here the nets that stop the router are found first
# by tries in OpenROAD sessions of their own, each from a copy of the
# database as it stands, so that each try starts clean. At a pinned thread
# count the route in this session then runs as the passing try did.
#
# Sourced after flow/eco_route.tcl, it wraps eco_route::detailed, so that
# eco_reroute probes before it routes. Only stages that route the touched
# nets alone source it. The wrapper keeps flow/eco_route.tcl, and with it
# the inputs of the ECO stage, unchanged.

namespace eval eco_probe {
    variable tries 8
}

# The router's thread count, pinned as in the route stage
proc eco_probe::threads {} {
    if {[info exists ::env(ROUTE_THREADS)]} {
        return $::env(ROUTE_THREADS)
    }
    return [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
}

# Pins that a router log names in DRT-1231
proc eco_probe::access_failures {log} {
    set pins {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {DRT-1231\]\s+Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}

# Nets of the named instance pins or ports
proc eco_probe::pin_nets {pins} {
    set block [ord::get_db_block]
    set nets  {}
    foreach pin $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL"} {
            set term [$block findBTerm [regsub {^PIN/} $pin {}]]
        }
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "DRT-1231 names $pin, which is not a connected pin"
        }
        lappend nets [[$term getNet] getName]
    }
    return [lsort -unique $nets]
}

# Takes up the wires of the named nets and returns how many had wires
proc eco_probe::take_up {names} {
    set block [ord::get_db_block]
    set taken 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in the design"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    return $taken
}

# Tries the route in sessions of their own until one passes, each with the
# wires of the nets that earlier tries stopped on taken up too. Returns the
# names of those nets.
proc eco_probe::probe {drc_report} {
    set stem   [file rootname $drc_report]
    set start  ${stem}_probe.odb
    set script ${stem}_probe.tcl
    write_db $start
    set taken {}
    for {set try 1} {$try <= $eco_probe::tries} {incr try} {
        set log ${stem}_probe$try.log
        set file [open $script w]
        puts $file [join [list \
            [list read_db $start] \
            [list set taken $taken] \
            {set block [ord::get_db_block]} \
            {foreach name $taken {set wire [[$block findNet $name] getWire]; if {$wire ne "NULL"} {odb::dbWire_destroy $wire}}} \
            [list set_thread_count [eco_probe::threads]] \
            [list detailed_route -output_drc ${stem}_probe.rpt -verbose 1] \
            {puts "ECO probe: routed"}] \n]
        close $file
        set status [catch {exec openroad -exit -no_init -no_splash $script > $log 2>@1}]
        set pins [eco_probe::access_failures $log]
        if {!$status && ![llength $pins]
            && ![catch {exec grep -c "^ECO probe: routed" $log}]} {
            puts "ECO: probe $try routed with [llength $taken] untouched nets taken up\
                  ([eco_route::marker_count ${stem}_probe.rpt] markers)"
            file delete $start $script
            return $taken
        }
        if {![llength $pins]} {
            error "ECO route probe $try failed without DRT-1231, see $log"
        }
        set new {}
        foreach name [eco_probe::pin_nets $pins] {
            if {$name ni $taken} {
                lappend new $name
            }
        }
        if {![llength $new]} {
            error "ECO route probe $try stopped with DRT-1231 on nets already taken up\
                   ([join $pins {, }]), see $log"
        }
        puts "ECO: probe $try stopped with DRT-1231 on [join $pins {, }];\
              nets [join $new {, }] taken up too"
        lappend taken {*}$new
    }
    error "ECO route probes: no pass in $eco_probe::tries tries, see ${stem}_probe*.log"
}

# The wrapper: probe, take up the nets found, then route in this session
rename eco_route::detailed eco_probe::detailed_in_session
proc eco_route::detailed {drc_report} {
    set extra [eco_probe::probe $drc_report]
    puts "ECO: wires of [eco_probe::take_up $extra] more nets taken up: [join $extra {, }]"
    return [eco_probe::detailed_in_session $drc_report]
}
