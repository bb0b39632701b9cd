# ----------------------------------------------------------------------
# synth.tcl   Yosys synthesis of talus to ASAP7 cells
# ----------------------------------------------------------------------

yosys -import
source flow/common.tcl

file mkdir $build_dir $reports_dir

# ----------------------------------------------------------------------
# Kit cells and macros as black boxes
# ----------------------------------------------------------------------

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

if {[file exists design.json]} {
    set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
} else {
    set rtl_files [lsort [glob rtl/*.sv]]
}

# FQ_DEPTH is applied at elaboration, because read_slang elaborates the
# whole hierarchy at once and a later chparam has nothing left to change
set slang_args [list --top $design_name --ignore-assertions]
if {[info exists ::env(FQ_DEPTH)] && $::env(FQ_DEPTH) ne ""} {
    lappend slang_args -G FQ_DEPTH=$::env(FQ_DEPTH)
}
read_slang {*}$slang_args {*}$rtl_files

hierarchy -check -top $design_name

# The way select keeps the order of its chain. Left free, ABC gathers the four
# ways of a column into gates of its own choosing, and the path then runs
# down the column and back up.
setattr -set keep 1 $design_name/w:u_data_col*.chain

# bundle_ready arrives 590 ps into the cycle, but ABC takes every input at
# time zero and buries it deep in the realigner's clock gate enable. The
# hold is kept as a net of its own, so the port meets one gate before it.
setattr -set keep 1 $design_name/w:u_boundary.align_hold

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

# The Kogge-Stone carry unit replaces the kit's adder map, whose full and
# half adder cells are slow at this clock
synth -top $design_name -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# Register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ----------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Flops come from the LVT library, the first threshold of the design
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# ----------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------

set clock_period_ps 1176

# Input drive and a load of about four inverter inputs on every node
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}

# The flow's delay script restructures deep logic that the default script
# leaves as ripple chains, too slow for the core clock
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
abc -script $abc_script -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $reports_dir/1_synth_check.txt check -assert -mapped
set stat_text [tee -s result.string -o $reports_dir/1_synth_stat.txt stat {*}$stat_args]
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat_text -> chip_area

proc count_cells {args} {
    set listing [tee -q -s result.string select -list {*}$args]
    return [llength [lsearch -all -inline -glob [split $listing "\n"] */*]]
}
set cells       [count_cells t:*_ASAP7_75t_*]
set buffer_ties [count_cells t:BUF*_ASAP7_75t_* t:TIE*_ASAP7_75t_*]
set flops       [count_cells t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*]
set slvt        [count_cells t:*_ASAP7_75t_SL]
set slvt_share  [expr {100.0 * $slvt / $cells}]

set macro_area  0.0
foreach macro $macro_names lib $macro_libs {
    set file [open $lib]
    regexp {area\s*:\s*([0-9.]+)} [read $file] -> area
    close $file
    set macro_area [expr {$macro_area + $area * [count_cells t:$macro]}]
}

set summary [open $reports_dir/1_synth_cells.txt w]
puts $summary [format "%-34s %10d" "cells" $cells]
puts $summary [format "%-34s %10d" "logic cells (no buffers or ties)" [expr {$cells - $buffer_ties}]]
puts $summary [format "%-34s %10d" "flip-flops" $flops]
puts $summary [format "%-34s %10.1f" "cell area (um2)" [expr {$chip_area - $macro_area}]]
puts $summary [format "%-34s %10.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-34s %10.1f" "SLVT share (%)" $slvt_share]
close $summary
puts [exec cat $reports_dir/1_synth_cells.txt]

# SLVT is held to 35% of the cells of the finished layout. Synthesis must
# leave room for the SLVT that timing repair adds later.
if {$slvt_share > 35.0} {
    error "SLVT share [format %.1f $slvt_share]% is over the 35% limit"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
