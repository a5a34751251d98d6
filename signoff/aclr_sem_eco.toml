# aclr_sem release 1.1 sign-off configuration: the ring stop ECO on revision A's release 1.0 layout

include = ["signoff/aclr_sem.limits.toml", "signoff/aclr_sem.power.toml"]
design = "eco/ring_reset/design.json"
patience = 4

# The patched sources and their synthesis, and the layout that the ECO made of release 1.0's
[files]
synth = "build/eco/ring_reset/synth/1_synth.v"
def = "build/eco/ring_reset/a/final/aclr_sem.def"
gds = "build/eco/ring_reset/a/final/aclr_sem.gds"

# The ECO keeps revision A's release 1.0 layout but for the ring stop's changed logic
[frozen]
start = "build/flow/final/aclr_sem.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  'u_ring.u_clk_reset_at_ring.stage1$_DFF_PN0_',
  'u_ring.u_clk_reset_at_ring.stage2$_DFF_PN0_',
  'u_ring.u_ring_reset_at_clk.stage2$_DFF_PN0_',
  'u_ring._0348_',
  'u_ring._0349_',
  'u_ring.u_clk_reset_at_ring._03_',
  'u_ring.u_ring_reset_at_clk._01_',
  'u_ring.u_clk_reset_at_ring._02_',
  'rebuffer4149',
  'rebuffer4150',
  'load_slew8559',
  'rebuffer9473',
  'load_slew10954',
  'load_slew8673',
  'load_slew8724',
  'load_slew8554',
  'load_slew8883',
  'load_slew8882',
  'load_slew8645',
  'rebuffer6370',
  'rebuffer6369',
  'load_slew10952',
  'rebuffer1123',
]
reason = "The patch removes 3 registers of the old reset synchronizers, and 5 gates of the old FIFO resets are read by nothing after it; the release buffers listed after them drove only those gates and registers, and go with them. Every other release cell keeps its place."

# ECO targets, derived from the netlist difference (build/eco/ring_reset/plan.txt) and the release layout before
# the first sign-off run: no release cell moves; the 3 registers and 5 gates above and the 15 release buffers
# that drove only them are removed; the patch adds 32 cells (19 registers), and slew repair at most one buffer
# for each of them; the 185 pin connections of the plan, the nets that lose those pins and the nets that repair
# splits change at most 200 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 23

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/aclr_sem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aclr_sem.shift.sdc"]

# The run-time LEF copies give every SRAM input a gate area, so that the antenna check sees the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_coeff.u_macro/addr0", "u_coeff.u_macro/addr1", "u_coeff.u_macro/wmask0", "u_delay_hi.u_macro/addr0", "u_delay_hi.u_macro/addr1", "u_delay_hi.u_macro/wmask0", "u_delay_lo.u_macro/addr0", "u_delay_lo.u_macro/addr1", "u_delay_lo.u_macro/wmask0", "u_history.u_macro/addr0", "u_history.u_macro/addr1", "u_history.u_macro/wmask0", "u_trace0.u_macro/addr0", "u_trace0.u_macro/addr1", "u_trace0.u_macro/wmask0", "u_trace1.u_macro/addr0", "u_trace1.u_macro/addr1", "u_trace1.u_macro/wmask0", "u_trace2.u_macro/addr0", "u_trace2.u_macro/addr1", "u_trace2.u_macro/wmask0", "u_trace3.u_macro/addr0", "u_trace3.u_macro/addr1", "u_trace3.u_macro/wmask0"]
reason = "The SRAM Liberty limits the address and mask slew to 0.04 ns, which no cell of the kit can drive. Their timing tables do not depend on slew, so the SDC's limit of 1 ns holds there."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and the chains stitched after global placement, so the synthesized netlist has neither."

# Resets: each domain's reset is released through its own synchronizer in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Asynchronous resets from outside, each released through a two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers while the chains shift, and the resets are held inactive then"

# Ring stop crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_request_fifo.wr_gray", "u_ring.u_request_fifo.rd_gray", "u_ring.u_response_fifo.wr_gray", "u_ring.u_response_fifo.rd_gray"]
stages = 3
reason = "Gray-coded pointers of the asynchronous FIFOs, each bit through a three-flop synchronizer, one flop more than the reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.clk_done", "u_ring.u_link_sync.q", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "Reset handshake between the FIFO sides: the clk side's done flag crosses to the ring side, and the ring side's synchronized copy crosses back inverted, each through a two-flop synchronizer; the ring domain's synchronized reset reaches the clk side only as data of a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.entry", "u_ring.u_response_fifo.entry"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"
