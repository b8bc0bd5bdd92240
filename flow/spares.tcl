# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_span [expr {round($spare_cluster_width * $dbu)}]

# Map each row height to its orientation
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Read the tied inputs and the kind of each master
# CLK is left for the clock. The spare flops are plain DFFHQN, which the scan stitch does not
# collect, so they stay off the chains.
set mix {}
set spare_count 0
foreach {name number} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    set inputs {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && [$term getName] ne "CLK"} {
            lappend inputs [$term getName]
        }
    }
    if {[llength $inputs] > $spare_tie_inputs} {
        error "spares: $name has more inputs than one tie cell takes"
    }
    set kind [string tolower [lindex [split $name _] 0]]
    lappend mix $master $kind $inputs $number
    incr spare_count $number
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
    error "spares: no tie master $spare_tie"
}
set tie_kind [string tolower [lindex [split $spare_tie _] 0]]

# Clock the flops from the core_clk port net, which the tree builder has yet to build on
# A spare flop thus gets a leaf of the tree like any other register, and a metal-only change
# only has to rewire D and QN. Flops stay free of dont_touch, because a dont_touch register
# stops the tree builder when it takes the CLK pin onto a leaf net.
set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} {
    error "spares: core_clk has no net"
}

# Set a cell in the cluster's rows, which fill outwards from the point
proc place_spare {inst} {
    global cursor row origin_x origin_y cluster_span site_width row_pitch row_orient
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $cluster_span} {
        set cursor 0
        incr row
    }
    set offset [expr {$row % 2 ? ($row + 1) / 2 : -$row / 2}]
    set x [expr {$origin_x + $cursor}]
    set y [expr {$origin_y + $offset * $row_pitch}]
    set orient [expr {[dict exists $row_orient $y] ? [dict get $row_orient $y] : "R0"}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width + $site_width}]
}

set touched {}
set flops 0
foreach {cluster point_x point_y} $spare_clusters {
    # Snap the cluster's corner to the sites and rows of the core
    set sites [expr {round(($point_x * $dbu - $cluster_span / 2 - [$core xMin]) / double($site_width))}]
    set origin_x [expr {[$core xMin] + $sites * $site_width}]
    set rows [expr {round(($point_y * $dbu - [$core yMin]) / double($row_pitch))}]
    set origin_y [expr {[$core yMin] + $rows * $row_pitch}]
    set row 0
    set cursor 0

    # Create the cells, each tie cell ahead of the cells it drives
    set load $spare_tie_inputs
    set tie_net NULL
    set kinds [dict create]
    foreach {master kind inputs number} $mix {
        for {set copy 0} {$copy < $number} {incr copy} {
            if {$load + [llength $inputs] > $spare_tie_inputs} {
                set tie_count [expr {[dict exists $kinds $tie_kind] ? [dict get $kinds $tie_kind] : 0}]
                set tie [odb::dbInst_create $block $tie_master spare_${cluster}_${tie_kind}_$tie_count]
                dict incr kinds $tie_kind
                set tie_net [odb::dbNet_create $block spare_${cluster}_low_$tie_count]
                [$tie findITerm L] connect $tie_net
                place_spare $tie
                lappend touched [$tie getName]
                set load 0
            }
            set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict incr kinds $kind
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$count]
            foreach pin $inputs {
                [$inst findITerm $pin] connect $tie_net
                incr load
            }
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} {
                $clock connect $clock_net
                incr flops
            } else {
                lappend touched [$inst getName]
            }
            place_spare $inst
        }
    }
}
connect_supplies

# Keep repair from the gates and tie cells
set_dont_touch [get_cells $touched]
puts [format "spares: %d clusters of %d cells and their tie cells, %d spares in all, %d of them flops on core_clk" \
    [expr {[llength $spare_clusters] / 3}] $spare_count [expr {[llength $touched] + $flops}] $flops]
