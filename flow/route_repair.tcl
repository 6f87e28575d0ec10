# a net's routing as DEF statements: {layer points via} for each path,
# each point {x y ext}, with ext empty for the default
proc def_routes {def_file} {
  set routes [dict create]
  set channel [open $def_file]
  set in_nets 0
  set net ""
  set text ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
      set text ""
    }
    append text " " $line
    if {[regexp {;\s*$} $line]} {
      if {[regexp {\+ ROUTED (.*);} $text -> body]} {
        dict set routes $net [string map {"\n" " "} $body]
      }
      set net ""
      set text ""
    }
  }
  close $channel
  return $routes
}

proc parse_paths {body} {
  set paths {}
  foreach statement [split [regsub -all {\s+NEW\s+} [string trim $body] "\n"] "\n"] {
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
    set layer [lindex $tokens 0]
    set points {}
    set via ""
    set rect ""
    set x ""
    set y ""
    set i 1
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set values {}
        incr i
        while {[lindex $tokens $i] ne ")"} {
          lappend values [lindex $tokens $i]
          incr i
        }
        if {$rect eq "pending"} {
          set rect $values
        } else {
          lassign $values px py ext
          if {$px ne "*"} {
            set x $px
          }
          if {$py ne "*"} {
            set y $py
          }
          lappend points [list $x $y $ext]
        }
      } elseif {$token eq "RECT"} {
        set rect pending
      } elseif {$token ne ")"} {
        if {$via ne "" || [string is integer $token] || $token in {TAPER TAPERRULE STYLE MASK VIRTUAL}} {
          return -code error "unexpected routing statement: $statement"
        }
        set via $token
      }
      incr i
    }
    lappend paths [list $layer $points $via $rect]
  }
  return $paths
}

# the pin rectangles of the turned SRAMs, by net
proc turned_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *R90 [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend pins [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

proc inside {x y rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# the plain two-point met4 wires of a net: {x1 y1 x2 y2 path} for each
proc met4_wires {paths} {
  set wires {}
  foreach path $paths {
    lassign $path layer points via
    if {$layer eq "met4" && $via eq "" && [llength $points] == 2} {
      lassign $points first second
      lappend wires [list {*}[lrange $first 0 1] {*}[lrange $second 0 1] $path]
    }
  }
  return $wires
}

# the last wire other than skip that runs in the given direction and ends
# at x y, as {path x y} of its far end
proc wire_end {wires x y skip direction} {
  set found {}
  foreach wire $wires {
    lassign $wire x1 y1 x2 y2 path
    if {$path eq $skip || ($direction eq "horizontal" ? $y1 != $y2 : $x1 != $x2)} {
      continue
    }
    if {$x1 == $x && $y1 == $y} {
      set found [list $path $x2 $y2]
    } elseif {$x2 == $x && $y2 == $y} {
      set found [list $path $x1 $y1]
    }
  }
  return $found
}

# Finds the met4 leg that ends in a pin, the jog that feeds it and the
# leg on the neighbouring track, and moves the jog onto the pin's centre
# line. Returns the new paths, or an empty list where the wire has
# another shape.
proc straighten {paths rect taken net_name} {
  set wires [met4_wires $paths]
  set pin_x ""
  foreach wire $wires {
    lassign $wire x1 y1 x2 y2 path
    if {$x1 == $x2 && [inside $x1 $y1 $rect]} {
      set pin_x $x1
      set pin_y $y1
      set jog_y $y2
      set leg $path
    } elseif {$x1 == $x2 && [inside $x2 $y2 $rect]} {
      set pin_x $x2
      set pin_y $y2
      set jog_y $y1
      set leg $path
    }
  }
  if {$pin_x eq "" || $pin_y == $jog_y} {
    return {}
  }

  # the jog and the neighbouring leg
  lassign [wire_end $wires $pin_x $jog_y $leg horizontal] jog side_x
  if {$jog eq ""} {
    return {}
  }
  lassign [wire_end $wires $side_x $jog_y $jog vertical] side far_x far_y
  # the jog may start at a via3 on the neighbouring track
  if {$side eq ""} {
    foreach path $paths {
      lassign $path layer points via
      lassign [lindex $points 0] x1 y1
      if {$layer eq "met3" && $via ne "" && [llength $points] == 1 && $x1 == $side_x && $y1 == $jog_y} {
        set side via
        set far_y $jog_y
      }
    }
  }
  if {$side eq ""} {
    return {}
  }

  # A leg that runs beside the pin would leave a notch against it, so
  # there the jog's edge lines up with the pin's far edge instead.
  lassign $rect rect_x1 rect_y1 rect_x2 rect_y2
  set half_width [expr {[[[ord::get_db_tech] findLayer met4] getWidth] / 2}]
  set spacing [[[ord::get_db_tech] findLayer met4] getSpacing]
  set line_y $pin_y
  if {$side_x + $half_width + $spacing > $rect_x1 && $side_x - $half_width - $spacing < $rect_x2} {
    if {$far_y > $pin_y} {
      set line_y [expr {$rect_y2 - $half_width}]
    } else {
      set line_y [expr {$rect_y1 + $half_width}]
    }
  }

  # the new leg and its pad must keep met4's spacing from other nets'
  # wires and vias on the neighbouring track
  set pad_half [lindex [via_pad M3M4_PR met4] 2]
  set low [expr {min($far_y, $line_y) - $pad_half - $spacing}]
  set high [expr {max($far_y, $line_y) + $pad_half + $spacing}]
  if {[dict exists $taken $side_x]} {
    foreach span [dict get $taken $side_x] {
      lassign $span y1 y2 other
      if {$other ne $net_name && $y2 > $low && $y1 < $high} {
        return {}
      }
    }
  }

  set result {}
  foreach path $paths {
    if {$path eq $leg} {
      continue
    } elseif {$path eq $jog} {
      lappend result [list met4 [list [list $side_x $line_y {}] [list $pin_x $line_y {}]] {} {}]
    } elseif {$path eq $side} {
      continue
    } else {
      lappend result $path
    }
  }
  if {$far_y != $line_y} {
    lappend result [list met4 [list [list $side_x $far_y {}] [list $side_x $line_y {}]] {} {}]
  }

  # A via3 at the leg's far end has a wider met4 pad than the wire. A
  # patch of the pad's width from the via to the jog's far edge leaves no
  # notch between pad and jog.
  foreach path $paths {
    lassign $path layer points via
    lassign [lindex $points 0] x1 y1
    if {$layer ne "met3" || $via eq "" || $x1 != $side_x || $y1 != $far_y || abs($line_y - $far_y) > 2 * $spacing} {
      continue
    }
    set pad [via_pad $via met4]
    if {$pad eq ""} {
      continue
    }
    lassign $pad pad_x1 pad_y1 pad_x2 pad_y2
    if {$line_y > $far_y} {
      set rect [list $pad_x1 $pad_y1 $pad_x2 [expr {$line_y - $far_y + $half_width}]]
    } else {
      set rect [list $pad_x1 [expr {$line_y - $far_y - $half_width}] $pad_x2 $pad_y2]
    }
    lappend result [list met4 [list [list $side_x $far_y {}]] {} $rect]
  }
  return $result
}

# a via's pad on one layer, relative to its origin
proc via_pad {name layer} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    return ""
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}

proc encode_paths {net paths} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer points via rect
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach point $points {
      lassign $point x y
      $encoder addPoint $x $y
    }
    if {$rect ne ""} {
      $encoder addRect {*}$rect
    }
    if {$via ne ""} {
      set tech_via [$tech findVia $via]
      if {$tech_via ne "NULL"} {
        $encoder addTechVia $tech_via
      } else {
        $encoder addVia [$block findVia $via]
      }
    }
  }
  $encoder end
}

