source flow/common.tcl
source flow/fences.tcl
source flow/groute_setup.tcl

# Overflow is reported, not fatal, so that the congestion map and the
# database stay for reading while it remains. At 20 iterations the router
# left 2,311 overflow on this floorplan, and 60 took it to 724 (runs
# groute-73 and groute-78).
global_route -allow_congestion -verbose -congestion_iterations 60 \
  -congestion_report_file $report_dir/6_1_groute_congestion.rpt

# antennas
# The SRAMs' pins carry an antenna gate area in the flow's copy of their
# LEF, so their nets are repaired too. The repair's own reroute stops on
# any overflow that is left (GRT-0232) unless it may leave congestion, as
# the global route does.
# Diodes for the pins along an SRAM's far edge start hundreds of um from
# the nearest row, beyond the reach of the repair's own legalization, which
# then stops with DPL-0036 and leaves its last diodes where they were
# inserted. Those are legalized with the flow's longer reach, and a diode
# that had to move more than 20 um from its pin is removed again, since it
# protects nothing there. The repair's later iterations are lost, and the
# detailed route's antenna check shows what remains. Starting the repair
# again after the fallback (trial groute-104) took the nets over the ratio
# from 246 to 34 in three more rounds, but put up to 88 diodes on one net
# and left detours in the incremental reroute that cost 62 ns of setup at
# ss, so the repair runs once.
if {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
  puts "antenna repair stopped: $message"
  set block [ord::get_db_block]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  global_route -start_incremental
  set inserted [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set inserted $inst [$inst getLocation]
    }
  }
  legalize
  set removed 0
  dict for {inst location} $inserted {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $reach} {
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "antenna repair: $removed diodes removed, more than 20 um from their pins"
  global_route -end_incremental -allow_congestion
}
global_connect
check_placement -verbose
write_db $build_dir/6_1_groute.odb

# report
estimate_parasitics -global_routing
set report [open $report_dir/6_1_groute.rpt w]
puts $report [format "setup WNS, slow        %.3f ns" [sta::worst_slack -max -scene slow]]
puts $report [format "setup TNS, slow        %.3f ns" [sta::total_negative_slack -max -scene slow]]
puts $report [format "hold WNS, fast         %.3f ns" [sta::worst_slack -min -scene fast]]
puts $report [format "hold TNS, fast         %.3f ns" [sta::total_negative_slack -min -scene fast]]
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_dir/6_1_groute.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_dir/6_1_groute.rpt
