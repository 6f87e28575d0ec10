# middle-row crossings
# The middle row has no routing capacity on met1 to met4, and the global
# router left segments straight over its SRAMs rather than detour hundreds
# of microns to a gap. Every net with pins in both channels is therefore cut
# by two buffers, one at each end of a passage (a gap, or the strip east of
# grid3), so that the wire between them runs straight down the passage. The
# passage is chosen by the sideways distance of both halves, within a share
# of its vertical tracks. The script runs again after electrical repair,
# for the nets that repair buffers made, and adds to the passages' loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {int(20 * $dbu)}]
set row_dbu 2720
set core [$block getCoreArea]

# passages
set middle_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_(capture|bank0|bank1|grid3)[./]u_macro$} [$inst getName]]} {
    lappend middle_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set middle_row [lsort -integer -index 0 $middle_row]
set passages {}
set edge [$core xMin]
foreach span $middle_row {
  lassign $span left right
  if {$left - $edge >= 20 * $dbu} {
    lappend passages [list $edge $left]
  }
  set edge $right
}
if {[$core xMax] - $edge >= 20 * $dbu} {
  lappend passages [list $edge [$core xMax]]
}

# A passage carries met2 tracks at 0.46 um and met4 tracks at 0.92 um, less
# the global route's derating and 3 um at each SRAM edge, where the SRAMs'
# obstructions reach into the first global-route tile. Crossings may take
# 80% of that, since the side pins of the middle row need the rest. At 60%
# the passages ran over their share by up to half in run groute-11 and the
# excess was placed over its share anyway. A passage with rows (the strip
# east of grid3) gives half its tracks to crossings, since its own cells'
# pins and wires take the rest. At 80% there, its crossings were routed over
# grid3 (run groute-13).
set crossing_share 0.8
set row_share 0.5
set tracks_per_um [expr {(1.0 - [dict get $route_derating met2]) / 0.46 + (1.0 - [dict get $route_derating met4]) / 0.92}]
set index 0
foreach passage $passages {
  lassign $passage left right
  set width [expr {double($right - $left) / $dbu - 6.0}]
  set share $crossing_share
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= $middle_bottom && [$box yMax] <= $middle_top} {
      set share $row_share
      break
    }
  }
  set capacity($index) [expr {int($width * $tracks_per_um * $share)}]
  if {![info exists load($index)]} {
    set load($index) 0
  }
  puts [format "passage %d: x %.2f to %.2f um, %d crossings at most" $index \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] $capacity($index)]
  incr index
}

# sides of pins
proc pin_position {pin} {
  if {[string match "*dbITerm*" $pin]} {
    set box [$pin getBBox]
  } else {
    set box [[lindex [$pin getBPins] 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc side_of {pin} {
  global middle_bottom middle_top
  if {[string match "*dbITerm*" $pin] && [[[$pin getInst] getMaster] isBlock]} {
    return [pin_side $pin]
  }
  set y [lindex [pin_position $pin] 1]
  if {$y < $middle_bottom} { return 1 }
  if {$y > $middle_top} { return 2 }
  return 0
}

# Clock nets are left to the tree builder.
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    if {[[[$iterm getInst] getMaster] isBlock] && [string match "clk*" [[$iterm getMTerm] getName]]} { return 1 }
  }
  return 0
}

# crossing nets
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [is_clock_net $net]} {
    continue
  }
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend pins $bterm
    }
  }
  if {$driver eq ""} { continue }
  set near_side [side_of $driver]
  if {$near_side == 0} { continue }
  set far_side [expr {3 - $near_side}]
  set near_x [lindex [pin_position $driver] 0]
  set near_count 1
  set far_x 0
  set far_pins {}
  foreach pin $pins {
    set side [side_of $pin]
    if {$side == $far_side} {
      lappend far_pins $pin
      incr far_x [lindex [pin_position $pin] 0]
    } elseif {$side == $near_side} {
      incr near_x [lindex [pin_position $pin] 0]
      incr near_count
    }
  }
  if {[llength $far_pins] == 0} { continue }
  set near_x [expr {$near_x / $near_count}]
  set far_x [expr {$far_x / [llength $far_pins]}]

  # sideways distance through each passage, best first
  set costs {}
  set index 0
  foreach passage $passages {
    lassign $passage left right
    set middle [expr {($left + $right) / 2}]
    set x [expr {max($left, min($right, ($near_x + $far_x) / 2))}]
    set x [expr {max($left + ($right - $left) / 4, min($right - ($right - $left) / 4, $x))}]
    lappend costs [list $index [expr {abs($near_x - $x) + abs($far_x - $x)}]]
    incr index
  }
  set costs [lsort -integer -index 1 $costs]
  set regret [expr {[lindex $costs 1 1] - [lindex $costs 0 1]}]
  lappend crossings [list $net $driver $near_side $far_pins $costs $regret [expr {($near_x + $far_x) / 2}]]
}
puts "middle-row crossings: [llength $crossings] nets"

