# Hit steering and road collection block: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 cells; ceiling twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# core clock, 133 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

# ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# hit lanes
[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# sector buses and road returns
[[timing.port]]
name = ["sector*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# road output
[[timing.port]]
name = ["road*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# register ring, on the ring clock
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan ports in func, every other port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained input rate with replication spread over the sectors
[[goal]]
figure = "bench_hits_per_cycle"
min = 4.0

# road output rate, every sector or one sector alone backlogged
[[goal]]
figure = "bench_min_roads_per_cycle"
min = 1.0

# accepted hit to its superstrip on a sector bus, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 8

# outline frozen at RTL freeze: the 1.6:1 die with its notch that gives 50% utilization
# over the notched core on the routed netlist, 2707.68 um by 1701.00 um before the notch
[[goal]]
figure = "die_area_um2"
min = 4560000
max = 4606000
