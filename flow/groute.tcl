# ==============================================================================
# groute.tcl    Global routing and congestion of the placed block
# ==============================================================================

source flow/setup.tcl

open_stage place
read_sdc $func_sdc
set output $build_root/groute
file mkdir $output

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_iterations 30 -congestion_report_file $output/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_wns -digits 3 > $output/timing.rpt
report_tns -digits 3 >> $output/timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing.rpt

save_stage groute
