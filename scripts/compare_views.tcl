# BILBY-M2L timing views against the extracted block

source flow/settings.tcl
source scripts/views_common.tcl

set side [require_env VIEWS_SIDE]
set mode [require_env VIEWS_MODE]
set corner [require_env VIEWS_CORNER]
set table [require_env VIEWS_TABLE]
set sdc [views_sdc $mode]
# The specification's limit, in ps
set tolerance 10.0
puts "compare_views: $side side in $mode mode at $corner"

# Time each port against the edge at the clock port, as the view's arcs count. The port
# delays are read without a reference register, and the reset inputs are timed as clocked
# checks, since their max delay without clock latency has no counterpart in Liberty.
proc read_port_constraints {sdc} {
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_path_exceptions -setup -from [get_ports {core_rst_n cfg_rst_n}]
}

proc worst_path {args} {
    lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0
}

# Slack from each input, arrival at each output
proc measure_ports {condition} {
    set found [dict create]
    set inputs [all_inputs -no_clocks]
    puts "compare_views: timing [llength $inputs] inputs, $condition"
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set path [worst_path -${edge}_from $port -path_delay $delay]
                set value [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
                dict set found "$condition $check $name $edge" $value
            }
        }
    }
    set outputs [all_outputs]
    puts "compare_views: timing [llength $outputs] outputs, $condition"
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check delay} {clock_to_output_late max clock_to_output_early min} {
                set path [worst_path -${edge}_to $port -path_delay $delay]
                set value none
                if {$path ne ""} {
                    set value [format %.2f [get_property [lindex [get_property $path points] end] arrival]]
                }
                dict set found "$condition $check $name $edge" $value
            }
        }
    }
    return $found
}

# Earliest and latest register clock arrival
proc block_insertion {condition} {
    set found [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set early {}
        set late {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        if {![llength $early]} {
            error "$name reaches no register"
        }
        dict set found "$condition insertion $name early" [format %.2f [tcl::mathfunc::min {*}$early]]
        dict set found "$condition insertion $name late" [format %.2f [tcl::mathfunc::max {*}$late]]
    }
    return $found
}

# Read the view's insertion off an ideal clock, which puts the clock pin that much ahead
# of the edge: the early one in the slack of a check that the clock captures, the late
# one in the arrival at an output that it launches
proc view_insertion {condition} {
    set captures [dict create]
    set launches [dict create]
    foreach port [all_inputs -no_clocks] {
        set path [worst_path -from $port -path_delay max]
        if {$path eq "" || [get_property $path endpoint_clock] eq ""} {
            continue
        }
        set clock [get_name [get_property $path endpoint_clock]]
        if {![dict exists $captures $clock]} {
            dict set captures $clock [list $port [get_property $path slack]]
        }
    }
    foreach port [all_outputs] {
        set path [worst_path -to $port -path_delay max]
        if {$path eq "" || [get_property $path startpoint_clock] eq ""} {
            continue
        }
        set clock [get_name [get_property $path startpoint_clock]]
        if {![dict exists $launches $clock]} {
            dict set launches $clock [list $port [get_property [lindex [get_property $path points] end] arrival]]
        }
    }

    unset_propagated_clock [all_clocks]
    set found [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[dict exists $captures $name]} {
            lassign [dict get $captures $name] port slack
            set ideal [get_property [worst_path -from $port -path_delay max] slack]
            dict set found "$condition insertion $name early" [format %.2f [expr {$slack - $ideal}]]
        }
        if {[dict exists $launches $name]} {
            lassign [dict get $launches $name] port arrival
            set path [worst_path -to $port -path_delay max]
            set ideal [get_property [lindex [get_property $path points] end] arrival]
            dict set found "$condition insertion $name late" [format %.2f [expr {$arrival - $ideal}]]
        }
    }
    set_propagated_clock [all_clocks]
    return $found
}

# Measure as the views were written, with ideal transitions and the constraints' loads,
# then driven, with transitions and a load that fall between the points of the view's
# tables. The insertion is measured last and without derates: the view carries the
# block's nominal insertion, for the clock tree of the integrating design to balance.
proc measure_all {insertion} {
    set found [measure_ports as_written]
    set_input_transition 30 [all_inputs]
    set_load 4 [all_outputs]
    set found [dict merge $found [measure_ports driven]]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set found [dict merge $found [$insertion driven]]
    set_input_transition 0 [all_inputs]
    dict merge $found [$insertion as_written]
}

