# BILBY-M2L abutted pair

# The caller sets core_period in ps for the grade that it times.
if {![info exists core_period]} {
    error "bilby_m2l_pair.sdc: set core_period before reading it"
}
set cfg_period 4000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# The row's clock tree is balanced at the engines, so both clock pins see the same edge.
# Propagate the clock over the bare net to them: an ideal clock would place each pin ahead
# by the view's insertion, the earliest register's when it captures and the latest one's
# when it launches, which credits the pair with the engine's own skew.
set_propagated_clock [all_clocks]

# Derates
# The views carry derated checks and underated delays, so derate as the block is derated.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
