# Instances that the ECO added, removed, resized and moved against the base
# revision's routed database:
#   BASE=build/acq/6_final.odb ECO=build/acq-eco/6_final.odb openroad -exit -no_init scripts/eco_count.tcl
# LIMIT is the bound on added and moved instances, in percent of the base
# revision's instances (2). Fill is left out, since each revision places its
# own after routing. Taps and antenna diodes count as instances, and are
# also shown apart from the logic cells, which the sign-off command's frozen
# figures count alone.

proc fail {message} {
  puts "eco count: FAIL: $message"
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

proc read_block {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# name -> master, location, orientation and class
proc instances {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match sky130_fd_sc_hd__fill_* [$master getName]]} {
      continue
    }
    set class [expr {$type in {CORE_WELLTAP CORE_ANTENNACELL} ? "physical" : "logic"}]
    dict set table [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $class]
  }
  return $table
}

set base_file [setting BASE ""]
set eco_file [setting ECO ""]
set limit [setting LIMIT 2]

set base [instances [read_block $base_file]]
set eco [instances [read_block $eco_file]]
set total [dict size $base]
if {$total == 0} {
  fail "$base_file has no instances"
}

set added {}
set removed {}
set resized {}
set moved {}
dict for {name now} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] master location orient
  if {[lindex $now 0] ne $master} {
    lappend resized $name
  }
  if {[lindex $now 1] ne $location || [lindex $now 2] ne $orient} {
    lappend moved $name
  }
}
dict for {name was} $base {
  if {![dict exists $eco $name]} {
    lappend removed $name
  }
}

proc logic_only {table names} {
  return [llength [lmap name $names {expr {[lindex [dict get $table $name] 3] eq "logic" ? $name : [continue]}}]]
}

set changed [expr {[llength $added] + [llength $moved]}]
set percent [expr {100.0 * $changed / $total}]
puts "eco count: $eco_file against $base_file"
puts [format "  base         %d instances, fill left out, of which %d logic cells and macros" $total \
  [logic_only $base [dict keys $base]]]
foreach {label names table} [list added $added $eco removed $removed $base resized $resized $eco moved $moved $eco] {
  puts [format "  %-12s %d, %d of them logic cells  %s" $label [llength $names] [logic_only $table $names] \
    [lrange [lsort $names] 0 4]]
}
puts [format "  added+moved  %d, %.3f%% of %d, limit %s%%" $changed $percent $total $limit]
if {$percent > $limit} {
  puts "eco count: FAIL"
  exit 1
}
puts "eco count: pass"
