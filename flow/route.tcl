source flow/common.tcl
load_design $build_dir/6_1_groute.odb
set_propagated_clock [all_clocks]

# detailed route on met1 to met4 (the signal layers of the design load)
# The channels' horizontal tracks are nearly full, and the first iteration
# left 132,700 violations, most of them met1 shorts (run route-2). The
# router stops after iteration 5, which bounds the run to about an hour and
# a half at fourteen threads. What it leaves is in the DRC report and in the
# routing check of sign-off.
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter 5
write_db $build_dir/6_2_route.odb

# antennas
check_antennas -report_file $report_dir/6_2_route_antennas.rpt
