kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 62.5
uncertainty_ns = [0.05, 1.875]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["smp_i*", "smp_q*", "smp_ch*", "smp_valid"]
modes = ["func"]
input_ns = [3.0, 28.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn"]
modes = ["func"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["mac_ready"]
modes = ["func"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["mac_data*", "mac_channel*", "mac_sof", "mac_eof", "mac_valid", "mac_irq"]
modes = ["func"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk_core", "clk_smp", "hclk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_decoded_kbps"
min = 500.0

# OUTLINE
# Fixed at RTL freeze: 46% starting utilization at 1.4 wide to 1 high gives a
# die of 3015.76 by 2162.40 um (core 2995.52 by 2140.64 um).
[[goal]]
figure = "die_area_um2"
min = 6515000.0
max = 6528000.0
