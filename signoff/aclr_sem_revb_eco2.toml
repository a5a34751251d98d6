# aclr_sem release 1.2 sign-off configuration: the FIFO write order and the clock leaf, as an ECO on revision B's
# release 1.1 layout

include = ["signoff/aclr_sem.limits.toml", "signoff/aclr_sem_revb.power.toml"]
design = "eco/fifo_order/design.json"
patience = 4

# The release 1.2 sources and their synthesis, and the layout that the ECO made of revision B's release 1.1
[files]
synth = "build/eco/fifo_order/synth/1_synth.v"
def = "build/eco/fifo_order/b/final/aclr_sem.def"
gds = "build/eco/fifo_order/b/final/aclr_sem.gds"

# The ECO keeps revision B's release 1.1 layout but for the FIFOs' write sides and one clock leaf
[frozen]
start = "build/eco/ring_reset/b/final/aclr_sem.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  'u_ring.u_request_fifo._199_',
  'u_ring.u_request_fifo._232_',
  'u_ring.u_request_fifo._233_',
  'u_ring.u_response_fifo._0229_',
  'u_ring.u_response_fifo._0414_',
  'u_ring.u_response_fifo._0416_',
  'u_ring.u_response_fifo._0418_',
  'u_ring.u_response_fifo._0419_',
  'u_ring.u_response_fifo._0420_',
  'u_ring.u_response_fifo._0422_',
  'u_ring.u_request_fifo._196_',
  'u_ring.u_request_fifo._197_',
  'u_ring.u_request_fifo._198_',
  'u_ring.u_response_fifo._0224_',
  'u_ring.u_response_fifo._0225_',
  'u_ring.u_response_fifo._0226_',
  'u_ring.u_response_fifo._0228_',
]
reason = "The entry decoders of both FIFOs now read the new write index registers and the full flags come from the new full registers, so 17 release gates of the old decoders and of the combinational full comparison are read by nothing and are removed. The buffer trees that the old decoders drove stay, driven by the new ones. Every other release cell keeps its place."

# ECO targets, derived from the netlist difference (build/eco/fifo_order/b/plan.txt) before the first sign-off run:
# no release cell moves; at most the plan's 22 unread gates are removed and no buffer, since the 12 entry-enable
# trees are kept; the patch adds 35 cells (7 registers) and the clock stage one leaf buffer, and slew and hold
# repair at most one buffer for each of them; the plan's 142 pin connections reach 75 nets, and the scan stitch
# of 7 registers (14 nets), their scan enables (7), the clock leaf (trunk, new leaf, 4 old leaves and 7 clock nets)
# and repair (36) change at most 150 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "cells_added"
max = 72

[[goal]]
figure = "nets_rerouted"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/aclr_sem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aclr_sem.shift.sdc"]

# The run-time LEF copies give every SRAM input a gate area, so that the antenna check sees the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow_b/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow_b/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
