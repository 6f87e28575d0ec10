# clock gates
# The placer puts a clock gate beside the logic of its enable, which can be
# far from the registers that it clocks, and its gated clock then runs ahead
# of the tree. Each gate moves to the centre of its registers.
proc place_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "sky130_fd_sc_hd__sdlclkp*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
  }
  puts "clock gates: $moved moved to the centre of their registers"
}
