# ----------------------------------------------------------------------
# finish.tcl   Fill, written views and GDS stream of a routed database
# ----------------------------------------------------------------------

# Sourced after flow/common.tcl by the final stage of rev A and by the
# rev B ECO's final step, so that both revisions are filled, written and
# streamed the same way.

# Every gap in every row is filled and the taps stay. The kit's fillers are
# one and two sites wide, so the wide decap cells, whose metal stays inside
# the rails, fill the long gaps and keep the instance count down. Each
# threshold flavour is offered, since a gap takes the implant of the cells
# beside it.
proc finish_fill {} {
    set fillers {}
    foreach flavour {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
}

# Database, DEF and netlist into folder $dir. The netlist leaves out fill
# and taps, which have no function.
proc finish_write {dir} {
    write_db  $dir/final.odb
    write_def $dir/final.def

    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $dir/final.v
}

# GDS of $dir/final.def into $dir/final.gds. The platform's technology file
# is written with the flow's LEFs, their paths made absolute because
# KLayout resolves relative ones from the DEF's folder, and a LEF that it
# misses costs the vias with only a warning. Cells stay instances of the
# kit's cell GDS. The macros ship no GDS and stay empty cells, which the
# checks read as black boxes.
proc finish_stream {dir} {
    set file [open $::platform_dir/KLayout/asap7.lyt]
    set technology [read $file]
    close $file
    set lef_files ""
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
        append lef_files "<lef-files>[file normalize $lef]</lef-files>"
    }
    if {![regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology]} {
        error "no lef-files entry in $::platform_dir/KLayout/asap7.lyt"
    }
    set layer_file $dir/talus.lyt
    set file [open $layer_file w]
    puts -nonewline $file $technology
    close $file

    set cell_gds {}
    foreach flavour {L R SL} {
        lappend cell_gds $::platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
    }
    set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
    exec klayout -zz \
        -rd design_name=$::design_name \
        -rd in_def=$dir/final.def \
        -rd in_files=[join $cell_gds] \
        -rd seal_file= \
        -rd out_file=$dir/final.gds \
        -rd tech_file=$layer_file \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py \
        >@ stdout 2>@ stderr
}