# passage assignment
# Nets that lose most by a second choice are placed first.
array unset members
foreach crossing [lsort -integer -decreasing -index 5 $crossings] {
  set costs [lindex $crossing 4]
  set chosen -1
  foreach entry $costs {
    lassign $entry index cost
    if {$load($index) < $capacity($index)} {
      set chosen $index
      break
    }
  }
  if {$chosen < 0} {
    set chosen [lindex $costs 0 0]
    puts "middle-row crossings: passage $chosen over its share"
  }
  incr load($chosen)
  lappend members($chosen) $crossing
}
foreach index [lsort -integer [array names load]] {
  puts "passage $index: $load($index) crossings"
}

# buffers
# The buffers of a passage fill a grid of columns, one row apart, from the
# passage's ends outwards, in the order of the nets' mean x. Both buffers of
# a net stand in one column, so that the wire between them runs straight,
# on legal sites and clear of the taps, so that legalization leaves them
# where they are. They keep 3 um from the SRAMs' edges, where side pins need
# access, and the columns leave room for repair to size a buffer up to 8.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffer_width [$buffer_master getWidth]
set column_pitch 6900
set inset [expr {3 * $dbu}]
set site_width 460
set core_left [$core xMin]
set core_bottom [$core yMin]
if {![info exists crossing_count]} {
  set crossing_count 0
  set crossing_buffers {}
}

# fixed cells near the passages' ends
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] > $middle_bottom - $halo_dbu - 120 * $row_dbu && [$box yMin] < $middle_top + $halo_dbu + 120 * $row_dbu} {
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc free_site {x y width} {
  global fixed_boxes
  foreach box $fixed_boxes {
    lassign $box x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x < $x1 && $x + $width > $x0} {
      return 0
    }
  }
  return 1
}

set upper_row [expr {int(ceil(double($middle_top + $halo_dbu - $core_bottom) / $row_dbu))}]
set lower_row [expr {int(floor(double($middle_bottom - $halo_dbu - $core_bottom) / $row_dbu)) - 1}]
set number $crossing_count
foreach index [lsort -integer [array names members]] {
  lassign [lindex $passages $index] left right
  set left [expr {$left + $inset}]
  set columns [expr {max(1, ($right - $left - $inset) / $column_pitch)}]
  set position [expr {$load($index) - [llength $members($index)]}]
  foreach crossing [lsort -integer -index 6 $members($index)] {
    lassign $crossing net driver near_side far_pins
    set column [expr {$position % $columns}]
    set row [expr {$position / $columns}]
    set x [expr {$core_left + $site_width * int(ceil(double($left + $column * $column_pitch - $core_left) / $site_width))}]
    set upper_y [expr {$core_bottom + ($upper_row + $row) * $row_dbu}]
    set lower_y [expr {$core_bottom + ($lower_row - $row) * $row_dbu}]
    while {!([free_site $x $upper_y $buffer_width] && [free_site $x $lower_y $buffer_width])} {
      incr x $site_width
    }
    if {$near_side == 1} {
      set near_y $lower_y
      set far_y $upper_y
    } else {
      set near_y $upper_y
      set far_y $lower_y
    }

    set near_buffer [odb::dbInst_create $block $buffer_master "crossing_${number}_near"]
    set far_buffer [odb::dbInst_create $block $buffer_master "crossing_${number}_far"]
    set passage_net [odb::dbNet_create $block "crossing_${number}_passage"]
    # A net may not share an instance's name in the written netlist.
    set far_net [odb::dbNet_create $block "crossing_${number}_load"]
    [$near_buffer findITerm A] connect $net
    [$near_buffer findITerm X] connect $passage_net
    [$far_buffer findITerm A] connect $passage_net
    [$far_buffer findITerm X] connect $far_net
    foreach pin $far_pins {
      $pin disconnect
      $pin connect $far_net
    }
    $near_buffer setLocation $x $near_y
    $far_buffer setLocation $x $far_y
    $near_buffer setPlacementStatus PLACED
    $far_buffer setPlacementStatus PLACED
    lappend crossing_buffers $near_buffer $far_buffer

    # Repair may size the buffers, but may neither remove them nor cut the
    # passage wire, so the wire between them is left alone.
    $passage_net setDoNotTouch 1
    incr number
    incr position
  }
}
global_connect
puts "middle-row crossings: [expr {$number - $crossing_count}] buffer pairs inserted"
set crossing_count $number

# hold the buffers' sites
# After repair has sized them, every buffer that still fits its site is
# made firm, so that legalization moves the cells around it.
proc in_row {box} {
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc hold_crossing_buffers {} {
  global crossing_buffers fixed_boxes
  set held 0
  foreach inst $crossing_buffers {
    set box [$inst getBBox]
    if {[in_row $box] && [free_site [$box xMin] [$box yMin] [expr {[$box xMax] - [$box xMin]}]]} {
      $inst setPlacementStatus FIRM
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr held
    }
  }
  puts "middle-row crossings: $held of [llength $crossing_buffers] buffers held on their sites"
}
