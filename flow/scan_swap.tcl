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
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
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
puts "scan swap: $swapped flops swapped, $kept flops with asynchronous controls kept"

write_stage $scan_dir
