source flow/common.tcl
load_design $build_dir/6_1_groute.odb
set_propagated_clock [all_clocks]

# detailed route on met1 to met4 (the signal layers of the design load)
# The global route still overflows, so the router stops after its fifth
# iteration (0 to 4), which bounds the run to about 1.5 hours at this size.
# What it leaves is in the DRC report and in the routing check of sign-off.
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -verbose 1 -drc_report_iter_step 2 \
  -droute_end_iter 4
write_db $build_dir/6_2_route.odb

# antennas
check_antennas -report_file $report_dir/6_2_route_antennas.rpt
