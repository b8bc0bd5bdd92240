# BILBY-M2L hand-off views

source flow/settings.tcl
source scripts/views_common.tcl

set mode [require_env VIEWS_MODE]
set corner [require_env VIEWS_CORNER]
set views_dir [require_env VIEWS_DIR]
set source_dir [require_env VIEWS_SOURCE]
set sdc [views_sdc $mode]
if {[info exists ::env(VIEWS_SDC)]} {
    set sdc $::env(VIEWS_SDC)
}
puts "views: $mode mode at the $corner corner from $source_dir"

read_block $corner $source_dir

# Propagate the built clock tree, since with an ideal clock the view would leave the
# engine's own insertion out of its arcs
set ::clock_tree_built 1
read_sdc [require_file $sdc]

# Write the timing view of the mode and corner
set view ${design}_${mode}_$corner
set lib $views_dir/$view.lib
file delete $lib
write_timing_model -library_name $view -cell_name $design $lib
set file [open [require_file $lib]]
set text [read $file]
close $file
puts "views: wrote $lib"

# Count the view's pins and arcs
set failures {}
set pins [regexp -all {\n\s*pin\("[^"]+"\)} $text]
set ports [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
puts "FIGURE views_${mode}_${corner}_pins $pins"
if {$pins != $ports} {
    lappend failures "the view has $pins pins and the block $ports ports"
}
foreach {kind type} {setup setup_rising hold hold_rising clock_to_output rising_edge clock_tree max_clock_tree_path} {
    set count [regexp -all "timing_type : $type;" $text]
    puts "FIGURE views_${mode}_${corner}_${kind}_arcs $count"
    if {!$count} {
        lappend failures "the view has no $type arc"
    }
}

# Collect the arc types of each pin
set arcs [dict create]
set starts [regexp -all -indices -inline {\n\s*pin\("[^"]+"\)} $text]
lappend starts [list [string length $text] [string length $text]]
foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set body [string range $text [lindex $start 0] [lindex $next 0]]
    regexp {pin\("([^"]+)"\)} $body -> name
    dict set arcs $name [lsort -unique [regexp -all -inline {timing_type : \w+;} $body]]
}

# Check the scan pins in shift mode
if {$mode eq "shift"} {
    set required {scan_en {setup_rising hold_rising}}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend required "scan_in\[$chain\]" {setup_rising hold_rising} "scan_out\[$chain\]" rising_edge
    }
    set complete 0
    foreach {pin types} $required {
        set found {}
        if {[dict exists $arcs $pin]} {
            set found [dict get $arcs $pin]
        }
        set missing {}
        foreach type $types {
            if {"timing_type : $type;" ni $found} {
                lappend missing $type
            }
        }
        if {[llength $missing]} {
            lappend failures "$pin has no [join $missing { or }] arc"
        } else {
            incr complete
        }
    }
    puts "FIGURE views_${mode}_${corner}_scan_pins_with_arcs $complete"
}
set held [expr {[dict exists $arcs scan_mode] ? [llength [dict get $arcs scan_mode]] : 0}]
puts "views: scan_mode is held by case analysis and has $held arc types"

# Write the abstract once, with the typical functional view; it is the same at every corner.
# Every layer that the engine uses is blocked over its whole area, because no
# route of the integrating design may pass over the engine.
if {[info exists ::env(VIEWS_LEF)]} {
    set lef $::env(VIEWS_LEF)
    file delete $lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open [require_file $lef]]
    set text [read $file]
    close $file
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]

    # Find the supply pins on the top supply layer
    set supply_layer [[ord::get_db_tech] findLayer [lindex $supply_layers end]]
    set supply_name [$supply_layer getName]
    set pin_boxes {}
    set openings {}
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "the block has no $net pin"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_name} {
                    continue
                }
                set strap_width [expr {min([$box getDX], [$box getDY])}]
                set margin [$supply_layer getSpacing $strap_width [expr {max([$box getDX], [$box getDY])}]]
                lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend openings [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
            }
        }
    }
    if {![llength $pin_boxes]} {
        error "the block has no supply pin on $supply_name"
    }

    # Check that the openings uncover no other metal of that layer
    set foreign 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_name} {
                    continue
                }
                set inside 0
                foreach pin $pin_boxes {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    incr foreign
                }
            }
        }
    }
    if {$foreign} {
        lappend failures "$foreign shapes on $supply_name lie outside the supply pins"
    }

    # Open the blockage of that layer over each supply pin, across the whole height, so that
    # a strap of the integrating design can lie on the pin and run on over the north and
    # south edges. Each opening keeps the layer's spacing for a strap of the pin's size on
    # both sides of the pin.
    set blocked {}
    set x [$die xMin]
    foreach opening [lsort -integer -index 0 $openings] {
        lassign $opening x0 x1
        if {$x0 > $x} {
            lappend blocked $x $x0
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
        lappend blocked $x [$die xMax]
    }
    set rects ""
    foreach {x0 x1} $blocked {
        append rects [format "     RECT  %s %s %s %s ;\n" [expr {$x0 / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    }
    set obs [string first "\n  OBS\n" $text]
    set pattern "\n\\s*LAYER $supply_name ;\n(\\s*RECT\\s+(\[^;\]+);\n)"
    if {$obs < 0 || ![regexp -start $obs -indices $pattern $text -> range coordinates]} {
        error "the abstract has no blockage on $supply_name"
    }
    set outline [lmap value [string range $text {*}$coordinates] { expr {round($value * $dbu)} }]
    if {$outline ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        error "the blockage on $supply_name is not the outline: $outline"
    }
    set text [string replace $text {*}$range $rects]
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    puts "views: opened the $supply_name blockage over [llength $pin_boxes] supply pins, [expr {[llength $blocked] / 2}] blocked strips left"
    puts "FIGURE views_lef_supply_pins [llength $pin_boxes]"
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set lef_pins [regexp -all {\n\s*PIN \S+} $text]
    set terms [llength [$block getBTerms]]
    puts "views: wrote $lef"
    puts "FIGURE views_lef_pins $lef_pins"
    if {$lef_pins != $terms} {
        lappend failures "the abstract has $lef_pins pins and the block $terms"
    }
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> lef_width lef_height]} {
        lappend failures "the abstract gives no size"
    } else {
        puts "FIGURE views_lef_size_um \"$lef_width x $lef_height\""
        if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
            lappend failures "the abstract is $lef_width x $lef_height um, the die $width x $height um"
        }
    }
}

foreach failure $failures {
    puts "MISS $failure"
}
if {[llength $failures]} {
    puts "views: $mode $corner FAIL"
    exit 1
}
puts "views: $mode $corner PASS"
