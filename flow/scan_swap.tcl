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

# Join the test enable of every clock gate to scan_en
# Synthesis ties the test enable of the clock gates that it infers low, so their registers
# would stay shut in shift mode. Their SE pins join scan_en like those of the RTL's own gates.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set tie NULL
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]: test enable on [$net getName], neither scan_en nor a tie cell"
        }
        set tie [$driver getInst]
    }
    $test disconnect
    $test connect $scan_enable
    if {$tie ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr retied
}
puts "scan swap: $retied clock gates joined to scan_en"

# Drop the consensus term of the reset bypass muxes
# Synthesis builds each as OA222 with a third pair that repeats the two data inputs. The timer
# cannot see that this pair is redundant, so the raw reset input stays timed through it in
# functional mode although scan_mode is held at 0. OA22 on the first two pairs is the same function.
set select [[$block findBTerm scan_mode] getNet]
set complement {}
foreach term [$select getITerms] {
    if {[string match INV* [[[$term getInst] getMaster] getName]]} {
        lappend complement [[[$term getInst] findITerm Y] getNet]
    }
}
set rebuilt 0
foreach inst [$block getInsts] {
    if {![regexp {^OA222x2_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
        continue
    }
    set pairs {}
    foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
        set nets {}
        foreach pin $pair {
            lappend nets [[$inst findITerm $pin] getNet]
        }
        lappend pairs $nets
    }
    set selected {}
    set data {}
    foreach nets $pairs {
        foreach net $nets {
            if {$net eq $select || $net in $complement} {
                lappend selected $nets
            }
        }
    }
    if {[llength $selected] != 2} {
        continue
    }
    set others {}
    foreach nets $selected {
        foreach net $nets {
            if {$net ne $select && $net ni $complement} {
                lappend others $net
            }
        }
    }
    set consensus [lsearch -all -inline -not -exact $pairs [lindex $selected 0]]
    set consensus [lsearch -all -inline -not -exact $consensus [lindex $selected 1]]
    if {[llength $consensus] != 1 || [lsort [lindex $consensus 0]] ne [lsort $others]} {
        continue
    }
    set name [$inst getName]
    set output [[$inst findITerm Y] getNet]
    $inst rename ${name}_consensus
    set mux [odb::dbInst_create $block [$db findMaster OA22x2_ASAP7_75t_$vt] $name]
    foreach pins {{A1 A2} {B1 B2}} nets $selected {
        foreach pin $pins net $nets {
            [$mux findITerm $pin] connect $net
        }
    }
    [$mux findITerm Y] connect $output
    odb::dbInst_destroy $inst
    incr rebuilt
}
puts "scan swap: $rebuilt reset bypass muxes rebuilt without their consensus term"

write_stage $scan_dir
