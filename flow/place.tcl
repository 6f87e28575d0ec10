source flow/common.tcl
source flow/fences.tcl
source flow/clock_gates.tcl
source flow/tables.tcl
load_design $build_dir/3_pdn.odb

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect
write_db $build_dir/4_1_taps.odb

# tie cells
# Synthesis leaves one tie cell for each constant, wired to the tied-off
# SRAM ports of all three rows. Each load gets its own tie cell instead.
set tie_cell [get_full_name [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0]]
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
close_fences

# global placement
# A tie cell that abuts some cells breaks the npc.2 rule, so it keeps one
# free site on each side. The placer is routability driven and reads the
# global route's derating, so that it inflates the cells where the router
# will overflow. Its target density is the fill that the channels reach
# after repair and the clock tree, so that no part of a channel starts
# fuller than the mean that it ends at. Inflation may raise it to 0.70. At
# 0.62 the loop stopped at the cap in its fifth round with its estimate
# still falling. The global route then overflowed by 344 after five
# iterations and 25 after 60 (place-104), and at 0.70 by 174 and 48
# (place-107).
# The buffers and sizes of the timing-driven placer's last repair, at an
# overflow of 0.19, are kept, and it spreads them with the rest. That pass
# inserts about 2,700 buffers on this netlist (19,342 on the netlist of
# ring-1, which is why they were once dropped). Dropped, the same buffers
# came back in the repair after placement and stood where the long nets
# leave the SRAMs and the passages, at up to 0.91 fill in a 40 um bin
# (place-82); kept, no bin passed 0.74, the wire fell from 2.293 to 2.173 m
# and the worst slack at ss from -3.579 to -0.950 ns (place-83).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/derating.tcl
dict for {layer derating} $route_derating {
  set_global_routing_layer_adjustment $layer $derating
}
# The timing-driven placer's repair buffered an SRAM data-out net of the
# RTL of commit cd5182a (u_grid3.dout0[0]), and the read registers must be
# found bare behind their pins, so those nets are kept from it.
foreach register [read_registers] {
  [[lindex $register 1] getNet] setDoNotTouch 1
}
set density 0.56
set table_masters [widen_table_cells]

# fenced cells first
# The placer's routability loop reads the congestion of the whole block
# but starts when any region's overflow falls to its threshold. The corner
# fence reached it while the rest stood at 0.66 (place-103), so the loop
# saw half the tiles overflowing, asked for 62 to 88% more area, and
# reverted to none. The fences' cells are therefore placed in a first pass
# without the loop, then held, and their fences become blockages while
# everything else is placed with it.
global_placement -density $density
set block [ord::get_db_block]
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set members [$group getInsts]
  set name [$group getName]
  foreach inst $members {
    $group removeInst $inst
    $inst setPlacementStatus FIRM
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  lappend fences [list $name $corners $members [odb::dbBlockage_create $block {*}$corners]]
}

# pocket below grid3
# The rows east of grid3's west edge and below it, above and beside
# replica_b, open to the rest of the core only through the 48 um gap
# between the two SRAMs. The placer saw free rows there and put 1,204
# cells in them, most of the spectral multiplier's, so 238 nets crossed
# the gap on about 177 derated tracks. The global route overflowed there,
# the detailed route left its shorts there, and the multiplier's nets went
# round replica_b through the die's margin (route-39). The pocket is
# blocked for this pass, and its read registers and pin buffers still
# stand in it.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {^u_grid3[./]u_macro$} [$inst getName]]} {
    set grid3_box [$inst getBBox]
  }
}
set pocket [odb::dbBlockage_create $block [$grid3_box xMin] [$core yMin] [$core xMax] [$grid3_box yMin]]

global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0.2 \
  -routability_max_density 0.70
restore_table_cells $table_masters
odb::dbBlockage_destroy $pocket

foreach saved $fences {
  lassign $saved name box members blockage
  odb::dbBlockage_destroy $blockage
  set group [fence $name $box]
  foreach inst $members {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
}

# read registers beside their SRAM pins
place_read_registers

# The keep-out and the strip east of it up to the spectrum SRAM's halo are
# blocked only now. The placer counts a placement blockage's area against
# every fence wherever it lies, and the sample strip's fence diverged with
# it (GPL-0307). The floorplan left no rows there, so no cell stood there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_right 0
foreach inst [$block getInsts] {
  if {[regexp {^u_spectrum[./]u_macro$} [$inst getName]]} {
    set strip_right [expr {[[$inst getBBox] xMin] - 20 * $dbu}]
  }
}
set blocked_top [expr {250 * $dbu}]
odb::dbBlockage_create $block 0 0 $blocked_top $blocked_top
odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_right $blocked_top

# clock gates beside their registers
place_clock_gates

# scan chains, by location
source flow/scan.tcl

buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
close_fences
write_db $build_dir/4_2_global.odb

# electrical repair
estimate_parasitics -placement
repair_design
close_fences
write_db $build_dir/4_3_repair.odb

# legal placement
# The read registers are placed again in case repair resized one, and are
# released once the rest is legal.
place_read_registers
legalize
foreach register [read_registers] {
  [[lindex $register 2] getInst] setPlacementStatus PLACED
}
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

set nets 0
set wire 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1} {
    set box [$net getTermBBox]
    set wire [expr {$wire + double([$box dx] + [$box dy]) / $dbu}]
    incr nets
  }
}

set report [open $report_dir/4_place.rpt w]
puts $report [format "cells, taps in         %d" $cell_count]
puts $report [format "cell area, taps in     %.0f um2" $cell_area]
puts $report [format "signal nets            %d" $nets]
puts $report [format "half-perimeter wire    %.3f m" [expr {$wire / 1e6}]]
puts $report [format "setup WNS, slow        %.3f ns" [sta::worst_slack -max -scene slow]]
puts $report [format "setup TNS, slow        %.3f ns" [sta::total_negative_slack -max -scene slow]]
puts $report [format "hold WNS, fast         %.3f ns" [sta::worst_slack -min -scene fast]]
puts $report [format "hold TNS, fast         %.3f ns" [sta::total_negative_slack -min -scene fast]]
source flow/wire_budget.tcl
wire_budget $route_derating $report
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_dir/4_place.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_dir/4_place.rpt
