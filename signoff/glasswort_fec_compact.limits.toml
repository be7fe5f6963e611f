kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # twice the 33,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to dec_clk
uncertainty_ns = [0.05, 0.6]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "dec_clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz shift
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "sym_*"                 # west edge, soft symbols
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ts_*"                  # east edge, transport stream
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"                 # north edge, APB
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "irq"                   # north edge, interrupt
modes = ["func"]
output_ns = [0.0, 8.0]

# THROUGHPUT AND THE SUSTAINED RUN
[[goal]]
figure = "bench_max_symbols_dropped"     # no run drops a symbol
max = 0

[[goal]]
figure = "bench_cycles"                  # sustained run: 45 Msym/s, rate 7/8
max = 50000

[[goal]]
figure = "bench_fifth_trial_codewords"   # its noise forces all five trials
min = 1

[[goal]]
figure = "bench_decoded_bits_per_cycle"  # peak run: one decoded bit per cycle
min = 1.0

# OUTLINE OF THE DERIVATIVE
[[goal]]
figure = "die_area_um2"                  # about 60% starting utilization; release 1.1 has 3,256,081 um2
max = 2510000

[[goal]]
figure = "die_aspect_ratio"              # 1.3:1, long side east-west
value = "die_width_um / die_height_um"
min = 1.29
max = 1.31

# POWER
[[goal]]
figure = "power_mw"                      # typical corner, workload run; release 1.1 has 69.64 mW
max = 69.64
