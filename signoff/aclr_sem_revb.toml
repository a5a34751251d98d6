# aclr_sem revision B sign-off configuration

include = ["signoff/aclr_sem.limits.toml", "signoff/aclr_sem_revb.power.toml"]
design = "design.json"
patience = 4

# Revision B starts from revision A's final netlist, and is compared with revision A's synthesis and final layout
[vars]
revision_a = "build/flow"

[files]
synth = "$revision_a/results/1_synth.v"
def = "build/flow_b/final/aclr_sem.def"
gds = "build/flow_b/final/aclr_sem.gds"

[frozen]
start = "$revision_a/final/aclr_sem.def"
keep = ["ports", "logic", "pin_order"]
reason = "Revision B places revision A's final netlist, without its clock tree, again on the outline without the south strip. The customer holds the netlist, the north, west and notch pins and the order of the south pins, so only sizing, buffers, the clock tree and fill may differ. The south pins move north with the edge, so their shapes are compared by the project's own pin check rather than by pins."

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
reason = "Gray-coded pointers of the asynchronous FIFOs, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "Each domain's synchronized reset clears the other domain's FIFO side through a reset synchronizer of that domain, and the ring side samples the result as its link status"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.entry", "u_ring.u_response_fifo.entry"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"
