# BILBY-M2L scan shift mode, 1.25 GHz grade, level bilby_m2l_1250
# Scan shifts at 10 ns at both grades, so the shift constraints are those of level bilby_m2l.

source [file join [file dirname [info script]] bilby_m2l_shift.sdc]
