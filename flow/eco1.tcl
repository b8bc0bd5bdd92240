# BILBY-M2L release 1.2 spare-cell change

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_corner_libraries
read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $eco1_final_dir/reports
set work $eco1_final_dir/work
foreach extension {odb def v spef} {
    file delete $eco1_final_dir/$design.$extension
}
file delete -force $reports $work
file mkdir $reports $work

# Write the netlist and the cell places for the mapping
write_verilog $work/start.v
set file [open $work/start.places w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f" [$inst getName] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

# Worst slack of each check at its corner in func mode
proc worst_slacks {} {
    set result {}
    foreach check {setup hold} delay {max min} corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            error "no $check paths at the $corner corner"
        }
        lappend result $check $corner [get_property $path slack]
    }
    return $result
}

# Time release 1.1 on the extraction that the change is timed on
exec env EXTRACT_DEF=$final_dir/$design.def EXTRACT_SPEF=$work/start.spef \
    {*}$::env(EXTRACTOR) flow/extract.tcl >& $work/extract_start.log
if {![file exists $work/start.spef]} {
    error "extraction wrote no SPEF, see $work/extract_start.log"
}
read_spef $work/start.spef
report_corners $reports/start.corners.rpt
set start_slacks [worst_slacks]

# Map the change onto free spares
exec python3 scripts/spare_eco.py --libs {*}[concat $lib_files $macro_lib_files] --synth $eco1_synth_netlist \
    --netlist $work/start.v --places $work/start.places --patch $work/patch.tcl --record $work/record.json \
    --report $reports/eco1.rpt >@ stdout 2>@ stderr

# Edits of the patch
# Each pin's old and new net is kept, since both need new wires.
set touched [dict create]

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc eco_free {name} {
    [eco_inst $name] setDoNotTouch 0
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {name pin net_name} {
    global touched
    set inst [eco_inst $name]
    set term [$inst findITerm $pin]
    set net [[ord::get_db_block] findNet $net_name]
    if {$term eq "NULL" || $net eq "NULL"} {
        error "cannot join $name/$pin to $net_name"
    }
    if {[$inst isDoNotTouch]} {
        error "$name is dont_touch"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $term disconnect
    }
    $term connect $net
    dict set touched [$net getName] 1
}

# Apply the patch and route its nets again
# The touched nets lose their wires, so that the router draws them afresh from their new guides.
set_routing_layers -signal $lowest_routing_layer-[lindex $signal_layers end] \
    -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
source $work/patch.tcl
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco1: [dict size $touched] nets unrouted for the change"

# Route on one thread
# With several, the router repairs its markers in a different order each run and moves other
# neighbours each time. The change routes in seconds either way.
set_thread_count 1
detailed_route -output_drc $reports/eco1_drc.rpt \
    -bottom_routing_layer $lowest_routing_layer -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter $detail_route_iterations -verbose 1
set_thread_count $threads

# Count the router's markers on the finished wiring, and antenna violations
detailed_route -check_only -output_drc $reports/drc.rpt
set file [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers == 0 && [file size $reports/drc.rpt] > 0} {
    error "the router's marker report $reports/drc.rpt has lines that are not markers"
}
check_antennas -report_file $reports/antenna.rpt
check_placement -verbose
check_supplies
check_macros
write_stage $eco1_final_dir
set failures {}
if {$markers > 0} {
    lappend failures "$markers router markers, see $reports/drc.rpt"
}
if {[file size $reports/antenna.rpt] > 0} {
    lappend failures "antenna violations, see $reports/antenna.rpt"
}

# Check the netlist against the synthesized RTL, and count the changed wires
exec python3 scripts/spare_eco.py --check --libs {*}[concat $lib_files $macro_lib_files] --synth $eco1_synth_netlist \
    --netlist $eco1_final_dir/$design.v --record $work/record.json >@ stdout 2>@ stderr
exec python3 scripts/wire_changes.py --record $work/record.json --limit $eco1_rerouted_limit \
    $final_dir/$design.def $eco1_final_dir/$design.def >> $reports/eco1.rpt
set file [open $reports/eco1.rpt a]
puts $file [format "Router markers %d, antenna report %d bytes" $markers [file size $reports/antenna.rpt]]
close $file
if {[llength $failures]} {
    error "eco1: [join $failures {; }]"
}

# Extract as the ECO stage of release 1.1 does
exec env EXTRACT_DEF=$eco1_final_dir/$design.def EXTRACT_SPEF=$eco1_final_dir/$design.spef \
    {*}$::env(EXTRACTOR) flow/extract.tcl >& $work/extract.log
if {![file exists $eco1_final_dir/$design.spef]} {
    error "extraction wrote no SPEF, see $work/extract.log"
}
read_spef $eco1_final_dir/$design.spef
read_constraints

# Time the whole block and the changed paths
report_corners $reports/eco1.corners.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set new_nets [get_nets eco1_*]
set file [open $reports/eco1.rpt a]
puts $file ""
puts $file "Timing in func mode, extracted"
puts $file [format "  %-20s %10s %10s" "worst slack (ps)" "release 1.1" "release 1.2"]
foreach {check corner before} $start_slacks {check_after corner_after after} [worst_slacks] {
    puts $file [format "  %-20s %10.1f %10.1f" "$check $corner" $before $after]
}
foreach check {setup hold} delay {max min} corner {slow fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -through $new_nets -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1]
    if {$ends eq ""} {
        error "no $check paths through the changed nets at the $corner corner"
    }
    puts $file "  $check $corner through the changed nets, worst path to each endpoint from each clock"
    foreach path $ends {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $file [format "    %7.1f ps  %s -> %s" [get_property $path slack] $start $end]
        if {[get_property $path slack] < 0} {
            lappend failures "$check at $end"
        }
    }
    report_checks -path_delay $delay -corner $corner -through $new_nets -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $reports/eco1.paths.rpt
}
close $file
set file [open $reports/electrical.rpt]
set electrical [string trim [read $file]]
close $file
if {$electrical ne ""} {
    lappend failures "electrical violations, see $reports/electrical.rpt"
}

# Spares stay in their places, so a miss here is recorded and the change stops
if {[llength $failures]} {
    error "eco1: [join $failures {; }]; the paths are in $reports/eco1.paths.rpt"
}
puts "eco1: done, [dict size $touched] nets changed by the patch, $markers router markers"
