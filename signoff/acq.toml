include = "signoff/acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/acq/1_synth.v"
odb = "build/acq/6_final.odb"
gds = "build/acq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and scan_mode are 0 in use"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/acq/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/acq/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = [
  "u_capture.u_macro/addr0*",
  "u_capture.u_macro/wmask0*",
  "u_capture.u_macro/addr1*",
  "u_spectrum.u_macro/addr0*",
  "u_spectrum.u_macro/wmask0*",
  "u_spectrum.u_macro/addr1*",
  "u_replica_a.u_macro/addr0*",
  "u_replica_a.u_macro/wmask0*",
  "u_replica_a.u_macro/addr1*",
  "u_replica_b.u_macro/addr0*",
  "u_replica_b.u_macro/wmask0*",
  "u_replica_b.u_macro/addr1*",
  "u_grid0.u_macro/addr0*",
  "u_grid0.u_macro/wmask0*",
  "u_grid0.u_macro/addr1*",
  "u_grid1.u_macro/addr0*",
  "u_grid1.u_macro/wmask0*",
  "u_grid1.u_macro/addr1*",
  "u_grid2.u_macro/addr0*",
  "u_grid2.u_macro/wmask0*",
  "u_grid2.u_macro/addr1*",
  "u_grid3.u_macro/addr0*",
  "u_grid3.u_macro/wmask0*",
  "u_grid3.u_macro/addr1*",
  "u_bank0.u_macro/addr0*",
  "u_bank0.u_macro/wmask0*",
  "u_bank0.u_macro/addr1*",
  "u_bank1.u_macro/addr0*",
  "u_bank1.u_macro/wmask0*",
  "u_bank1.u_macro/addr1*",
]
reason = "the SRAM Liberty sets 0.04 ns on its address and mask pins, which no kit cell meets; the SDC's max transition holds them instead"
