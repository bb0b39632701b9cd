# ----------------------------------------------------------------------
# eco_ports.tcl   Port register balance on the extracted clock tree
# ----------------------------------------------------------------------

# Every register on a path from or to a port is held to 5% of the core
# clock's period (58.8 ps) of the mean clock arrival at every corner. The
# clock tree stage balances the registers of the functional ports
# (port_register_names), whose arrivals it can estimate only on placement
# wires. The ends of the scan chains are port registers too, of scan_in
# and scan_out, and the stage leaves them out: the scan chains are
# stitched by location in a stage before it, and the scan ports reach
# them only through the scan input pin. On run 26 the extracted wires put
# the tail of chain 11 (u_line_queue.g_entry[2].data[463]_reg, clock gated
# in the line queue) 64.0 ps before the mean at SS and the head of chain 4
# (u_line_pair.lp_data[220]_reg) 60.4 ps after it.
#
# This step runs on the extracted routed database, after eco_begin and
# ahead of the repair and the route of an ECO round. Each port register
# whose offset from the mean register arrival is beyond eco_ports::limit_ps
# at either corner is moved once, as early or late by the mean of its
# offsets at the two corners:
# - an early one gets a clock buffer of its own between its leaf net and
#   its clock pin;
# - a late one on a buffered leaf is moved up onto the net that feeds its
#   leaf buffer, which lies behind the same clock gate. On run 26's final
#   database a clock buffer of its own on that net, as the clock tree stage
#   gives a late register, took 1 to 3 ps off the five late chain ends
#   (timed without the new wires), since their lateness lies above the
#   leaf, in the gated branch; moving up takes off the leaf buffer.
# The limit is below the 58.8 ps bar because the round's route lays every
# clock wire again and moves the arrivals by a few picoseconds.
#
# The registers of the functional ports are held closer, to
# eco_ports::func_limit_ps, since the architecture plan (sections 9 and 11)
# clocks them within 30 ps of the mean; the 5 ps below it are for the
# route. On run 28's routed database the functional port registers reached
# +47.8 ps at SS and +36.5 ps at FF. Every one beyond 30 ps hung on a leaf
# of the clock tree stage's own (clkbuf_port_late*, BUFx4): that stage
# moves late port registers up behind such a buffer, judged on placement
# wires, and the routed wires put those leaves 42 to 48 ps late at SS
# (clkbuf_port_late1 to 3, 6, 11, 12 and 14) and 31 to 36 ps late at FF
# (clkbuf_port_late16, 21, 24 and 27). Their buffers are therefore resized
# first (eco_ports::resize_leaves), which on that database gave 24 of them
# BUFx6f and took the functional port registers to 38.4 ps (SS) and
# 29.1 ps (FF); the balance below then moved the 35 registers under the
# fetch queue's split15 net up, and took them to 24.3 and 26.5 ps, timed
# without the new wires. Moving a register up skips a whole buffer: the
# 35 refill, redirect and realigner registers that it put 39 to 42 ps
# early there were put back on their leaves.

namespace eval eco_ports {
    variable limit_ps      50.0
    variable func_limit_ps 25.0
    variable buffer        BUFx4_ASAP7_75t_L
    variable sizes         {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                            BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    variable count         0
    variable resized       0
    variable touched       {}
}

# Port registers as a dict: instance name -> what makes it one ("func", or
# the scan port). A chain end that is also a functional port register is
# "func", which has the closer limit.
proc eco_ports::registers {} {
    set names [dict create]
    foreach port [get_ports scan_in*] {
        foreach inst [get_fanout -from $port -flat -endpoints_only -only_cells] {
            dict set names [get_full_name $inst] [get_full_name $port]
        }
    }
    foreach port [get_ports scan_out*] {
        foreach inst [get_fanin -to $port -flat -startpoints_only -only_cells] {
            dict set names [get_full_name $inst] [get_full_name $port]
        }
    }
    dict for {name _} [port_register_names] {
        dict set names $name func
    }
    return $names
}

# Offsets of the port registers from the mean arrival of clk at the
# registers (macros aside), in the timer's unit, as {slow fast pin role}
proc eco_ports::offsets {registers} {
    sta::worst_slack_cmd max
    set sums  {slow 0.0 fast 0.0}
    set count 0
    set ports {}
    foreach pin [all_registers -clock_pins] {
        set instance [$pin instance]
        if {[get_name [$instance cell]] in $::macro_names} continue
        set middle [pin_arrival $pin]
        if {![dict exists $middle {clk slow}] || ![dict exists $middle {clk fast}]} continue
        set slow [dict get $middle {clk slow}]
        set fast [dict get $middle {clk fast}]
        dict set sums slow [expr {[dict get $sums slow] + $slow}]
        dict set sums fast [expr {[dict get $sums fast] + $fast}]
        incr count
        set name [get_full_name $instance]
        if {[dict exists $registers $name]} {
            lappend ports [list $slow $fast $pin [dict get $registers $name]]
        }
    }
    if {!$count} {
        error "eco_ports: no register arrival of clk found"
    }
    set mean_slow [expr {[dict get $sums slow] / $count}]
    set mean_fast [expr {[dict get $sums fast] / $count}]
    return [lmap entry $ports {
        lassign $entry slow fast pin role
        list [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}] $pin $role
    }]
}

