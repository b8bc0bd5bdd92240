# core_clk insertion delay and skew

source flow/settings.tcl
set def_file $::env(CLOCK_DEF)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set max_latency $::env(CLOCK_MAX_LATENCY_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set clock core_clk

# Stop on a missing input
foreach file [concat $tech_lef $cell_lefs $macro_lefs $lib_files $macro_lib_files $def_file $spef_file] {
    if {![file exists $file]} {
        error "clock-latency: cannot run: $file is missing"
    }
}

# Read the SS views and the layout
# The kit's Liberty warns of timing groups on output pins by the hundred, so those warnings are silenced.
puts "clock-latency: reading $def_file"
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $lib_files $macro_lib_files] {
    read_liberty $lib
}
read_def $def_file

# Time the functional mode with the tree propagated
# The derates of the SDC are taken off, since they belong to the slack checks and not to the tree.
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_timing_derate
if {$spef_file ne ""} {
    puts "clock-latency: parasitics from $spef_file"
    read_spef $spef_file
} else {
    # Estimate clock wires on the lowest trunk layer, which the tree was built for
    puts "clock-latency: parasitics estimated from placement"
    source $rc_file
    set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
    estimate_parasitics -placement
}

# Take the rising arrival at every register clock pin, less the time of its clock edge
set period [get_property [get_clocks $clock] period]
set registers {}
set macros {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set arrival ""
    foreach line [split $text \n] {
        if {[regexp "^\\($clock (\[\\^v\])\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> edge early late]} {
            set arrival [expr {$late - ($edge eq "v" ? $period / 2 : 0)}]
        }
    }
    if {$arrival eq ""} {
        error "clock-latency: cannot run: no rising $clock arrival at $name"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "clock-latency: cannot run: no instance for $name in the layout"
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $name $arrival
    } else {
        lappend registers $name $arrival
    }
}

# Stop if a driver on the clock network has no parasitics in the SPEF
if {$spef_file ne ""} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [sta::is_clock $pin]} {
            error "clock-latency: cannot run: $name has no parasitics in $spef_file"
        }
    }
}

set count [expr {[llength $registers] / 2}]
if {$count == 0 || [llength $macros] == 0} {
    error "clock-latency: cannot run: $count registers and [expr {[llength $macros] / 2}] macros on $clock"
}
puts "clock-latency: $count registers and [expr {[llength $macros] / 2}] macros on $clock"

# Sum up the registers
set times [lsort -real [dict values $registers]]
set low [lindex $times 0]
set high [lindex $times end]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
dict for {name time} $registers {
    if {$time == $low} { set earliest $name }
    if {$time == $high} { set latest $name }
}
puts [format "  earliest register %8.1f ps  %s" $low $earliest]
puts [format "  latest register   %8.1f ps  %s" $high $latest]

# Report each macro against the register mean
set offsets {}
dict for {name time} $macros {
    lappend offsets [expr {$time - $mean}]
    puts [format "  macro %-34s %8.1f ps, %+7.1f ps from the register mean" $name $time [expr {$time - $mean}]]
}
set offsets [lsort -real $offsets]

# Judge insertion and skew
set skew [expr {$high - $low}]
puts [format "FIGURE clock_latency_max_ps %.1f" $high]
puts [format "FIGURE clock_latency_mean_ps %.1f" $mean]
puts [format "FIGURE clock_skew_ps %.1f" $skew]
puts [format "FIGURE macro_offset_min_ps %.1f" [lindex $offsets 0]]
puts [format "FIGURE macro_offset_max_ps %.1f" [lindex $offsets end]]
set verdict PASS
if {$high > $max_latency || $skew > $max_skew} {
    set verdict FAIL
}
puts [format "clock-latency: %s, insertion %.1f ps (limit %s), skew %.1f ps (limit %s) over %d registers" \
    $verdict $high $max_latency $skew $max_skew $count]
if {$verdict ne "PASS"} {
    exit 1
}
