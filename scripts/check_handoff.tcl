set view_prefix $::env(HANDOFF_DIR)/$::env(VIEW_NAME)
set build_dir $::env(BUILD_DIR)
set report_file $::env(SIGNOFF_REPORT)
set corners $::env(CORNERS)
set modes $::env(MODES)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

set failures 0
proc fail {message} {
  incr ::failures
  puts "handoff: FAIL: $message"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# files
set files [list $build_dir/6_final.odb $report_file]
foreach suffix {.gds .lef .v .pg.v _pins.csv} {
  lappend files $view_prefix$suffix
}
foreach corner $corners {
  foreach suffix {.lib .spef .txt} {
    lappend files ${view_prefix}_$corner$suffix
  }
}
foreach mode $modes {
  lappend files ${view_prefix}_$mode.sdc
}
set missing {}
foreach path $files {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "handoff: FAIL: missing [join $missing {, }]"
  exit 1
}

# sign-off record
# The report keeps the digest of every file that the sign-off read, under
# its path from the project's root.
set report [read_text $report_file]
set verdict "not recorded"
regexp {"verdict": "([^"]*)"} $report -> verdict
puts "handoff: sign-off record $report_file, verdict $verdict"
foreach {judged handed} [list $build_dir/6_final.odb $build_dir/6_final.odb $build_dir/6_final.gds $view_prefix.gds] {
  set digest [lindex [exec sha256sum $handed] 0]
  set key "\"$judged\": \""
  set at [string first $key $report]
  if {$at < 0} {
    fail "the sign-off record names no $judged"
  } elseif {[string range $report [expr {$at + [string length $key]}] [expr {$at + [string length $key] + 63}]] ne $digest} {
    fail "$handed is not the $judged that the sign-off judged"
  } else {
    puts "handoff: $handed is the judged $judged ([string range $digest 0 11])"
  }
}

# judged layout
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
}

# netlists
# Each must be exactly what the judged database writes.
foreach {suffix options} {.v {-remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*}} .pg.v -include_pwr_gnd} {
  close [file tempfile written .v]
  write_verilog {*}$options $written
  if {[catch {exec cmp -s $written $view_prefix$suffix}]} {
    fail "$view_prefix$suffix differs from the netlist of the judged database"
  } else {
    puts "handoff: $view_prefix$suffix equals the netlist of the judged database"
  }
  file delete $written
}

# netlist ports, bit by bit
proc netlist_ports {path} {
  set ports {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  close $file
  return $ports
}
set signal_ports [netlist_ports $view_prefix.v]
set all_ports [netlist_ports $view_prefix.pg.v]
set supply_ports {}
foreach name [lsort [dict keys $all_ports]] {
  if {![dict exists $signal_ports $name]} {
    lappend supply_ports $name
  }
}

# abstract
# It is read into a database of its own beside the kit's technology and
# cell LEFs, as the top will read it.
set lef_db [odb::dbDatabase_create]
foreach lef [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef $view_prefix.lef] {
  if {[odb::read_lef $lef_db $lef] eq "NULL"} {
    fail "$lef does not read"
  }
}
set master [$lef_db findMaster acq]
if {$master eq "NULL"} {
  fail "$view_prefix.lef holds no macro acq"
} else {
  set lef_dbu [[$lef_db getTech] getDbUnitsPerMicron]
  set scale [expr {double($dbu) / $lef_dbu}]
  set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $lef_dbu}] [expr {double([$master getHeight]) / $lef_dbu}]]
  set die_size [format "%.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  if {$size ne $die_size} {
    fail "abstract is $size, the die $die_size"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {round([$box xMin] * $scale)}] [expr {round([$box yMin] * $scale)}] \
          [expr {round([$box xMax] * $scale)}] [expr {round([$box yMax] * $scale)}]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $shapes]]
  }
  foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $layout_pins]]] {
    if {![dict exists $layout_pins $name]} {
      fail "abstract pin $name is not in the layout"
    } elseif {![dict exists $lef_pins $name]} {
      fail "layout pin $name is not in the abstract"
    } elseif {[dict get $lef_pins $name] ne [dict get $layout_pins $name]} {
      fail "abstract pin $name differs from the layout's in direction, use or shapes"
    }
  }
  set supplies 0
  set supply_layers {}
  dict for {name pin} $lef_pins {
    if {[lindex $pin 1] in {POWER GROUND}} {
      incr supplies
      foreach shape [lindex $pin 2] {
        lappend supply_layers [lindex $shape 0]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  if {$supply_layers ne "met5"} {
    fail "supply pins lie on $supply_layers, not on met5 alone"
  }

  # met1 to met4 must be obstructed over the outline, and no met5
  # obstruction may cover a supply pin
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  set obstructed {}
  set met5_obstructions 0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$rect eq $outline} {
      lappend obstructed $layer
    }
    if {$layer eq "met5"} {
      incr met5_obstructions
      dict for {name pin} $lef_pins {
        foreach shape [lindex $pin 2] {
          lassign $shape shape_layer x0 y0 x1 y1
          if {$shape_layer eq "met5" && [$box xMin] * $scale < $x1 && [$box xMax] * $scale > $x0
            && [$box yMin] * $scale < $y1 && [$box yMax] * $scale > $y0} {
            fail "a met5 obstruction covers supply pin $name"
          }
        }
      }
    }
  }
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructed} {
      fail "abstract does not obstruct the outline on $layer"
    }
  }
  puts [format "handoff: abstract %s, %d pins (%d supply on %s), outline obstructed on %s, %d met5 obstructions" \
    $size [dict size $lef_pins] $supplies $supply_layers [join [lsort $obstructed] " "] $met5_obstructions]
}

