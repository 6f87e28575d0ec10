source flow/common.tcl
load_design $build_dir/3_pdn.odb

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect
write_db $build_dir/4_1_taps.odb

# tie cells
# Synthesis leaves one tie cell for each constant, wired to the tied-off
# SRAM ports of all three rows. Each load gets its own tie cell instead, so
# that no constant net crosses the middle row.
set tie_cell [get_full_name [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0]]
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# global placement
# A tie cell that abuts some cells breaks the npc.2 rule, so it keeps one
# free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The placer's own target after the timing-driven repair was about 0.69. At
# 0.60 it diverged in every run and fell back to an overflow above 0.2.
set density 0.69
global_placement -density $density

# A first placement gives every cell its x. Cells that it left on the other
# side of the middle row from their channel are moved into it, and the
# timing-driven placement starts from there.
source flow/channels.tcl
global_placement -timing_driven -skip_initial_place -density $density

# clock gates beside their registers
source flow/settle.tcl
place_clock_gates

# scan chains, by location
source flow/scan.tcl

# Ports are buffered ahead of the crossings, so that a crossing starts at
# the port's buffer.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
settle_middle_row
source flow/crossings.tcl
write_db $build_dir/4_2_global.odb

# electrical repair
# The crossings are planned once more after a first legalization, for any
# net that repair made with pins on both sides.
estimate_parasitics -placement
repair_design
settle_middle_row
detailed_placement
source flow/crossings.tcl
repair_design
settle_middle_row
hold_crossing_buffers
write_db $build_dir/4_3_repair.odb

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# report
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
  }
}
set report [open $report_dir/4_place.rpt w]
puts $report [format "cells, taps in         %d" $cell_count]
puts $report [format "cell area, taps in     %.0f um2" $cell_area]
puts $report [format "setup WNS, slow        %.3f ns" [sta::worst_slack -max -scene slow]]
puts $report [format "setup TNS, slow        %.3f ns" [sta::total_negative_slack -max -scene slow]]
puts $report [format "hold WNS, fast         %.3f ns" [sta::worst_slack -min -scene fast]]
puts $report [format "hold TNS, fast         %.3f ns" [sta::total_negative_slack -min -scene fast]]
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_dir/4_place.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_dir/4_place.rpt
