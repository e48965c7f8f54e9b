kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0
# Clock slew at the registers' clock pins, as sign-off measures it (typical
# corner). The grade's 50 ps on clock nets holds at SS; that is stricter.
clock_slew_ps = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeregfile_128x64 = 1.0

[timing]
max_slew_ns = 0.090
max_fanout = 24
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.900]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.900]

[[goal]]
figure = "bench_latency_cycles"
max = 19

[[goal]]
figure = "bench_lookup_mlps"
min = 960

[[goal]]
figure = "bench_update_kups"
min = 500

# Outline of the 1,792-node derivative: 52% starting utilization with
# NODE_MACROS 14 (16 x 2048x39 and 7 x 128x64 macros, 56,158 um2, and about
# 5,200 um2 of synthesized cells) gives a die of about 121,000 um2 at a ratio
# of 1.6 to 1.9. The ceiling allows cells up to about 6,000 um2 at 51.5%;
# the outline does not grow during closure.
[[goal]]
figure = "die_area_um2"
max = 124000
