# BILBY-M2L functional mode, common to both clock grades
# The grade's SDC sets core_period in ps and sources this file. Port budgets are the same
# shares of the period at each grade.

if {![info exists core_period]} {
    error "bilby_m2l_func.tcl: set core_period before sourcing it"
}
set cfg_period 4000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan logic in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Apply the extra derate to the memories because their Liberty has a typical corner only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# core_clk: factor stream, west in and east out
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports fac_in_*]
set_input_delay {*}$core -min 0 [get_ports fac_in_*]
set_output_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports fac_out_*]
set_output_delay {*}$core -min 0 [get_ports fac_out_*]

# core_clk: charges, north
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {chg_valid chg_first chg_data* chg_desc*}]
set_input_delay {*}$core -min 0 [get_ports {chg_valid chg_first chg_data* chg_desc*}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports chg_ready]
set_output_delay {*}$core -min 0 [get_ports chg_ready]

# core_clk: results and credits, south
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {res_valid res_data* res_tid* res_last res_free*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data* res_tid* res_last res_free*}]

# core_clk: reset and scan chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports [list core_rst_n scan_en scan_mode {*}$core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [list core_rst_n scan_en scan_mode {*}$core_scan_in]]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# cfg_clk: control port, south
set_input_delay {*}$cfg -max [expr {0.40 * $cfg_period}] [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_output_delay {*}$cfg -max [expr {0.40 * $cfg_period}] [get_ports {ctl_ack ctl_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {ctl_ack ctl_rdata*}]

# cfg_clk: reset and scan chain 15
set_input_delay {*}$cfg -max [expr {0.50 * $cfg_period}] [get_ports {cfg_rst_n scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_rst_n scan_in[15]}]
set_output_delay {*}$cfg -max [expr {0.50 * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]

# The reset inputs assert asynchronously and are released through a reset synchronizer
# in their own domain. Bound each to one period of that domain and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# The control port passes request and acknowledge levels through two-stage synchronizers,
# and the address, data and write flag stay stable while the other side samples them.
# Bound each direction to one period of the receiving clock and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
