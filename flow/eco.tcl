# BILBY-M2L engineering change

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $route_dir/$design.odb
set ::clock_tree_built 1
read_constraints
set reports $eco_dir/reports
file mkdir $reports
file delete $reports/eco.rpt $reports/eco_drc.rpt $reports/antenna.rpt
set block [ord::get_db_block]

# Time the extracted wires
# Setup is timed in functional mode and hold with scan_en free, as in routing. The constraints are read
# again after each extraction, because the port budgets follow the clock arrivals. The wires are
# extracted as at sign-off, since the router's own extraction reads the clock paths up to 2.3 ps early.
proc measure {spef} {
    global eco_setup_target eco_hold_target design
    set def [file rootname $spef].def
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(EXTRACTOR) flow/extract.tcl >& [file rootname $spef].log
    if {![file exists $spef]} {
        error "extraction wrote no $spef, see [file rootname $spef].log"
    }
    read_spef $spef
    file delete $spef $def
    set result [dict create]
    foreach check {setup hold} delay {max min} constraints {read_constraints read_flow_constraints} \
        margin [list $eco_setup_target $eco_hold_target] {
        $constraints
        foreach corner {slow fast} {
            set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
            if {$worst eq ""} {
                error "no $check path at the $corner corner"
            }
            set failing [dict create]
            set under [dict create]
            foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                -group_path_count 1000000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
                if {$slack < 0} {
                    dict set failing $endpoint 1
                }
                if {$slack < $margin} {
                    dict set under $endpoint $slack
                }
            }
            dict set result $check $corner [list [get_property $worst slack] [dict size $failing] [dict size $under]]
            dict set result ${check}_ends $corner $under
        }
    }
    # Count electrical violations with scan_en free, since a net held by case analysis
    # has no transition in the timer although its pins still need one within the limit
    read_flow_constraints
    dict set result slew [sta::max_slew_violation_count]
    dict set result capacitance [sta::max_capacitance_violation_count]
    dict set result fanout [sta::max_fanout_violation_count]
    read_constraints
    return $result
}

proc worst_of {result check} {
    return [expr {min([lindex [dict get $result $check slow] 0], [lindex [dict get $result $check fast] 0])}]
}

proc misses_of {result check} {
    return [expr {[lindex [dict get $result $check slow] 2] + [lindex [dict get $result $check fast] 2]}]
}

# Record cells and net pins
proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# List a master's outline, pins and obstructions
# A cell swapped to another threshold voltage keeps all three, and its wires stay.
proc footprint {name} {
    set master [[ord::get_db] findMaster $name]
    set boxes {}
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [$term getName] $box
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend boxes obstruction $box
    }
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach {owner box} $boxes {
        set layer [$box getTechLayer]
        set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list $owner $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# Time the routed block
set before [measure $eco_dir/before.spef]
set electrical [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
set setup_misses [misses_of $before setup]
set hold_misses [misses_of $before hold]
puts [format "ECO: before, setup worst %.1f ps with %d endpoints under %s ps, hold worst %.1f ps with %d under %s ps, %d slew, %d capacitance and %d fanout violations" \
    [worst_of $before setup] $setup_misses $eco_setup_target [worst_of $before hold] $hold_misses $eco_hold_target \
    [dict get $before slew] [dict get $before capacitance] [dict get $before fanout]]

set inserted {}
set resized {}
set removed {}
set moved {}
set rerouted {}
set markers 0
if {$electrical == 0 && $setup_misses == 0 && $hold_misses == 0} {
    set outcome "no violations, nothing changed"
} else {
    lassign [snapshot] cells_before nets_before
    global_route -start_incremental

    # Repair only what misses
    if {$electrical > 0} {
        read_flow_constraints
        repair_design
        read_constraints
    }
    if {$setup_misses > 0} {
        repair_timing -setup -setup_margin $eco_setup_target
    }
    # Pad only the ends under the margin, since the repair otherwise also pads ends that meet it narrowly
    if {$hold_misses > 0} {
        read_flow_constraints
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_target -hold_missed_only
        read_constraints
    }
    keep_port_buffers $port_buffer

    # Legalize new and resized cells
    # The others are locked meanwhile, so that none of them moves.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        lassign [dict get $cells_before $name] master location orient
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    connect_supplies

    # Sort the changed cells
    lassign [snapshot] cells_after nets_after
    set changed [dict create]
    dict for {name place} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend inserted "$name [lindex $place 0]"
            dict set changed $name 1
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $place 0] ne [lindex $old 0]} {
            lappend resized "$name [lindex $old 0] [lindex $place 0]"
            if {[lrange $place 1 2] ne [lrange $old 1 2] || [footprint [lindex $place 0]] ne [footprint [lindex $old 0]]} {
                dict set changed $name 1
            }
        } elseif {[lrange $place 1 2] ne [lrange $old 1 2]} {
            lappend moved "$name [lindex $place 0]"
            dict set changed $name 1
        }
    }
    dict for {name place} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend removed "$name [lindex $place 0]"
        }
    }

    # Unroute new and touched nets
    dict for {name pins} $nets_after {
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $changed [string range $pin 0 [string last / $pin]-1]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            continue
        }
        lappend rerouted $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    set outcome "repaired"
    if {[llength $inserted] + [llength $resized] + [llength $removed] + [llength $moved] == 0} {
        set outcome "repair changed nothing"
    } elseif {[llength $rerouted]} {
        # Route the changed nets
        detailed_route -output_drc $reports/eco_drc.rpt \
            -bottom_routing_layer $lowest_routing_layer -top_routing_layer [lindex $signal_layers end] \
            -droute_end_iter $detail_route_iterations -verbose 1
        if {![file exists $reports/eco_drc.rpt]} {
            error "the router wrote no marker report"
        }
        set file [open $reports/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
        if {$markers == 0 && [file size $reports/eco_drc.rpt] > 0} {
            error "the router's marker report $reports/eco_drc.rpt has lines that are not markers"
        }
        check_antennas -report_file $reports/antenna.rpt
    }
}

