# BILBY-M2L functional mode, 1.125 GHz grade, level bilby_m2l

set core_period 889
source [file join [file dirname [info script]] bilby_m2l_func.tcl]
