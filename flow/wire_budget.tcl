# wire budget of the middle row's passages and the two channels
# A net with pins north and south of the middle row passes it through one
# of the three passages, taken as the one that overlaps the net's span most,
# or the nearest one. Along each channel, a net is counted at every
# vertical cut that its pins in that channel span, together with the
# passage that it takes. Tracks are derated by the global route's
# adjustment of each layer: met2 and met4 carry the passages, met1 and met3
# the channels.
proc wire_budget {derating report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_([a-z0-9_]+)[./]u_macro$} [$inst getName] -> role]} {
      set box [$inst getBBox]
      dict set boxes $role [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  set order {capture bank0 bank1 grid3}
  foreach role [concat $order grid0 spectrum] {
    if {![dict exists $boxes $role]} {
      error "no SRAM u_$role/u_macro"
    }
  }

  # The middle row's band is that of the banks, and its passages lie
  # between the four SRAMs from west to east.
  set band_bottom [lindex [dict get $boxes bank0] 1]
  set band_top [lindex [dict get $boxes bank0] 3]
  set band_middle [expr {($band_bottom + $band_top) / 2}]
  set passages {}
  for {set i 1} {$i < 4} {incr i} {
    lappend passages [list [lindex [dict get $boxes [lindex $order $i-1]] 2] [lindex [dict get $boxes [lindex $order $i]] 0]]
  }

  # pins of each net by side
  set counts [lrepeat 3 0]
  set spans {north {} south {}}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sides {north {} south {}}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      dict lappend sides [expr {$y >= $band_middle ? "north" : "south"}] $x
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      dict lappend sides [expr {$y >= $band_middle ? "north" : "south"}] $x
    }
    set north [dict get $sides north]
    set south [dict get $sides south]
    set through {}
    if {[llength $north] > 0 && [llength $south] > 0} {
      set all [concat $north $south]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      set best -1
      set best_score -1e9
      for {set i 0} {$i < 3} {incr i} {
        lassign [lindex $passages $i] p1 p2
        set overlap [expr {min($high, $p2) - max($low, $p1)}]
        if {$overlap > $best_score} {
          set best $i
          set best_score $overlap
        }
      }
      lset counts $best [expr {[lindex $counts $best] + 1}]
      lassign [lindex $passages $best] p1 p2
      set through [expr {min(max(($low + $high) / 2, $p1), $p2)}]
    }
    foreach side {north south} {
      set xs [dict get $sides $side]
      if {$through ne ""} {
        lappend xs $through
      }
      if {[llength $xs] > 1} {
        dict lappend spans $side [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
      }
    }
  }

  puts $report "wire budget at a derating of [dict get $derating met2] on met2, [dict get $derating met4] on met4,\
    [dict get $derating met1] on met1 and [dict get $derating met3] on met3"
  puts $report [format "%-28s %8s %8s %6s" passage nets tracks share]
  set per_um_vertical [expr {(1 - [dict get $derating met2]) / 0.46 + (1 - [dict get $derating met4]) / 0.92}]
  for {set i 0} {$i < 3} {incr i} {
    lassign [lindex $passages $i] p1 p2
    set tracks [expr {int(($p2 - $p1) * $per_um_vertical)}]
    puts $report [format "%-28s %8d %8d %5.0f%%" "[lindex $order $i] to [lindex $order $i+1]" [lindex $counts $i] $tracks \
      [expr {$tracks > 0 ? 100.0 * [lindex $counts $i] / $tracks : 999}]]
  }

  # channels, cut every 10 um; the free height at a cut is the gap between
  # SRAMs (keep-out included) nearest the channel's middle
  set per_um_horizontal [expr {(1 - [dict get $derating met1]) / 0.34 + (1 - [dict get $derating met3]) / 0.68}]
  dict set boxes keepout [list 0 0 250 250]
  set north_middle [expr {($band_top + [lindex [dict get $boxes grid0] 1]) / 2}]
  set south_middle [expr {($band_bottom + [lindex [dict get $boxes spectrum] 3]) / 2}]
  puts $report [format "%-28s %8s %8s %6s" "channel cut, worst 4" nets tracks share]
  foreach side {north south} middle [list $north_middle $south_middle] {
    set rows {}
    for {set x [expr {$core_left + 5}]} {$x < $core_right} {set x [expr {$x + 10}]} {
      set blocked {}
      dict for {role box} $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2} {
          lappend blocked [list $y1 $y2]
        }
      }
      set free_bottom [expr {double([$core yMin]) / $dbu}]
      set best {}
      foreach interval [concat [lsort -real -index 0 $blocked] [list [list [expr {double([$core yMax]) / $dbu}] 1e9]]] {
        lassign $interval y1 y2
        if {$y1 > $free_bottom} {
          set distance [expr {$middle < $free_bottom ? $free_bottom - $middle : ($middle > $y1 ? $middle - $y1 : 0)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $free_bottom $y1]
          }
        }
        set free_bottom [expr {max($free_bottom, $y2)}]
      }
      lassign $best distance below above
      set nets 0
      foreach span [dict get $spans $side] {
        if {[lindex $span 0] <= $x && [lindex $span 1] >= $x} {
          incr nets
        }
      }
      set tracks [expr {int(($above - $below) * $per_um_horizontal)}]
      set share [expr {$tracks > 0 ? 100.0 * $nets / $tracks : ($nets > 0 ? 999 : 0)}]
      lappend rows [list $x $nets $tracks $share [expr {$above - $below}]]
    }
    foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 3] {
      lassign $row x nets tracks share height
      puts $report [format "%-28s %8d %8d %5.0f%%" [format "%s at x = %.0f, %.0f um" $side $x $height] $nets $tracks $share]
    }
  }
}
