# ------------------------------------------------------------------
# sce_core.limits.toml  Core partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 84000                       # twice the 42,000-cell estimate

[limits]
ir_drop_pct = 1.5                   # core share of the 3% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Nonzero MACs per core per cycle on the workload run; 95% of 32
[[goal]]
figure = "bench_macs_per_cycle"
min    = 30.4

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Core outline at 56% utilization, standard cells and macros of the
# frozen core (about 15,100 um2) over the core area, rounded up
[[goal]]
figure = "die_area_um2"
max    = 27000
