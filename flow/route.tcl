# BILBY-M2L routing

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $cts_dir/$design.odb
set ::clock_tree_built 1
read_constraints
set reports $route_dir/reports
file mkdir $reports

# Route globally, trunks of the clocks on M5 to M7
set_routing_layers -signal $lowest_routing_layer-[lindex $signal_layers end] \
    -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes, then route the changed nets again
# Hold is padded past the margin by an allowance, because the global routes read the hold of
# the port inputs up to 7 ps better than the extracted wires do.
estimate_parasitics -global_routing
report_stage global_route $reports
repair_design
repair_timing -setup -setup_margin $route_setup_margin
recover_threshold_voltage $vt_recovery_margin $reports/vt_recovery.rpt
recover_threshold_voltage $rvt_recovery_margin $reports/rvt_recovery.rpt L R $rvt_recovery_keep_names $rvt_recovery_keep_masters
read_flow_constraints
unset_dont_use $hold_cells
repair_timing -hold -hold_margin [expr {$hold_margin + $route_hold_allowance}] -hold_missed_only
read_constraints
keep_port_buffers $port_buffer
detailed_placement
check_placement -verbose
connect_supplies
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage repaired $reports
report_corners $reports/global_route.corners.rpt

# Stop before detailed routing while setup misses by more than the floor
set worst [sta::worst_slack_cmd max]
if {$worst < [sta::time_ui_sta $route_slack_floor]} {
    error [format "setup misses by %s ps on global routes, beyond the floor of %s ps" [sta::format_time $worst 1] $route_slack_floor]
}

# Check antennas on the global routes
check_antennas -report_file $reports/antenna_global.rpt

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $lowest_routing_layer -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter $detail_route_iterations -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $reports/antenna.rpt

check_supplies
check_macros
write_stage $route_dir
