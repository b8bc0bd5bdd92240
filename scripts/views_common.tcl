# BILBY-M2L view sessions

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "missing or empty file $path"
    }
    return $path
}

# Views SDC of a mode
proc views_sdc {mode} {
    switch -- $mode {
        func { return constraints/bilby_m2l_views.sdc }
        shift { return constraints/bilby_m2l_views_shift.sdc }
    }
    error "mode $mode is not func or shift"
}

# Read the routed block at one corner: the corner's cell libraries, the memories'
# typical views, the final database and its extracted parasitics
proc read_block {corner source_dir} {
    global tech_lef cell_lefs macro_lefs lib_files macro_lib_files design
    if {$corner ni {SS TT FF}} {
        error "corner $corner is not SS, TT or FF"
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [string map [list _SS_ _${corner}_] $lib_files] {
        read_liberty [require_file $lib]
    }
    foreach lib $macro_lib_files {
        read_liberty [require_file $lib]
    }
    read_db [require_file $source_dir/$design.odb]
    read_spef [require_file $source_dir/$design.spef]
    check_parasitics
}

# Copy of a Liberty file with the corner added to its library name, because the timer
# keeps only the first library of a name and the memories have one view for every corner
proc renamed_library {lib corner copies} {
    set name [file rootname [file tail $lib]]
    set file [open [require_file $lib]]
    set text [read $file]
    close $file
    if {![regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library(${name}_$corner)" text]} {
        error "$lib does not name its library $name"
    }
    file mkdir $copies
    set copy $copies/${name}_$corner.lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# Copy of a cell library without the when condition on the conditional clock arc of the
# clock gates. Once case analysis decides that condition, as scan_en at 1 does in shift mode,
# OpenSTA turns off the gate's unconditional arc, the only one with a rising edge, and every
# register behind the gate loses its clock. The sign-off times with the condition removed too.
proc clock_gate_library {lib copies} {
    if {[file extension $lib] ne ".lib"} {
        return $lib
    }
    set file [open [require_file $lib]]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
    set arcs [regsub -all $pattern $text {\1} text]
    if {!$arcs} {
        return $lib
    }
    file mkdir $copies
    set copy $copies/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    puts "libraries: opened $arcs clock gate arcs in $copy"
    return $copy
}

# Read the routed netlist and its parasitics at several corners in one session, with the
# memories' view renamed at every corner after the first and the clock gates' arcs opened
proc read_netlist_corners {corners netlist spef copies} {
    global lib_files macro_lib_files design
    define_corners {*}$corners
    foreach corner $corners {
        if {$corner ni {SS TT FF}} {
            error "corner $corner is not SS, TT or FF"
        }
        foreach lib [string map [list _SS_ _${corner}_] $lib_files] {
            read_liberty -corner $corner [clock_gate_library $lib $copies]
        }
        foreach lib $macro_lib_files {
            if {$corner ne [lindex $corners 0]} {
                set lib [renamed_library $lib $corner $copies]
            }
            read_liberty -corner $corner [require_file $lib]
        }
    }
    read_verilog [require_file $netlist]
    link_design $design
    read_spef [require_file $spef]
    check_parasitics
}

# Stop on loaded nets that the parasitics leave out; unused adder and inverter
# outputs drive nets without loads, which extraction skips
proc check_parasitics {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "can't read the parasitic annotation report"
    }
    set missing 0
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "can't find the driver $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
            puts "no parasitics on the net of $name"
            incr missing
        }
    }
    if {$listed < $unannotated || $missing} {
        error "[expr {max($missing, $unannotated - $listed)}] loaded nets have no parasitics"
    }
    puts "parasitics: every loaded net annotated, $unannotated unloaded drivers skipped"
}

# Signal ports of a view cell as {name {direction width}}, width 0 for a single bit
proc view_ports {cell} {
    set ports [dict create]
    set bits [dict create]
    foreach pin [get_lib_pins -quiet $cell/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        set name [get_name $pin]
        set width 0
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
            set width [expr {$bit + 1}]
            dict incr bits $name
        }
        if {[dict exists $ports $name]} {
            set width [expr {max($width, [lindex [dict get $ports $name] 1])}]
        }
        dict set ports $name [list $direction $width]
    }
    if {![dict size $ports]} {
        error "no view of $cell is loaded"
    }
    dict for {name count} $bits {
        if {$count != [lindex [dict get $ports $name] 1]} {
            error "bus $name of $cell has gaps"
        }
    }
    return $ports
}

proc bus_range {width} {
    expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}
}

# One engine whose ports are the top's own, for timing the view as the block is timed
proc write_engine_top {cell module path} {
    set ports [view_ports $cell]
    set file [open $path w]
    puts $file "// Generated by scripts/views_common.tcl from the timing view of $cell"
    puts $file "module $module ([join [dict keys $ports] {, }]);"
    dict for {name shape} $ports {
        lassign $shape direction width
        puts $file "  $direction [bus_range $width]$name;"
    }
    set connections [lmap name [dict keys $ports] { string cat ".$name" "($name)" }]
    puts $file "  $cell u_engine ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    return [dict size $ports]
}

# Two engines abutted west to east: the west engine's fac_out ports drive the east
# engine's fac_in ports, both take the same clocks, active-low resets are tied high,
# the other inputs low, and the other outputs are left open
proc write_pair_top {cell module path clocks} {
    set ports [view_ports $cell]
    set links {}
    dict for {name shape} $ports {
        if {![regexp {^fac_out_(\w+)$} $name -> field]} {
            continue
        }
        if {![dict exists $ports fac_in_$field]} {
            error "$cell has $name but no fac_in_$field"
        }
        if {[lindex $shape 1] != [lindex [dict get $ports fac_in_$field] 1]} {
            error "$name and fac_in_$field of $cell differ in width"
        }
        dict set links $field [lindex $shape 1]
    }
    if {![dict size $links]} {
        error "$cell has no fac_out ports"
    }

    set file [open $path w]
    puts $file "// Generated by scripts/views_common.tcl from the timing view of $cell"
    puts $file "module $module ([join $clocks {, }]);"
    foreach clock $clocks {
        puts $file "  input $clock;"
    }
    dict for {field width} $links {
        puts $file "  wire [bus_range $width]link_$field;"
    }
    foreach instance {u_west u_east} {
        set connections {}
        dict for {name shape} $ports {
            lassign $shape direction width
            set bits [expr {max($width, 1)}]
            if {$name in $clocks} {
                set net $name
            } elseif {[regexp {^fac_(in|out)_(\w+)$} $name -> side field]
                      && (($instance eq "u_west" && $side eq "out") || ($instance eq "u_east" && $side eq "in"))} {
                set net link_$field
            } elseif {$direction eq "output"} {
                set net ""
            } elseif {[string match *_n $name]} {
                set net "$bits'b[string repeat 1 $bits]"
            } else {
                set net "$bits'b0"
            }
            lappend connections ".$name\($net\)"
        }
        puts $file "  $cell $instance ([join $connections {, }]);"
    }
    puts $file "endmodule"
    close $file

    set bits 0
    dict for {field width} $links {
        incr bits [expr {max($width, 1)}]
    }
    return $bits
}