# functional constraints as handed off
set periods {}
set uncertainty {}
set input_delays {}
set output_delays {}
set loads {}
foreach line [split [read_text ${view_prefix}_func.sdc] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set periods $clock $period
  } elseif {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
    dict set uncertainty $clock $value
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(\S+)\}\]$} $line -> kind delay clock options port]
    && ![regexp -- {-min} $options] && ![regexp -- {-clock_fall} $options]} {
    dict set ${kind}_delays $port [list $clock $delay]
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}

# a timing model's pins, supplies and worst arcs
# A constraint table gives its largest value. A delay table is read at the
# port's load in the constraints, between its two nearest indices.
proc read_model {path loads} {
  set pins {}
  set supplies {}
  set setup {}
  set clock_to_output {}
  set pin ""
  foreach line [split [read_text $path] \n] {
    switch -regexp -matchvar match -- $line {
      {^\s*pg_pin\("([^"]+)"\)} {
        lappend supplies [lindex $match 1]
        set pin ""
      }
      {^\s*pin\("([^"]+)"\)} {
        set pin [lindex $match 1]
      }
      {^\s*bus\(} {
        set pin ""
      }
      {^\s*direction : (\w+);} {
        if {$pin ne "" && ![dict exists $pins $pin]} {
          dict set pins $pin [lindex $match 1]
        }
      }
      {^\s*timing\(\)} {
        set related ""
        set type ""
        set table ""
        set index {}
      }
      {^\s*related_pin : "([^"]+)";} {
        set related [lindex $match 1]
      }
      {^\s*timing_type : (\w+);} {
        set type [lindex $match 1]
      }
      {^\s*index_1\("([^"]+)"\);} {
        set index [split [string map {" " ""} [lindex $match 1]] ,]
      }
      {^\s*(\w+)\(\w*\) \{} {
        set table [lindex $match 1]
      }
      {^\s*values\((.*)\);} {
        set values [regexp -all -inline {[-0-9.eE+]+} [lindex $match 1]]
        set key [list $pin $related]
        set worst [tcl::mathfunc::max {*}$values]
        if {$type in {setup_rising setup_falling}} {
          if {![dict exists $setup $key] || $worst > [dict get $setup $key]} {
            dict set setup $key $worst
          }
        } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
          if {[dict exists $loads $pin] && [llength $index] == [llength $values] && [llength $index] > 1} {
            set load [dict get $loads $pin]
            set at 0
            while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
              incr at
            }
            lassign [lrange $index $at $at+1] x0 x1
            lassign [lrange $values $at $at+1] y0 y1
            set worst [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
          }
          if {![dict exists $clock_to_output $key] || $worst > [dict get $clock_to_output $key]} {
            dict set clock_to_output $key $worst
          }
        }
      }
    }
  }
  return [list $pins $supplies $setup $clock_to_output]
}