# Block side: write the table
if {$side eq "block"} {
    read_block $corner [require_env VIEWS_SOURCE]
    read_port_constraints $sdc
    set measured [measure_all block_insertion]
    set file [open $table.tmp w]
    puts $file "# BILBY-M2L port timing of the extracted block, written by scripts/compare_views.tcl"
    puts $file "view $mode $corner"
    dict for {key value} $measured {
        puts $file "$key $value"
    }
    close $file
    file rename -force $table.tmp $table
    puts "FIGURE views_block_${mode}_${corner}_items [dict size $measured]"
    puts "compare_views: wrote $table"
    exit 0
}
if {$side ne "view"} {
    error "VIEWS_SIDE is $side, not block or view"
}

# View side: read the table
set lib [require_file [require_env VIEWS_LIB]]
set report [require_env VIEWS_REPORT]
set file [open [require_file $table]]
set lines [split [string trim [read $file]] \n]
close $file
set block [dict create]
set table_view ""
foreach line $lines {
    if {[string match "#*" $line]} {
        continue
    }
    if {[regexp {^view (\S+ \S+)$} $line -> table_view]} {
        continue
    }
    if {![regexp {^(\S+ \S+ \S+ \S+) (none|-?[0-9]+\.[0-9]+)$} $line -> key value]} {
        error "unparsed line in $table: $line"
    }
    dict set block $key $value
}
if {$table_view ne "$mode $corner"} {
    error "$table is of '$table_view', not $mode $corner"
}

# Time one engine from its view. The memories' views are read only because the
# constraints name their cells.
read_liberty $lib
foreach macro_lib $macro_lib_files {
    read_liberty [require_file $macro_lib]
}
set work [file dirname $report]
set ports [write_engine_top $design ${design}_engine $work/${design}_engine_${mode}_$corner.v]
puts "compare_views: wrote a top with $ports ports from $lib"
read_verilog $work/${design}_engine_${mode}_$corner.v
link_design ${design}_engine
read_port_constraints $sdc
set view [measure_all view_insertion]

# Compare item by item
set rows {}
set misses {}
set worst [dict create]
set timed [dict create]
set untimed [dict create]
dict for {key value} $block {
    lassign $key condition check port edge
    set kind [expr {[string match clock_to_output* $check] ? "clock_to_output" : $check}]
    if {![dict exists $view $key]} {
        lappend misses "$key: not in the view"
        continue
    }
    set other [dict get $view $key]
    if {$value eq "none" && $other eq "none"} {
        dict lappend untimed $port "$check $edge"
        continue
    }
    if {$value eq "none" || $other eq "none"} {
        lappend misses "$key: block $value, view $other"
        continue
    }
    dict incr timed $kind
    set difference [expr {$other - $value}]
    lappend rows [list $condition $check $port $edge $value $other $difference]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference "$condition $check $port $edge"]
    }
    if {abs($difference) > $tolerance} {
        lappend misses [format "%s: block %.2f, view %.2f, off by %.2f ps" $key $value $other $difference]
    }
}
dict for {key value} $view {
    if {![dict exists $block $key]} {
        lappend misses "$key: not in the block's table"
    }
}

set file [open $report w]
puts $file "# $lib against the extracted block in $mode mode at $corner: slack for setup and hold, arrival for clock to output, in ps"
puts $file [format "%-10s %-22s %-24s %-5s %10s %10s %8s" condition check port edge block view view-block]
foreach row [lsort -real -decreasing -index 7 [lmap row $rows { linsert $row end [expr {abs([lindex $row end])}] }]] {
    lassign $row condition check port edge value other difference
    puts $file [format "%-10s %-22s %-24s %-5s %10.2f %10.2f %8.2f" $condition $check $port $edge $value $other $difference]
}
close $file
puts "compare_views: wrote $report"

foreach kind {setup hold clock_to_output insertion} {
    if {![dict exists $timed $kind]} {
        lappend misses "no $kind item was timed on both sides"
        continue
    }
    lassign [dict get $worst $kind] difference where
    puts [format "FIGURE views_check_%s_%s_%s_worst_difference_ps %.2f" $mode $corner $kind $difference]
    puts "compare_views: $kind: [dict get $timed $kind] items, worst at $where"
}
dict for {port checks} $untimed {
    puts "compare_views: untimed on both sides: $port [lsort -unique $checks]"
}
puts "FIGURE views_check_${mode}_${corner}_misses [llength $misses]"
foreach miss [lrange $misses 0 49] {
    puts "MISS $miss"
}
if {[llength $misses] > 50} {
    puts "MISS and [expr {[llength $misses] - 50}] more"
}
if {[llength $misses]} {
    puts "compare_views: $mode $corner FAIL"
    exit 1
}
puts "compare_views: $mode $corner PASS, every item within $tolerance ps"
