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

# Extract the written DEF as the ECO stage does, with the platform's via resistances, into the
# SPEF that the views and the hand-off take, and time it at both corners. The router's own
# extraction gives the vias no resistance.
exec env EXTRACT_DEF=$final_dir/$design.def EXTRACT_SPEF=$final_dir/$design.spef {*}$::env(EXTRACTOR) \
    flow/extract.tcl >& $final_dir/extract.log
if {![file exists $final_dir/$design.spef]} {
    error "extraction wrote no $final_dir/$design.spef, see $final_dir/extract.log"
}
read_spef $final_dir/$design.spef
report_stage final $reports
report_corners $reports/final.corners.rpt
report_clock_arrivals $reports/clock_tree.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
