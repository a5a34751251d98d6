# aclr_sem release 2.2, revision B: the layout of revision B by the 83.3 MHz grade's flow, with the FMA's
# infinite-addend patch and the SRAM ports clocked after their capture registers, signed off at the specification's
# 75 MHz, clk at 13.333 ns, with the releases' functional and scan-shift constraints; the layout's supply feed points
# are those of aclr_sem_83mhz_revb

include = ["signoff/aclr_sem_75mhz_revb.limits.toml", "signoff/aclr_sem_83mhz_revb.power.toml"]
design = "grade/design_75mhz.json"
patience = 4

# The synthesis of release 1.2's RTL with the grade's patch, and its layout
[files]
synth = "build/grade/b/results/1_synth.v"
def = "build/grade/b/final/aclr_sem.def"
gds = "build/grade/b/final/aclr_sem.gds"

# The drop-in check: the layout sits where release 1.3 sits, so the outline, every signal pin, the pin order and the
# met5 straps, which are the block's supply pins, are those of release 1.3's layout of the same revision
[frozen]
start = "build/eco/spares/b/final/aclr_sem.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["met5"]

# Margins of the releases: setup and hold at their corners and the clock-pin slew at tt
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.3

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.05

[[goal]]
figure = "clock_slew_ps"
max = 142.5

[[mode]]
name = "func"
sdc = ["constraints/aclr_sem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aclr_sem.shift.sdc"]

# The run-time LEF copies give every SRAM input a gate area, so that the antenna check sees the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/b/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade/b/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
