# switchover aligner, sky130hd, flat
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3
typical_view_derate_percent = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.5
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.5

# clocks
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ing"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# channelizer, east, referenced to clk_smp at the pin
[[timing.port]]
name = "chn_*"
modes = ["func"]
input_ns = [1.2, 8.7]
output_ns = [-0.8, 8.7]
against = "pin"

# ingress, west
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.5, 7.2]
output_ns = [0.0, 7.2]

# timing unit, north
[[timing.port]]
name = "epoch_*"
modes = ["func"]
input_ns = [0.5, 6.0]

# control ring, north
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.5, 20.0]
output_ns = [0.0, 20.0]

# test ports, shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.5, 0.5]

# sustained workload
[[goal]]
figure = "bench_output_msps"
min = 75.0

[[goal]]
figure = "bench_underflows"
max = 0

[[goal]]
figure = "bench_epoch_latency_max"
max = 32

# outline: 46% starting utilization, the frozen RTL's 463,176 um2 of synthesized cells with
# their scan flops over the core area less the macros and their halos (rows are fewer, as the
# halos and channels cut them, so the share of the rows is higher)
[[goal]]
figure = "die_area_um2"
max = 3670000

# rectangle, aspect at most 1.5:1
[[goal]]
figure = "aspect_width"
value = "die_width_um / die_height_um"
max = 1.5

[[goal]]
figure = "aspect_height"
value = "die_height_um / die_width_um"
max = 1.5
