# BILBY-M2L timing views in shift mode

# Read the shift constraints without their driving cells, as for the functional views.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source constraints/bilby_m2l_shift.sdc
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}

# Leave scan_en free, so that the view carries its setup and hold arcs into the scan flops
# and the clock gates, for shift and capture cycles alike. scan_mode stays held at 1, so it
# gets no arc.
unset_case_analysis [get_ports scan_en]
