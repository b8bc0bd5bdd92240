# BILBY-M2L abutted pair from its views

source flow/settings.tcl
source scripts/views_common.tcl

set corner [require_env VIEWS_CORNER]
set lib [require_file [require_env VIEWS_LIB]]
set work [require_env VIEWS_WORK]
# core_clk period of the grade that the pair is timed at, in ps
set core_period [require_env PAIR_PERIOD_PS]
set grade ${core_period}ps_$corner
puts "abut_pair: $corner at $core_period ps from $lib"

# Link two engines west to east
file mkdir $work
read_liberty $lib
set netlist $work/${design}_pair_$corner.v
set links [write_pair_top $design ${design}_pair $netlist {core_clk cfg_clk}]
puts "abut_pair: wrote $netlist, $links links from fac_out of u_west to fac_in of u_east"
read_verilog $netlist
link_design ${design}_pair
read_sdc constraints/bilby_m2l_pair.sdc

# Time every link, late and early
set ends [get_pins u_east/fac_in_*]
if {[llength $ends] != $links} {
    error "u_east has [llength $ends] fac_in pins for $links links"
}
set failures {}
set slacks [dict create]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $ends -path_delay $delay -sort_by_slack \
        -group_path_count [expr {4 * $links}] -endpoint_path_count 1]
    set timed [dict create]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        if {![string match u_west/* $start]} {
            error "a path to the east engine starts at $start"
        }
        set end [get_full_name [get_property $path endpoint]]
        dict set timed $end [get_property $path slack]
        dict set slacks $end $check [get_property $path slack]
    }
    puts "FIGURE pair_${grade}_${check}_links_timed [dict size $timed]"
    if {[dict size $timed] != $links} {
        lappend failures "$check: [expr {$links - [dict size $timed]}] of $links links are untimed"
    }
    if {![llength $paths]} {
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "FIGURE pair_%s_%s_slack_ps %.1f" $grade $check $slack]
    puts [format "abut_pair: worst %s slack %.1f ps at %s" $check $slack [get_full_name [get_property $worst endpoint]]]
    set negative 0
    dict for {end end_slack} $timed {
        if {$end_slack < 0} {
            incr negative
        }
    }
    if {$negative} {
        lappend failures [format "%s: %d links with negative slack, worst %.1f ps at %s" $check $negative $slack [get_full_name [get_property $worst endpoint]]]
    }
    report_checks -to $ends -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1 \
        > $work/pair_${grade}_$check.rpt
}

# Write the slack of every link
set file [open $work/pair_${grade}_links.rpt w]
puts $file [format "%-28s %10s %10s" link "setup ps" "hold ps"]
foreach end [lsort -dictionary [dict keys $slacks]] {
    set row [list $end]
    foreach check {setup hold} {
        lappend row [expr {[dict exists $slacks $end $check] ? [format %.1f [dict get $slacks $end $check]] : "untimed"}]
    }
    puts $file [format "%-28s %10s %10s" {*}$row]
}
close $file
puts "abut_pair: wrote $work/pair_${grade}_links.rpt"

foreach failure $failures {
    puts "MISS $failure"
}
if {[llength $failures]} {
    puts "abut_pair: $corner at $core_period ps FAIL"
    exit 1
}
puts "abut_pair: $corner at $core_period ps PASS, every link meets setup and hold"
