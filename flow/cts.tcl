# BILBY-M2L clock tree

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $place_dir/$design.odb
read_constraints
set reports $cts_dir/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the memory clock pins off the tree, to hang them on the register tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks $pin
        $pin disconnect
    }
}

# Build both trees with LVT buffers, trunks on M5 to M7
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
set_routing_layers -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -apply_ndr none

# Give the trunks double width and spacing
# The nets at the registers keep the default rule, which leaves their pins reachable on M1.
set width_pairs {}
set spacing_pairs {}
foreach layer $clock_trunk_layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend width_pairs $layer [expr {2.0 * [$tech_layer getWidth] / $dbu}]
    lappend spacing_pairs $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_double -width $width_pairs -spacing $spacing_pairs
set trunks {}
foreach clock {core_clk cfg_clk} {
    lappend trunks [[$block findBTerm $clock] getNet]
}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        lappend trunks [[$inst findITerm Y] getNet]
    }
}
set ruled 0
foreach net $trunks {
    set trunk 1
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match clkbuf* [[$term getInst] getName]]} {
            set trunk 0
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr ruled
    }
}
puts "clock tree: $ruled trunk nets on the double rule"

# Hang each memory clock pin on the tree through a buffer of its own
# Each buffer takes the tree net where the memory clock comes about macro_clock_lead ahead of the
# registers' mean, by the timer, and moves to another net while it misses that by more than macro_clock_tolerance.
estimate_parasitics -placement
set register_total 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^SDF} [get_property [get_property $pin instance] ref_name]]} {
        set register_total [expr {$register_total + [get_property $pin arrival_max_rise]}]
        incr register_count
    }
}
set register_mean [expr {$register_total / $register_count}]
set macro_target [expr {$register_mean - $macro_clock_lead}]
puts [format "clock tree: register mean arrival %.1f ps, memory clock target %.1f ps" $register_mean $macro_target]

set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf*core_clk [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found x y
    lappend candidates [list [$output getNet] $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach pin $macro_clocks {
    set macro [$pin getInst]
    set name [$macro getName]_clock
    lassign [$pin getAvgXY] found pin_x pin_y

    # Place the buffer in the rows beside the pin
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set box [$macro getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {$pin_x + $outward * round($macro_halo * $dbu) + ($outward < 0 ? -[$buffer_master getWidth] : 0)}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set delay $macro_buffer_delay
    set tried {}
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set best ""
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate tree_net x y arrival
            if {[$tree_net getName] in $tried} {
                continue
            }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set cost [expr {abs($arrival + $delay - $macro_target) + $macro_clock_ps_per_um * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        lassign $best tree_net x y arrival
        lappend tried [$tree_net getName]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $tree_net
        estimate_parasitics -placement
        set reached [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
        set delay [expr {$reached - $arrival}]
        puts [format "clock tree: %s on %s, %.1f ps (target %.1f)" [$macro getName] [$tree_net getName] $reached $macro_target]
        if {abs($reached - $macro_target) <= $macro_clock_tolerance} {
            break
        }
    }
}
connect_supplies
detailed_placement

# Time the propagated clocks from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals $reports/clock_tree.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_stage tree $reports

# Stitch the chains again along the tree
source flow/scan_reorder.tcl
estimate_parasitics -placement
read_flow_constraints
report_hold_paths $reports/hold_before_repair.rpt $hold_margin
read_constraints

# Repair setup, then hold at both corners, and legalize
set hold_start [dict create]
foreach inst [$block getInsts] {
    dict set hold_start [$inst getName] 1
}
repair_timing -setup -setup_margin $cts_setup_margin
read_flow_constraints
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
read_constraints
keep_port_buffers $port_buffer
detailed_placement
check_placement -verbose

# Count the hold cells in front of memory inputs
set macro_hold_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [$driver getInst]
            if {[dict exists $hold_start [$cell getName]] || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                break
            }
            incr macro_hold_cells
            set net [[$cell findITerm A] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
    }
}
puts "clock tree: $macro_hold_cells hold cells in front of memory inputs"

connect_supplies
estimate_parasitics -placement
check_supplies
check_macros
write_stage $cts_dir
report_clock_arrivals $reports/clock_tree.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_stage cts $reports
set file [open $reports/hold.rpt w]
puts $file "hold cells in front of memory inputs $macro_hold_cells"
close $file
report_corners $reports/cts.corners.rpt
