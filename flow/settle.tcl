# cells left over the middle row
# Repair and the tree builder put buffers on the straight route of a net,
# over the middle-row SRAMs too, and legalization then moves each to the
# nearer side of the row, which need not be the side of its net. A buffer
# of a net with every pin in one channel then makes a new crossing, routed
# over the SRAMs. Such cells are moved to the channel where more of their
# nets' pins lie before legalization.
proc middle_row_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(capture|bank0|bank1|grid3)[./]u_macro$} [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc settle_middle_row {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int(20 * $dbu)}]
  set row_height 2720
  set core_bottom [[$block getCoreArea] yMin]
  set boxes [middle_row_boxes]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst getPlacementStatus] ne "PLACED" || [string match "crossing_*" [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set over ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] > $x0 - $halo && [$cell xMin] < $x1 + $halo && [$cell yMax] > $y0 - $halo && [$cell yMin] < $y1 + $halo} {
        set over $box
        break
      }
    }
    if {$over eq ""} {
      continue
    }

    # pins of the other cells on its nets, by side
    set lower 0
    set upper 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[$pin getInst] eq $inst} {
          continue
        }
        set pin_box [$pin getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[[[$pin getInst] getMaster] isBlock]} {
          set macro [[$pin getInst] getBBox]
          if {$y - [$macro yMin] < 2000} {
            set y [expr {[$macro yMin] - 1}]
          } elseif {[$macro yMax] - $y < 2000} {
            set y [expr {[$macro yMax] + 1}]
          }
        }
        if {$y < $bottom} {
          incr lower
        } elseif {$y > $top} {
          incr upper
        }
      }
      foreach bterm [$net getBTerms] {
        set y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
        if {$y < $bottom} {
          incr lower
        } elseif {$y > $top} {
          incr upper
        }
      }
    }

    lassign $over x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if {$lower >= $upper} {
      set rows [expr {int(floor(double($y0 - $halo - $core_bottom) / $row_height)) - 1}]
    } else {
      set rows [expr {int(ceil(double($y1 + $halo - $core_bottom) / $row_height))}]
    }
    $inst setLocation $x [expr {$core_bottom + $rows * $row_height}]
    incr moved
  }
  puts "middle row: $moved cells moved to the channel of their nets"
}

# clock gates
# The placer puts a clock gate beside the logic of its enable, and the
# specmul gate stood in the upper channel with its registers in the lower
# one, so that its gated clock crossed the middle row ahead of the tree
# (2.7 ns from the gate's clock pin to the tree's root, run groute-14). Each
# gate moves to the centre of its registers in the channel that holds most
# of them, where the settling of the middle row leaves it.
proc place_clock_gates {} {
  set boxes [middle_row_boxes]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "sky130_fd_sc_hd__sdlclkp*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set lower {}
    set upper {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set location [[$iterm getInst] getLocation]
      if {[lindex $location 1] < $bottom} {
        lappend lower $location
      } elseif {[lindex $location 1] > $top} {
        lappend upper $location
      }
    }
    set registers [expr {[llength $lower] >= [llength $upper] ? $lower : $upper}]
    if {[llength $registers] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap location $registers {lindex $location 0}]] / [llength $registers]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $registers {lindex $location 1}]] / [llength $registers]}]
    $inst setLocation $x $y
    incr moved
    puts "clock gate [$inst getName]: [llength $lower] registers below the middle row, [llength $upper] above"
  }
  puts "clock gates: $moved moved to the centre of their registers"
}
