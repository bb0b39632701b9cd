# ----------------------------------------------------------------------
# pin_access_dump.tcl   Preferred access point of every connected signal
#                       pin, as pin access gives it in a session of its own
# ----------------------------------------------------------------------
#
# openroad -exit -no_init -no_splash scripts/route_probe/pin_access_dump.tcl
# with DB (database to read), OUT (list to write), THREADS, and optionally
# SWAP_FLOP=1, which first swaps the lowest-id instance of the largest scan
# flop master to the SLVT flavour. Run 21 (runs/run21.rst, 2.1) compared
# such lists of 8_global.odb, 8_route.odb and 8_global.odb with the swap.

foreach var {DB OUT THREADS} {
    if {![info exists ::env($var)]} {
        error "pin_access_dump.tcl: $var is not set"
    }
}
read_db $::env(DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

if {[info exists ::env(SWAP_FLOP)] && $::env(SWAP_FLOP)} {
    set count [dict create]
    set first [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDF.*_ASAP7_75t_(L|R)$} $master]} continue
        dict incr count $master
        if {![dict exists $first $master]} {
            dict set first $master $inst
        }
    }
    if {![dict size $count]} {
        error "pin_access_dump.tcl: no scan flop to swap"
    }
    set largest ""
    dict for {master n} $count {
        if {$largest eq "" || $n > [dict get $count $largest]} {
            set largest $master
        }
    }
    set inst [dict get $first $largest]
    regexp {^(.*_ASAP7_75t_)(L|R)$} $largest -> base flavour
    set target [[ord::get_db] findMaster ${base}SL]
    if {$target eq "NULL"} {
        error "pin_access_dump.tcl: no SLVT flavour of $largest"
    }
    puts "swapping [$inst getName] from $largest ([dict get $count $largest] instances) to ${base}SL"
    $inst swapMaster $target
}

pin_access -verbose 1

set out   [open $::env(OUT) w]
set lines 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set points {}
        foreach ap [$iterm getPrefAccessPoints] {
            lappend points "[join [$ap getPoint] ,],[[$ap getLayer] getName]"
        }
        puts $out "[$inst getName]/[[$iterm getMTerm] getName] [join $points { }]"
        incr lines
    }
}
close $out
if {!$lines} {
    error "pin_access_dump.tcl: no pin written"
}
puts "pin_access_dump: $lines pins written to $::env(OUT)"
