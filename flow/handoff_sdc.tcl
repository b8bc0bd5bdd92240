# BILBY-M2L flat hand-off constraints

source flow/settings.tcl
source scripts/views_common.tcl

set side [require_env HANDOFF_SDC_SIDE]
set flat [require_env HANDOFF_SDC_FLAT]
set work [require_env HANDOFF_SDC_WORK]
set source_dir [require_env VIEWS_SOURCE]
set name [file rootname [file tail $flat]]
set corners {SS TT FF}
puts "handoff_sdc: $side $name at [join $corners {, }] from $source_dir"

# Read the routed netlist and parasitics at every corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_netlist_corners $corners $source_dir/$design.v $source_dir/$design.spef $work/libraries

# Constraint commands that the flat file replays, and those that need a written reason
set constraint_commands {
    create_clock create_generated_clock group_path set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing
    set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_port_fanout_number set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_ideal_network
    set_ideal_latency set_ideal_transition set_data_check set_clock_gating_check set_min_pulse_width
    set_max_time_borrow set_logic_zero set_logic_one set_logic_dc set_sense set_operating_conditions
    set_wire_load_model set_wire_load_mode set_resistance set_max_area
    unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
    unset_propagated_clock unset_input_delay unset_output_delay unset_path_exceptions
    unset_disable_timing unset_timing_derate unset_clock_groups unset_data_check
}
set exception_commands {
    set_case_analysis set_disable_timing set_false_path set_max_delay set_min_delay set_multicycle_path
    set_clock_groups set_sense set_clock_sense
}

# Times keep four decimals, which is 0.1 fs in ps
proc format_number {value} {
    set text [format %.4f $value]
    regsub {\.?0+$} $text {} text
    return $text
}

