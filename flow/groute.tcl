source flow/common.tcl
source flow/fences.tcl
source flow/clock_tree.tcl
source flow/groute_setup.tcl

# overflow left by the last route, from the router's congestion markers
# The incremental router writes no congestion report even where it ends
# with GRT-0115 (groute-131), but it leaves a marker with its overflow on
# every congested tile.
proc route_overflow {} {
  set total 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] ne "Global route"} {
      continue
    }
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        if {![regexp {overflow:(\d+)} [$marker getComment] match count]} {
          error "unparsed congestion marker: [$marker getComment]"
        }
        incr total $count
      }
    }
  }
  return $total
}

# legal placement of a step's changes, and their incremental route
proc reroute {step} {
  global overflow
  global_route -start_incremental
  close_fences
  legalize
  global_route -end_incremental -allow_congestion
  dict set overflow $step [route_overflow]
}

# SRAM inputs
# An SRAM input pin carries a gate area of only 0.06 um2 in the flow's copy
# of the LEF, so about 110 um of met3 or met4 into it breaks the side-area
# ratio even with the driver's diffusion on the net, and each diode beside
# the pin buys only about 6 um more (route-23 left 73 SRAM pins over the
# ratio with up to 790 um of met4). A buffer is therefore placed at every
# SRAM input whose driver stands more than 50 um away. The wire into the
# pin stays short, and the long wire ends at the buffer's larger gate,
# where diodes can stand in the rows. The short net is kept from the
# resizer, which would otherwise take the buffer out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_reach [expr {50 * $dbu}]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set pin_buffers 0
set tie_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match clk* $pin_name]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y

    # Tie cells carry no diffusion on their outputs, and many of the unused
    # ports' pins lie on far edges beyond any row, where the repair cannot
    # place a diode (DPL-0036 in groute-116). Each tie net gets its diode
    # beside the tie cell instead, which joins the pin's wire by met4.
    if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set diode [odb::dbInst_create $block $diode_master tie_diode_[incr tie_diodes]]
      $diode setLocation {*}[[$driver getInst] getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      continue
    }

    if {abs($x - $driver_x) + abs($y - $driver_y) <= $pin_reach} {
      continue
    }
    # A buffer and its net never share a name, since Yosys stops on an
    # instance and a wire of one name in the netlist (route-37).
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
      -load_pins [sta::find_pin [$inst getName]/$pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_input -net_name sram_input_net
    [$iterm getNet] setDoNotTouch 1
    incr pin_buffers
  }
}
puts "SRAM inputs: $pin_buffers buffers, $tie_diodes diodes at tie cells"
close_fences
legalize

# Overflow is reported, not fatal, so that the congestion map and the
# database stay for reading while it remains. At 20 iterations the router
# left 2,311 overflow on this floorplan, and 60 took it to 724 (runs
# groute-73 and groute-78).
global_route -allow_congestion -verbose -congestion_iterations 60 \
  -congestion_report_file $report_dir/6_1_groute_congestion.rpt

# clock balance on the route
# Tree nets that pass round an SRAM or through the north channel are up to
# 0.8 ns slower on the route than in the tree stage's estimate. The delay
# cell rounds run again on the route's parasitics, before any repair
# reads the clock, and each round is routed incrementally.
set overflow [dict create route [route_overflow]]
estimate_parasitics -global_routing
set clock_lines [list "clock tree on the route, before balancing" {*}[clock_tree_lines]]
balance_tree core_clk 6 -global_routing
dict set overflow balance [route_overflow]
estimate_parasitics -global_routing
lappend clock_lines "clock tree on the route, balanced" {*}[clock_tree_lines]

# figures for the stage report, one line a figure
set figures {}
proc record_figures {when} {
  global figures report_dir
  foreach scene {slow fast} {
    lappend figures [format "setup WNS, %-4s, %-6s   %8.3f ns" $scene $when [sta::worst_slack -max -scene $scene]]
    lappend figures [format "setup TNS, %-4s, %-6s   %8.3f ns" $scene $when [sta::total_negative_slack -max -scene $scene]]
    lappend figures [format "hold WNS, %-4s, %-6s    %8.3f ns" $scene $when [sta::worst_slack -min -scene $scene]]
    lappend figures [format "hold TNS, %-4s, %-6s    %8.3f ns" $scene $when [sta::total_negative_slack -min -scene $scene]]
  }
  # The fanout count crashes (signal 11) unless the check has been reported
  # once in the session.
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_1_groute_electrical_$when.rpt
  lappend figures [format "slew violations, %-6s    %5d" $when [sta::max_slew_violation_count]]
  lappend figures [format "cap violations, %-6s     %5d" $when [sta::max_capacitance_violation_count]]
  lappend figures [format "fanout violations, %-6s  %5d" $when [sta::max_fanout_violation_count]]
}

estimate_parasitics -global_routing
record_figures before
set instance_count [llength [$block getInsts]]

# electrical repair
repair_design -slew_margin 20 -cap_margin 20 -verbose

reroute design

# timing repair
# The repair's own estimate of its new nets reads about 0.5 ns better than
# the incremental route that follows (groute-141), so it aims above zero.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.5 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

