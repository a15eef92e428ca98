kind = "block"
kit = "sky130hd"
cells = 180000

[[corner]]
name = "ss_100C_1v60_aged"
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

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.523
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = ["u_*", "v_*", "x_*", "sp_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in", "scan_out", "test_mode"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60_aged"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[[goal]]
figure = "bench_pair_cycles"
max = 256

[[goal]]
figure = "bench_slice_cycles"

[[goal]]
figure = "die_area_um2"
max = 5715000
