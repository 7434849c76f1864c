include = ["signoff/bmd80.limits.toml", "signoff/bmd80_power.toml"]
name = "bmd80_eco"
# the ECO revision's description, whose files are the patched copy under the ECO's build folder
design = "eco/design80.json"

# the build folders of the ECO revision and of the base it changes
[vars]
build = "build/bmd80_eco"
base = "build/bmd80"

[files]
synth = "$build/synth/bmd.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# a metal-only revision: the base's cells, places and fill, and its top layers, stay as they are
[frozen]
start = "$base/6_final.def"
keep = ["clock_tree", "pins", "outline", "base_layers", "placement"]
layers = ["met5", "via4"]
except = ["u_ring.cfg_shadow*4*", "u_cfg.cfg*4*", "spare_ring_1", "spare_decode0_24"]
reason = "the two spare flops that the revision uses on the base of the repaired RTL take the register names of the patched RTL (the shadow of ring bit 4 and bit 4 of the configuration register), which the constraints and the crossing schemes name; each keeps its master, place, clock leaf, reset and scan link. The ECO stage takes the nearest free flops of each cluster, so another base can take others"

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/bmd80_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmd80_shift.sdc"]

# the layout is made with a copy of the kit's view whose inputs carry a gate area, so that the router protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view asks 0.04 ns of slew on its address and mask pins, below what any cell of the library drives; they are held to the design's transition limit"

# shift mode: test_mode hands the reset pins straight to the registers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed and the tester holds both resets high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted at any time and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_mark"]
reason = "update mark, a level that is low in ring reset and for the ring_clk cycle of each update"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_shadow*"]
reason = "the clk side takes the whole configuration word between stripes while the synchronized update mark is high; an update that lands on the taking edge drops the mark within three clk edges, and STRIPE waits three edges after each take"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_req*"]
reason = "snapshot request, a four-phase level"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.snap_ack*"]
reason = "snapshot acknowledge, a four-phase level"

[[crossing]]
scheme = "qualified"
from = ["u_status.snap_data*"]
reason = "the snapshot register holds still while the acknowledge is high, and the ring loads it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_en and test_mode are low in functional operation"

# the stream and bitmap ports keep their functional budgets while the chains shift at 20 MHz
[[timing.port]]
name = ["in_data", "in_valid", "in_ready"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["out_data", "out_valid", "out_last", "out_ready"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
load_ff = 25.0

# scan ports keep their shift budgets in functional mode, where scan_en blocks them
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
