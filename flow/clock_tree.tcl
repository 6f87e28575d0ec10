# latest rising arrival of a clock at every register clock pin (flops and
# SRAMs) in one scene
proc sink_arrivals {clock scene} {
  sta::find_timing 1
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
          || $path_scene ne $scene || $path_clock ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict set arrivals [get_full_name $pin] $latest
    }
  }
  return $arrivals
}

# Skew and insertion delay of every clock at the slow and fast corners, on
# the parasitics that the caller has set. A clock that reaches no register
# stops the stage, since its figures would read as a pass.
proc clock_tree_lines {} {
  set lines {}
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    foreach scene {slow fast} {
      set arrivals [sink_arrivals $clock $scene]
      if {[dict size $arrivals] == 0} {
        error "clock $clock reaches no register in scene $scene"
      }
      set sorted [lsort -real -stride 2 -index 1 $arrivals]
      lassign [lrange $sorted 0 1] first_pin first_time
      lassign [lrange $sorted end-1 end] last_pin last_time
      set times [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%s, %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (%s to %s)" \
        $clock $scene [llength $times] $first_time $last_time $mean \
        [expr {$last_time - $first_time}] $first_pin $last_pin]
    }
  }
  return $lines
}

proc clock_tree_report {channel} {
  puts $channel [join [clock_tree_lines] \n]
}

# balance
# The builder balances the gated branches against the free ones only by
# their mean arrival, which leaves 1.36 ns of skew at the slow corner (run
# cts-71), and its -balance_levels builds the same tree. Each round delays
# every subtree whose earliest sink is outside the window below the latest
# one, by one delay cell ahead of the subtree's driver, as high in the tree
# as the latest sink allows. The delays are those of each cell driving one
# clock buffer at the slow corner.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.99
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.70
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.54
  sky130_fd_sc_hd__clkbuf_1 0.40
  sky130_fd_sc_hd__clkbuf_2 0.32
}
set balance_window 0.25
set balance_margin 0.05

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# one delay cell ahead of a clock input, the largest that fits the time
# wanted
proc delay_input {input wanted} {
  global delay_cells inserted
  foreach {cell delay} $delay_cells {
    if {$delay <= $wanted} {
      set inst [$input getInst]
      lassign [lrange [$input getAvgXY] 1 2] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell \
        -load_pins [list [$inst getName]/[[$input getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkdelay -net_name clkdelay_net
      incr inserted
      return 1
    }
  }
  return 0
}

# A flop that the builder hung on an upper net of the tree is delayed on
# its own.
proc delay_subtree {net} {
  global span children sinks latest balance_window balance_margin
  lassign [dict get $span $net] earliest last
  if {$earliest >= $latest - $balance_window} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    if {[delay_input [clock_input [$driver getInst]] [expr {$latest - $balance_margin - $last}]]} {
      return
    }
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      delay_subtree $child
    }
  }
  if {[dict exists $sinks $net]} {
    foreach {pin time} [dict get $sinks $net] {
      if {$time < $latest - $balance_window} {
        delay_input $pin [expr {$latest - $balance_margin - $time}]
      }
    }
  }
}

# The tree stage balances on the placement's estimate. The groute stage
# balances again on its own route, where nets that pass round an SRAM are
# longer than the estimate, and routes each round's changes incrementally.
proc balance_tree {clock rounds parasitics} {
  global span children sinks latest inserted balance_window
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $parasitics
    set arrivals [sink_arrivals $clock slow]
    set times [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
    puts [format "balance round %d: %d sinks, skew %.3f ns" $round [dict size $arrivals] $skew]
    if {$skew <= $balance_window} {
      return
    }

    # subtree spans, from each sink up to the port
    set span [dict create]
    set children [dict create]
    set sinks [dict create]
    set root ""
    dict for {name time} $arrivals {
      set pin [sta::sta_to_db_pin [get_pins $name]]
      set net [$pin getNet]
      dict lappend sinks $net $pin $time
      while {1} {
        if {[dict exists $span $net]} {
          lassign [dict get $span $net] earliest last
          dict set span $net [list [expr {min($earliest, $time)}] [expr {max($last, $time)}]]
        } else {
          dict set span $net [list $time $time]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set root $net
          break
        }
        set parent [[clock_input [$driver getInst]] getNet]
        if {![dict exists $children $parent] || $net ni [dict get $children $parent]} {
          dict lappend children $parent $net
        }
        set net $parent
      }
    }

    # Under global-route parasitics every insertion reroutes its nets with
    # the congestion iterations at once, so the cells go in on placement
    # estimates and the incremental route takes them together.
    set inserted 0
    if {$parasitics eq "-global_routing"} {
      estimate_parasitics -placement
      global_route -start_incremental
    }
    delay_subtree $root
    close_fences
    legalize
    if {$parasitics eq "-global_routing"} {
      global_route -end_incremental -allow_congestion
    }
    puts "  $inserted delay cells"
    if {$inserted == 0} {
      return
    }
  }
}
