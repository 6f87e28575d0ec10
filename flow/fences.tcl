# fences
# Each is an exclusive region: its cells stay in, and every other cell
# stays out.
proc fence {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

# fence closure
# Cells join a fence when what they drive stays among the fence's cells and
# the ports given, and something that they read comes from there, so that
# no output of theirs leaves the fence and no repeater of a net into it is
# drawn in. The set is found from above: every unfenced cell within a few
# nets of the fence is taken, and a cell that breaks either rule is dropped
# until none is left. Buffers that placement and repair add join so too,
# since new cells belong to no group and legalization would move them out.
# Tie cells stay out of the fences, since their padding is legalized with
# the fences lifted (legalize below).
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc close_fence {group ports} {
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }

  # candidates within three nets, by nets of at most 64 pins
  set candidates [dict create]
  set frontier [dict keys $members]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach net [signal_nets $inst] {
        if {[$net getITermCount] > 64} {
          continue
        }
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          set master [$other getMaster]
          if {![dict exists $members $other] && ![dict exists $candidates $other] \
            && [$other getGroup] eq "NULL" && [$master isCore] && ![$master isSequential] \
            && [$master getName] ne "sky130_fd_sc_hd__conb_1"} {
            dict set candidates $other 1
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }

  # drop every candidate with an output that leaves the set, or with inputs
  # of which none comes from it
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $candidates] {
      set inside 1
      set inputs 0
      set fed 0
      foreach net [signal_nets $inst] {
        set driver 0
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst && [$iterm isOutputSignal]} {
            set driver 1
          }
        }
        if {!$driver} {
          incr inputs
          foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [$iterm isOutputSignal] \
              && ([dict exists $members $other] || [dict exists $candidates $other])} {
              set fed 1
            }
          }
          foreach bterm [$net getBTerms] {
            if {[regexp $ports [$bterm getName]]} {
              set fed 1
            }
          }
          continue
        }
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {![dict exists $members $other] && ![dict exists $candidates $other]} {
            set inside 0
            break
          }
        }
        foreach bterm [$net getBTerms] {
          if {![regexp $ports [$bterm getName]]} {
            set inside 0
          }
        }
        if {!$inside} {
          break
        }
      }
      if {!$inside || ($inputs > 0 && !$fed)} {
        dict unset candidates $inst
        set changed 1
      }
    }
  }

  # The detailed placer places a fence's cell only from a start inside it.
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [dict keys $candidates] {
    $group addInst $inst
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    $inst setLocation $x $y
  }
  return [dict size $candidates]
}

proc close_fences {} {
  set block [ord::get_db_block]
  foreach name {sample_strip apb_corner} ports {{^sample_} {^apb_}} {
    set group [$block findGroup $name]
    if {$group eq "NULL" && $name eq "apb_corner"} {
      continue
    }
    if {$group eq "NULL"} {
      error "no fence $name"
    }
    puts "fence $name: [close_fence $group $ports] cells joined, [llength [$group getInsts]] in all"
  }
}

# legal placement
# The detailed placer crashes (signal 11 in its padding check) when a tie
# cell's padding meets a fence. The cells are legalized with the fences and
# without padding first. Then, with the fences lifted, every cell but the
# tie cells outside the fences is held in place, the fences are blocked,
# and the tie cells are legalized once more with one free site on each side,
# which a tie cell that abuts some cells needs (npc.2). Some port buffers
# and tie cells start at SRAM pins over 400 um from the nearest row, beyond
# the placer's default reach.
proc legalize {} {
  set block [ord::get_db_block]
  set tie_cell sky130_fd_sc_hd__conb_1
  set reach {1000 600}
  set_placement_padding -masters $tie_cell -left 0 -right 0
  detailed_placement -max_displacement $reach

  set fences {}
  set blockages {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend fences [list [$group getName] $corners [$group getInsts]]
    foreach inst [$group getInsts] {
      $group removeInst $inst
      $inst setPlacementStatus FIRM
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    lappend blockages [odb::dbBlockage_create $block {*}$corners]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $tie_cell} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }

  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement -max_displacement $reach

  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach saved $fences {
    lassign $saved name box members
    set group [fence $name $box]
    foreach inst $members {
      $inst setPlacementStatus PLACED
      $group addInst $inst
    }
  }
}