# wires into the turned SRAMs' pins
# A turned SRAM's signal pins are met4 stubs across its edge, and a wire
# reaches one by a met4 jog against met4's direction. The router places
# that jog on a met3 track, up to 0.81 um from the pin's centre, where the
# jog and its stub on the pin's track pass the SRAM's wide met4
# obstruction at 0.37 um, against 0.4 um (route-20), and it does not move
# such a jog later. Each such wire is rewritten so that the jog runs along
# the pin's centre line straight into the pin, and the wire's met4 leg on
# the neighbouring track reaches down or up to it. Wires with a
# non-default rule or another shape are left as routed.
proc straighten_turned_pins {def_file} {
  set block [ord::get_db_block]
  set routes [def_routes $def_file]
  set pins [turned_pins]

  # met4 on each vertical track: wires with their ends and via3 pads
  set pad_half [lindex [via_pad M3M4_PR met4] 2]
  set taken [dict create]
  dict for {name body} $routes {
    foreach {match x y1 y2} [regexp -all -inline {met4 \( (\d+) (\d+)(?: -?\d+)? \) \( \* (\d+)} $body] {
      dict lappend taken $x [list [expr {min($y1, $y2) - $pad_half}] [expr {max($y1, $y2) + $pad_half}] $name]
    }
    foreach {match x y} [regexp -all -inline {met3 \( (\d+) (\d+) \) M3M4} $body] {
      dict lappend taken $x [list [expr {$y - $pad_half}] [expr {$y + $pad_half}] $name]
    }
  }

  set changed {}
  set kept 0
  dict for {name rects} $pins {
    set net [$block findNet $name]
    if {![dict exists $routes $name] || [$net getNonDefaultRule] ne "NULL" \
      || [catch {parse_paths [dict get $routes $name]} paths]} {
      incr kept
      continue
    }
    foreach rect $rects {
      set new_paths [straighten $paths $rect $taken $name]
      if {[llength $new_paths] > 0} {
        set paths $new_paths
        set touched($name) 1
      }
    }
    # The encoder takes no extension of its own at a point.
    foreach path $paths {
      foreach point [lindex $path 1] {
        if {[lindex $point 2] ne ""} {
          unset -nocomplain touched($name)
        }
      }
    }
    if {[info exists touched($name)]} {
      encode_paths $net $paths
      lappend changed $name
    } else {
      incr kept
    }
  }
  puts "turned SRAM pins: [llength $changed] wires straightened, $kept left as routed"
  return $changed
}

proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# signal nets named by the markers of a router report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set names [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|inst|pin|obs|blockage):(.+)$} $source -> kind name]} {
        close $channel
        error "unparsed marker source in $report: $source"
      }
      if {$kind eq "net"} {
        dict set names $name 1
      }
    }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker net $name of $report not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets [$net getName]
  }
  return $nets
}

