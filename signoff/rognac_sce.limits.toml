# ------------------------------------------------------------------
# rognac_sce.limits.toml  Cluster top limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 64000                       # twice the 32,000-cell estimate

[limits]
ir_drop_pct = 1.5                   # top share of the 3% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "noc_*"
modes     = ["func"]
input_ns  = [0.0, 0.461]
output_ns = [0.0, 0.461]
against   = "mean"

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.638]
output_ns = [0.0, 0.638]
against   = "mean"

[[timing.port]]
name      = ["irq", "axi_clk_phase"]
modes     = ["func"]
output_ns = [0.0, 0.320]
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
against   = "mean"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

# Six frozen core outlines in two rows of three, channels of at most
# 12 um, the 36 um north band and 2.16 um edge margins, rounded up
[[goal]]
figure = "die_area_um2"
max    = 193000
