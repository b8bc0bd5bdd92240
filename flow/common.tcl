# Stage steps used by every script

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs lib_files macro_lib_files
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $lib_files $macro_lib_files] {
        read_liberty $lib
    }
}

# Read the slow and fast corners; the memories have one view, which serves both
proc read_corner_libraries {} {
    global tech_lef cell_lefs macro_lefs lib_files fast_lib_files macro_lib_files
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat $lib_files $macro_lib_files] {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_lib_files {
        read_liberty -corner fast $lib
    }

    # Read a renamed copy of each memory view for the fast corner, because the timer keeps only
    # the first library of a name.
    global build_dir
    file mkdir $build_dir/libraries
    foreach lib $macro_lib_files {
        set name [file rootname [file tail $lib]]
        set file [open $lib]
        set text [read $file]
        close $file
        regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library(${name}_fast)" text
        set copy $build_dir/libraries/${name}_fast.lib
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        read_liberty -corner fast $copy
    }
}

# The functional constraints with scan_en left free, so that repair also sees the shift paths for hold
proc read_flow_constraints {} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
}

# Report clock arrivals at register clock pins by clock: late arrivals at the slow corner
proc report_clock_arrivals {report} {
    set file [open $report w]
    set lines {}
    foreach clock {core_clk cfg_clk} {
        set arrivals {}
        foreach pin [get_pins -hierarchical */CLK] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {![regexp {^(SDF|DFF)} $cell]} {
                continue
            }
            set names {}
            foreach found [get_property $pin clocks] {
                lappend names [get_name $found]
            }
            if {$clock ni $names} {
                continue
            }
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        set count [llength $arrivals]
        set total 0.0
        foreach arrival $arrivals {
            set total [expr {$total + $arrival}]
        }
        set line [format "%s registers %d latency %.1f to %.1f ps mean %.1f skew %.1f ps" $clock $count \
            [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / $count}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts $file $line
        puts $line
    }

    # Memory clock pins
    foreach pin [get_pins -hierarchical */clk] {
        set line [format "macro %s latency %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        puts $file $line
    }
    close $file
}

proc read_constraints {} {
    global synth_sdc rc_file dont_use_cells
    read_sdc $synth_sdc
    source $rc_file
    set_dont_use $dont_use_cells
}

# Stop on register inputs or ports that no constraint reaches
proc check_constrained {report} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -generated_clocks -loops
    }
    set file [open $report w]
    puts $file $text
    close $file
    if {[string trim $text] ne ""} {
        puts $text
        error "constraints leave parts of the design untimed, see $report"
    }
    puts "constraints: every endpoint and port is timed"
}

# Stop on supply pins that are on no net
proc check_supplies {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr open_pins
                if {$open_pins <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
                }
            }
        }
    }
    if {$open_pins} {
        error "$open_pins supply pins are on no net"
    }
    puts "supplies: every supply pin is on its net"
}

# Stop on macros outside the die, off the grid or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other xl yl xh yh} $boxes {
            if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [expr {[llength $boxes] / 5}] inside the die, on the grid and apart"
}

proc write_stage {dir} {
    global design
    file mkdir $dir
    write_db $dir/$design.odb
    write_def $dir/$design.def
    write_verilog $dir/$design.v
}

