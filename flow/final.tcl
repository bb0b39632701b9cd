# ----------------------------------------------------------------------
# final.tcl   Fill, hand-off views, GDS stream and layout picture
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/finish.tcl

set ::clock_tree_built 1
load_design $build_dir/9_eco_hold.odb flow/talus_func.sdc

# ----------------------------------------------------------------------
# Fill, database, DEF, netlist and GDS stream (flow/finish.tcl)
# ----------------------------------------------------------------------

finish_fill
finish_write $build_dir
finish_stream $build_dir

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# The supply grid and the fill would cover everything else, so they are
# left out
set ::env(QT_QPA_PLATFORM) offscreen
file mkdir runs
save_image -area [ord::get_die_area] -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    runs/layout.png

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# Extraction comes after every view above, because it drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# The timing report reads the final database and this extraction in a
# session of its own (flow/final_timing.tcl), so that the SDC picks its
# port-budget reference with the extracted wires loaded (flow/routed.tcl).
exec openroad -exit -no_init -no_splash flow/final_timing.tcl >@ stdout 2>@ stderr
