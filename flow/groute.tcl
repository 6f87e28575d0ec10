source flow/common.tcl
load_design $build_dir/4_place.odb

# The platform derates met1 to met4 by 20% for pin access and vias. Its
# global-route script is not sourced by these stages, so the value is set
# here.
set_global_routing_layer_adjustment met1-met4 0.2

# Overflow is reported, not fatal, so that the congestion map and the
# database stay for reading while it remains.
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_1_groute_congestion.rpt
write_db $build_dir/5_1_groute.odb

# report
estimate_parasitics -global_routing
set report [open $report_dir/5_1_groute.rpt w]
puts $report [format "setup WNS, slow        %.3f ns" [sta::worst_slack -max -scene slow]]
puts $report [format "setup TNS, slow        %.3f ns" [sta::total_negative_slack -max -scene slow]]
puts $report [format "hold WNS, fast         %.3f ns" [sta::worst_slack -min -scene fast]]
puts $report [format "hold TNS, fast         %.3f ns" [sta::total_negative_slack -min -scene fast]]
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_dir/5_1_groute.rpt
