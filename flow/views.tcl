# BILBY-M2L hand-off views

source flow/settings.tcl
source scripts/views_common.tcl

set corner [require_env VIEWS_CORNER]
set views_dir [require_env VIEWS_DIR]
set source_dir [require_env VIEWS_SOURCE]
puts "views: $corner corner from $source_dir"

read_block $corner $source_dir

# Propagate the built clock tree, since with an ideal clock the view would leave the
# engine's own insertion out of its arcs
set ::clock_tree_built 1
set sdc constraints/bilby_m2l_views.sdc
if {[info exists ::env(VIEWS_SDC)]} {
    set sdc $::env(VIEWS_SDC)
}
read_sdc [require_file $sdc]

# Write the timing view of the corner
set lib $views_dir/${design}_$corner.lib
file delete $lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
set file [open [require_file $lib]]
set text [read $file]
close $file
puts "views: wrote $lib"

# Count the view's pins and arcs
set failures {}
set pins [regexp -all {\n\s*pin\("[^"]+"\)} $text]
set ports [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
puts "FIGURE views_${corner}_pins $pins"
if {$pins != $ports} {
    lappend failures "the view has $pins pins and the block $ports ports"
}
foreach {kind type} {setup setup_rising hold hold_rising clock_to_output rising_edge clock_tree max_clock_tree_path} {
    set count [regexp -all "timing_type : $type;" $text]
    puts "FIGURE views_${corner}_${kind}_arcs $count"
    if {!$count} {
        lappend failures "the view has no $type arc"
    }
}

# Write the abstract once, with the typical view; it is the same at every corner.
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
    puts "views: $corner FAIL"
    exit 1
}
puts "views: $corner PASS"
