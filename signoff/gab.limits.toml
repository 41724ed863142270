# Global-address load/store bridge (gab): limits from the block's requirements.
# Flat ASAP7 block. Clocks clk_core (900 MHz) and clk_ring (250 MHz), asynchronous.
# Modes: func (both clocks at speed) and shift (scan shift, every clock at 100 MHz).

kind = "block"
kit = "asap7"
cells = 50000                  # the specification's estimate: about 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop on each supply net

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[timing]
max_delay_ns = 1.111           # crossings and asynchronous inputs: one core period at most

# clocks: the first entry that matches binds
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, functional mode, counted from the mean clock arrival at the registers
[[timing.port]]
name = ["cpu_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# scan shift: the tester drives and strobes at a quarter of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 1.5, fakeram7_64x256 = 1.5 }   # full activity, for IR drop

# throughput and latency, from the bench's workload run
[[goal]]
figure = "bench_load_bytes_per_kcycle"      # sustained 64-byte loads, 128 tags, 1,000-cycle remote round trip
min = 8000

[[goal]]
figure = "bench_requests_per_kcycle"        # requests accepted at the CPU port in a 192-request burst
min = 1000

[[goal]]
figure = "bench_write_requests_per_kcycle"  # single-beat writes alone, offered in every cycle: a burst of 64
min = 1000

[[goal]]
figure = "bench_read_requests_per_kcycle"   # single-beat reads alone, offered in every cycle: a burst of 128
min = 1000

[[goal]]
figure = "bench_read_request_cycles"        # AR accepted at the west edge to first request flit at the east edge
max = 6

[[goal]]
figure = "bench_read_response_cycles"       # last response flit at the east edge to first R beat at the west edge
max = 7

# outline, fixed at RTL freeze from the 48 % starting utilization: 501.12 x 125.28 um, 4:1
[[goal]]
figure = "die_area_um2"
max = 62781

[[goal]]
figure = "die_aspect"                       # long side east-west
value = "die_width_um / die_height_um"
min = 3.99
max = 4.01
