set build_dir $::env(BUILD_DIR)
set view_prefix $::env(HANDOFF_DIR)/$::env(VIEW_NAME)
file mkdir $::env(HANDOFF_DIR)

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# abstract
# The writer obstructs the whole outline on every layer that holds metal.
# On met5 that would cover the supply pins, which the chip grid meets at the
# west and east edges, so met5 is obstructed only where it holds other metal.
write_abstract_lef -bloat_occupied_layers $view_prefix.lef.raw

set met5_obstructions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      # A turned SRAM's met5 pieces can lie partly on a strap of their own
      # net. Only the part off the pin is obstructed, since an obstruction
      # over a supply pin would keep the top from reaching it.
      set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      foreach pin_box $pin_boxes {
        lassign $pin_box x0 y0 x1 y1
        set remaining {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$px0 >= $x0 && $px1 <= $x1 && $py0 < $y1 && $py1 > $y0} {
            if {$py0 < $y0} {
              lappend remaining [list $px0 $py0 $px1 $y0]
            }
            if {$py1 > $y1} {
              lappend remaining [list $px0 $y1 $px1 $py1]
            }
          } else {
            lappend remaining $piece
          }
        }
        set pieces $remaining
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        lappend met5_obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double($px0 - [$die xMin]) / $dbu}] [expr {double($py0 - [$die yMin]) / $dbu}] \
          [expr {double($px1 - [$die xMin]) / $dbu}] [expr {double($py1 - [$die yMin]) / $dbu}]]
      }
    }
  }
}

set file [open $view_prefix.lef.raw]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set obstructions [string range $text $start end]
if {$start < 0 || ![regexp {\n    LAYER met5 ;\n(     RECT [^\n]*\n)+} $obstructions met5_section]} {
  error "no met5 obstruction in the abstract"
}
if {[llength $met5_obstructions]} {
  set replacement "\n    LAYER met5 ;\n[join $met5_obstructions \n]\n"
} else {
  set replacement "\n"
}
set text [string range $text 0 $start-1][string map [list $met5_section $replacement] $obstructions]
set file [open $view_prefix.lef w]
puts -nonewline $file $text
close $file
file delete $view_prefix.lef.raw

# netlists
# The netlist without supplies leaves out taps and fill, which have no
# Liberty cell. The one with supplies holds every instance of the layout.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $view_prefix.v
write_verilog -include_pwr_gnd $view_prefix.pg.v

# pin placement
# A signal pin has one shape on its edge. A supply pin is listed by the
# pieces of its met5 straps that end on the west and east edges.
set pin_list [open ${view_prefix}_pins.csv w]
puts $pin_list "pin,direction,use,layer,edge,x_um,y_um,width_um,height_um"
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] == [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] == [$die xMax]} {
        lappend edges east
      }
      if {[$box yMin] == [$die yMin]} {
        lappend edges south
      }
      if {[$box yMax] == [$die yMax]} {
        lappend edges north
      }
      if {$supply && [llength $edges] != 1} {
        continue
      }
      puts $pin_list [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" \
        $name [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
        [[$box getTechLayer] getName] [join $edges " "] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    }
  }
}
close $pin_list
