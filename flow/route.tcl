source flow/common.tcl
load_design $build_dir/6_1_groute.odb
set_propagated_clock [all_clocks]

# detailed route on met1 to met4 (the signal layers of the design load)
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -verbose 1 -drc_report_iter_step 5
write_db $build_dir/6_2_route.odb

# antennas
check_antennas -report_file $report_dir/6_2_route_antennas.rpt
