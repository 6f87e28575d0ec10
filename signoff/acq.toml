include = ["signoff/acq.limits.toml", "signoff/acq.power.toml", "signoff/acq-$variant.toml"]
design = "design.json"
patience = 4

# the revision (-D variant=eco) and the base revision's build folder
[vars]
variant = "base"
build = "build/acq"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and scan_mode are 0 in use"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_apb.ack_toggle"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-flop synchronizer and one more flop of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_write"]
reason = "held in the APB domain from the request toggle until the acknowledge returns; the core loads them when the synchronized request toggle differs from the last one seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "held in the core domain from the acknowledge toggle until the next request; the APB side loads them when the synchronized acknowledge equals its request toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset port reaches only its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_apb_reset.stage2"]
reason = "each domain's synchronized reset is sampled as data by the other domain's ready synchronizer, whose output clears that domain's end of the bridge at an edge of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset ports drive the registers' resets directly; both are held inactive while shifting"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word addresses, and the byte offset within a word is ignored"
