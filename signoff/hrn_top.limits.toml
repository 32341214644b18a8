# hrn_top: the header resize network, eight hardened port tiles and the top's own logic
kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8              # the top's share of 3% at 1.25 times virus power (2.4% at 1x); each tile holds 0.6

[routing]
top_layer = "M7"               # signals to M7; M8 and M9 carry power only
top_supply_layer = "M9"

[power]
workload = "test=virus"        # the power virus: 28-byte IPv4 and 48-byte IPv6 packets, largest deltas, inverting bytes

[[timing.clock]]
name = "clk"                   # core clock, 1.5625 GHz at SS 0.63 V 100 C
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"              # test clock, 200 MHz on its own pin, asynchronous to clk
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "ing_*"                 # ingress from the abutting MAC cluster, north edge; ing_ready included
modes = ["func"]
input_ns = [0.0, 0.224]
output_ns = [0.0, 0.224]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "egr_*"                 # egress to the packet buffer across a channel, south edge; egr_ready included
modes = ["func"]
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"                     # every other port and mode (scan ports, and all ports in shift): 40% of its clock's period
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"   # clocks included
load_ff = 4.0

[[goal]]
figure = "bench_egress_gbps"   # FIGURE egress_gbps: segment bytes of all eight egress ports in the virus run, rounded Gb/s
min = 6400

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles: first kept byte in to start of packet out, both readys high
max = 11

[[goal]]
figure = "die_area_um2"        # the outline fixed at RTL freeze: 5:1 strip from tiles at 62% utilization, 769.6 x 154.2 um
max = 118900
