# BILBY-M2L extraction as at sign-off

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the vias the platform's resistance, as the sign-off extraction does
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