# Write a list of timer objects as the queries that find them again by name. Library
# cells are matched in any library, since the memories are read under a second name
# at the TT and FF corners.
proc render_objects {objects} {
    set groups [dict create]
    foreach object $objects {
        regexp {_p_(\w+)$} $object -> type
        switch -- $type {
            Port { set query get_ports; set label [get_full_name $object] }
            Pin { set query get_pins; set label [get_full_name $object] }
            Clock { set query get_clocks; set label [get_name $object] }
            Instance { set query get_cells; set label [get_full_name $object] }
            Net { set query get_nets; set label [get_full_name $object] }
            LibertyCell { set query get_lib_cells; set label [get_name $object] }
            default { error "can't write an object of type $type" }
        }
        if {[regexp {[\s{}\\"*?]} $label]} {
            error "can't write the name $label"
        }
        if {$type eq "LibertyCell"} {
            set label */$label
        }
        dict lappend groups $query $label
    }
    set parts {}
    dict for {query labels} $groups {
        set labels [lsort -dictionary -unique $labels]
        if {$query eq "get_ports"} {
            set labels [join_buses $labels]
        }
        lappend parts "\[$query {[join $labels { }]}\]"
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[list [join $parts { }]\]"
}

# Name a bus by a wildcard where the list holds every bit of it
proc join_buses {ports} {
    set buses [dict create]
    foreach port $ports {
        if {[regexp {^(\w+)\[\d+\]$} $port -> bus]} {
            dict incr buses $bus
        }
    }
    set joined {}
    foreach port $ports {
        if {[regexp {^(\w+)\[\d+\]$} $port -> bus]
                && [dict get $buses $bus] == [llength [get_ports -quiet "$bus\[*\]"]]} {
            set port "$bus\[*\]"
        }
        if {$port ni $joined} {
            lappend joined $port
        }
    }
    return $joined
}

proc render_word {word} {
    if {[string is list $word] && [llength $word] && [lsearch -not -regexp $word {^_[0-9a-f]+_p_\w+$}] < 0} {
        return [render_objects $word]
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [format_number $word]
    }
    if {$word eq ""} {
        return "{}"
    }
    return [list $word]
}

# File and line of the constraint source that made a call
set constraint_dir ""
proc source_place {} {
    global constraint_dir
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {![dict exists $frame file] || ![dict exists $frame line]} {
            continue
        }
        set file [file normalize [dict get $frame file]]
        if {[file dirname $file] eq $constraint_dir} {
            return [list $file [dict get $frame line]]
        }
    }
    return {}
}

# Record each outermost constraint call with its objects named and its values worked out
set recorded {}
set references [dict create]
set record_depth 0
proc record_call {command words} {
    global recorded references record_depth
    if {$record_depth == 0} {
        lappend recorded [list $command [lmap word $words { render_word $word }] [source_place]]
        set at [lsearch -exact $words -reference_pin]
        if {$at >= 0} {
            set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
            dict set references [get_name [get_clocks $clock]] [lindex $words $at+1] 1
        }
    }
    # Keep each command of this proc a proper list, because the timer reads the calling
    # commands back as lists to find the file and line of an exception
    incr record_depth
    try {
        uplevel 2 [linsert $words 0 handoff_original_$command]
    } finally {
        incr record_depth -1
    }
}

# Comments at the head of the paragraph that holds a line of a constraint file
set source_lines [dict create]
proc paragraph {file line} {
    global source_lines
    if {![dict exists $source_lines $file]} {
        set handle [open $file]
        dict set source_lines $file [split [read $handle] \n]
        close $handle
    }
    set lines [dict get $source_lines $file]
    set first [expr {$line - 1}]
    while {$first > 0 && [string trim [lindex $lines $first-1]] ne ""} {
        incr first -1
    }
    set comments {}
    for {set index $first} {$index < $line - 1} {incr index} {
        set text [string trim [lindex $lines $index]]
        if {![string match #* $text]} {
            break
        }
        lappend comments $text
    }
    return [list $first $comments]
}

# Break long commands between words, which Tcl joins again inside braces too, and keep
# an option on the line of its value
proc wrap_command {text} {
    set lines {}
    set line ""
    set last ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length $line] + [string length $word] > 110} {
            if {[regexp {^-[a-z]} $last] && [string length $line] > [string length $last] + 1} {
                set line [string range $line 0 end-[string length " $last"]]
                set word "$last $word"
            }
            lappend lines "$line \\"
            set line "    $word"
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
        set last [lindex [split $word " "] end]
    }
    lappend lines $line
    return [join $lines \n]
}

# Compare two constraint sets as the timer writes them, comments aside
proc constraint_lines {path} {
    set handle [open [require_file $path]]
    set text [read $handle]
    close $handle
    regsub -all {\\\n\s*} $text " " text
    return [lsort [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]]
}

set failures {}
if {$side eq "write"} {
    set source_sdc [file normalize [require_file [require_env HANDOFF_SDC_SOURCE]]]
    set constraint_dir [file dirname $source_sdc]

    # Replace each constraint command by one that records its call
    foreach command $constraint_commands {
        if {[info commands ::$command] eq ""} {
            continue
        }
        rename ::$command ::handoff_original_$command
        proc ::$command {args} "record_call $command \$args"
    }

    # Read the source through a file of its own, so that the timer keeps its line numbers
    set reader $work/$name.read.sdc
    set handle [open $reader w]
    puts $handle "source $source_sdc"
    close $handle
    set ::clock_tree_built 1
    read_sdc $reader
    write_sdc -no_timestamp $work/$name.source.sdc

    # Write the recorded calls under the comments of their paragraphs
    set handle [open $source_sdc]
    set title [gets $handle]
    close $handle
    set handle [open [require_file $source_dir/source.sha256]]
    set sums [read $handle]
    close $handle
    if {![regexp -line "^(\\w+)  $design.v\$" $sums -> netlist_sum]} {
        error "$source_dir/source.sha256 has no sum of $design.v"
    }
    set text "$title
# Flat constraints of the routed block, written by flow/handoff_sdc.tcl from
# constraints/[file tail $source_sdc] on the netlist $design.v with SHA-256 [string range $netlist_sum 0 15].
# Each port delay counts from the clock arrival at the register clock pin given as its
# reference pin, the register nearest the mean arrival of that clock at SS, TT and FF.
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
"
    set current ""
    set exceptions 0
    foreach record $recorded {
        lassign $record command words place
        set comments {}
        if {[llength $place]} {
            lassign [paragraph {*}$place] first comments
            set key [lindex $place 0]:$first
            if {$key ne $current} {
                set current $key
                append text \n
                foreach comment $comments {
                    append text $comment\n
                }
            }
        }
        if {$command in $exception_commands} {
            incr exceptions
            if {![llength $comments]} {
                lappend failures "$command [lrange $words 0 3] has no comment with its reason"
            }
        }
        append text [wrap_command [join [concat $command $words] " "]]\n
    }
    set handle [open $flat w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff_sdc: wrote $flat, [llength $recorded] commands, $exceptions exceptions"

    # Measure how far each reference pin lies from the mean arrival of its clock
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            lappend failures "$clock has [dict size $pins] reference pins"
            continue
        }
        set pin [lindex [dict keys $pins] 0]
        set worst 0
        set offsets {}
        foreach corner $corners {
            set mean [mean_clock_arrival $clock $corner]
            with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
                error "can't read the arrival of $clock at [get_full_name $pin]: $report"
            }
            set offset [expr {($early + $late) / 2 - $mean}]
            lappend offsets [format "%s %+.2f" $corner $offset]
            set worst [expr {max($worst, abs($offset))}]
        }
        puts "handoff_sdc: $clock counts from [get_full_name $pin], off the mean by [join $offsets {, }] ps"
        puts [format "FIGURE handoff_sdc_%s_%s_reference_offset_ps %.2f" $name $clock $worst]
    }
    if {![dict size $references]} {
        lappend failures "no port delay has a reference pin"
    }
} elseif {$side eq "reread"} {
    read_sdc [require_file $flat]
    write_sdc -no_timestamp $work/$name.flat.sdc

    # Check that the flat file sets exactly what the source set
    set kept [constraint_lines $work/$name.source.sdc]
    set read [constraint_lines $work/$name.flat.sdc]
    set lost [lmap line $kept { if {$line in $read} continue; set line }]
    set added [lmap line $read { if {$line in $kept} continue; set line }]
    if {$kept ne $read && ![llength $lost] && ![llength $added]} {
        lappend failures "the flat file repeats or drops a constraint that the source also sets elsewhere"
    }
    foreach line [lrange $lost 0 9] {
        lappend failures "lost: $line"
    }
    foreach line [lrange $added 0 9] {
        lappend failures "added: $line"
    }
    puts "handoff_sdc: $name sets [llength $read] constraints, [llength $lost] of the source's [llength $kept] lost and [llength $added] added"
} else {
    error "side $side is not write or reread"
}

foreach failure $failures {
    puts "MISS $failure"
}
if {[llength $failures]} {
    puts "handoff_sdc: $side $name FAIL"
    exit 1
}
puts "handoff_sdc: $side $name PASS"
