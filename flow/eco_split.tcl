# ----------------------------------------------------------------------
# eco_split.tcl   Splitting of long nets whose far loads miss the slew limit
# ----------------------------------------------------------------------

# A load far from its driver sees the slew of the whole wire. When the
# driver is already the largest buffer, the wire is cut: one buffer goes
# half way between the driver and its farthest load and takes over every
# load beyond that point, so each of the two wires is about half as long
# and its RC delay, which grows with the square of the length, about a
# quarter. The procedures work on the report of
# `report_check_types -max_slew -max_capacitance -violators` taken on
# extracted wires, so that the cut is placed where the routed wire, not a
# Steiner estimate, misses.

namespace eval eco_split {
    # The buffer that takes the far loads: the platform's largest buffer at
    # the regular threshold, so that the cut adds no low-threshold cell
    variable buffer_cell BUFx16f_ASAP7_75t_R
    variable count 0
}

# Pin names in the violator report, one list per check. Every line of the
# report must be understood; any other line stops the stage.
proc eco_split::violating_pins {report} {
    set pins {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line]
            || $line in {"max slew" "max capacitance"}
            || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        error "eco_split: line not understood in the violator report: '$line'"
    }
    return [lsort -unique $pins]
}

# The database's instance names keep the backslash before a bus bracket
proc eco_split::db_iterm {pin} {
    set iterm [[ord::get_db_block] findITerm [string map {\[ \\\[ \] \\\]} $pin]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco_split: pin $pin is not in the database"
    }
    return $iterm
}

proc eco_split::xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list $x $y]
}

# The STA's name of a pin: the database name without the bracket escapes
proc eco_split::sta_name {iterm} {
    return [string map {\\\[ \[ \\\] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Cuts one net and returns a line for the stage summary
proc eco_split::cut {net} {
    variable buffer_cell
    variable count
    set driver {}
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $driver] != 1 || [llength [$net getBTerms]]} {
        error "eco_split: net [$net getName] is not driven by one cell pin"
    }
    lassign [eco_split::xy $driver] dx dy

    # Manhattan distance of each load from the driver
    set far_limit 0
    set distance  [dict create]
    foreach iterm $loads {
        lassign [eco_split::xy $iterm] x y
        set d [expr {abs($x - $dx) + abs($y - $dy)}]
        dict set distance $iterm [list $d $x $y]
        set far_limit [expr {max($far_limit, $d)}]
    }
    set half [expr {$far_limit / 2.0}]

    # Loads beyond half the span, and their centroid
    set far {}
    set sx 0.0
    set sy 0.0
    dict for {iterm entry} $distance {
        lassign $entry d x y
        if {$d > $half} {
            lappend far $iterm
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]

    # The buffer goes from the driver towards that centroid, half the span
    # away (or at the centroid when it is nearer)
    set reach [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set share [expr {$reach > $half ? $half / $reach : 1.0}]
    set bx [expr {round($dx + ($cx - $dx) * $share)}]
    set by [expr {round($dy + ($cy - $dy) * $share)}]

    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set load_pins {}
    foreach iterm $far {
        lappend load_pins [get_pins [eco_split::sta_name $iterm]]
    }
    incr count
    insert_buffer -buffer_cell $buffer_cell \
        -net [get_nets [string map {\\\[ \[ \\\] \]} [$net getName]]] \
        -load_pins $load_pins \
        -location [list [expr {double($bx) / $units}] [expr {double($by) / $units}]] \
        -buffer_name eco_split_buffer_$count -net_name eco_split_net_$count

    # The command makes the names unique, so the buffer is found as the
    # new driver of the far loads
    set buffer {}
    foreach iterm [[[lindex $far 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [[$iterm getInst] getName]
        }
    }
    if {$buffer eq "" || [[[lindex $far 0] getNet] getName] eq [$net getName]} {
        error "eco_split: no buffer was inserted on [$net getName]"
    }
    return [format "%s: driver %s at (%.1f, %.1f) um, %d of %d loads beyond %.1f um moved to %s at (%.1f, %.1f) um" \
        [$net getName] [eco_split::sta_name $driver] \
        [expr {double($dx) / $units}] [expr {double($dy) / $units}] \
        [llength $far] [llength $loads] [expr {$half / $units}] \
        $buffer [expr {double($bx) / $units}] [expr {double($by) / $units}]]
}

# Cuts every net that holds a pin of the violator report and returns the
# summary lines
proc eco_split::cut_nets {report} {
    set nets [dict create]
    foreach pin [eco_split::violating_pins $report] {
        set net [[eco_split::db_iterm $pin] getNet]
        dict set nets [$net getName] $net
    }
    set lines {}
    dict for {name net} $nets {
        lappend lines [eco_split::cut $net]
    }
    return $lines
}
