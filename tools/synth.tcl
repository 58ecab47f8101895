# ===================================================================
# synth.tcl  gatesyn synthesis of one hardened level
# ===================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# ===================================================================
# Libraries
# ===================================================================

# Standard cells first, since the first file sets the units, then macros
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

set dont_use_file [open $::env(SYNTH_DONT_USE_FILE)]
set dont_use [split [string trim [read $dont_use_file]]]
close $dont_use_file
set_dont_use -quiet $dont_use

# ===================================================================
# Design rules
# ===================================================================

# Registers keep their names and polarity, so that the sign-off RTL
# comparison and the scan swap find every one of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# Instantiated clock gates stay, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ===================================================================
# Build
# ===================================================================

# A late derate 5% over the layout's leaves room for what placement loses
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage
report_checks -path_count 5

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
