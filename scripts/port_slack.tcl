# Worst setup and hold slack of the paths from the sample ports and to the
# report ports, at one corner, on a routed database with the parasitics of
# a sign-off run:
#   CORNER=ss_100C_1v60 ODB=build/acq/6_final.odb SDC=constraints/acq_func.sdc \
#     SPEF=build/signoff/acq/parasitics/ss_100C_1v60.spef openroad -exit -no_init scripts/port_slack.tcl

proc fail {message} {
  puts "port slack: FAIL: $message"
  exit 1
}

foreach name {CORNER ODB SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set odb_file $::env(ODB)
set view_dir [file dirname $odb_file]/views
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [glob -nocomplain $view_dir/sky130_sram_*.lib]
foreach file [list $cell_lib $odb_file $::env(SDC) $::env(SPEF)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {[llength $sram_libs] != 2} {
  fail "expected the Liberty views of both SRAMs in $view_dir"
}

read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $odb_file
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    fail "no $delay path $args"
  }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set sample [get_ports {sample_data[*] sample_valid}]
set report [get_ports {report_data[*] report_valid}]
puts "port slack, corner $corner, $odb_file, $::env(SDC)"
puts "  sample inputs   setup [worst max -from $sample] ns, hold [worst min -from $sample] ns"
puts "  report outputs  setup [worst max -to $report] ns, hold [worst min -to $report] ns"
