# Scan enable tree

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tree_depth [expr {[llength $scan_enable_levels] / 2 - 1}]

# Split located items into groups of at most size, halving the longer side each time
# Each cut divides the group count as evenly as it can, so that the groups come out nearly full.
proc split_by_location {items size} {
    set groups {}
    set pending [list $items]
    while {[llength $pending]} {
        set pending [lassign $pending part]
        set count [llength $part]
        set needed [expr {($count + $size - 1) / $size}]
        if {$needed <= 1} {
            lappend groups $part
            continue
        }
        set xs {}
        set ys {}
        foreach item $part {
            lappend xs [lindex $item 1]
            lappend ys [lindex $item 2]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set part [lsort -integer -index $axis $part]
        set cut [expr {$count * ($needed / 2) / $needed}]
        lappend pending [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]
    }
    return $groups
}

proc centroid_of {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Create a buffer centred on a point in the core, driving a new net of its own
proc place_tree_buffer {name cell x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "scan enable tree: no cell $cell"
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Collect the loads of scan_en behind the buffers and inverter pairs of earlier repairs
set scan_enable_loads {}
set old_repeaters {}
set old_nets {}
set pending [list $scan_enable 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[llength [$net getBTerms]] != ($net eq $scan_enable)} {
        error "scan enable tree: [$net getName] reaches a port"
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {$inverted} {
                error "scan enable tree: [$inst getName]/[[$term getMTerm] getName] ($master) takes scan_en inverted"
            }
            lassign [$term getAvgXY] found x y
            lappend scan_enable_loads [list $term $x $y]
            continue
        }
        lappend old_repeaters $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend old_nets $output
            lappend pending $output [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
        }
    }
}
puts "scan enable tree: [llength $scan_enable_loads] loads, [llength $old_repeaters] buffers and inverters of earlier repairs removed"

# Take the loads off and remove the old cells and nets
foreach item $scan_enable_loads {
    [lindex $item 0] disconnect
}
foreach inst $old_repeaters {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# Build the levels from the leaves up, each buffer at the centroid of its loads
set items $scan_enable_loads
for {set level $tree_depth} {$level > 0} {incr level -1} {
    lassign [lrange $scan_enable_levels [expr {2 * $level}] [expr {2 * $level + 1}]] cell fanout
    set next {}
    set index 0
    foreach group [split_by_location $items $fanout] {
        lassign [centroid_of $group] x y
        set buffer [place_tree_buffer scan_en_tree_L${level}_$index $cell $x $y]
        set net [[$buffer findITerm Y] getNet]
        foreach item $group {
            [lindex $item 0] connect $net
        }
        set box [$buffer getBBox]
        lappend next [list [$buffer findITerm A] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr index
    }
    puts [format "scan enable tree: level %d, %d %s driving up to %d loads each" $level $index $cell $fanout]
    set items $next
}

# Put the port buffer beside the pin, driving the first level
lassign [lrange $scan_enable_levels 0 1] cell fanout
if {[llength $items] > $fanout} {
    error "scan enable tree: the port buffer would drive [llength $items] buffers, over its $fanout, so the tree needs another level"
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set buffer [place_tree_buffer scan_en_tree_L0_0 $cell [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
[$buffer findITerm A] connect $scan_enable
foreach item $items {
    [lindex $item 0] connect [[$buffer findITerm Y] getNet]
}
connect_supplies

# Keep later repairs off the tree
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets {scan_en scan_en_tree_*}]
puts "scan enable tree: [llength [get_cells scan_en_tree_*]] buffers in [expr {$tree_depth + 1}] levels from the port buffer"

# Check the tree on the legalized placement with scan_en free, and stop on a slew or load limit
proc report_scan_enable_tree {report} {
    global scan_enable_levels
    set block [ord::get_db_block]
    set depth [expr {[llength $scan_enable_levels] / 2 - 1}]
    read_flow_constraints
    estimate_parasitics -placement

    # Walk the levels down from the port
    set nets [list [[$block findBTerm scan_en] getNet]]
    set levels {}
    set sinks {}
    for {set level 0} {[llength $nets]} {incr level} {
        set buffers {}
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[string match scan_en_tree_L${level}_* [$inst getName]]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    error "scan enable tree: [$inst getName] sits on the tree at level $level"
                } else {
                    lappend sinks $term
                }
            }
        }
        if {[llength $buffers] == 0} {
            break
        }
        if {[llength $sinks]} {
            error "scan enable tree: [llength $sinks] loads hang above the leaves at level $level"
        }
        dict set levels $level $buffers
        set nets $next
    }
    if {[dict size $levels] != $depth + 1} {
        error "scan enable tree: [dict size $levels] levels found, [expr {$depth + 1}] expected"
    }

    # Find every SE pin on the leaves
    set reached [dict create]
    foreach term $sinks {
        dict set reached [[$term getInst] getName]/[[$term getMTerm] getName] 1
    }
    set missing {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![dict exists $reached [$inst getName]/SE]} {
            lappend missing [$inst getName]
        }
    }
    if {[llength $missing]} {
        error "scan enable tree: [llength $missing] SE pins are off the tree, such as [lrange $missing 0 2]"
    }

    # Read the worst slew and load of each net from the timer
    set tree_nets [list scan_en]
    foreach buffer [concat {*}[dict values $levels]] {
        lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
    }
    set worst [dict create]
    set violations {}
    foreach name $tree_nets {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -net $name -digits 2 -no_line_splits
        }
        set found {}
        set kind ""
        foreach line [split $text \n] {
            if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
                continue
            }
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack status]} {
                if {$kind eq "" || [dict exists $found $kind]} {
                    error "scan enable tree: unexpected line for $name: $line"
                }
                dict set found $kind [list $value $limit $slack $pin]
                if {$status eq "VIOLATED"} {
                    lappend violations "$kind $pin $value over $limit"
                }
                continue
            }
            if {[string trim $line] ne "" && ![regexp {^(Pin\s+Limit|-+$)} $line]} {
                error "scan enable tree: unexpected line for $name: $line"
            }
        }
        if {![dict exists $found slew] || ![dict exists $found capacitance]} {
            error "scan enable tree: no slew or capacitance check on $name"
        }
        dict set worst $name $found
    }

    # Time scan_en from the port pin to the SE pins
    set port [get_ports scan_en]
    set latest 0.0
    set earliest 1e9
    foreach term $sinks {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        foreach edge {rise fall} {
            set latest [expr {max($latest, [get_property $pin arrival_max_$edge] - [get_property $port arrival_max_$edge])}]
            set earliest [expr {min($earliest, [get_property $pin arrival_min_$edge] - [get_property $port arrival_min_$edge])}]
        }
    }

    # Count the loads by kind
    set kinds [dict create]
    foreach term $sinks {
        set master [[[$term getInst] getMaster] getName]
        set pin [[$term getMTerm] getName]
        dict incr kinds [expr {[regexp {^(SDF|ICG)} $master -> kind] ? "$kind $pin" : "other $pin"}]
    }

    # Write the tree level by level, the port net first
    set file [open $report w]
    puts $file "Scan enable tree of [dict size $levels] levels, timed with scan_en free at the slow corner"
    puts $file ""
    dict for {kind count} $kinds {
        puts $file [format "loads %-12s %6d" $kind $count]
    }
    puts $file [format "insertion delay, port to SE pins: latest %.1f ps, earliest %.1f ps" $latest $earliest]
    puts $file ""
    puts $file [format "%-6s %-22s %8s %12s %10s %14s %18s" level cell buffers "loads each" "mean" "worst slew ps" "worst load fF"]
    foreach level [list pin {*}[dict keys $levels]] {
        if {$level eq "pin"} {
            set drivers {}
            set names [list scan_en]
            set cells {input}
        } else {
            set drivers [dict get $levels $level]
            set names {}
            set cells {}
            foreach buffer $drivers {
                lappend names [[[$buffer findITerm Y] getNet] getName]
                if {[[$buffer getMaster] getName] ni $cells} {
                    lappend cells [[$buffer getMaster] getName]
                }
            }
        }
        set fanouts {}
        set slew {0 1}
        set load {0 1}
        foreach name $names {
            set loads 0
            foreach term [[$block findNet $name] getITerms] {
                incr loads [$term isInputSignal]
            }
            lappend fanouts $loads
            foreach kind {slew capacitance} variable {slew load} {
                lassign [dict get $worst $name $kind] value limit
                if {$value / $limit > [lindex [set $variable] 0] / [lindex [set $variable] 1]} {
                    set $variable [list $value $limit]
                }
            }
        }
        set fanouts [lsort -integer $fanouts]
        puts $file [format "%-6s %-22s %8d %12s %10.1f %14s %18s" $level [join $cells ,] [llength $drivers] \
            [lindex $fanouts 0]-[lindex $fanouts end] [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}] \
            [format "%.1f of %.0f" {*}$slew] [format "%.1f of %.1f" {*}$load]]
    }
    puts $file ""
    puts $file "slew and load violations on the tree: [llength $violations]"
    foreach violation $violations {
        puts $file "  $violation"
    }
    close $file
    read_constraints

    if {[llength $violations]} {
        error "scan enable tree: [llength $violations] slew or load violations, see $report"
    }
    puts [format "scan enable tree: %d loads, %d levels, insertion delay %.1f ps, no slew or load violation" [llength $sinks] [expr {$depth + 1}] $latest]
}
