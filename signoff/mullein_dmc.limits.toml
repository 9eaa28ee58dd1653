# Mullein-DMC: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 45

[timing]
max_slew_ns = 0.075
max_delay_ns = 1.25

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_safe"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_safe"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["tag_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 0.6

[[goal]]
figure = "bench_read_column_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_idle_read_activate_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 27210
