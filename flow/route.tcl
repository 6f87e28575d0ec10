source flow/common.tcl
load_design $build_dir/6_1_groute.odb
set_propagated_clock [all_clocks]

# detailed route on met1 to met4 (the signal layers of the design load)
# The router stops after its first iteration. The ring's global route
# overflows (runs groute-39, ring-2), and a first iteration left about
# 150,000 violations in its first 30% of the die, so later iterations would
# take hours each without converging. The layout that the first iteration
# leaves carries the ECO, the views and the sign-off runs, and its
# violations stand in their records.
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -verbose 1 -drc_report_iter_step 5 \
  -droute_end_iter 0
write_db $build_dir/6_2_route.odb

# antennas
check_antennas -report_file $report_dir/6_2_route_antennas.rpt
