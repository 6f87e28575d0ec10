set build_dir build/acq
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# The placed base revision is checked by default. ODB names another layout
# of the same floorplan, and REVISION=eco expects the ECO's pin sides.
set layout_file $build_dir/4_place.odb
if {[info exists ::env(ODB)]} {
  set layout_file $::env(ODB)
}
set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
if {$revision ni {base eco}} {
  error "REVISION is $revision, not base or eco"
}
puts "NOTE  layout $layout_file, $revision revision"
set failed 0
set passed 0

proc check {name ok detail} {
  global failed passed
  if {$ok} {
    puts "PASS  $name: $detail"
    incr passed
  } else {
    puts "FAIL  $name: $detail"
    incr failed
  }
}

proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc box_um {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc clip {box limit} {
  lassign $box x1 y1 x2 y2
  lassign $limit lx1 ly1 lx2 ly2
  return [list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]]
}

proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs $i-1]
    set right [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set bottom [lindex $ys $j-1]
      set top [lindex $ys $j]
      foreach box $boxes {
        if {[overlaps [list $left $bottom $right $top] $box]} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# Standard-cell area after scan replacement, taps in and fill and decap out,
# over the core less each SRAM grown by its halo and clipped to the core,
# and less the keep-out.
set keepout {0 0 250 250}
set halo 20

proc utilization {block} {
  global keepout halo
  set dbu [$block getDbUnitsPerMicron]
  set core [box_um $block [$block getCoreArea]]
  set blocked [list [clip $keepout $core]]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [box_um $block [$inst getBBox]] x1 y1 x2 y2
      set grown [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
      lappend blocked [clip $grown $core]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  lassign $core x1 y1 x2 y2
  set placeable [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $blocked]}]
  return [list [expr {100 * $cell_area / $placeable}] $cell_area $placeable]
}

# utilization
# The target holds for the netlist with its scan flops and taps, which the
# database before global placement has. Placement adds buffers to it.
lassign [utilization [read_block $build_dir/4_1_taps.odb]] percent cell_area placeable
check "utilization at the floorplan" [expr {abs($percent - 46.0) <= 1.0}] \
  [format "%.2f%%, %.0f um2 of cells, taps in, over %.0f um2, for 46 +- 1" $percent $cell_area $placeable]

set block [read_block $layout_file]
set tech [[$block getDataBase] getTech]
lassign [utilization $block] percent cell_area placeable
puts [format "NOTE  utilization after placement: %.2f%%, %.0f um2 of cells" $percent $cell_area]

# outline
lassign [box_um $block [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um $block [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
check "die 3:2" [expr {abs($die_width / $die_height - 1.5) < 1e-4}] \
  [format "%.2f x %.2f um" $die_width $die_height]

# The rows snap the core inward by less than one site (0.46 um) or one
# row (2.72 um).
set margins [list [expr {$core_left - $die_left}] [expr {$core_bottom - $die_bottom}] \
  [expr {$die_right - $core_right}] [expr {$die_top - $core_top}]]
lassign $margins west south east north
check "core margin 10 um" [expr {$west >= 10 && $west < 10.46 && $east >= 10 && $east < 10.46 \
  && $south >= 10 && $south < 12.72 && $north >= 10 && $north < 12.72}] \
  [format "west %.2f, south %.2f, east %.2f, north %.2f um" {*}$margins]

# keep-out
set cells_in 0
foreach inst [$block getInsts] {
  if {[overlaps [box_um $block [$inst getBBox]] $keepout]} {
    incr cells_in
  }
}
check "keep-out free of cells" [expr {$cells_in == 0}] "$cells_in instances overlap it"

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $block $box] x1 y1 x2 y2
  if {$x1 <= 0 && $y1 <= 0 && $x2 >= 250 && $y2 >= 250} {
    lappend covered $layer
  }
}
set missing [lmap layer {met1 met2 met3 met4} {expr {$layer in $covered ? [continue] : $layer}}]
check "keep-out routing blockages" [expr {[llength $missing] == 0}] "met1-met4, missing: [expr {$missing eq {} ? {none} : $missing}]"

set hard_placement 0
foreach blockage [$block getBlockages] {
  lassign [box_um $block [$blockage getBBox]] x1 y1 x2 y2
  if {![$blockage isSoft] && $x1 <= $core_left && $y1 <= $core_bottom && $x2 >= 250 && $y2 >= 250} {
    set hard_placement 1
  }
}
check "keep-out placement blockage" $hard_placement "hard, over the keep-out's part of the core"

set intruders {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set layer via
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ne "met5" && [overlaps [box_um $block $shape] $keepout]} {
        lappend intruders "[$net getName] $layer"
      }
    }
  }
  # A routed wire's bounding box comes back as an optional that Tcl cannot
  # read, so every shape of every routed net is visited.
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[overlaps [box_um $block [$path_shape cget -shape]] $keepout]} {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
set intruders [lsort -unique $intruders]
check "keep-out free of wires below met5" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] nets: [lrange $intruders 0 4]"