check_supplies
check_macros

# Write the database, or set it aside
# A layout with router markers is not timed, because extraction refuses shorts. Otherwise the
# database is written before extraction, as in the final stage.
set failures {}
if {$markers > 0} {
    lappend failures "$markers router markers, see $reports/eco_drc.rpt"
}
if {[file exists $reports/antenna.rpt] && [file size $reports/antenna.rpt] > 0} {
    lappend failures "antenna violations, see $reports/antenna.rpt"
}
foreach extension {odb def v} {
    file delete $eco_dir/$design.$extension $eco_dir/$design.rejected.$extension
}
set after ""
if {[llength $failures]} {
    write_db $eco_dir/$design.rejected.odb
} else {
    write_stage $eco_dir
    set after $before
    if {$outcome eq "repaired"} {
        set after [measure $eco_dir/after.spef]
    }
}

# Compare worst slacks
# A repair may trade some slack of one check for the other, but a slack that falls must
# stay at or above the flow's margin.
if {$after ne ""} {
    foreach check {setup hold} margin [list $eco_setup_target $eco_hold_target] {
        if {[worst_of $after $check] < [worst_of $before $check] && [worst_of $after $check] < $margin} {
            lappend failures [format "%s worst slack fell from %.1f to %.1f ps" $check [worst_of $before $check] [worst_of $after $check]]
        }
    }
    if {[llength $failures]} {
        foreach extension {odb def v} {
            file rename -force $eco_dir/$design.$extension $eco_dir/$design.rejected.$extension
        }
    }
}
if {[llength $failures]} {
    set outcome "rejected, [join $failures {; }]"
}

# Write the change report
set file [open $reports/eco.rpt w]
puts $file "result: $outcome"
puts $file [format "%-34s %10s %10s" "" before after]
foreach check {setup hold} margin [list $eco_setup_target $eco_hold_target] {
    foreach corner {slow fast} {
        set values [dict get $before $check $corner]
        if {$after eq ""} {
            lappend values untimed untimed untimed
        } else {
            lassign [dict get $after $check $corner] worst failing under
            lappend values [format %.1f $worst] $failing $under
        }
        lassign $values worst_before failing_before under_before worst_after failing_after under_after
        puts $file [format "%-34s %10.1f %10s" "$check worst slack $corner (ps)" $worst_before $worst_after]
        puts $file [format "%-34s %10d %10s" "$check failing endpoints $corner" $failing_before $failing_after]
        puts $file [format "%-34s %10d %10s" "$check endpoints under $margin ps $corner" $under_before $under_after]
    }
}
foreach limit {slew capacitance fanout} {
    puts $file [format "%-34s %10d %10s" "max $limit violations" [dict get $before $limit] \
        [expr {$after eq "" ? "untimed" : [dict get $after $limit]}]]
}
puts $file [format "%-34s %10d" "cells inserted" [llength $inserted]]
puts $file [format "%-34s %10d" "cells resized" [llength $resized]]
puts $file [format "%-34s %10d" "cells removed" [llength $removed]]
puts $file [format "%-34s %10d" "cells moved" [llength $moved]]
puts $file [format "%-34s %10d" "nets rerouted" [llength $rerouted]]
puts $file [format "%-34s %10d" "router markers" $markers]
foreach check {setup hold} {
    foreach corner {slow fast} {
        dict for {endpoint slack} [dict get $before ${check}_ends $corner] {
            puts $file [format "under margin before: %s %s %s %.1f ps" $check $corner $endpoint $slack]
        }
    }
}
foreach label {inserted resized removed moved} {
    foreach line [set $label] {
        puts $file "$label $line"
    }
}
close $file

puts [format "ECO: %d cells inserted, %d resized, %d removed, %d moved, %d nets rerouted, %d router markers" \
    [llength $inserted] [llength $resized] [llength $removed] [llength $moved] [llength $rerouted] $markers]
if {$after ne ""} {
    puts [format "ECO: after, setup worst %.1f ps with %d endpoints under %s ps, hold worst %.1f ps with %d under %s ps, %d slew, %d capacitance and %d fanout violations" \
        [worst_of $after setup] [misses_of $after setup] $eco_setup_target [worst_of $after hold] [misses_of $after hold] $eco_hold_target \
        [dict get $after slew] [dict get $after capacitance] [dict get $after fanout]]
}
puts "ECO: $outcome"
if {[llength $failures]} {
    error "ECO rejected: [join $failures {; }]"
}