# timing models
# Port budgets count from the mean clock arrival at the registers: an input
# arrives its delay after it, and an output is taken its delay before the
# next one. The models hold no uncertainty, so the setup uncertainty comes
# off both budgets.
set previous {}
foreach corner $corners {
  lassign [read_model ${view_prefix}_$corner.lib $loads] pins supplies setup clock_to_output
  set arrival {}
  foreach line [split [read_text ${view_prefix}_$corner.txt] \n] {
    if {[regexp {^mean clock arrival (\S+) (\S+)$} $line -> clock time]} {
      dict set arrival $clock $time
    }
  }

  set differences {}
  foreach name [lsort -unique [concat [dict keys $pins] [dict keys $signal_ports]]] {
    set model [expr {[dict exists $pins $name] ? [dict get $pins $name] : "none"}]
    set netlist [expr {[dict exists $signal_ports $name] ? [dict get $signal_ports $name] : "none"}]
    if {$model ne $netlist} {
      lappend differences "$name ($model in the model, $netlist in the netlist)"
    }
  }
  if {[llength $differences]} {
    fail "$corner: model pins differ from the netlist's ports: [join [lrange $differences 0 4] {, }]"
  }
  if {[lsort $supplies] ne $supply_ports} {
    fail "$corner: model supplies [lsort $supplies], netlist supplies $supply_ports"
  }

  set setup_times {}
  set setup_margin {}
  dict for {key time} $setup {
    lassign $key port clock
    if {![dict exists $input_delays $port] || [lindex [dict get $input_delays $port] 0] ne $clock} {
      continue
    }
    set budget [expr {[dict get $periods $clock] - [dict get $uncertainty $clock] \
      - [lindex [dict get $input_delays $port] 1] - [dict get $arrival $clock]}]
    lappend setup_times $time
    lappend setup_margin [list [expr {$budget - $time}] $port]
    if {$time > $budget} {
      fail [format "%s: setup of %s is %.3f ns, over its budget of %.3f ns" $corner $port $time $budget]
    }
  }

  set output_times {}
  set output_margin {}
  dict for {key time} $clock_to_output {
    lassign $key port clock
    if {![dict exists $output_delays $port] || [lindex [dict get $output_delays $port] 0] ne $clock} {
      continue
    }
    set budget [expr {[dict get $periods $clock] + [dict get $arrival $clock] \
      - [dict get $uncertainty $clock] - [lindex [dict get $output_delays $port] 1]}]
    lappend output_times $time
    lappend output_margin [list [expr {$budget - $time}] $port]
    if {$time > $budget} {
      fail [format "%s: clock-to-output of %s is %.3f ns, over its budget of %.3f ns" $corner $port $time $budget]
    }
    # The corners run from slow to fast. A model written with several
    # corners loaded would keep the slow clock-to-output and fail here.
    if {[dict exists $previous $key] && $time >= [dict get $previous $key]} {
      fail [format "%s: clock-to-output of %s is %.3f ns, no less than %.3f ns at the corner before" $corner $port $time [dict get $previous $key]]
    }
  }
  set previous $clock_to_output

  if {![llength $setup_times] || ![llength $output_times]} {
    fail "$corner: the model has no budgeted setup or clock-to-output arc"
    continue
  }
  lassign [lindex [lsort -real -index 0 $setup_margin] 0] worst_setup setup_port
  lassign [lindex [lsort -real -index 0 $output_margin] 0] worst_output output_port
  puts [format "handoff: %s: %d pins, supplies %s, mean clock arrival %s" \
    $corner [dict size $pins] [lsort $supplies] [join [lmap {clock time} $arrival {string cat "$clock $time"}] {, }]]
  puts [format "handoff: %s: setup %.3f to %.3f ns on %d inputs, least margin %.3f ns (%s)" \
    $corner [tcl::mathfunc::min {*}$setup_times] [tcl::mathfunc::max {*}$setup_times] [llength $setup_times] $worst_setup $setup_port]
  puts [format "handoff: %s: clock-to-output %.3f to %.3f ns on %d outputs, least margin %.3f ns (%s)" \
    $corner [tcl::mathfunc::min {*}$output_times] [tcl::mathfunc::max {*}$output_times] [llength $output_times] $worst_output $output_port]
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
foreach corner $corners {
  set count [exec grep -c {^\*D_NET} ${view_prefix}_$corner.spef]
  if {$count != $routed} {
    fail "$corner: SPEF holds $count nets, the layout $routed routed ones"
  }
  puts "handoff: $corner: SPEF of $count nets"
}

# pin list and mode constraints
set listed {}
foreach line [lrange [split [string trim [read_text ${view_prefix}_pins.csv]] \n] 1 end] {
  lassign [split $line ,] name direction use layer edge
  if {$use eq "signal"} {
    dict lappend listed $name "$layer $edge"
  }
}
foreach name [dict keys $signal_ports] {
  if {![dict exists $listed $name] || [llength [dict get $listed $name]] != 1} {
    fail "${view_prefix}_pins.csv lists $name [expr {[dict exists $listed $name] ? [llength [dict get $listed $name]] : 0}] times"
  }
}
foreach mode $modes {
  set text [read_text ${view_prefix}_$mode.sdc]
  foreach clock [dict keys $periods] {
    if {![regexp "create_clock -name $clock " $text]} {
      fail "${view_prefix}_$mode.sdc creates no clock $clock"
    }
  }
}

if {$failures} {
  puts "handoff: FAIL ($failures)"
  exit 1
}
puts "handoff: pass"
