kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pkt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at the 52% starting utilization of the frozen RTL (commit 7a6f432):
# core 88.02 x 176.04 um, die 90.18 x 180.36 um
[[goal]]
figure = "die_area_um2"
max = 16300
