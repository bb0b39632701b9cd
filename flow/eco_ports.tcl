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

namespace eval eco_ports {
    variable limit_ps 50.0
    variable buffer   BUFx4_ASAP7_75t_L
    variable count    0
    variable touched  {}
}

# Port registers as a dict: instance name -> what makes it one ("func", or
# the scan port)
proc eco_ports::registers {} {
    set names [dict create]
    dict for {name _} [port_register_names] {
        dict set names $name func
    }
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

# Worst offset of any port register at either corner, in ps
proc eco_ports::worst {offsets} {
    set worst 0.0
    foreach entry $offsets {
        lassign $entry slow fast
        set worst [expr {max($worst, abs($slow), abs($fast))}]
    }
    return [sta::time_sta_ui $worst]
}

# Moves the port registers beyond the limit and returns the names of the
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
    set limit     [sta::time_ui_sta $limit_ps]
    puts $report [format "port registers: %d, worst offset %.1f ps before the balance (limit %.1f ps)" \
                      [llength $offsets] [worst $offsets] $limit_ps]
    set added {}
    set moved {}
    foreach entry $offsets {
        lassign $entry slow fast pin role
        if {max(abs($slow), abs($fast)) <= $limit} continue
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
            lappend moved [list [get_full_name $pin] $role $slow $fast "moved up to [$parent getName]"]
            continue
        }
        [[$inst findITerm Y] getNet] setSigType CLOCK
        lappend added [$inst getName]
        lappend moved [list [get_full_name $pin] $role $slow $fast $way]
    }
    if {![llength $moved]} {
        return {{} 0}
    }
    # The new clock nets have no wires yet and are timed without them
    set after [dict create]
    foreach entry [offsets $registers] {
        lassign $entry slow fast pin
        dict set after [get_full_name $pin] [list $slow $fast]
    }
    foreach entry $moved {
        lassign $entry name role slow fast way
        lassign [dict get $after $name] now_slow now_fast
        puts $report [format "  %-50s %-13s %+6.1f %+6.1f ps, %+6.1f %+6.1f ps without the new wires: %s" \
                          $name $role [sta::time_sta_ui $slow] [sta::time_sta_ui $fast] \
                          [sta::time_sta_ui $now_slow] [sta::time_sta_ui $now_fast] $way]
    }
    return [list $added [llength $moved]]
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
