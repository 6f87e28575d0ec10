name = "acq-eco"

[files]
synth = "$build/1_synth.v"
odb = "build/acq-eco/6_final.odb"
gds = "build/acq-eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_eco_shift.sdc"]

# The ECO moves the sample pins and routes their nets again. Cells, their
# places and the clock tree stay as the base revision's routed database has
# them.
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]

# port budgets of the top floorplan's revision
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.1, 6.9]

[[timing.port]]
name = ["report_data*", "report_valid"]
modes = ["func"]
output_ns = [0.0, 6.7]

# instances added and moved, in percent of the base revision's instances
[[goal]]
figure = "eco_changed_percent"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0
