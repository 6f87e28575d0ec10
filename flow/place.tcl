source flow/common.tcl
source flow/fences.tcl
source flow/clock_gates.tcl
load_design $build_dir/3_pdn.odb

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect
write_db $build_dir/4_1_taps.odb

# tie cells
# Synthesis leaves one tie cell for each constant, wired to the tied-off
# SRAM ports all round the ring. Each load gets its own tie cell instead.
set tie_cell [get_full_name [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0]]
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
close_fences

# global placement
# A tie cell that abuts some cells breaks the npc.2 rule, so it keeps one
# free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The timing-driven placer keeps no buffers of its own repair. Kept, those
# of its second pass came at an overflow of 0.19, on wires that the spread
# had not yet shortened: 19,342 buffers and 18.8% more area, which left
# the interior too full to route (the global route overflowed everywhere).
set density 0.69
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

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
legalize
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

# nets through the neck and the slot
# The corner fence's only way to the interior is the neck between grid2 and
# grid3, and the strip above the keep-out's is the slot between capture and
# the south row. A net with pins on both sides of either passes through it.
# Ports count as pins.
proc crossing_nets {inside} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      dict set sides [{*}$inside $x $y] 1
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set sides [{*}$inside [$box xMin] [$box yMin]] 1
    }
    if {[dict size $sides] == 2} {
      incr count
    }
  }
  return $count
}

set corner [lindex [[$block findRegion apb_corner] getBoundaries] 0]
proc in_corner {x y} {
  global corner
  return [expr {$x >= [$corner xMin] && $y >= [$corner yMin]}]
}
set neck_nets [crossing_nets in_corner]

foreach inst [$block getInsts] {
  if {[regexp {^u_capture[./]u_macro$} [$inst getName]]} {
    set slot_top [[$inst getBBox] yMin]
  }
  if {[regexp {^u_spectrum[./]u_macro$} [$inst getName]]} {
    set slot_left [[$inst getBBox] xMin]
  }
}
proc in_strip {x y} {
  global slot_top slot_left
  return [expr {$x < $slot_left && $y < $slot_top}]
}
set slot_nets [crossing_nets in_strip]

set report [open $report_dir/4_place.rpt w]
puts $report [format "cells, taps in         %d" $cell_count]
puts $report [format "cell area, taps in     %.0f um2" $cell_area]
puts $report [format "nets through the neck  %d" $neck_nets]
puts $report [format "nets through the slot  %d" $slot_nets]
puts $report [format "setup WNS, slow        %.3f ns" [sta::worst_slack -max -scene slow]]
puts $report [format "setup TNS, slow        %.3f ns" [sta::total_negative_slack -max -scene slow]]
puts $report [format "hold WNS, fast         %.3f ns" [sta::worst_slack -min -scene fast]]
puts $report [format "hold TNS, fast         %.3f ns" [sta::total_negative_slack -min -scene fast]]
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_dir/4_place.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_dir/4_place.rpt
