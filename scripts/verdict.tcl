# ----------------------------------------------------------------------
# verdict.tcl   Pass and fail lines of the project's checks
# ----------------------------------------------------------------------

# The sourcing script sets check_name first
set failures 0

proc verdict {ok what} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}

proc stop {what} {
    puts "FAIL  $what"
    puts "$::check_name: FAIL"
    exit 1
}

proc finish {} {
    if {$::failures} {
        puts "$::check_name: FAIL ($::failures)"
        exit 1
    }
    puts "$::check_name: PASS"
}
