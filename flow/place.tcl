# BILBY-M2L placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_libraries
read_db $pdn_dir/$design.odb
read_constraints
set reports $place_dir/reports
file mkdir $reports

# Stop on anything the constraints leave untimed
check_constrained $reports/check_setup.rpt

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains along the placed flops, then buffer every port
source flow/scan_stitch.tcl
buffer_ports -buffer_cell $port_buffer

# Build the scan enable tree and keep repair off it
source flow/scan_enable_tree.tcl

# Add the spare cells for metal-only changes
source flow/spares.tcl

estimate_parasitics -placement
write_stage $place_dir/global
report_stage global $reports

# Buffer for slew, load and fanout, then legalize
repair_design
detailed_placement

# Repair setup and legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_supplies
check_macros
write_stage $place_dir
set slvt_share [report_stage detailed $reports]

# Check the scan enable tree with scan_en free
report_scan_enable_tree $reports/scan_enable_tree.rpt

# Stop if repair took too many cells to SLVT
if {$slvt_share > $slvt_share_limit} {
    error [format "SLVT cells are %.1f%% of all, over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}