# SRAM ring
proc sram {block role} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^u_$role\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM u_$role/u_macro"
}

proc sram_box {role} {
  global block
  return [box_um $block [[sram $block $role] getBBox]]
}

proc check_row {roles orientations edge reference} {
  global block
  set boxes {}
  set ok 1
  foreach role $roles orientation $orientations {
    if {[[sram $block $role] getOrient] ne $orientation} {
      set ok 0
    }
    lappend boxes [sram_box $role]
  }
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes $i-1 2]}]
    if {abs($gap - 40) > 0.01 || abs([lindex $boxes $i 3] - [lindex $boxes 0 3]) > 0.01} {
      set ok 0
    }
  }
  switch $edge {
    north { set offset [expr {$reference - [lindex $boxes 0 3]}] }
    south { set offset [expr {[lindex $boxes 0 1] - $reference}] }
  }
  if {$offset < 0 || $offset >= 6.9} {
    set ok 0
  }
  check "row [join $roles {, }]" $ok \
    [format "%s, 40 um gaps, %.2f um from the %s edge of the core" [join $orientations /] $offset $edge]
}

check_row {grid0 grid1 grid2} {MY R0 R0} north $core_top
check_row {spectrum replica_a replica_b} {MX MX MX} south $core_bottom
check "grid0 flush west" [expr {abs([lindex [sram_box grid0] 0] - $core_left) < 0.01}] \
  [format "x = %.2f um" [lindex [sram_box grid0] 0]]
check "south row start" [expr {abs([lindex [sram_box spectrum] 0] - 290) < 0.01}] \
  [format "spectrum at x = %.2f um" [lindex [sram_box spectrum] 0]]

# Capture is turned with port 0 east and its control end north, flush west,
# at least 60 um above the south row. grid3 is turned with port 0 west,
# flush east, at the bottom of its column (within one met5 pitch of the
# 40 um gap above the south row).
lassign [sram_box capture] x1 y1 x2 y2
set slot [expr {$y1 - [lindex [sram_box spectrum] 3]}]
check "capture" [expr {[[sram $block capture] getOrient] eq "MYR90" && abs($x1 - $core_left) < 0.01 \
  && $slot >= 60 && $y2 + 40 <= [lindex [sram_box grid0] 1]}] \
  [format "%s, x = %.2f um, slot above the south row %.2f um" [[sram $block capture] getOrient] $x1 $slot]
lassign [sram_box grid3] x1 y1 x2 y2
set below [expr {$y1 - [lindex [sram_box replica_b] 3]}]
check "grid3" [expr {[[sram $block grid3] getOrient] eq "MXR90" && abs($x2 - $core_right) < 0.01 \
  && $below >= 40 && $below < 40 + 27.2}] \
  [format "%s, east edge %.2f um, %.2f um above the south row" [[sram $block grid3] getOrient] $x2 $below]
set neck [expr {[lindex [sram_box grid2] 1] - $y2}]
check "neck between grid2 and grid3" [expr {$neck >= 80 && [lindex [sram_box grid2] 2] > $x1}] \
  [format "%.2f um high, %.2f um long" $neck [expr {[lindex [sram_box grid2] 2] - $x1}]]

# The banks stand upright side by side in the interior, with a gap that the
# halos cover and at least 40 um to every other SRAM.
set interior [list [expr {[lindex [sram_box capture] 2] + 40}] [expr {[lindex [sram_box spectrum] 3] + 40}] \
  [expr {[lindex [sram_box grid3] 0] - 40}] [expr {[lindex [sram_box grid0] 1] - 40}]]
set ok 1
foreach role {bank0 bank1} {
  lassign [sram_box $role] x1 y1 x2 y2
  lassign $interior ix1 iy1 ix2 iy2
  if {[[sram $block $role] getOrient] ne "R0" || $x1 < $ix1 || $y1 < $iy1 || $x2 > $ix2 || $y2 > $iy2} {
    set ok 0
  }
}
set bank_gap [expr {[lindex [sram_box bank1] 0] - [lindex [sram_box bank0] 2]}]
if {$bank_gap < 40 || ($bank_gap > 40.01 && $bank_gap < 54)} {
  set ok 0
}
check "banks" $ok [format "R0 in the interior, %.2f um apart" $bank_gap]

# fences and the ECO strip
# The sample strip holds the sample input registers and cells that feed
# them alone, and the corner the APB end of the bridge alone. South of the
# sample strip, the strip east of the keep-out holds no cell.
foreach name {sample_strip apb_corner} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    check "fence $name" 0 "missing"
    continue
  }
  set fence [box_um $block [lindex [$region getBoundaries] 0]]
  set members 0
  set strangers {}
  set outside 0
  # Taps, fill and antenna diodes carry no logic. A diode stands beside the
  # gate that it protects, so on a routed layout some stand in a fence.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *tap* [$master getName]]} {
      continue
    }
    set inside [overlaps [box_um $block [$inst getBBox]] $fence]
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $name} {
      incr members
      if {!$inside} {
        incr outside
      }
    } elseif {$inside} {
      lappend strangers [$inst getName]
    }
  }
  check "fence $name" [expr {$members > 0 && [llength $strangers] == 0 && $outside == 0}] \
    "$members cells of the fence, $outside of them outside, [llength $strangers] other cells inside [lrange $strangers 0 4]"
}

