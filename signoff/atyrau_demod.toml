include = "signoff/atyrau_demod.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_smp", "hclk"]]

[files]
synth = "build/flow/results/sky130hd/atyrau_demod/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/atyrau_demod/base/7_eco.odb"
gds = "build/flow/results/sky130hd/atyrau_demod/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["sim/sram_1rw1r_model.v", "sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["sim/sram_1rw1r_model.v", "sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["sim/sram_1rw1r_model.v", "sim/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*"]
reason = "the macro Liberty limits address and mask pins to 0.04 ns of slew, the edge of its own tables, which no kit cell meets at the slow corner; each pin is driven by a buf_8 beside it, and since SDC takes no limit on a single pin the flow holds these pins to 0.1 ns through its run-time copy of the macro Liberty, and scripts/sram_pin_slew.tcl checks them against 0.1 ns"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
reason = "reset inputs from the chip reset controller, asserted asynchronously and taken through a two-flop synchroniser in their own domain"

# Scan flops' scan-data pins are timed in func as well, since the cells carry no mode
# condition, so the scan ports get budgets against clk_core there too.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [1.0, 3.125]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.125]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the eight chains by location after global placement, so the synthesised netlist and the RTL have the scan ports but no chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register (CTRL, IRQ_STATUS, IRQ_ENABLE) is eight bits wide and takes hwdata[7:0], and a transfer is taken on htrans[1] alone, since the slave treats NONSEQ and SEQ alike and ignores IDLE and BUSY"

[[allow]]
what = "constant_output"
names = ["hrdata[15]"]
reason = "no register has a bit 15: ID reads 0x41545944, CH_STATUS leaves bits 17 to 11 at 0 and CH_QUALITY bits 15 and 14, and the eight-bit registers read 0 above bit 7"

[[coverage.exclude]]
module = "chip_buffer"
text = ["fill[ch] <= read_here[ch] ? fill[ch] : fill[ch] + 9'd1;"]
reason = "a channel writes its ring with a live chip at slot_cycle 7 or 2 and reads it at slot_cycle 0 or 5, so no cycle has a write and a read of one channel"

[[coverage.exclude]]
module = "corr_tree"
text = ["if (in_enable[i]) begin"]
reason = "at 16 lanes the pass counter runs 0 to 5 and every pass deals 16 of the 96 hypotheses, so every lane is enabled in every pass"

[[coverage.exclude]]
module = "frame_ctrl"
text = ["if (trk_chip_locked) begin", "if (!trk_chip_locked) begin"]
reason = "the lock command reaches tracking 17 to 24 cycles after the refine period's last chip, before the channel's next slot, and only frame control unlocks a channel, as it leaves LOCKING or SFD, so every chip in those states is locked"

[[coverage.exclude]]
module = "frame_ctrl"
text = ["if (overflow[ch]) begin", "depth_value <= (depth[phr_held_channel][8])"]
reason = "a chip ring fills only if the PHR result comes 256 chip periods after the last PHR chip, and the specification bounds the header decode latency at 57 chip periods"

[[coverage.exclude]]
module = "frame_ctrl"
text = ["if (phr_chips_left[19]) begin"]
reason = "the whole frame is in the ring at the PHR result only if the result comes at least 60 chip periods after the last PHR chip, the length of the shortest frame (3 octets at RM3), and the specification bounds the header decode latency at 57 chip periods; the late PHR of the bench run reset_smp reaches 49"

[[coverage.exclude]]
module = "frame_decode"
text = ["end_depth <= depth_valid && depth_channel == dec_channel"]
reason = "a channel's switch depth arrives with its PHR result, before any byte of that frame, and the last byte of its previous frame comes at least an SFD and a PHR (1,952 chip periods) earlier"

[[coverage.exclude]]
module = "viterbi"
text = ["default: begin"]
reason = "the scheduler state takes only its ten named values"
