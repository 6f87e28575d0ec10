source flow/common.tcl
load_design $build_dir/1_synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# They are swapped ahead of sizing the outline, because scan_replace takes
# the variants with both outputs (sdfrbp_1 for dfrtp_1, sedfxbp_1 for
# edfxtp_1), which are larger than the plain scan twins.
scan_replace

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# SRAMs by role
proc find_sram {role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^u_$role\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM u_$role/u_macro, found [llength $found]"
  }
  return [lindex $found 0]
}

set srams {}
foreach role {grid0 grid1 grid2 capture bank0 bank1 grid3 spectrum replica_a replica_b} {
  set inst [find_sram $role]
  dict set srams $role inst $inst
  dict set srams $role width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  dict set srams $role height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}
set sram_height [dict get $srams grid0 height]

# SRAM top edges
# Each SRAM's top edge lies 0.8 um above a multiple of the global router's
# 6.9 um tiles, since other offsets left its pins in overflowing tiles. The
# north and south rows therefore stand up to 6.9 um off the core's edge, in
# a strip that their halos cover.
set tile 6.9
set tile_offset 0.8
proc tile_line {y rounding} {
  global tile tile_offset
  return [expr {$tile * [tcl::mathfunc::$rounding [expr {($y - $tile_offset) / $tile}]] + $tile_offset}]
}

# outline
# The die is a whole number of rows high and 1.5 times as wide. Its core
# starts on the site grid inside the 10 um margin, at (10.12, 10.88), and
# ends 10.88 um below the die's top. The placeable area is the core less the
# keep-out and less every SRAM grown by its 20 um halo, where the halo lies
# inside the core. Taps come to 1.64% of it at the platform's checkerboard
# distance of 14 um. The height chosen is the one whose utilization is
# nearest the target.
set utilization 0.46
set margin 10.0
set halo 20.0
set gap 40.0
set keepout 250.0
set tap_share 0.0164
set site [[[ord::get_db] findLib sky130_fd_sc_hd] findSite unithd]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_left [expr {$site_width * ceil($margin / $site_width)}]
set core_bottom [expr {$row_height * ceil($margin / $row_height)}]
set south_top [tile_line [expr {$core_bottom + $sram_height}] ceil]

proc placeable_area {die_height} {
  global srams halo margin keepout core_left core_bottom south_top sram_height
  set core_top [expr {$die_height - $core_bottom}]
  set north_top [tile_line $core_top floor]
  set area [expr {(1.5 * $die_height - $margin - $core_left) * ($core_top - $core_bottom) \
    - ($keepout - $core_left) * ($keepout - $core_bottom)}]
  dict for {role sram} $srams {
    set width [expr {[dict get $sram width] + 2 * $halo}]
    set height [expr {[dict get $sram height] + 2 * $halo}]
    if {$role in {grid0 grid1 grid2}} {
      set height [expr {$height - $halo + $core_top - $north_top}]
    } elseif {$role in {spectrum replica_a replica_b}} {
      set height [expr {$height - $halo + $south_top - $sram_height - $core_bottom}]
    }
    if {$role in {grid0 capture}} {
      set width [expr {$width - $halo}]
    }
    set area [expr {$area - $width * $height}]
  }
  return $area
}

proc planned_utilization {rows} {
  global cell_area tap_share row_height
  set area [placeable_area [expr {$rows * $row_height}]]
  if {$area <= 0} {
    return 1.0
  }
  return [expr {$cell_area / $area + $tap_share}]
}

