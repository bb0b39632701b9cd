# ----------------------------------------------------------------------
# common.tcl   Platform, libraries and corners of the talus flow
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------

set design_name  talus
set build_dir    build/talus
set reports_dir  $build_dir/reports

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

set macro_names  {fakeram7_64x21 fakeram7_64x256}

# Physical views
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach flavour {L R SL} {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs   {}
foreach macro $macro_names {
    lappend macro_lefs $lef_dir/$macro.lef
}

# Timing views by process corner (SS 0.63 V 100 C, FF 0.77 V 25 C)
proc kit_liberty {process} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    return $files
}

# The macros ship one typical view only, so it serves both corners and the
# constraints derate it by 10%
set macro_libs   {}
foreach macro $macro_names {
    lappend macro_libs $lib_dir/$macro.lib
}

set slow_libs    [kit_liberty SS]
set fast_libs    [kit_liberty FF]

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, the
# latches and negative-edge flops have no use here, and the smallest drives
# are left out as the platform does to ease congestion.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
}

# ----------------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------------

# Yosys and OpenSTA take the paths above only
if {![namespace exists ::ord]} {
    return
}

set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $flow_threads

# Corners
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------
# Design load, shared by every stage
# ----------------------------------------------------------------------

# A netlist comes with the LEFs and is linked (floorplan), a database is read
# as it is (later stages). The SDC is read last, after the wire estimates.
proc load_design {input sdc} {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $::tech_lef
        foreach lef [concat $::cell_lefs $::macro_lefs] {
            read_lef $lef
        }
        read_verilog $input
        link_design $::design_name
    }

    # Wire estimates. The platform's correlated layer values stand for the
    # signal nets. Clock wires are estimated on M5, where the tree is routed,
    # because the platform's clock figure of 51 ohm/um assumes the thin
    # layers (M5 has 19 ohm/um).
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5

    set_dont_use $::dont_use_cells
    read_sdc $sdc
}

# ----------------------------------------------------------------------
# Clock arrivals, shared by the tree stage and the clock report
# ----------------------------------------------------------------------

# Clock arrival at a register pin for each clock and corner, the middle of
# its early and late rise latency, as a dict keyed by {clock corner}
proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found  {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict lappend found [list $clock $corner] [$path arrival]
            }
        }
        $paths finish
    }
    set middle {}
    dict for {key values} $found {
        dict set middle $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
    return $middle
}

# Registers on functional port paths, as a dict of instance names. Clocks,
# the raw reset and the scan ports reach every register and are left out.
proc port_register_names {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(rst_n|scan_.*)$} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set names {}
    foreach inst [concat \
            [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
            [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
        dict set names [get_full_name $inst] 1
    }
    return $names
}

# Arrival table by clock, corner and group (registers, port registers,
# macros), with offsets from the mean register arrival. Returns a dict
# {clock corner group} -> {count mean min max spread} in ps.
proc clock_arrival_table {port_registers} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set inst  [get_full_name [$pin instance]]
        set group registers
        if {[get_name [[$pin instance] cell]] in $::macro_names} {
            set group macros
        }
        dict for {key value} [pin_arrival $pin] {
            dict lappend arrivals [list {*}$key $group] $value
            if {[dict exists $port_registers $inst]} {
                dict lappend arrivals [list {*}$key ports] $value
            }
        }
    }
    set table {}
    foreach clock {clk hclk} {
        foreach corner {slow fast} {
            if {![dict exists $arrivals [list $clock $corner registers]]} continue
            set values [dict get $arrivals [list $clock $corner registers]]
            set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            foreach group {registers ports macros} {
                if {![dict exists $arrivals [list $clock $corner $group]]} continue
                set values  [dict get $arrivals [list $clock $corner $group]]
                set low     [expr {[tcl::mathfunc::min {*}$values] - $mean}]
                set high    [expr {[tcl::mathfunc::max {*}$values] - $mean}]
                dict set table [list $clock $corner $group] [list [llength $values] \
                    [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
                    [sta::time_sta_ui [expr {$high - $low}]]]
            }
        }
    }
    return $table
}

proc write_clock_arrival_table {table path} {
    set file [open $path w]
    puts $file [format "%-6s %-6s %-10s %7s %10s %10s %10s %10s" \
        clock corner sinks count "mean (ps)" "min (ps)" "max (ps)" "skew (ps)"]
    dict for {key row} $table {
        lassign $row count mean low high spread
        puts $file [format "%-6s %-6s %-10s %7d %10.1f %+10.1f %+10.1f %10.1f" {*}$key $count $mean $low $high $spread]
    }
    puts $file ""
    puts $file "min and max are offsets from the mean arrival at the registers, skew is max - min"
    close $file
}
