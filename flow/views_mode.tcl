set build_dir $::env(BUILD_DIR)
set view_prefix $::env(HANDOFF_DIR)/$::env(VIEW_NAME)
set view_dir $::env(VIEWS)
set sdc_file $::env(SDC_FILE)
set corner $::env(CORNER)
set mode $::env(MODE)
set kit $::env(PDK_ROOT)/sky130A

read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $view_dir/sky130_sram_*.lib]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef ${view_prefix}_$corner.spef

# The SDC measures its port budgets from the routed clock tree. The copy
# written here holds the reference pins that it chose, and no call into the
# sign-off installation.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp -digits 4 ${view_prefix}_$mode.sdc
