# ----------------------------------------------------------------------
# check_drc.tcl   The detailed router's own checker on a routed database,
#                 read in a session of its own
# ----------------------------------------------------------------------
#
# openroad -exit -no_init -no_splash scripts/route_probe/check_drc.tcl
# with DB (database to read), OUT (marker report to write) and THREADS.
# Run 21 (runs/run21.rst, 2.2) ran it on 8_route.odb; run 22
# (runs/run22.rst) reads its report with marker_boxes.py.

foreach var {DB OUT THREADS} {
    if {![info exists ::env($var)]} {
        error "check_drc.tcl: $var is not set"
    }
}
read_db $::env(DB)
set_thread_count $::env(THREADS)
drt::check_drc -output_file $::env(OUT)
if {![file exists $::env(OUT)]} {
    error "check_drc.tcl: the checker wrote no report"
}
