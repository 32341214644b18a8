# hrn_tile: one port tile of the header resize network, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 76000                  # twice the planned 38,000 cells of a tile at four slots

[limits]
ir_drop_pct = 0.6              # the tile's share of 3% at 1.25 times virus power (2.4% at 1x); the top holds 1.8

[routing]
top_layer = "M6"               # tiles route on M1 to M6
top_supply_layer = "M6"

[power]
workload = "test=virus"        # the power virus: 28-byte IPv4 and 48-byte IPv6 packets, largest deltas, inverting bytes

[[timing.clock]]
name = "clk"                   # core clock, 1.5625 GHz at SS 0.63 V 100 C
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"              # test clock, 200 MHz; reaches the tile on its clk pin in shift mode
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"        # the tile outline fixed at RTL freeze: 62% utilization at the start of placement, 88.9 x 123.7 um
max = 11000
