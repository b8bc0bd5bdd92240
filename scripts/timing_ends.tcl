# Setup ends under a slack bound

source flow/settings.tcl
source flow/common.tcl
foreach name {ENDS_ODB ENDS_SPEF ENDS_SDC ENDS_OUT} {
    if {![info exists ::env($name)]} {
        error "timing_ends: set $name"
    }
}
set bound [expr {[info exists ::env(ENDS_BOUND_PS)] ? $::env(ENDS_BOUND_PS) : 0}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $lib_files $macro_lib_files] {
    read_liberty $lib
}
read_db $::env(ENDS_ODB)

# Take a routed layout with its SPEF and the built tree, the global routes of a layout with its tree as the
# route stage estimates them (ENDS_SPEF=global), or a placement with estimated wires and ideal clocks
if {$::env(ENDS_SPEF) eq "global"} {
    set_thread_count $threads
    set ::clock_tree_built 1
    read_sdc $::env(ENDS_SDC)
    source $rc_file
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $lowest_routing_layer-[lindex $signal_layers end] \
        -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
    foreach {layer share} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route
    estimate_parasitics -global_routing
} elseif {$::env(ENDS_SPEF) ne ""} {
    read_spef $::env(ENDS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(ENDS_SDC)
    set_propagated_clock [all_clocks]
} else {
    set ::clock_tree_built 0
    read_sdc $::env(ENDS_SDC)
    source $rc_file
    estimate_parasitics -placement
}

# Report the given paths in full, one a class, and stop
if {[info exists ::env(ENDS_WORST)]} {
    set file [open $::env(ENDS_WORST)]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] class start end
        set objects {}
        foreach name [list $start $end] {
            set pattern [string map {[ \\[ ] \\]} $name]
            set object [get_pins -quiet $pattern]
            if {$object eq ""} {
                set object [get_ports -quiet $pattern]
            }
            if {$object eq ""} {
                error "timing_ends: no pin or port $name"
            }
            lappend objects $object
        }
        puts "timing_ends: worst path of class $class"
        report_checks -path_delay max -through [lindex $objects 0] -to [lindex $objects 1] -format full -digits 1
    }
    close $file
    exit
}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound]
set file [open $::env(ENDS_OUT) w]
puts $file "slack_ps\tstart\tend\tlaunch\tcapture\tdepth\tdata_ps\twire_ps"
set count 0
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_property $path startpoint_clock]
    set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
    set capture [get_property $path endpoint_clock]
    set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
    # Count cell arcs as depth and the rest as wire
    set depth 0
    set wire 0.0
    set data 0.0
    set previous ""
    set previous_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $point arrival]
        if {$previous_arrival ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set data [expr {$data + $step}]
            if {[get_property $pin direction] eq "output" || [get_property $pin is_port] && [get_property $pin direction] eq "input"} {
                incr depth
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous_arrival $arrival
    }
    puts $file [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f" [get_property $path slack] $start $end $launch $capture $depth $data $wire]
    incr count
}
close $file
puts "timing_ends: $count ends with setup slack under $bound ps written to $::env(ENDS_OUT)"
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
