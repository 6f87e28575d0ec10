# Core-domain clock skew of the routed block at one corner and one mode:
#   CORNER=ss_100C_1v60 MODE=func openroad -exit -no_init scripts/clock_skew.tcl
# ODB names the database (build/acq/6_final.odb), SDC the constraints
# (constraints/acq_MODE.sdc), SPEF a parasitics file to read instead of
# extracting, and SKEW_LIMIT the limit in ns (0.6).
# PARASITICS=placement estimates the wires of an unrouted database instead.
# One corner is loaded per session, because with several loaded the latency
# of one can be timed against the parasitics or clocks of another.

proc fail {message} {
  puts "clock skew: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set corner [setting CORNER ""]
set mode [setting MODE ""]
set odb_file [setting ODB build/acq/6_final.odb]
set view_dir [setting VIEWS [file dirname $odb_file]/views]
set limit [setting SKEW_LIMIT 0.6]
set parasitics [setting PARASITICS extract]
set platform_dir [setting FLOW_HOME ""]/platforms/sky130hd

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [glob -nocomplain $view_dir/sky130_sram_*.lib]
set sdc_file [setting SDC constraints/acq_$mode.sdc]
foreach file [list $cell_lib $odb_file $sdc_file] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {[llength $sram_libs] != 2} {
  fail "expected the Liberty views of both SRAMs in $view_dir"
}

# design at one corner
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail "$::env(SPEF) is missing"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {$parasitics eq "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    fail "$odb_file has no routed nets to extract"
  }
  set spef_file [file join [file dirname $odb_file] clock_skew_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} else {
  fail "PARASITICS is $parasitics, not extract or placement"
}

set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [get_clocks -quiet core_clk]] != 1} {
  fail "$sdc_file defines no core_clk"
}
sta::find_timing 1

# latest arrival of the rising core_clk edge at a pin, or empty
proc rise_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc is_tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match *__conb_* [get_property [$driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

# sinks
# Register clock pins are the flops' and the SRAMs'. An SRAM clock pin tied
# low belongs to an unused port. Any other register clock pin must carry a
# clock, and the flops of apb_pclk are left out.
set sinks {}
set counts [dict create flop 0 sram 0]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set class [expr {[string match sky130_sram_* [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
  set time [rise_arrival $pin]
  if {$time eq ""} {
    if {$class eq "sram" && [is_tied $pin]} {
      continue
    }
    if {[llength [get_property $pin clocks]] == 0} {
      fail "$name has no clock"
    }
    continue
  }
  lappend sinks [list $name $time]
  dict incr counts $class
}
dict for {class count} $counts {
  if {$count == 0} {
    fail "no $class clock pin on core_clk"
  }
}

# Clock gates drive registers of their own, so their clock pins lead those
# registers by the gate and its branch. They are listed and not judged.
set gates {}
foreach cell [get_cells -hierarchical * -filter "ref_name=~sky130_fd_sc_hd__*dlclkp*"] {
  set time [rise_arrival [get_pins [get_full_name $cell]/CLK]]
  if {$time ne ""} {
    lappend gates [list [get_full_name $cell]/CLK $time]
  }
}

set sorted [lsort -real -index 1 $sinks]
lassign [lindex $sorted 0] first_pin first_time
lassign [lindex $sorted end] last_pin last_time
set skew [expr {$last_time - $first_time}]
set sum 0.0
foreach sink $sinks {
  set sum [expr {$sum + [lindex $sink 1]}]
}

puts "clock skew of core_clk, corner $corner, mode $mode"
puts "  database     $odb_file"
puts "  parasitics   $parasitics"
puts [format "  sinks        %d flops, %d SRAM clock pins" [dict get $counts flop] [dict get $counts sram]]
puts [format "  earliest     %.3f ns  %s" $first_time $first_pin]
puts [format "  latest       %.3f ns  %s" $last_time $last_pin]
puts [format "  mean         %.3f ns" [expr {$sum / [llength $sinks]}]]
foreach gate [lsort -real -index 1 $gates] {
  puts [format "  clock gate   %.3f ns  %s" [lindex $gate 1] [lindex $gate 0]]
}
if {$skew > $limit} {
  puts [format "  skew         %.3f ns, over the limit of %.3f ns" $skew $limit]
  puts "clock skew: FAIL"
  exit 1
}
puts [format "  skew         %.3f ns, limit %.3f ns" $skew $limit]
puts "clock skew: pass"
