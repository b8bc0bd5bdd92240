# BILBY-M2L sign-off limits, 1.25 GHz grade

kind = "block"
kit = "asap7"

# Ceiling at twice the planned size of about 32,000 cells
cells = 64000

# The block's share of the 3% static drop at 1.25 GHz, leaving the array its share
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each active macro at 1.125 GHz, scaled to 1.25 GHz, in the drop analysis
[power]
macro_mw = { fakeram7_64x256 = 3.34, fakeram7_256x32 = 3.34, fakeram7_128x64 = 3.34 }

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Factor broadcast, west in and east out
[[timing.port]]
name = "fac_in_*"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fac_out_*"
modes = ["func"]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Charges, north edge
[[timing.port]]
name = "chg_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Results and credits, south edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Control port, against cfg_clk
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput at rank 32: 4,096 / LANES cycles a pair
[[goal]]
figure = "pair_cycles_times_lanes"
value = "bench_pair_cycles * bench_lanes"
max = 4096

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

# Pair interval of 8 cycles per unit of rank at ranks 10 to 31
[[goal]]
figure = "rank10_cycles_times_lanes"
value = "bench_rank10_pair_cycles * bench_lanes"
max = 1280

[[goal]]
figure = "rank11_cycles_times_lanes"
value = "bench_rank11_pair_cycles * bench_lanes"
max = 1408

[[goal]]
figure = "rank12_cycles_times_lanes"
value = "bench_rank12_pair_cycles * bench_lanes"
max = 1536

[[goal]]
figure = "rank13_cycles_times_lanes"
value = "bench_rank13_pair_cycles * bench_lanes"
max = 1664

[[goal]]
figure = "rank14_cycles_times_lanes"
value = "bench_rank14_pair_cycles * bench_lanes"
max = 1792

[[goal]]
figure = "rank15_cycles_times_lanes"
value = "bench_rank15_pair_cycles * bench_lanes"
max = 1920

[[goal]]
figure = "rank16_cycles_times_lanes"
value = "bench_rank16_pair_cycles * bench_lanes"
max = 2048

[[goal]]
figure = "rank17_cycles_times_lanes"
value = "bench_rank17_pair_cycles * bench_lanes"
max = 2176

[[goal]]
figure = "rank18_cycles_times_lanes"
value = "bench_rank18_pair_cycles * bench_lanes"
max = 2304

[[goal]]
figure = "rank19_cycles_times_lanes"
value = "bench_rank19_pair_cycles * bench_lanes"
max = 2432

[[goal]]
figure = "rank20_cycles_times_lanes"
value = "bench_rank20_pair_cycles * bench_lanes"
max = 2560

[[goal]]
figure = "rank21_cycles_times_lanes"
value = "bench_rank21_pair_cycles * bench_lanes"
max = 2688

[[goal]]
figure = "rank22_cycles_times_lanes"
value = "bench_rank22_pair_cycles * bench_lanes"
max = 2816

[[goal]]
figure = "rank23_cycles_times_lanes"
value = "bench_rank23_pair_cycles * bench_lanes"
max = 2944

[[goal]]
figure = "rank24_cycles_times_lanes"
value = "bench_rank24_pair_cycles * bench_lanes"
max = 3072

[[goal]]
figure = "rank25_cycles_times_lanes"
value = "bench_rank25_pair_cycles * bench_lanes"
max = 3200

[[goal]]
figure = "rank26_cycles_times_lanes"
value = "bench_rank26_pair_cycles * bench_lanes"
max = 3328

[[goal]]
figure = "rank27_cycles_times_lanes"
value = "bench_rank27_pair_cycles * bench_lanes"
max = 3456

[[goal]]
figure = "rank28_cycles_times_lanes"
value = "bench_rank28_pair_cycles * bench_lanes"
max = 3584

[[goal]]
figure = "rank29_cycles_times_lanes"
value = "bench_rank29_pair_cycles * bench_lanes"
max = 3712

[[goal]]
figure = "rank30_cycles_times_lanes"
value = "bench_rank30_pair_cycles * bench_lanes"
max = 3840

[[goal]]
figure = "rank31_cycles_times_lanes"
value = "bench_rank31_pair_cycles * bench_lanes"
max = 3968

# Outline fixed at RTL freeze: 264.222 x 131.760 um die
[[goal]]
figure = "die_area_um2"
min = 34813
max = 34815
