# The ECO revision keeps every constraint of the base revision and raises
# two port budgets for the top floorplan's new pin positions.
source [file join [file dirname [info script]] acq_func.sdc]

# sample bus, now on the south edge
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$core_clock -max 6.9 $sample_inputs
set_input_delay {*}$core_clock -min 0.1 $sample_inputs

# report
# irq keeps the base revision's 5.3 ns.
set report_outputs [get_ports {report_data[*] report_valid}]
set_output_delay {*}$core_clock -max 6.7 $report_outputs
set_output_delay {*}$core_clock -min 0.0 $report_outputs
