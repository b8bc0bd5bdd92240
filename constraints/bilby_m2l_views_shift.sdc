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

# Time scan_en against the edge of each clock whose flops it reaches
# Chain 15 and the cfg_clk clock gates sample scan_en too. Timed from core_clk alone, those paths
# fall under the crossing bound between the clocks, which ignores clock latency and has no
# counterpart in Liberty, so scan_en gets an input delay on cfg_clk as well and each clock
# times only its own paths.
set_input_delay {*}$cfg -add_delay -max [expr {0.50 * $cfg_period}] [get_ports scan_en]
set_input_delay {*}$cfg -add_delay -min 0 [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
