load_design $build_dir/5_cts.odb
set_propagated_clock [all_clocks]
source flow/derating.tcl
