# ----------------------------------------------------------------------
# eco_route_worker.tcl   One detailed route of an ECO, in a session of its own
# ----------------------------------------------------------------------
#
# Started by eco_route::detailed (flow/eco_route.tcl) on a copy of the ECO
# session's database. Every signal net that has a wire is held as a
# special net, the stored access points are cleared, and the nets without
# wire are routed. Their wires go to ECO_ROUTE_WIRES by name, after a line
# with the number of nets held; the markers go to ECO_ROUTE_DRC.

source flow/eco_route.tcl

read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

# The router's thread count is pinned as in the route stage
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS)
                        : [info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set route {}
foreach net [$block getNets] {
    if {![eco_route::routable $net]} continue
    if {[$net getWire] ne "NULL"} {
        eco_route::hold $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend route $net
    }
}
eco_route::clear_access_points
puts "ECO route worker: [llength $route] nets to route, [dict size $eco_route::held] held as special"

detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER)

dict for {name entry} $eco_route::held {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        error "held net $name has a wire after the route"
    }
}
set file [open $::env(ECO_ROUTE_WIRES).new w]
puts $file [list held [dict size $eco_route::held]]
set routed 0
foreach net $route {
    if {[$net getWire] eq "NULL"} continue
    puts $file [list net [$net getName] [eco_route::decode $net]]
    incr routed
}
close $file
file rename -force $::env(ECO_ROUTE_WIRES).new $::env(ECO_ROUTE_WIRES)
puts "ECO route worker: wires of $routed nets written to $::env(ECO_ROUTE_WIRES)"