set rows 1
while {[planned_utilization $rows] > $utilization} {
  incr rows
}
if {$utilization - [planned_utilization $rows] > [planned_utilization [expr {$rows - 1}]] - $utilization} {
  incr rows -1
}
set die_height [expr {$rows * $row_height}]
set die_width [expr {1.5 * $die_height}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# The middle row holds two 512x32 and two 256x32 SRAMs with three gaps.
set middle_row_width [expr {3 * $gap}]
foreach role {capture bank0 bank1 grid3} {
  set middle_row_width [expr {$middle_row_width + [dict get $srams $role width]}]
}
if {$core_right - $core_left < $middle_row_width} {
  error [format "the core is %.2f um wide at %.0f%%, less than the middle row's %.2f um: the SRAM rows must be redesigned" \
    [expr {$core_right - $core_left}] [expr {100 * $utilization}] $middle_row_width]
}

# SRAM rows
proc place_row {roles x top orientation} {
  global srams gap
  foreach role $roles {
    set inst [dict get $srams $role inst]
    set bottom [expr {$top - [dict get $srams $role height]}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set srams $role box [list $x $bottom [expr {$x + [dict get $srams $role width]}] $top]
    set x [expr {$x + [dict get $srams $role width] + $gap}]
  }
}

set north_top [tile_line $core_top floor]
set south_left 290.0

# The lower channel carries the NCO, the spectral multiplier with the fused
# first inverse stage, the capture write and the FFT write side. The upper
# channel has the FFT read side, twiddles, combiner and the grids' buses,
# and the tracker's room east of the north row. The channels' share of the
# row height follows their wires, not their cells. After the tree of run
# cts-1 (lower share 0.57), up to 567 nets crossed a vertical cut through
# the upper channel and 592 through the lower one, which has 1.45 times the
# height, and the upper channel's wires spilled over the north row. Both
# channels therefore get the same height.
set lower_share 0.50
set channels [expr {$north_top - $sram_height - $south_top - $sram_height - 4 * $halo}]
set middle_bottom [expr {$south_top + 2 * $halo + $lower_share * $channels}]
set middle_top [tile_line [expr {$middle_bottom + $sram_height}] round]

place_row {grid0 grid1 grid2} $core_left $north_top R0
place_row {capture bank0 bank1} $core_left $middle_top R0
place_row {grid3} [expr {[lindex [dict get $srams bank1 box] 2] + $gap}] $middle_top MX
place_row {spectrum replica_a replica_b} $south_left $south_top MX

# keep-out
set keepout_box [list 0 0 [expr {int($keepout * $dbu)}] [expr {int($keepout * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# rows
# Rows under a halo and strips narrower than 14 um go, because tapcell
# leaves such rows without taps.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# The keep-out and the strip east of it up to the spectrum SRAM's halo have
# a hard placement blockage and no rows. The strip is the route from the
# south edge to the sample input registers.
set strip [list [expr {int($core_left * $dbu)}] [expr {int($core_bottom * $dbu)}] \
  [expr {int(([lindex [dict get $srams spectrum box] 0] - $halo) * $dbu)}] [expr {int($keepout * $dbu)}]]
odb::dbBlockage_create $block {*}$strip
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [lindex $strip 2] && [$box yMin] < [lindex $strip 3]} {
    odb::dbRow_destroy $row
  }
}

# pins
proc place_edge_pins {pins edge from to} {
  global die_width die_height
  set pitch [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $pitch / 2}]
  foreach pin $pins {
    switch $edge {
      west  { place_pin -pin_name $pin -layer met3 -location [list 0 $position] -pin_size {1.0 0.3} -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer met3 -location [list $die_width $position] -pin_size {1.0 0.3} -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer met2 -location [list $position $die_height] -pin_size {0.14 1.0} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set lower_channel_bottom [expr {$south_top + $halo}]
set lower_channel_top [expr {$middle_top - $sram_height - $halo}]
set upper_channel_bottom [expr {$middle_top + $halo}]
set north_row_right [lindex [dict get $srams grid2 box] 2]

place_edge_pins [concat core_clk core_rst_n sample_valid [bus sample_data 24]] \
  west $lower_channel_bottom $lower_channel_top
place_edge_pins [concat irq report_valid report_ready [bus report_data 48]] \
  north [expr {$north_row_right + $halo}] $core_right
place_edge_pins [concat scan_en scan_mode [bus scan_in 8] [bus scan_out 8]] \
  east $lower_channel_bottom $lower_channel_top
place_edge_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus apb_paddr 16] [bus apb_pwdata 32] [bus apb_prdata 32]] \
  east $upper_channel_bottom $core_top

write_db $build_dir/2_floorplan.odb

# report
set placeable [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($keepout - $core_left) * ($keepout - $core_bottom)}]
dict for {role sram} $srams {
  lassign [dict get $sram box] x1 y1 x2 y2
  set width [expr {min($x2 + $halo, $core_right) - max($x1 - $halo, $core_left)}]
  set height [expr {min($y2 + $halo, $core_top) - max($y1 - $halo, $core_bottom)}]
  set placeable [expr {$placeable - $width * $height}]
}
set taps [expr {$tap_share * $placeable}]
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "cell area, scan flops     %9.0f um2" $cell_area]
puts $report [format "taps, estimate            %9.0f um2" $taps]
puts $report [format "die                       %.2f x %.2f um" $die_width $die_height]
puts $report [format "core                      %.2f %.2f %.2f %.2f um" $core_left $core_bottom $core_right $core_top]
puts $report [format "placeable area            %9.0f um2" $placeable]
puts $report [format "utilization               %.2f%%" [expr {100 * ($cell_area + $taps) / $placeable}]]
puts $report [format "lower channel rows        %.2f um" [expr {$lower_channel_top - $lower_channel_bottom}]]
puts $report [format "upper channel rows        %.2f um" [expr {$north_top - $sram_height - $halo - $upper_channel_bottom}]]
dict for {role sram} $srams {
  puts $report [format "%-25s %s %.2f %.2f %.2f %.2f" $role [[dict get $sram inst] getOrient] {*}[dict get $sram box]]
}
close $report
