# Scan chain order on the clock tree

# The chains are stitched again once the tree is built, so that each leaf's flops sit together
# in a chain and the chain runs from later to earlier clock arrival. A shift path then needs no
# hold delay inside a leaf, and crosses between leaves only where the capturing leaf is clocked
# no later than the launching one.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a port net through single-load buffers to the net that feeds the chain
proc chain_head {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# Follow a port net back through single-load buffers to the input pin that the last flop drives
proc chain_tail {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sink [[ord::get_db_block] findBTerm $port]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $sink
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $sink
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1 || [llength [$net getBTerms]]} {
            return $sink
        }
    }
}

# Group the scan flops of each clock by the net at their clock pin
set groups [dict create]
set arrival [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "[$inst getName] has [llength $clocks] clocks at its clock pin"
    }
    set clock [get_name [lindex $clocks 0]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $clock $leaf
    dict lappend groups "$clock $leaf" $inst
    dict set arrival [$inst getName] [get_property $pin arrival_min_rise]
}

# Order one chain: leaves by falling mean arrival, each leaf's flops by nearest neighbour
proc order_chain {leaves} {
    upvar groups groups arrival arrival
    set ranked {}
    foreach {leaf flops} $leaves {
        set total 0.0
        foreach inst $flops {
            set total [expr {$total + [dict get $arrival [$inst getName]]}]
        }
        lappend ranked [list $flops [expr {$total / [llength $flops]}]]
    }
    set order {}
    set here {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set left {}
        foreach inst [lindex $entry 0] {
            lappend left [list $inst {*}[centre_of $inst]]
        }
        while {[llength $left]} {
            set best 0
            if {[llength $here]} {
                set best_distance inf
                set index 0
                foreach item $left {
                    set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $index
                    }
                    incr index
                }
            }
            set item [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order [lindex $item 0]
            set here [lrange $item 1 2]
        }
    }
    return $order
}

# Split a clock's leaves into chains of equal length by the x of their centres
proc split_chains {clock count} {
    upvar groups groups
    set placed {}
    foreach leaf [lsort -unique [dict get $groups $clock]] {
        set flops [dict get $groups "$clock $leaf"]
        set total 0
        foreach inst $flops {
            set total [expr {$total + [lindex [centre_of $inst] 0]}]
        }
        lappend placed [list $leaf $flops [expr {$total / [llength $flops]}]]
    }
    set flat {}
    foreach entry [lsort -real -index 2 $placed] {
        foreach inst [lindex $entry 1] {
            lappend flat [list [lindex $entry 0] $inst]
        }
    }
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * [llength $flat] / $count}]
        set leaves [dict create]
        foreach entry [lrange $flat $start [expr {$end - 1}]] {
            dict lappend leaves [lindex $entry 0] [lindex $entry 1]
        }
        lappend chains $leaves
        set start $end
    }
    return $chains
}

set chains {}
foreach leaves [split_chains core_clk [expr {$scan_chains - 1}]] {
    lappend chains [order_chain $leaves]
}
lappend chains [order_chain [lindex [split_chains cfg_clk 1] 0]]

# Note the buffers that drive nothing yet, which stay as they are
proc unloaded_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getBTerms]] == 0 && [llength [$output getITerms]] <= 1)} {
            lappend found $inst
        }
    }
    return $found
}
set idle_buffers [unloaded_buffers]

# Find each chain's ends before the flops let go of their scan inputs
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ends [chain_head "scan_in\[$chain\]"] [chain_tail "scan_out\[$chain\]"]
}
set old_nets [dict create]
foreach flops $chains {
    foreach inst $flops {
        set input [$inst findITerm SI]
        dict set old_nets [[$input getNet] getName] 1
        $input disconnect
    }
}

# Wire each chain from its head through its flops to its tail
set hops 0
set leaf_changes 0
set length 0.0
foreach flops $chains {head tail} $ends {
    set previous $head
    set previous_inst ""
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        if {$previous_inst ne ""} {
            incr hops
            if {[[$inst findITerm CLK] getNet] ne [[$previous_inst findITerm CLK] getNet]} {
                incr leaf_changes
            }
            lassign [centre_of $inst] x y
            lassign [centre_of $previous_inst] px py
            set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
        }
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $output
        }
        set previous $output
        set previous_inst $inst
    }
    $tail disconnect
    $tail connect $previous
}

# Remove buffers that the old chains left without a load
set removed 0
while {[llength [set unloaded [unloaded_buffers]]] > [llength $idle_buffers]} {
    foreach inst $unloaded {
        if {$inst in $idle_buffers} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
        }
        incr removed
    }
}
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts [format "scan order: %d chains, %d hops, %d between leaves, %.0f um of hops, %d buffers removed" \
    [llength $chains] $hops $leaf_changes $length $removed]