reroute timing
set repair_count [expr {[llength [$block getInsts]] - $instance_count}]
estimate_parasitics -global_routing
record_figures repair

# antennas
# The diodes come after the timing repair, since its new buffers and moved
# cells change the wires that the antenna check judges. A diode loads its
# net with about 1 fF, so the slack that the repair left barely moves, and
# the figures below are taken with the diodes in.

# heavy loads over the ratio
# A single small gate (0.159 um2) breaks the ratio at about 290 um of met3
# or met4 even with its driver's diffusion, and each diode adds only a few
# microns, so the repair piled up to 29 diodes on such a net and the
# reroute among them cost 1.1 ns of setup (groute-127). Before the diodes,
# each gate whose ratio is beyond what two diodes can lift (2,000, against
# about 2,770 with one diode and the margin of 30%) gets a buffer beside
# it, as the SRAM inputs do, and the long wire ends at the buffer's larger
# gate. Buffering every wire at 250 um in repair_design instead was on
# course for some 50 minutes and several thousand buffers (groute-128,
# stopped).
check_antennas -report_file $report_dir/6_1_groute_antennas_repair.rpt
set channel [open $report_dir/6_1_groute_antennas_repair.rpt]
set text [read $channel]
close $channel
set heavy_loads {}
foreach chunk [split [string map [list "\n  Pin: " \x01] $text] \x01] {
  set worst 0
  foreach {match ratio} [regexp -all -inline {ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \([^)]*\) \(VIOLATED\)} $chunk] {
    set worst [expr {max($worst, $ratio)}]
  }
  if {$worst <= 2000 || ![regexp {^\s*(\S+)} $chunk match name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    lappend heavy_loads $pin
  }
}
# While parasitics come from the global route, every insert_buffer
# reroutes the dirty nets at once, and with some overflow left each such
# route ran the router's congestion iterations: 180 buffers took over 14
# minutes and had not ended (groute-154, stopped). The buffers are placed
# on placement parasitics and routed together.
estimate_parasitics -placement
global_route -start_incremental
foreach pin $heavy_loads {
  lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name antenna_load -net_name antenna_load_net
}
close_fences
legalize
global_route -end_incremental -allow_congestion
dict set overflow loads [route_overflow]

# The repair's own legalization adds no diode to a fence, so it fails on
# the diode of a fenced cell (an APB output buffer, DPL-0036 in
# groute-126) and leaves its reroute half done. The fences are lifted for
# the repair, and a diode that stands inside one afterwards joins it.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
# The read registers' and SRAM input buffers' short nets are kept from the
# resizer, which also keeps the repair from adding their diodes (ODB-0373
# on u_bank0.dout0[16] in groute-140), so they are released for it.
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $kept_nets {
  $net setDoNotTouch 0
}
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
foreach net $kept_nets {
  $net setDoNotTouch 1
}

foreach saved $fences {
  lassign $saved name box members
  set group [fence $name $box]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x1 y1 x2 y2
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [$inst getGroup] eq "NULL"
        && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
    }
  }
}
reroute antennas

# final repair
# The buffers at heavy loads, the diodes and their reroutes cost about
# 0.5 ns of setup (-0.851 to -1.328 ns in groute-141), so the setup repair
# runs once more with every move and is routed. A last pass then sizes and
# swaps cells only, which leaves every wire, and so the diodes' work, in
# place. The faster cells break hold again (-0.42 ns at the fast corner in
# groute-130), so hold is repaired after each pass. Its delay buffers only
# split nets beside their loads.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

reroute final
estimate_parasitics -global_routing
record_figures final

repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

reroute sizing

# clock balance after the repairs
# The repairs took the balanced tree from 0.368 to 0.723 ns at ss, with the
# NCO's registers 0.4 ns earlier (groute-160), so the delay cell rounds run
# once more on the final route. The later sinks then get a sizing pass for
# setup and a hold repair, whose buffers stand on data paths.
estimate_parasitics -global_routing
lappend clock_lines "clock tree after the repairs" {*}[clock_tree_lines]
balance_tree core_clk 3 -global_routing
dict set overflow balance_end [route_overflow]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose
reroute rebalance
check_antennas -report_file $report_dir/6_1_groute_antennas.rpt
global_connect
check_placement -verbose
write_db $build_dir/6_1_groute.odb

# report
estimate_parasitics -global_routing
record_figures after
lappend clock_lines "clock tree at the end of the stage" {*}[clock_tree_lines]
set report [open $report_dir/6_1_groute.rpt w]
puts $report [join $figures \n]
puts $report "repair cells                    $repair_count"
puts $report "SRAM input buffers              $pin_buffers"
puts $report "diodes at tie cells             $tie_diodes"
puts $report "buffers at heavy antenna loads  [llength $heavy_loads]"
dict for {step count} $overflow {
  puts $report [format "overflow after %-8s         %d" $step $count]
}
puts $report [join $clock_lines \n]
puts $report "nets over the antenna ratio     [ant::antenna_violation_count]"
close $report
report_checks -path_delay max -scenes slow -format full_clock_expanded >> $report_dir/6_1_groute.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $report_dir/6_1_groute.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report_dir/6_1_groute.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format short >> $report_dir/6_1_groute.rpt
