set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEWS)
set sdc_file $::env(SDC_FILE)
set corner $::env(CORNER)
set view_name $::env(VIEW_NAME)
set view_prefix $::env(HANDOFF_DIR)/${view_name}_$corner
set kit $::env(PDK_ROOT)/sky130A
file mkdir $::env(HANDOFF_DIR)

# one corner per session
# With several corners loaded, the fast model gets the slow corner's
# clock-to-output, which would hide hold misses at the top.
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $view_dir/sky130_sram_*.lib]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

# via resistance
# The platform's technology LEF gives the cuts none, so they take the kit's
# nominal values at every corner, as sign-off does.
set file [open $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set tech_lef [read $file]
close $file
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set start [string first "\nLAYER $name\n" $tech_lef]
  set end [string first "\nEND $name\n" $tech_lef $start]
  if {[$layer getType] eq "CUT" && $start >= 0 \
    && [regexp {RESISTANCE ([0-9.]+) ;} [string range $tech_lef $start $end] -> ohms]} {
    $layer setResistance $ohms
  }
}

# parasitics
# The platform has one nominal rules file, so the kit's calibrated sets are
# used instead: maximum RC at ss, nominal at tt and minimum at ff.
set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
set rules $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $view_prefix.spef
read_spef $view_prefix.spef

# functional constraints, without drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top brings its own drivers.
proc ::sta::set_drive_cell_cmd {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file

# timing model
set model $view_prefix.lib
write_timing_model -library_name [string map {- _} $view_name]_$corner -cell_name acq $model.raw

# The model lists the supplies as plain inputs. They become pg_pins at the
# corner's voltage, so that the model's signal pins are the netlist's ports.
set file [open $model.raw]
set text [read $file]
close $file
regexp {_(\d)v(\d+)$} $corner -> volts hundredths
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set start [string first "    pin(\"$name\") \{" $text]
  set end [string first "\}\n" $text $start]
  if {$start < 0} {
    error "no pin $name in the timing model"
  }
  if {$type eq "POWER"} {
    set pg_type primary_power
    set voltage $volts.$hundredths
  } else {
    set pg_type primary_ground
    set voltage 0.00
  }
  set text [string replace $text $start [expr {$end + 1}] \
    "    pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}\n"]
  lappend voltage_maps "  voltage_map ($name, $voltage);"
}
set note "$corner with [file tail $rules]; SRAM arcs come from the typical view at every corner and are estimates"
if {![regsub {comment *: "";} $text "comment : \"$note\";\n[join $voltage_maps \n]" text]} {
  error "no comment line in the timing model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.raw

# notes
# The port budgets count from the mean clock arrival at the registers.
set notes [open $view_prefix.txt w]
puts $notes "corner $corner"
puts $notes "parasitics [file tail $rules]"
puts $notes "constraints [file tail $sdc_file], without drivers"
puts $notes "SRAM arcs from the typical view, estimates"
foreach clock [all_clocks] {
  puts $notes [format "mean clock arrival %s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $notes