# Write slack, worst paths, utilization and cell counts of a stage
proc report_stage {stage dir} {
    set prefix $dir/$stage
    report_worst_slack -max -digits 1 > $prefix.slack.rpt
    report_tns -digits 1 >> $prefix.slack.rpt
    report_worst_slack -min -digits 1 >> $prefix.slack.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.paths.rpt
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $prefix.ends.rpt
    report_design_area > $prefix.area.rpt

    # Count cells by kind and threshold voltage
    set counts [dict create]
    set macro_area 0.0
    set cell_area 0.0
    set total 0
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            dict incr counts macro
            continue
        }
        set name [$master getName]
        if {[string match FILLER* $name]} {
            dict incr counts filler
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name]} {
            dict incr counts tap
            continue
        }
        incr total
        regexp {_ASAP7_75t_(\w+)$} $name -> vt
        dict incr counts vt_$vt
        if {[string match SDF* $name]} {
            dict incr counts scan_flop
        } elseif {[string match DFF* $name]} {
            dict incr counts plain_flop
        } elseif {[string match ICG* $name]} {
            dict incr counts clock_gate
        } elseif {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffer
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set file [open $prefix.cells.rpt w]
    puts $file [format "cells %d" $total]
    foreach key [lsort [dict keys $counts]] {
        puts $file [format "%s %d" $key [dict get $counts $key]]
    }
    set slvt [expr {[dict exists $counts vt_SL] ? [dict get $counts vt_SL] : 0}]
    puts $file [format "slvt_share %.3f" [expr {double($slvt) / $total}]]
    puts $file [format "cell_area_um2 %.1f" $cell_area]
    puts $file [format "macro_area_um2 %.1f" $macro_area]
    puts $file [format "core_area_um2 %.1f" $core_area]
    puts $file [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
    close $file
    puts "$stage: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    return [expr {double($slvt) / $total}]
}

# Write worst setup and hold slack at each corner, in functional mode and with scan_en free
proc report_corners {report} {
    set file [open $report w]
    foreach constraints {read_constraints read_flow_constraints} label {func func_scan_en_free} {
        $constraints
        foreach corner {slow fast} {
            foreach delay {max min} {
                set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
                set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
                set line "$label $corner [expr {$delay eq "max" ? "setup" : "hold"}] worst slack $slack ps"
                puts $file $line
                puts $line
            }
        }
    }
    read_constraints
    close $file
}

# Join the supply pins of new cells to the grid
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Write the worst hold paths at the fast corner into scan inputs and into other pins,
# with the clock paths in full, and the count of endpoints under the margin in each class
proc report_hold_paths {report margin} {
    set scan_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend scan_inputs [$inst getName]/SI
        }
    }
    set counts [dict create scan_input 0 data 0 memory 0 other 0]
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[string match */SI $name]} {
            set class scan_input
        } elseif {[string match */D $name]} {
            set class data
        } elseif {[set inst [[ord::get_db_block] findInst [string range $name 0 [string last / $name]-1]]] ne "NULL"
                  && [[$inst getMaster] isBlock]} {
            set class memory
        } else {
            set class other
        }
        dict incr counts $class
        if {![dict exists $worst $class]} {
            dict set worst $class $pin
        }
    }
    set file [open $report w]
    dict for {class count} $counts {
        puts $file "hold endpoints under $margin ps at the fast corner, $class: $count"
        puts "hold endpoints under $margin ps at the fast corner, $class: $count"
    }
    close $file
    foreach class {scan_input data memory other} {
        if {[dict exists $worst $class]} {
            report_checks -path_delay min -corner fast -to [dict get $worst $class] -format full_clock_expanded \
                -fields {fanout cap slew} -digits 1 >> $report
        }
    }
    if {[llength $scan_inputs]} {
        report_checks -path_delay min -corner fast -to [get_pins $scan_inputs] -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 >> $report
    }
}

# Give the cut layers the platform's via resistance before extraction
# The technology LEF has none, so extraction would otherwise take every via as a short.
proc set_cut_resistances {} {
    global rc_file
    set file [open $rc_file]
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
            incr count
        }
    }
    close $file
    if {$count == 0} {
        error "no via resistance in $rc_file"
    }
}

# Put a buffer back between an input port and its loads where repair left the port on a load
# Repair may split a port's net for slew and hang a load on the port itself, and every
# digital port must meet the logic through a buffer.
proc keep_port_buffers {cell} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        set name [$bterm getName]
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer_[regsub -all {\W} $name _]
        puts "port buffers: $name met [llength $loads] loads, a $cell now drives them"
    }
}

# Swap cells to a slower threshold voltage where the slack through them stays above a margin
# Cells go in order of slack, and a swap that takes a path through the cell under the margin
# is undone. Instances and masters that match a keep pattern stay as they are.
proc recover_threshold_voltage {margin report {from SL} {to L} {keep_names {}} {keep_masters {}}} {
    set candidates {}
    set suffix _ASAP7_75t_$from
    foreach cell [get_cells -hierarchical *] {
        set ref [get_property $cell ref_name]
        if {![string match *$suffix $ref]} {
            continue
        }
        set name [get_full_name $cell]
        if {[keep_match $name $keep_names]} {
            continue
        }
        if {[keep_match $ref $keep_masters]} {
            continue
        }
        set twin [get_lib_cells -quiet */[string range $ref 0 end-[string length $from]]$to]
        if {[llength $twin] == 0} {
            continue
        }
        set slack [cell_slack $cell]
        if {$slack > $margin} {
            lappend candidates [list $slack $cell [lindex $twin 0] [lindex [get_lib_cells */$ref] 0]]
        }
    }
    set swapped 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate before cell twin original
        replace_cell $cell $twin
        if {[cell_slack $cell] < $margin} {
            replace_cell $cell $original
            incr kept
        } else {
            incr swapped
        }
    }
    set file [open $report w]
    puts $file "$from cells with slack over $margin ps: [llength $candidates], swapped to $to: $swapped, kept: $kept"
    close $file
    puts "threshold voltage recovery: [llength $candidates] $from cells over $margin ps, $swapped swapped to $to, $kept kept"
}

proc keep_match {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Worst setup slack over the pins of a cell
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
