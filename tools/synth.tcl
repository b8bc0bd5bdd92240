# BILBY-M2L synthesis

source flow/settings.tcl
set out $synth_dir
set sources $::env(RTL_FILES)
file mkdir $out

set_thread_count $threads

# Read libraries, macros last
foreach lib $lib_files {
    read_liberty $lib
}
foreach lib $macro_lib_files {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use $dont_use_cells

# Read the design
set parameters {}
foreach {name value} $top_parameters {
    lappend parameters -parameter $name=$value
}
read_rtl -top $design {*}$parameters {*}$sources

# Keep every register of the RTL, with its own polarity, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep unit borders for the cell count, but optimise across them
set_keep_hierarchy -all -across

# Infer no clock gates
# Every gate comes from the RTL's clock gate wrapper, whose test enable is on scan_en. An
# inferred gate has its test enable tied low and would stay shut in shift mode.
set_clock_gating -off

# Keep the reset bypass cells of the synchronizers as instantiated
set bypass_cells [get_cells -hierarchical u_bypass*]
if {[llength $bypass_cells] != 4} {
    error "expected 4 reset bypass cells, found [llength $bypass_cells]"
}
set_dont_touch $bypass_cells

read_sdc -read_dir /opt/signoff $synth_sdc

synthesize -effort high -stages $out/stages
write_hints $out/hints

# Write netlist and reports
write_netlist -flat -paths $out/$design.v
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 10 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
