kind = "block"
kit = "sky130hd"
cells = 74000

[timing]
max_delay_ns = 6.4

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

# PORTS

[[timing.port]]
name = ["lane*_data*", "lane*_frame"]
modes = ["func"]
input_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["ro_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# LAYOUT AND POWER

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# THROUGHPUT

[[goal]]
figure = "bench_acq_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_search_record_cycles"
max = 1056

# OUTLINE
# 1.3:1 core at 45% starting utilization of the frozen RTL's synthesis (3.07 mm2 with macros),
# plus the core margin.

[[goal]]
figure = "die_area_um2"
max = 7000000
