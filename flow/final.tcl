# BILBY-M2L final database

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $eco_dir/$design.odb
set ::clock_tree_built 1
read_constraints
set reports $final_dir/reports
file mkdir $reports

# Fill every gap in the rows
filler_placement $filler_cells
connect_supplies
check_placement -verbose
check_supplies
check_macros

# Count the router's markers on the finished wiring
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.rpt

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_stage $final_dir

# Time the extracted layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_stage final $reports
report_corners $reports/final.corners.rpt
report_clock_arrivals $reports/clock_tree.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