# a pin's met1 shapes, placed
proc met1_pin_rects {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "met1"} {
        continue
      }
      set x1 [$geometry xMin]
      set y1 [$geometry yMin]
      set x2 [$geometry xMax]
      set y2 [$geometry yMax]
      switch $orient {
        R0 {
          lappend rects [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
        }
        MX {
          lappend rects [list [expr {$origin_x + $x1}] [expr {$origin_y - $y2}] [expr {$origin_x + $x2}] [expr {$origin_y - $y1}]]
        }
        MY {
          lappend rects [list [expr {$origin_x - $x2}] [expr {$origin_y + $y1}] [expr {$origin_x - $x1}] [expr {$origin_y + $y2}]]
        }
        R180 {
          lappend rects [list [expr {$origin_x - $x2}] [expr {$origin_y - $y2}] [expr {$origin_x - $x1}] [expr {$origin_y - $y1}]]
        }
        default {
          error "met1 pin shapes of [$inst getName] in orientation $orient"
        }
      }
    }
  }
  return $rects
}

# Nets whose wire ends on a gcell edge inside one of the net's own pins.
# The router splits its wires at the edges of its workers, and a met1 wire
# onto a pin's met1 bar (the reset pin of sdfrbp_1, for one) can be left
# split on an edge that crosses the bar, with a flush end there. A later
# session's router starts every worker from the wires as they stand, so
# the worker beyond the edge takes the pin as one of the net's, finds every
# access point of the pin outside its box and stops with DRT-1231 (net11781
# at freq_reg[127] in route-21). The session that wrote the split never
# opened that worker again. Such nets are routed again from their guides.
proc cut_pin_nets {def_file} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }

  # met1 pin shapes that a gcell edge crosses
  set candidates [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      foreach rect [met1_pin_rects $iterm] {
        lassign $rect x1 y1 x2 y2
        set crossed 0
        for {set x $x1} {$x <= $x2 && !$crossed} {incr x 5} {
          set crossed [dict exists $lines_x $x]
        }
        for {set y $y1} {$y <= $y2 && !$crossed} {incr y 5} {
          set crossed [dict exists $lines_y $y]
        }
        if {$crossed} {
          dict lappend candidates [$net getName] $rect
        }
      }
    }
  }

  set routes [def_routes $def_file]
  set found {}
  dict for {name rects} $candidates {
    if {![dict exists $routes $name] || [catch {parse_paths [dict get $routes $name]} paths]} {
      continue
    }
    set cut 0
    foreach path $paths {
      lassign $path layer points via
      if {$layer ne "met1" || $via ne "" || [llength $points] != 2} {
        continue
      }
      foreach point $points {
        lassign $point x y ext
        if {$ext ne "0" || (![dict exists $lines_x $x] && ![dict exists $lines_y $y])} {
          continue
        }
        foreach rect $rects {
          if {[inside $x $y $rect]} {
            set cut 1
          }
        }
      }
    }
    if {$cut} {
      lappend found $name
    }
  }
  return $found
}

# Gate pins of a check_antennas report with the diodes that each needs:
# {instance pin diodes} for each, with diodes -1 where a violation is of
# another kind. sky130's metal side-area rule allows a ratio of 400 below
# 0.0125 um2 of diffusion, 2609 at 0.0225 um2 and 400 more for each further
# um2, and each diode adds its own diffusion area. The count leaves 10% of
# the ratio to spare, since the net is routed again.
proc antenna_pins {report diode_area} {
  set pins [dict create]
  set channel [open $report]
  set previous ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
      dict set pins $pin 0
    } elseif {[regexp {VIOLATED} $line]} {
      set diodes 0
      if {[regexp {Required ratio:\s+([\d.]+) \(Side area\)} $line -> required]
          && [regexp {ratio:\s+([\d.]+)} $previous -> ratio]} {
        set present [expr {$required <= 400 ? 0.0 : 0.0225 + ($required - 2609) / 400.0}]
        set needed [expr {0.0225 + max(1.1 * $ratio - 2609, 0) / 400.0}]
        set diodes [expr {max(1, int(ceil(($needed - $present) / $diode_area)))}]
      }
      if {$diodes == 0 || [dict get $pins $pin] < 0} {
        dict set pins $pin -1
      } else {
        dict set pins $pin [expr {max([dict get $pins $pin], $diodes)}]
      }
    }
    set previous $line
  }
  close $channel
  set result {}
  dict for {pin diodes} $pins {
    if {$diodes != 0} {
      set cut [string last / $pin]
      lappend result [list [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end] $diodes]
    }
  }
  return $result
}
