# ----------------------------------------------------------------------
# wire_type.tcl   Rewrites a net's stored wire with another wire type
# ----------------------------------------------------------------------
#
# source scripts/route_probe/wire_type.tcl, then
#   route_probe::load_rects FILE           (made by wire_rects.py)
#   route_probe::set_wire_type NET TYPE    (TYPE: ROUTED or FIXED)
# The detailed router neither rips up nor reroutes a net whose wire is
# FIXED. Run 22's second probe (runs/run22.rst, 4) marks every untouched
# signal net FIXED before the ECO's route and ROUTED again after it. The
# wire is decoded and encoded again op by op, so that points, extensions,
# vias, patches, junctions, rules and pin links stay as they were; a
# path kind or op that this script does not know stops it. The wire
# decoder gives a patch's offsets to no script, so they are read from the
# routed DEF of the same wires (wire_rects.py); a net whose patches differ
# in number from that file's stops it.

namespace eval route_probe {
    variable rects [dict create]
}

proc route_probe::load_rects {path} {
    variable rects
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        # Split by blanks, not as a Tcl list, so that escaped names stay
        set words  [regexp -all -inline {\S+} $line]
        set values [lrange $words 1 end]
        if {[llength $values] % 4} {
            error "load_rects: $path gives [lindex $words 0] offsets that are not fours"
        }
        dict set rects [lindex $words 0] $values
    }
    close $file
    if {![dict size $rects]} {
        error "load_rects: $path holds no patch"
    }
}

proc route_probe::set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    variable rects
    set name [$net getName]
    set patches [expr {[dict exists $rects $name] ? [dict get $rects $name] : {}}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set first 1
    while {1} {
        set op [$decoder next]
        # A wire whose first path has the type already is left as it is
        # (the router may have written it again)
        if {$first && $op == 0} {
            set first 0
            if {[$decoder getWireType] eq $type} {
                return 0
            }
        }
        switch -- $op {
            0 - 1 {
                # PATH or JUNCTION, with its rule when one follows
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
            4  { lappend ops [list point {*}[$decoder getPoint]] }
            5  { lappend ops [list point {*}[$decoder getPoint_ext]] }
            6  { lappend ops [list via [$decoder getVia]] }
            7  { lappend ops [list techvia [$decoder getTechVia]] }
            8  {
                if {[llength $patches] < 4} {
                    error "set_wire_type: $name has more patches than the DEF gave"
                }
                lappend ops [list rect {*}[lrange $patches 0 3]]
                set patches [lrange $patches 4 end]
            }
            9  { lappend ops [list iterm [$decoder getITerm]] }
            10 { lappend ops [list bterm [$decoder getBTerm]] }
            12 { break }
            default {
                error "set_wire_type: op $op in the wire of [$net getName] is not handled"
            }
        }
    }
    if {[llength $patches]} {
        error "set_wire_type: $name has fewer patches than the DEF gave"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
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
    return 1
}
