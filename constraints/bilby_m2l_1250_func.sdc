# BILBY-M2L functional mode, 1.25 GHz grade, level bilby_m2l_1250

set core_period 800
source [file join [file dirname [info script]] bilby_m2l_func.tcl]
