kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["ntc_*", "snp_*", "erd_*", "erc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_notices_per_kcycle"
min = 1000

[[goal]]
figure = "bench_early_read_cycles"
max = 7

[[goal]]
figure = "bench_mbist_cycles"
max = 25000

[[goal]]
figure = "die_area_um2"
max = 81300
