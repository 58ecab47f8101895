# ===================================================================
# endpoint_slack.tcl  Final timing with every endpoint's slack
# ===================================================================

# Usage: as flow/rognac_sce/final_timing.tcl, with ENDPOINT_SLACK set to
# the table to write: endpoint and worst slack in ps, setup at the slow
# corner and hold at the fast one.
source flow/rognac_sce/final_timing.tcl

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set file [open $::env(ENDPOINT_SLACK) w]
foreach path_end [sta::find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  puts $file [format "%s\t%.2f" $pin [expr {[$path_end slack] * 1e12}]]
}
close $file
