# ----------------------------------------------------------------------
# test_eco_route.tcl   The ECO route's own checks on the routed database
# ----------------------------------------------------------------------
#
# make test-eco-route (needs build/talus/8_route.odb). Without routing:
# 1. every signal wire written FIXED and ROUTED again must equal the stored
#    wire opcode by opcode (eco_route::rewired finds none);
# 2. one wire written back with one point moved must be found by
#    eco_route::rewired (the bad input on which the check fails);
# 3. the nets with zero-extension ends on gcell lines are counted;
# 4. the marker reader must take a well-formed report and refuse one with
#    an unreadable line.
# Exits with an error at the first check that does not hold.

source flow/common.tcl
source flow/eco_route.tcl

read_db $build_dir/8_route.odb
set block [ord::get_db_block]

set eco_route::wires [dict create]
foreach net [$block getNets] {
    if {![eco_route::routable $net] || [$net getWire] eq "NULL"} continue
    dict set eco_route::wires [$net getName] [eco_route::raw [$net getWire]]
}
set eco_route::taken [dict create]

# 1. Round trip
set started [clock seconds]
lassign [eco_route::grid_lines] grid_x grid_y
set zero_ext {}
set nets {}
foreach net [$block getNets] {
    if {![eco_route::routable $net] || [$net getWire] eq "NULL"} continue
    lassign [eco_route::decode $net $grid_x $grid_y] ops on_line box
    if {$on_line} {
        lappend zero_ext [$net getName]
    }
    eco_route::encode $net $ops FIXED
    lappend nets $net
}
foreach net $nets {
    eco_route::encode $net [lindex [eco_route::decode $net {} {}] 0] ROUTED
}
set rewired [eco_route::rewired]
puts "test: [llength $nets] wires FIXED and ROUTED again in [expr {[clock seconds] - $started}] s,\
      [llength $rewired] differ"
if {[llength $rewired]} {
    error "test 1 failed: the round trip changed [llength $rewired] wires: [lrange $rewired 0 9]"
}

# 2. One point moved by one track pitch's worth (36 database units)
set victim [lindex $nets 1000]
set ops [lindex [eco_route::decode $victim {} {}] 0]
set index [lsearch -index 0 $ops point]
lassign [lindex $ops $index] kind x y
lset ops $index [list point [expr {$x + 36}] $y]
eco_route::encode $victim $ops ROUTED
set rewired [eco_route::rewired]
if {$rewired ne [list [$victim getName]]} {
    error "test 2 failed: a moved point on [$victim getName] gave rewired nets '$rewired'"
}
puts "test: the moved point on [$victim getName] is found"

# 3. Zero-extension ends
puts "test: [llength $zero_ext] nets with zero-extension ends on gcell lines"
if {![llength $zero_ext]} {
    error "test 3 failed: no net with a zero-extension end on a gcell line"
}
if {[info exists ::env(ZERO_EXT_LIST)]} {
    set file [open $::env(ZERO_EXT_LIST) w]
    puts $file [join [lsort $zero_ext] \n]
    close $file
}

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
