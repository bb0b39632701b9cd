# ----------------------------------------------------------------------
# routed.tcl   Timing session of a routed database on its extraction
# ----------------------------------------------------------------------

# The functional SDC counts the port budgets from the register nearest the
# mean clock arrival (at_mean_arrival), which it picks when it is read. Read
# ahead of the parasitics, as load_design reads it, it picks by the wire
# estimates: on run 26's final database that register arrived at 421.7 ps
# at SS on the extracted wires, while the one picked with the parasitics
# read first arrived at 433.5 ps, so every input path read 11.8 ps more
# slack than the sign-off's timing gives it. Here the parasitics come first.
# They are read again after the SDC, because a set_load read after a SPEF
# is timed wrongly until the SPEF is read again (the sign-off's timing
# notes). With both corners loaded, the SDC picks the register nearest the
# mean at both corners at once, which on that database arrived 3.7 ps
# before the register that a session of the slow corner alone picks; the
# ECO rounds' setup margin of 5 ps is meant to cover that.
proc load_routed {db sdc spef} {
    read_db $db
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
    foreach pass {before after} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        if {$pass eq "before"} {
            read_sdc $sdc
        }
    }
}
