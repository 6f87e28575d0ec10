source flow/common.tcl
source flow/route_repair.tcl

set base_dir $::env(BASE_DIR)
set sdc_file constraints/acq_eco_func.sdc
load_design $base_dir/6_final.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the base revision's fill goes, and the finish stage places it again
remove_fillers

global_route -start_incremental

# sample pins on the south edge
# The bus enters between the keep-out and the spectrum SRAM, where the base
# revision keeps a strip free of cells. The input buffers and registers stay
# in the strip above the keep-out, so only the 25 port nets change.
set keepout_right 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0} {
    set keepout_right [expr {max($keepout_right, [$box xMax])}]
  }
}
set spectrum_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_spectrum[./]u_macro$} [$inst getName]]} {
    set spectrum_left [[$inst getBBox] xMin]
  }
}
if {$keepout_right == 0 || $spectrum_left <= $keepout_right} {
  error "no strip between the keep-out and the spectrum SRAM"
}

set pins [list sample_valid]
for {set bit 0} {$bit < 24} {incr bit} {
  lappend pins "sample_data\[$bit\]"
}
set from [expr {double($keepout_right) / $dbu + 5.0}]
set to [expr {double($spectrum_left) / $dbu - 5.0}]
set pitch [expr {($to - $from) / [llength $pins]}]
set position [expr {$from + $pitch / 2}]

# Disconnecting a pin and connecting it again marks its net for the
# incremental global route, which does not see a pin move by itself.
set port_nets {}
foreach name $pins {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  place_pin -pin_name $name -layer met2 -location [list $position 0] -pin_size {0.14 1.0} -force_to_die_boundary
  $bterm connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend port_nets [$net getName]
  set position [expr {$position + $pitch}]
}
puts "eco: [llength $pins] sample pins moved to the south edge between [format %.2f $from] and [format %.2f $to] um"

# antenna diodes
# Each port net now runs up the strip on met2 for about 300 um to its first
# gate, over that gate's antenna ratio (1,567 against 400 in run eco-1), so
# a diode is placed beside each load of the port nets.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes [dict create]
foreach name $port_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master eco_diode_[dict size $diodes]]
    $diode setLocation {*}[$load getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    if {[$load getGroup] ne "NULL"} {
      [$load getGroup] addInst $diode
    }
    dict set diodes $diode 1
  }
}

# Every other cell is locked while the diodes are legalized, so that only
# they move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [dict size $diodes] antenna diodes placed"

global_route -end_incremental -allow_congestion

# detailed route, as in the base revision's route stage
# On the routed database the router's pin access can stop on a pin of a
# cell that the ECO left alone (DRT-1231 on u_regs.rate_reg[40]/RESET_B in
# eco-6), before it changes any wire. That pin's net loses its wires,
# keeps its guides and is routed again with the rest.
set released {}
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report_dir/6_2_route_drc.rpt -verbose 1 -drc_report_iter_step 5 -droute_end_iter 16
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]
      || [llength $released] >= 20} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 $slash-1]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name $slash+1 end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"
      || [[$iterm getNet] getName] in $released} {
    error "$message on $pin_name, whose net has no wire to release"
  }
  set net [$iterm getNet]
  odb::dbWire_destroy [$net getWire]
  lappend released [$net getName]
  puts "eco: wires of [$net getName] released for the pin access of $pin_name"
}
puts "eco: [llength $released] nets released for pin access: [join $released]"
write_db $build_dir/6_2_route_drt.odb
write_def $build_dir/6_2_route_drt.def
straighten_turned_pins $build_dir/6_2_route_drt.def
file delete $build_dir/6_2_route_drt.def
write_db $build_dir/6_2_route.odb

check_antennas -report_file $report_dir/6_2_route_antennas.rpt
