# ----------------------------------------------------------------------
# test_eco_route.tcl   The ECO route's own checks on the routed database
# ----------------------------------------------------------------------
#
# make test-eco-route (needs build/talus/8_route.odb). Without routing:
# 1. every routed signal net held as a special net (special wires, no
#    wire, no guides) and released again must come back with the stored
#    wire opcode by opcode (eco_route::rewired finds none) and the same
#    guides;
# 2. every routed wire written out by name (eco_route::decode) and written
#    back (eco_route::encode), as the route worker's wires come back, must
#    equal the stored wire; one wire written again with one point moved
#    must be found by eco_route::rewired (the bad input on which the check
#    fails), and a wires file that gives a wire to a net the route did not
#    take up, or has a line it cannot read, must be refused;
# 3. a held net that gets a wire of its own during the hold must stop
#    eco_route::release_all;
# 4. the marker reader must take a well-formed report and refuse one with
#    an unreadable line.
# Exits with an error at the first check that does not hold.

source flow/common.tcl
source flow/eco_route.tcl

read_db $build_dir/8_route.odb
set block [ord::get_db_block]

set eco_route::wires [dict create]
set guides [dict create]
foreach net [$block getNets] {
    if {![eco_route::routable $net] || [$net getWire] eq "NULL"} continue
    dict set eco_route::wires [$net getName] [eco_route::raw [$net getWire]]
    dict set guides [$net getName] [eco_route::guides $net]
}
set eco_route::taken [dict create]

# 1. Hold and release
set started [clock seconds]
set nets {}
foreach net [$block getNets] {
    if {![eco_route::routable $net] || [$net getWire] eq "NULL"} continue
    eco_route::hold $net
    lappend nets $net
}
set bad {}
foreach net $nets {
    if {![$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]
        || ![llength [$net getSWires]]} {
        lappend bad [$net getName]
    }
}
if {[llength $bad]} {
    error "test 1 failed: [llength $bad] held nets are not special, keep a wire or guides, or have no special wire: [lrange $bad 0 9]"
}
eco_route::release_all
set rewired [eco_route::rewired]
set regained {}
foreach net $nets {
    if {[$net isSpecial] || [llength [$net getSWires]]
        || [eco_route::guides $net] ne [dict get $guides [$net getName]]} {
        lappend regained [$net getName]
    }
}
puts "test: [llength $nets] nets held and released in [expr {[clock seconds] - $started}] s,\
      [llength $rewired] wires and [llength $regained] nets otherwise differ"
if {[llength $rewired] || [llength $regained]} {
    error "test 1 failed: the hold changed [llength $rewired] wires ([lrange $rewired 0 9]) and [llength $regained] nets otherwise ([lrange $regained 0 9])"
}

# 2. Wires by name
# (a wire with a non-default rule, on the clock trunks, is refused by
# decode, since an ECO never takes up a clock net)
set started [clock seconds]
set by_name 0
set refused 0
foreach net $nets {
    if {[catch {eco_route::decode $net} ops]} {
        if {[$net getNonDefaultRule] eq "NULL"} {
            error "test 2 failed: decode refused [$net getName]: $ops"
        }
        incr refused
        continue
    }
    eco_route::encode $net $ops
    incr by_name
}
set rewired [eco_route::rewired]
puts "test: $by_name wires written out by name and back in [expr {[clock seconds] - $started}] s,\
      [llength $rewired] differ; $refused with a non-default rule refused"
if {[llength $rewired]} {
    error "test 2 failed: writing wires by name changed [llength $rewired] wires: [lrange $rewired 0 9]"
}
# One point moved by one track pitch's worth (36 database units)
set victim [lindex $nets 1000]
if {[$victim getNonDefaultRule] ne "NULL"} {
    error "test 2: [$victim getName] has a non-default rule"
}
set ops [eco_route::decode $victim]
set index [lsearch -index 0 $ops point]
lassign [lindex $ops $index] kind x y
lset ops $index [list point [expr {$x + 36}] $y]
eco_route::encode $victim $ops
set rewired [eco_route::rewired]
if {$rewired ne [list [$victim getName]]} {
    error "test 2 failed: a moved point on [$victim getName] gave rewired nets '$rewired'"
}
puts "test: the moved point on [$victim getName] is found"
set layer [[ord::get_db_tech] findLayer M2]
set wires_file [file join [file dirname $build_dir] test_wires.tcl]
set file [open $wires_file w]
puts $file [list held 1]
puts $file [list net [$victim getName] $ops]
close $file
if {![catch {eco_route::import $wires_file} message]} {
    error "test 2 failed: import gave a wire to a net that was not taken up"
}
puts "test: import refuses a net that was not taken up ($message)"
dict set eco_route::taken [$victim getName] test
set file [open $wires_file a]
puts $file "net only-two"
close $file
if {![catch {eco_route::import $wires_file} message]} {
    error "test 2 failed: import took a line that it cannot read"
}
puts "test: import refuses a line that it cannot read ($message)"
file delete $wires_file

# 3. A held net with a wire of its own
set other [lindex $nets 2000]
eco_route::hold $other
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $other]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 360}] $y
$encoder end
if {![catch {eco_route::release_all} message]} {
    error "test 3 failed: release_all took a held net with a wire of its own"
}
puts "test: release_all stops on a held net with a wire of its own ($message)"

# 4. Marker reader
set good [file join [file dirname $build_dir] test_markers.rpt]
set file [open $good w]
puts $file "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer M2"
close $file
set read [eco_route::markers $good]
if {$read ne [list [list Short M2 {a b} {1000 2000 3000 4000}]]} {
    error "test 4 failed: the marker reader read '$read'"
}
set file [open $good a]
puts $file "something else"
close $file
if {![catch {eco_route::markers $good} message]} {
    error "test 4 failed: the marker reader took an unreadable line"
}
file delete $good
puts "test: the marker reader refuses an unreadable line ($message)"
puts "test-eco-route: all four checks hold"