set eco_strip [list $core_left $core_bottom [expr {[lindex [sram_box spectrum] 0] - 20}] 250]
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [overlaps [box_um $block [$inst getBBox]] $eco_strip]} {
    incr cells_in
  }
}
check "ECO strip free of cells" [expr {$cells_in == 0}] "$cells_in instances east of the keep-out below 250 um"

# nets through the neck, from the placement report
set neck_nets ""
set report [open [file join $build_dir reports 4_place.rpt]]
foreach line [split [read $report] "\n"] {
  regexp {^nets through the neck\s+(\d+)} $line -> neck_nets
}
close $report
check "nets through the neck" [expr {$neck_nets ne "" && $neck_nets < 120}] \
  [expr {$neck_nets eq "" ? "no count in the placement report" : "$neck_nets, below 120"}]

# pins
# The sample bus, clock and reset enter the strip above the keep-out, the
# report leaves through the gap between grid1 and grid2, and the APB and
# scan pins stand on the corner's east edge. In the ECO revision the sample
# bus enters from the south edge between the keep-out and the spectrum SRAM.
set sample_top [lindex [sram_box capture] 1]
set spectrum_left [lindex [sram_box spectrum] 0]
set report_left [lindex [sram_box grid1] 2]
set report_right [lindex [sram_box grid2] 0]
set corner_bottom [lindex [sram_box grid3] 3]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "met5"} {
      lappend misplaced "$name ($layer)"
    }
    continue
  }
  lassign [box_um $block $box] x1 y1 x2 y2
  if {$x1 <= $die_left} {
    set edge west
  } elseif {$x2 >= $die_right} {
    set edge east
  } elseif {$y2 >= $die_top} {
    set edge north
  } elseif {$y1 <= $die_bottom} {
    set edge south
  } else {
    set edge inside
  }
  if {$revision eq "eco" && [regexp {^sample_} $name]} {
    set ok [expr {$edge eq "south" && $x1 >= 250 && $x2 <= $spectrum_left}]
  } elseif {[regexp {^(core_clk|core_rst_n|sample_)} $name]} {
    set ok [expr {$edge eq "west" && $y1 >= 250 && $y2 <= $sample_top}]
  } elseif {[regexp {^(report_|irq)} $name]} {
    set ok [expr {$edge eq "north" && $x1 >= $report_left && $x2 <= $report_right}]
  } elseif {[regexp {^(apb_|scan_)} $name]} {
    set ok [expr {$edge eq "east" && $y1 >= $corner_bottom}]
  } else {
    set ok 0
  }
  if {!$ok || $layer ni {met2 met3}} {
    lappend misplaced "$name ($edge, $layer)"
  }
}
check "pins on their edges" [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# scan flops
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
check "scan replacement" [expr {$plain_flops == 0}] "$plain_flops flops without scan"

# scan chains
# Each chain is followed from scan_in through scan data pins, past buffers
# that repair put on it, to scan_out. Every scan flop lies on one chain,
# a chain has one clock, and none ends on a synchronizer's first stage.
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[regexp {__(buf|dlygate|clkbuf|dlymetal)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[buffer_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend loads $bterm }
  }
  return $loads
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set input NULL
    foreach name {A CLK} {
      if {[[$driver getInst] findITerm $name] ne "NULL"} {
        set input [[$driver getInst] findITerm $name]
        break
      }
    }
    if {$input eq "NULL"} { return none }
    set net [$input getNet]
  }
  return none
}

set chained 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set last ""
  set length 0
  while {1} {
    set scan_pins [lsearch -all -inline -glob [lmap load [buffer_loads $net] {
      expr {[string match "*dbBTerm*" $load] ? [$load getName] : [[$load getMTerm] getName] eq "SCD" ? $load : ""}
    }] ?*]
    if {[llength $scan_pins] != 1} {
      lappend chain_faults "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set pin [lindex $scan_pins 0]
    if {![string match "*dbITerm*" $pin]} {
      if {[string map {\\ {}} $pin] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $pin"
      }
      break
    }
    set last [$pin getInst]
    lappend clocks [clock_port $last]
    incr length
    if {$length > 5000} {
      lappend chain_faults "chain $chain loops"
      break
    }
    set net [[$last findITerm Q] getNet]
  }
  incr chained $length
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain < 7 ? "core_clk" : "apb_pclk"}]
  if {$clocks ne $wanted} {
    lappend chain_faults "chain $chain clocked by $clocks"
  }
  if {$last ne "" && [string match "*stage1*" [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained flops on chains of $scan_flops"
}
check "scan chains" [expr {[llength $chain_faults] == 0}] \
  "$chained flops on 8 chains [lrange $chain_faults 0 3]"

# routing layers
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check "top routing layer" [expr {$max_layer eq "met4"}] "$max_layer in the database's settings"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
