# BILBY-M2L delivered constraints in a plain timer session

source flow/settings.tcl
source scripts/views_common.tcl

set sdc [require_env CHECK_SDC]
set netlist [require_env CHECK_NETLIST]
set spef [require_env CHECK_SPEF]
set hidden [require_env CHECK_HIDDEN]
set corners [require_env CHECK_CORNERS]
set report [require_env CHECK_REPORT]
set work [file dirname $report]
set name [file rootname [file tail $sdc]]
puts "time_handoff_sdc: $name at [join $corners {, }] with $netlist and $spef"

# Stop unless the sign-off installation is out of sight
if {![file isdirectory $hidden] || [llength [glob -nocomplain -directory $hidden *]]} {
    error "$hidden is not an empty folder in this session"
}
puts "time_handoff_sdc: $hidden is empty in this session"

# Read the cells and memories at each corner, then the delivered netlist and parasitics
read_netlist_corners $corners $netlist $spef $work/libraries

# Read the delivered constraints and nothing else
read_sdc [require_file $sdc]
puts "time_handoff_sdc: read $sdc"

# List unconstrained ends, ports without delays, clockless registers and loops
set failures {}
with_output_to_variable text { check_setup -verbose }
foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: [string trim $line]"
    }
}

# Time setup and hold at each corner
file delete $report
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            lappend failures "no $check path at $corner"
            continue
        }
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "time_handoff_sdc: %s %s slack %.1f ps at %s" $corner $check $slack $end]
        if {$slack < 0} {
            lappend failures [format "%s slack %.1f ps at %s, %s" $check $slack $corner $end]
        }
        report_checks -path_delay $delay -scenes $corner -format full_clock_expanded -digits 1 >> $report
    }
}

foreach failure $failures {
    puts "MISS $failure"
}
if {[llength $failures]} {
    puts "time_handoff_sdc: $name FAIL"
    exit 1
}
puts "time_handoff_sdc: $name PASS"
