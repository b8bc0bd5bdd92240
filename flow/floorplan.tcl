# BILBY-M2L floorplan

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_libraries
read_verilog $synth_netlist
link_design $design
read_constraints
file mkdir $floorplan_dir
check_constrained $floorplan_dir/check_setup.rpt

set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Fit the core inside the fixed die, the margin on every side
# The margin keeps the straps of the power grid clear of the pins on the die edges.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [um [$found getWidth]]
    }
}
set width $die_width
set height $die_height
set core_width [expr {$width - 2 * $core_margin}]
set core_height [expr {$height - 2 * $core_margin}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 0.0005 || $rows % 2} {
    error [format "core height %.3f um does not hold an even number of %.3f um rows" $core_height $row_height]
}
if {abs($sites * $site_width - $core_width) > 0.0005} {
    error [format "core width %.3f um does not hold a whole number of %.3f um sites" $core_width $site_width]
}
set core_low $core_margin
set core_high [expr {$height - $core_margin}]
puts [format "die: %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
puts [format "core: %.3f x %.3f um, %d rows of %d sites, utilization %.2f%%" \
    $core_width $core_height $rows $sites [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] $core_high] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# Find the macros by master
proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}
set banks [masters_of fakeram7_64x256]
set charge [masters_of fakeram7_128x64]
set scale [masters_of fakeram7_256x32]
if {[llength $banks] != 8 || [llength $charge] != 1 || [llength $scale] != 1} {
    error "expected 8 bank, 1 charge and 1 scale macros, found [llength $banks], [llength $charge] and [llength $scale]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set charge_width [um [[$charge getMaster] getWidth]]
set charge_height [um [[$charge getMaster] getHeight]]
set scale_width [um [[$scale getMaster] getWidth]]
set scale_height [um [[$scale getMaster] getHeight]]

# Derive the columns from west to east
# The charge and scale macros face each other across a channel that carries both pin rows.
set centre_width [expr {$charge_width + $scale_width + $centre_channel + 2 * $macro_halo}]
set lane_width [expr {($core_width - 2 * $edge_width - 4 * $bank_width - $centre_width) / 2}]
if {$lane_width < $tap_distance + 2 * $macro_halo} {
    error [format "lane columns of %.2f um leave rows shorter than the tap distance" $lane_width]
}
set west [expr {$core_margin + $edge_width}]
set east [expr {$width - $core_margin - $edge_width}]
set bank_x [list \
    $west \
    [expr {$west + $bank_width + $lane_width}] \
    [expr {$east - 2 * $bank_width - $lane_width}] \
    [expr {$east - $bank_width}]]
set centre_x [expr {[lindex $bank_x 1] + $bank_width}]
puts [format "columns: edge %.2f, bank %.2f, lanes %.2f, centre %.2f um" $edge_width $bank_width $lane_width $centre_width]

# Place the banks
# In R0 all bank pins lie on the west edge on M4, with rd_out at the bottom of it, so MY turns
# them east. Each pair of banks faces the lane column between them, and the south banks are
# turned over in y (R180 and MX) so that rd_out lies next to the middle band.
set orientation(0,0) MY
set orientation(0,1) R0
set orientation(0,2) MY
set orientation(0,3) R0
set orientation(1,0) R180
set orientation(1,1) MX
set orientation(1,2) R180
set orientation(1,3) MX
foreach inst $banks {
    set name [$inst getName]
    if {![regexp {bank_t(\d)_b(\d)} $name -> buffer bank]} {
        error "cannot tell buffer and bank of $name"
    }
    set x [lindex $bank_x $bank]
    set y [expr {$buffer == 0 ? $core_high - $bank_height : $core_low}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation($buffer,$bank)
    puts "bank $bank of buffer $buffer: $name at $x $y $orientation($buffer,$bank)"
}

# Place the charge and scale macros flush north, pins facing each other
set charge_x [expr {$centre_x + $macro_halo}]
set scale_x [expr {$centre_x + $centre_width - $macro_halo - $scale_width}]
place_macro -macro_name [$charge getName] -location [list $charge_x [expr {$core_high - $charge_height}]] -orientation MY
place_macro -macro_name [$scale getName] -location [list $scale_x [expr {$core_high - $scale_height}]] -orientation R0
foreach inst [concat $banks $charge $scale] {
    $inst setPlacementStatus FIRM
}
check_macros

# Cut rows around macros, keeping no piece shorter than the tap distance
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

# Place the factor pins in the middle band, west and east at the same offsets
# Pins alternate between M4 and M6, and each fac_out pin takes the place of its fac_in twin.
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set factor_pins [concat valid tag [bits beat 9] [bits data 256]]
set band_low [expr {$core_low + $bank_height + $macro_halo}]
set band_high [expr {$core_high - $bank_height - $macro_halo}]
set step [expr {($band_high - $band_low) / [llength $factor_pins]}]
set index 0
foreach pin $factor_pins {
    set layer [lindex $edge_pin_layers [expr {$index % 2}]]
    set y [expr {$band_low + ($index + 0.5) * $step}]
    place_pin -pin_name fac_in_$pin -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name fac_out_$pin -layer $layer -location [list $width $y] -force_to_die_boundary
    incr index
}

# Spread a list of pins along the north or south edge between two x positions
proc spread_pins {pins edge x_low x_high layers} {
    global height
    set y [expr {$edge eq "north" ? $height : 0}]
    set step [expr {($x_high - $x_low) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        set x [expr {$x_low + ($index + 0.5) * $step}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
set centre_high [expr {$centre_x + $centre_width}]
set middle [expr {$width / 2}]

# Place the charge pins over the centre column
spread_pins [concat chg_valid chg_first [bits chg_data 64] [bits chg_desc 19] chg_ready] \
    north $centre_x $centre_high $top_pin_layers

# Place core_clk mid-south with the resets and scan modes beside it
set clock_gap 1.0
place_pin -pin_name core_clk -layer [lindex $top_pin_layers 1] -location [list $middle 0] -force_to_die_boundary
spread_pins {scan_mode scan_en core_rst_n} south [expr {$middle - 4 * $clock_gap}] [expr {$middle - $clock_gap}] $top_pin_layers
spread_pins {cfg_clk cfg_rst_n} south [expr {$middle + $clock_gap}] [expr {$middle + 3 * $clock_gap}] $top_pin_layers

# Place the result pins west and the control pins east of them, over the centre column
spread_pins [concat res_valid res_last res_ready [bits res_free 2] [bits res_tid 16] [bits res_data 64]] \
    south $centre_x [expr {$middle - 4 * $clock_gap}] $top_pin_layers
spread_pins [concat ctl_req ctl_we ctl_ack [bits ctl_addr 12] [bits ctl_wdata 32] [bits ctl_rdata 32]] \
    south [expr {$middle + 3 * $clock_gap}] $centre_high $top_pin_layers

# Spread the scan chain pins over the two halves of the south edge
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend east_scan "scan_in\[[expr {$chain + 8}]\]" "scan_out\[[expr {$chain + 8}]\]"
}
spread_pins $west_scan south $west $centre_x $top_pin_layers
spread_pins $east_scan south $centre_high $east $top_pin_layers

# Stop on any pin left unplaced
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$term getName] is not placed"
    }
}

check_macros
write_stage $floorplan_dir
