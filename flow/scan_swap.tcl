# BILBY-M2L scan flop swap

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_libraries
read_db $floorplan_dir/$design.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin under the same name
# SDFH and SDFL store the complement like DFFHQN and DFFLQN, so D, CLK and QN keep their nets.
# Flops with an asynchronous reset have no scan twin in the library and stay as they are.
# The first stage of each synchronizer stays plain too, so that it feeds its second stage alone.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set synchronizer [string match $synchronizer_first_stage [$inst getName]]
    if {$synchronizer || ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        if {[string match DFF* $master]} {
            incr kept
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_unscanned
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # Loop the scan input back to the flop's own output until the chains are stitched, so that
    # no scan input floats and every one of them is timed.
    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_loop]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept flops kept plain"

# Stop on a clock gate whose test enable is not on scan_en
# Synthesis infers no gates, and the clock gate wrapper takes its test enable from scan_en, so
# every gate must reach shift mode open without a change here.
proc driving_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
set gates 0
set shut {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [driving_net $net] ne $scan_enable} {
        lappend shut "[$inst getName] ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
    }
}
if {[llength $shut]} {
    error "scan swap: [llength $shut] of $gates clock gates have their test enable off scan_en: [lrange $shut 0 4]"
}
puts "scan swap: $gates clock gates with their test enable on scan_en"

# Stop on an OA222 that scan_mode reaches
# The reset synchronizers build their bypass from kept OA22 and inverter cells. An OA222 on
# scan_mode is an inferred bypass with its consensus term, which keeps the raw reset timed in
# functional mode.
set select_nets [list [[$block findBTerm scan_mode] getNet]]
for {set index 0} {$index < [llength $select_nets]} {incr index} {
    foreach term [[lindex $select_nets $index] getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $select_nets} {
                lappend select_nets $output
            }
        }
    }
}
set consensus {}
foreach net $select_nets {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match OA222* [[$inst getMaster] getName]] && [$inst getName] ni $consensus} {
            lappend consensus [$inst getName]
        }
    }
}
if {[llength $consensus]} {
    error "scan swap: [llength $consensus] OA222 cells on scan_mode: [lrange $consensus 0 4]"
}
puts "scan swap: no OA222 on scan_mode or its [expr {[llength $select_nets] - 1}] buffered or inverted copies"

write_stage $scan_dir
