# ----------------------------------------------------------------------
# eco_skew.tcl   Useful skew on the routed database: a later capture clock
# ----------------------------------------------------------------------

# A setup miss whose cells are all at the fastest threshold can still be
# mended on the capture side: a clock buffer of its own in front of the
# capturing register's or clock gate's clock pin delays that clock, which
# gives the failing path the buffer's delay and takes it from every path
# that the clocked registers launch. On run 27's ECO database the paths
# from bundle_ready ended at the realigner's clock gates and at the line
# queue's free count, whose launched paths had 81.8 to 629.7 ps (the
# gates' registers) and 368.1 and 447.9 ps (free_count[2], [3]) of setup
# slack, while a wire cut on the way cost more than it gained (section 4 of
# that run's record).
#
# Each clock pin that captures a setup path under eco_skew::margin_ps gets
# one buffer when every path launched behind that pin keeps at least
# eco_skew::headroom_ps of setup slack, and when no port register behind it
# would pass its limit after the shift: eco_skew::port_limit_ps for the
# ends of the scan chains, and eco_skew::func_limit_ps, the architecture
# plan's 30 ps, for the registers of the functional ports. On run 28's
# routed database a limit of 25 ps, as flow/eco_ports.tcl balances them,
# left out the line queue's free_count[2] and [3] (+4.7 and +4.9 ps),
# whose buffers ended the paths from bundle_ready in run 27. Hold is left
# to the repair that follows in the same round. At most eco_skew::most pins
# are taken, worst first.

namespace eval eco_skew {
    variable margin_ps     5.0
    variable headroom_ps   60.0
    variable shift_ps      25.0
    variable port_limit_ps 45.0
    variable func_limit_ps 30.0
    variable most          20
    variable buffer        BUFx4_ASAP7_75t_L
    variable count         0
}

# The registers clocked through a clock pin: the pin's own instance for a
# register, every register behind the gated clock for a clock gate
proc eco_skew::clocked {pin} {
    set inst [$pin instance]
    set cell [get_name [$inst cell]]
    if {![string match ICG* $cell]} {
        return [list [get_full_name $inst]]
    }
    set names {}
    foreach end [get_fanout -from [get_pins [get_full_name $inst]/GCLK] -flat -endpoints_only] {
        lappend names [get_full_name [$end instance]]
    }
    return [lsort -unique $names]
}

# Worst setup slack (ps) of the paths launched by the named registers
proc eco_skew::launch_slack {names} {
    set worst 1e9
    foreach name $names {
        foreach out {Q QN} {
            set pin [get_pins -quiet $name/$out]
            if {![llength $pin]} continue
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# Gives the capture clocks of the failing paths their buffers and returns
# the names of the new buffers; lines for the summary go to the report
proc eco_skew::apply {report} {
    variable margin_ps
    variable headroom_ps
    variable shift_ps
    variable port_limit_ps
    variable func_limit_ps
    variable most
    variable buffer
    variable count
    set block [ord::get_db_block]

    # Capture clock pins of the paths under the margin, worst first, named
    # before any change
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin_ps \
                          -group_path_count 200 -endpoint_path_count 1] {
        set end  [$path_end pin]
        set inst [$end instance]
        if {$inst eq "NULL"} continue
        set cell [get_name [$inst cell]]
        if {![regexp {^(SDF|DFF|ICG)} $cell]} continue
        set clock_pin [get_full_name $inst]/CLK
        if {$clock_pin ni $pins} {
            lappend pins $clock_pin
        }
    }
    if {![llength $pins]} {
        return {}
    }

    # Port registers' later offsets of the two corners and their limits,
    # in ps; the shift is judged at the slow corner, where it is largest
    set offsets [dict create]
    set limits  [dict create]
    foreach entry [eco_ports::offsets [eco_ports::registers]] {
        lassign $entry slow fast pin role
        set name [get_full_name [$pin instance]]
        dict set offsets $name [sta::time_sta_ui [expr {max($slow, $fast)}]]
        dict set limits  $name [expr {$role eq "func" ? $func_limit_ps : $port_limit_ps}]
    }

    # Decisions first, on one timing state, then the buffers
    set chosen {}
    foreach clock_pin [lrange $pins 0 [expr {$most - 1}]] {
        set names  [clocked [get_pins $clock_pin]]
        set slack  [launch_slack $names]
        set reason ""
        if {$slack < $headroom_ps} {
            set reason [format "launched paths at %.1f ps" $slack]
        }
        foreach name $names {
            if {[dict exists $offsets $name] && [dict get $offsets $name] + $shift_ps > [dict get $limits $name]} {
                set reason [format "port register %s at %+.1f ps" $name [dict get $offsets $name]]
            }
        }
        if {$reason ne ""} {
            puts $report [format "  skew: %-48s left: %s" $clock_pin $reason]
            continue
        }
        lappend chosen [list $clock_pin [llength $names] $slack]
    }
    set added {}
    foreach entry $chosen {
        lassign $entry clock_pin registers slack
        set pin  [get_pins $clock_pin]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        incr count
        set new [insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                     -buffer_cell $buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                     -buffer_name eco_skew$count -net_name eco_skew_net$count]
        set inst [$block findInst [get_full_name $new]]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        lappend added [$inst getName]
        puts $report [format "  skew: %-48s clock buffer %s, %d registers behind it, launched paths at %.1f ps" \
                          $clock_pin [$inst getName] $registers $slack]
    }
    return $added
}
