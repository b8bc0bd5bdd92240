# Scan chain stitching

set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Collect the scan flops behind a clock port, through buffers, inverters and clock gates
proc scan_flops_of {clock} {
    set flops {}
    set nets [list [port_net $clock]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {[[$term getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            } elseif {[regexp {^(ICG|BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group of flops as a U: north along its west half, south along its east half
# Rows are walked in alternating x directions to keep the hops short.
proc u_order {flops} {
    global row_height
    set pitch [expr {round($row_height * [[ord::get_db_block] getDefUnits])}]
    set placed {}
    foreach inst $flops {
        lassign [centre_of $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lrange $placed 0 [expr {$half - 1}]]
    set east [lrange $placed $half end]
    set order {}
    foreach {side direction} [list $west increasing $east decreasing] {
        set rows [dict create]
        foreach entry $side {
            dict lappend rows [expr {[lindex $entry 2] / $pitch}] $entry
        }
        set turn 0
        foreach row [lsort -integer -$direction [dict keys $rows]] {
            set way [expr {$turn % 2 ? "decreasing" : "increasing"}]
            foreach entry [lsort -integer -$way -index 1 [dict get $rows $row]] {
                lappend order [lindex $entry 0]
            }
            incr turn
        }
    }
    return $order
}

# Find the flops of each domain
set core_flops [scan_flops_of core_clk]
set cfg_flops [scan_flops_of cfg_clk]
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr all_scan
    }
}
if {[llength $core_flops] + [llength $cfg_flops] != $all_scan} {
    error "scan flops: [llength $core_flops] on core_clk and [llength $cfg_flops] on cfg_clk, $all_scan in all"
}
puts "scan stitch: [llength $core_flops] core_clk flops, [llength $cfg_flops] cfg_clk flops"

# Split the core_clk flops into x stripes of equal count, one per chain
set core_chains [expr {$scan_chains - 1}]
set by_x {}
foreach inst $core_flops {
    lappend by_x [list $inst [lindex [centre_of $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $by_x] / $core_chains}]
    set stripe {}
    foreach entry [lrange $by_x $start [expr {$end - 1}]] {
        lappend stripe [lindex $entry 0]
    }
    lappend chains [u_order $stripe]
    set start $end
}
lappend chains [u_order $cfg_flops]

# Wire each chain from its scan input through the flops to its scan output
# The RTL drives scan_out through a port buffer from a tie cell: that buffer now takes the last flop.
set chain 0
foreach flops $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [$out_net getFirstOutput]
    set tie_net NULL
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set term [$block findBTerm "scan_out\[$chain\]"]
        $term disconnect
        $term connect $previous
        set tie_net $out_net
        if {$driver ne "NULL"} {
            $driver disconnect
        }
    }

    # Remove the tie cell once it drives nothing
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach term [$tie_net getITerms] {
            set tie [$term getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $tie_net
    }
    puts [format "scan chain %2d: %4d flops" $chain [llength $flops]]
    incr chain
}

# Stop on a flop that still loops back to itself
foreach inst [concat $core_flops $cfg_flops] {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "[$inst getName] is on no chain"
    }
}

# Drop the loop nets that no flop reads any more
foreach net [$block getNets] {
    if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] <= 1} {
        odb::dbNet_destroy $net
    }
}
