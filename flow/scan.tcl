set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops by clock
# Each clock pin is traced back through buffers, inverters and clock gates
# to its port.
set flops [dict create core_clk {} apb_pclk {}]
set unclocked {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach pin {SCD SCE Q} {
    if {[$inst findITerm $pin] eq "NULL"} {
      error "$name ([[$inst getMaster] getName]) has no $pin pin, so it was not replaced by a scan flop"
    }
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan data pin of $name is already connected"
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable ne "NULL" && $enable ne $scan_enable} {
    error "scan enable of $name is on [$enable getName], not on scan_en"
  }

  set clock none
  set inversions 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set clock [$port getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      if {[string match *inv* $master]} {
        incr inversions
      }
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  if {![dict exists $flops $clock]} {
    lappend unclocked $name
    continue
  }
  # A falling-edge flop would shift half a cycle early against its chain.
  if {$inversions % 2} {
    error "$name is clocked on the falling edge of $clock"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] flops are clocked by neither core_clk nor apb_pclk: [lrange $unclocked 0 9]"
}

# clock gates open on scan_en
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(clk)?buf} [[[$driver getInst] getMaster] getName]]} {
      set net NULL
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "test enable of clock gate [$inst getName] is not driven by scan_en"
  }
}

# regions
# The flops of a domain are cut by count along the longer side of their
# bounding box until every chain has its own region.
proc split_region {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $flops]
  set half [expr {[llength $sizes] / 2}]
  set count [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
  return [concat \
    [split_region [lrange $sorted 0 $count-1] [lrange $sizes 0 $half-1]] \
    [split_region [lrange $sorted $count end] [lrange $sizes $half end]]]
}

set core_flops [dict get $flops core_clk]
set sizes {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend sizes [expr {[llength $core_flops] / 7 + ($chain < [llength $core_flops] % 7)}]
}
set regions [split_region $core_flops $sizes]
lappend regions [dict get $flops apb_pclk]

# chain order
# A region is walked in bands, changing direction from one occupied band to
# the next. The flops stand round the banks and along the SRAMs' faces
# rather than evenly, so both band directions and up to 100 bands are
# tried, and the shortest walk is kept.
proc serpentine {flops bands axis} {
  set across [expr {3 - $axis}]
  set coordinates [lmap flop $flops {lindex $flop $across}]
  set low [tcl::mathfunc::min {*}$coordinates]
  set span [expr {max([tcl::mathfunc::max {*}$coordinates] - $low, 1.0)}]
  set groups [dict create]
  foreach flop $flops {
    set band [expr {min($bands - 1, int(([lindex $flop $across] - $low) / $span * $bands))}]
    dict lappend groups $band $flop
  }
  set order {}
  set reverse 0
  foreach band [lsort -integer [dict keys $groups]] {
    set group [lsort -real -index $axis [dict get $groups $band]]
    if {$reverse} {
      set group [lreverse $group]
    }
    set order [concat $order $group]
    set reverse [expr {!$reverse}]
  }
  return $order
}

set chains {}
foreach region $regions {
  set shortest Inf
  foreach axis {1 2} {
    for {set bands 1} {$bands <= 100} {incr bands} {
      set order [serpentine $region $bands $axis]
      set wire 0.0
      lassign [lindex $order 0] inst previous_x previous_y
      foreach flop $order {
        lassign $flop inst x y
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
      }
      if {$wire < $shortest} {
        set shortest $wire
        set best $order
      }
    }
  }
  lappend chains $best
}

# chain ends
# Each chain ends at the end of its walk nearer its scan_out pin. The first
# stage of a synchronizer may go metastable, so it never ends a chain.
proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set ordered {}
foreach order $chains {
  lassign [pin_center "scan_out\[[llength $ordered]\]"] port_x port_y
  lassign [lindex $order 0] inst first_x first_y
  lassign [lindex $order end] inst last_x last_y
  if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
    set order [lreverse $order]
  }
  set last [expr {[llength $order] - 1}]
  while {[regexp {(^|\.)stage1(\$|$)} [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend ordered $order
}

# stitching
# scan_replace leaves the scan pins open. The RTL ties scan_out low, and
# that tie, with any port buffer it fed, goes once nothing else uses it.
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  set position 0
  foreach flop [lindex $ordered $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set cell [[lindex [$net getITerms] 0] getInst]
    set outputs 0
    foreach pin [$cell getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        incr outputs
      }
    }
    if {![regexp {__(buf|conb)} [[$cell getMaster] getName]] || $outputs != 1} {
      break
    }
    set input [$cell findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}

# chain file
# Every flop is listed with its position from scan_in and whether its scan
# data pin is driven straight by the stage before it.
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $ordered $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [pin_center "scan_in\[$chain\]"] previous_x previous_y
  set wire 0.0
  set position 0
  foreach flop $order {
    lassign $flop inst x y
    set direct [expr {[[$inst findITerm SCD] getNet] eq $previous ? "yes" : "no"}]
    puts $chain_file "$chain $position [$inst getName] $direct"
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous [[$inst findITerm Q] getNet]
    set previous_x $x
    set previous_y $y
    incr position
  }
  lassign [pin_center "scan_out\[$chain\]"] x y
  set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $previous} {
    error "scan_out\[$chain\] is not driven by the last flop of its chain"
  }
  puts [format "scan chain %d  %-8s  %4d flops  %7.0f um" $chain \
    [expr {$chain < 7 ? "core_clk" : "apb_pclk"}] [llength $order] $wire]
}
close $chain_file
