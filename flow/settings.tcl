# BILBY-M2L flow settings

set design bilby_m2l
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# Libraries
# LVT comes first so that flops and clock buffers default to it.
set vt_flavors {LVT SLVT RVT}
set lib_files {}
foreach vt $vt_flavors {
    lappend lib_files \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set fast_lib_files [string map {_SS_ _FF_} $lib_files]
set macro_names {fakeram7_64x256 fakeram7_256x32 fakeram7_128x64}
set macro_lib_files {}
set macro_lefs {}
foreach macro $macro_names {
    lappend macro_lib_files $platform_dir/lib/NLDM/$macro.lib
    lappend macro_lefs $platform_dir/lef/$macro.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set rc_file $platform_dir/setRC.tcl

# Cells kept out of the netlist
# RVT is read only for the port driver and the clock gate of the RTL. DFFHQx4 and
# DFFLQx4 have no scan twin, and scan flops come in by the swap after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4_* DFFLQx4_* ICGx*DC_*}
set slvt_share_limit 0.35

# Checkpoints
set synth_dir $build_dir/synth
set synth_netlist $synth_dir/$design.v
set floorplan_dir $build_dir/floorplan
set scan_dir $build_dir/scan
set pdn_dir $build_dir/pdn
set place_dir $build_dir/place
set cts_dir $build_dir/cts
set route_dir $build_dir/route
set final_dir $build_dir/final

# Synthesis
# The layout is built for the 1.25 GHz grade (core_clk at 800 ps) from synthesis on; it then
# also meets the 889 ps of the 1.125 GHz grade. Every stage reads these constraints.
set synth_sdc constraints/bilby_m2l_1250_func.sdc
set top_parameters {LANES 16}

# Floorplan
# The die is fixed at the outline of the RTL freeze.
set die_width 264.222
set die_height 131.760
set site asap7sc7p5t
set row_height 0.270
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.16
set edge_width 10.0
set centre_channel 8.5
set edge_pin_layers {M4 M6}
set top_pin_layers {M5 M7}
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# Scan
set scan_chains 16
set synchronizer_first_stage {*_sync.first_stage*}

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set macro_strap_pitch 2.7
set riser_width 0.544
set riser_spacing 0.544
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 16.2

# Placement
set place_density 0.60
set setup_margin 0.0
set port_buffer BUFx4_ASAP7_75t_L

# Scan enable tree
# Level 0 is the buffer at the scan_en pin, and five levels follow it. Each level gives its
# cell and the most loads that one of its buffers drives, down to the leaves on the SE pins.
# The port buffer drives a single buffer in the middle of the core, so that the wire from
# the south edge is cut before the tree splits. That buffer drives three, which covers up to
# 15,552 loads (release 3.0 has about 11,600).
set scan_enable_levels {
    BUFx16f_ASAP7_75t_L 1
    BUFx16f_ASAP7_75t_L 3
    BUFx12f_ASAP7_75t_L 6
    BUFx12f_ASAP7_75t_L 6
    BUFx8_ASAP7_75t_L 6
    BUFx6f_ASAP7_75t_L 24
}

# Spares
# Each cluster gets the mix at its point (x and y in um), in rows spare_cluster_width wide, and a
# tie cell for every spare_tie_inputs inputs or fewer.
set spare_clusters {
    lanes_west_south   62  24
    lanes_west_middle  62  65
    lanes_west_north   62 100
    lanes_east_south  202  24
    lanes_east_middle 202  65
    lanes_east_north  202 100
    band_edge_west     28  66
    band_west          96  66
    band_east         168  66
    band_edge_east    236  66
    centre_west       122  60
    centre_east       142  60
    centre_north      132  80
    centre_south      132  32
    control_west      122   8
    control_east      142   8
}
set spare_mix {
    INVx1_ASAP7_75t_L 3
    INVx2_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 3
    NAND2x1_ASAP7_75t_L 3
    NOR2x1_ASAP7_75t_L 3
    AOI21x1_ASAP7_75t_L 2
    OAI21x1_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_inputs 12
set spare_cluster_width 5.4

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk_layers {M5 M6 M7}
set clock_max_skew 50
# A memory clock pin takes 25 fF from a buffer beside it, which a BUFx8 drives with a sharp edge
# for a third of a BUFx16f's power in every cycle, idle included
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_lead 40
set macro_buffer_delay 25
set macro_clock_ps_per_um 0.3
set macro_clock_tolerance 10
set cts_setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
# M1 carries the cell pins and the ways into them. Wires start on M2, as in the stock platform,
# because the router's M1 patches beside the cells' V0 cuts break V0.M1.AUX.3.
set lowest_routing_layer M2
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# Routing repairs setup to a margin past zero, as it does hold, because at 800 ps many ends
# close near zero in groups of 16 lanes and the router's extraction gives vias no resistance,
# while the ECO stage on the sign-off extraction may change at most 50 cells.
set route_setup_margin 10
set route_slack_floor -20
set route_hold_allowance 3
# Setup repair before routing takes SLVT cells that later repairs leave in place, up to a
# quarter of the cells, and an SLVT cell draws up to 0.3 uW more than its LVT twin at 1.25 GHz.
# Every SLVT cell whose paths keep this slack in LVT goes back to LVT.
set vt_recovery_margin 20
# At SS an LVT cell leaks about seven times its RVT twin. Every LVT cell whose paths keep this
# slack on the global routes goes to RVT. Over releases 3.0 and 3.1 the sign-off extraction read
# an end up to 29.8 ps worse than the global routes did, so 48 ps here keeps 18 ps at sign-off.
# The clock network, the spares and the scan enable tree keep their cells.
set rvt_recovery_margin 48
set rvt_recovery_keep_names {clkbuf_* clkinv_* clkload* clone_* *_clock_buffer spare_* scan_en_tree_* TAP_* PHY_*}
set rvt_recovery_keep_masters {ICG* TAPCELL* FILLER* DECAP*}
set detail_route_iterations 64

# ECO
# The ECO stage aims 1 ps past the flow's hold margin, because the sign-off timer read hold at
# FF up to 0.4 ps lower than this stage does on the same extraction. Setup at 800 ps must keep
# 18 ps at sign-off, and the extraction moves the ends that routing repairs to 10 ps by +10 to
# +16 ps, so the stage repairs the few ends that land under 18 ps, again with 1 ps to spare.
set eco_dir $build_dir/eco
set eco_hold_target 6
set eco_setup_target 19

# Final
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt {L SL R} {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set gds_allow_empty {^fakeram7_}
