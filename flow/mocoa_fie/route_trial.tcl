# mocoa_fie trial global route of the placed top, for congestion and wire timing

set platform $::env(PLATFORM_DIR)
set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set_thread_count $::env(THREADS)

read_db $results/placed.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(MOCOA_FIE_SDC)
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Route
# A quarter of each layer's tracks is held back for the detailed router, as the platform does.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/route_trial_congestion.rpt

# Timing on the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 \
  > $reports/route_trial_endpoints.rpt
report_worst_slack -max -digits 1 > $reports/route_trial_summary.rpt
report_tns -digits 1 >> $reports/route_trial_summary.rpt