# Limit of a port register by what makes it one, in ps
proc eco_ports::limit_of {role} {
    variable limit_ps
    variable func_limit_ps
    return [expr {$role eq "func" ? $func_limit_ps : $limit_ps}]
}

# Number of port registers beyond their limit at either corner
proc eco_ports::beyond {offsets} {
    set count 0
    foreach entry $offsets {
        lassign $entry slow fast pin role
        if {max(abs($slow), abs($fast)) > [sta::time_ui_sta [limit_of $role]]} {
            incr count
        }
    }
    return $count
}

# Worst offset (timer's unit) of the named clock pins from fixed means
proc eco_ports::pins_worst {pins mean_slow mean_fast} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set worst 0.0
    foreach pin $pins {
        set middle [pin_arrival $pin]
        set worst [expr {max($worst, abs([dict get $middle {clk slow}] - $mean_slow),
                                     abs([dict get $middle {clk fast}] - $mean_fast))}]
    }
    return $worst
}

# The clock buffers that drive late functional port registers beyond
# eco_ports::func_limit_ps are resized by the net that feeds them: the
# buffers on one net load it together, so that one buffer's larger input
# delays its siblings. Each such net's late buffers get the one size of
# eco_ports::sizes that brings the functional port registers below the net
# (on its buffers' leaves and on the net itself) nearest the mean, timed on
# the present wires, and keep their sizes when none does better by 0.5 ps.
# The mean arrival is held at its value before the resizes, which move a
# few hundred of its 9,350 registers. The nets of a resized buffer are
# added to eco_ports::touched. Returns the number of buffers resized.
proc eco_ports::resize_leaves {report} {
    variable sizes
    variable resized
    variable touched
    set offsets [offsets [registers]]
    if {![llength $offsets]} {
        return 0
    }
    lassign [lindex $offsets 0] slow fast pin
    set middle    [pin_arrival $pin]
    set mean_slow [expr {[dict get $middle {clk slow}] - $slow}]
    set mean_fast [expr {[dict get $middle {clk fast}] - $fast}]

    # Functional port register clock pins by name, and the late leaves'
    # buffers beyond the limit by the net that feeds them
    set func    [dict create]
    set parents [dict create]
    set limit   [sta::time_ui_sta [limit_of func]]
    foreach entry $offsets {
        lassign $entry slow fast pin role
        if {$role ne "func"} continue
        dict set func [get_full_name $pin] $pin
        if {max(abs($slow), abs($fast)) <= $limit || $slow + $fast <= 0} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set inst [[lindex $driver 0] instance]
        if {![string match BUF* [get_name [$inst cell]]]} continue
        set parent [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]]
        dict set parents $parent [get_full_name $inst] 1
    }

    set count 0
    foreach parent_name [lsort -dictionary [dict keys $parents]] {
        set parent  [get_nets $parent_name]
        set names   [lsort -dictionary [dict keys [dict get $parents $parent_name]]]
        set buffers [lmap name $names {get_cells $name}]
        # Functional port registers on the net and on its buffers' leaves
        set pins {}
        foreach load [get_pins -of_objects $parent -filter "direction==input"] {
            set load_inst [$load instance]
            if {[string match BUF* [get_name [$load_inst cell]]]} {
                set load_out [get_pins -of_objects $load_inst -filter "direction==output"]
                set ends [get_pins -of_objects [get_nets -of_objects $load_out] -filter "direction==input"]
            } else {
                set ends [list $load]
            }
            foreach end $ends {
                if {[dict exists $func [get_full_name $end]]} {
                    lappend pins $end
                }
            }
        }
        set old        [lmap inst $buffers {get_name [$inst cell]}]
        set best       {}
        set before     [pins_worst $pins $mean_slow $mean_fast]
        set best_worst [expr {$before - [sta::time_ui_sta 0.5]}]
        foreach size $sizes {
            foreach inst $buffers {
                replace_cell $inst [lindex [get_lib_cells */$size] 0]
            }
            set worst [pins_worst $pins $mean_slow $mean_fast]
            if {$worst < $best_worst} {
                set best       $size
                set best_worst $worst
            }
        }
        foreach inst $buffers cell $old {
            set keep [expr {$best eq "" ? $cell : $best}]
            replace_cell $inst [lindex [get_lib_cells */$keep] 0]
            if {$keep ne $cell} {
                incr count
                incr resized
                set out [get_pins -of_objects $inst -filter "direction==output"]
                lappend touched [[sta::sta_to_db_net [get_nets -of_objects $out]] getName]
            }
        }
        if {$best eq ""} {
            set best_worst $before
            set way "sizes kept"
        } else {
            lappend touched [[sta::sta_to_db_net $parent] getName]
            set way "resized to $best"
        }
        puts $report [format "  leaves under %s: %d late buffers %s, %d port registers within %.1f ps, %.1f ps before" \
                          $parent_name [llength $buffers] $way [llength $pins] \
                          [sta::time_sta_ui $best_worst] [sta::time_sta_ui $before]]
    }
    return $count
}

# Worst offset of any port register at either corner, in ps
proc eco_ports::worst {offsets} {
    set worst 0.0
    foreach entry $offsets {
        lassign $entry slow fast
        set worst [expr {max($worst, abs($slow), abs($fast))}]
    }
    return [sta::time_sta_ui $worst]
}

# Moves the port registers beyond their limit and returns the names of the
# new buffers and the number of registers moved. The clock nets that lose
# or gain a register without a new cell are added to eco_ports::touched. Lines for the stage's summary go to the report channel.
proc eco_ports::balance {report} {
    variable limit_ps
    variable buffer
    variable count
    variable touched
    set block     [ord::get_db_block]
    set registers [registers]
    set offsets   [offsets $registers]
    puts $report [format "port registers: %d, worst offset %.1f ps before the balance (limits %.1f ps, functional %.1f ps)" \
                      [llength $offsets] [worst $offsets] $limit_ps [limit_of func]]
    set added {}
    set moved {}
    foreach entry $offsets {
        lassign $entry slow fast pin role
        if {max(abs($slow), abs($fast)) <= [sta::time_ui_sta [limit_of $role]]} continue
        set offset [expr {($slow + $fast) / 2}]
        set iterm [sta::sta_to_db_pin $pin]
        set leaf  [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        incr count
        if {$offset < 0} {
            set new [insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                         -buffer_cell $buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                         -buffer_name eco_port_early$count -net_name eco_port_early_net$count]
            set inst [$block findInst [get_full_name $new]]
            set way  "clock buffer ahead of the pin"
        } else {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                puts $report [format "  %-50s %-13s %+6.1f %+6.1f ps: late, but its leaf has no buffer; left" \
                                  [get_full_name $pin] $role [sta::time_sta_ui $slow] [sta::time_sta_ui $fast]]
                continue
            }
            set parent [[[$driver getInst] findITerm A] getNet]
            lappend touched [$leaf getName] [$parent getName]
            $iterm disconnect
            $iterm connect $parent
            lappend moved [list [get_full_name $pin] $role $slow $fast "moved up to [$parent getName]" $iterm $leaf]
            continue
        }
        [[$inst findITerm Y] getNet] setSigType CLOCK
        lappend added [$inst getName]
        lappend moved [list [get_full_name $pin] $role $slow $fast $way {} {}]
    }
    if {![llength $moved]} {
        return {{} 0}
    }
    # The new clock nets have no wires yet and are timed without them. A
    # register moved up that comes out farther from the mean than before
    # goes back to its leaf: moving up skips a whole buffer, and after
    # eco_ports::resize_leaves it put free-running refill registers that
    # were 25 to 29 ps late at FF 42 ps early at SS (run 28's database).
    set after [dict create]
    foreach entry [offsets $registers] {
        lassign $entry slow fast pin
        dict set after [get_full_name $pin] [list $slow $fast]
    }
    set kept 0
    foreach entry $moved {
        lassign $entry name role slow fast way iterm leaf
        lassign [dict get $after $name] now_slow now_fast
        if {$iterm ne "" && max(abs($now_slow), abs($now_fast)) > max(abs($slow), abs($fast))} {
            $iterm disconnect
            $iterm connect $leaf
            append way ", undone"
        } else {
            incr kept
        }
        puts $report [format "  %-50s %-13s %+6.1f %+6.1f ps, %+6.1f %+6.1f ps without the new wires: %s" \
                          $name $role [sta::time_sta_ui $slow] [sta::time_sta_ui $fast] \
                          [sta::time_sta_ui $now_slow] [sta::time_sta_ui $now_fast] $way]
    }
    return [list $added $kept]
}

# One summary line: the worst port register offset on the present wires
proc eco_ports::summary_line {} {
    set offsets [offsets [registers]]
    set worst_entry {}
    set worst 0.0
    foreach entry $offsets {
        lassign $entry slow fast pin role
        if {max(abs($slow), abs($fast)) >= $worst} {
            set worst [expr {max(abs($slow), abs($fast))}]
            set worst_entry [list [get_full_name $pin] $role $slow $fast]
        }
    }
    lassign $worst_entry name role slow fast
    return [format "worst port register offset %.1f ps (%s, %s: %+.1f ps slow, %+.1f ps fast), %d registers" \
                [sta::time_sta_ui $worst] $name $role [sta::time_sta_ui $slow] [sta::time_sta_ui $fast] \
                [llength $offsets]]
}
