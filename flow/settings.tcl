# ============================================================================
# settings.tcl : layout settings of both levels, by stage
# ============================================================================

# The level (balkhash_tmu or balkhash_tmu_4way) comes from LEVEL, and its
# own outline, ways and spare sites from flow/levels.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "balkhash_tmu"}]
source flow/levels/$level.tcl

# ----------------------------------------------------------------------------
# Views and run
# ----------------------------------------------------------------------------
set design         $level
set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lef       $platform_dir/lef/sg13g2_stdcell.lef
set macro_64       RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_32       RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters  [list $macro_64 $macro_32]
set corner_libs    [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_dir/lib/${macro_64}_slow_1p08V_125C.lib \
               $sram_dir/lib/${macro_32}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_dir/lib/${macro_64}_fast_1p32V_m55C.lib \
               $sram_dir/lib/${macro_32}_fast_1p32V_m55C.lib]]
set sdc_file       constraints/balkhash_tmu.sdc
set flow_dir       [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : $level_flow_dir}]
set thread_count   [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.53
set core_aspect        1.6
set core_margin        10.0

# The level's file fixes the outline in sites and rows.
set site_name          CoreSite
set site_width         0.48
set row_height         3.78

# Macro slices, one for each way, stacked from the south core edge
set way_pattern        {^way\\?\[(\d+)}
set macro_orientation  MX
set macro_gap          20.0
set macro_halo_x       10.0
set macro_halo_y       4.0
set row_min_width      10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set north_pin_layer    Metal2
set west_pin_layer     Metal3
set north_pin_count    261
set west_pin_count     108

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# TopMetal1 and TopMetal2 carry supplies only, so no signal or clock crosses
# a macro row above Metal4's blockage on the macros (see the clock tree and
# clock gate stages for how clock nets keep to one side of a row).
set signal_layers      Metal2-Metal5
set clock_layers       Metal4-Metal5
set top_signal_layer   Metal5
set macro_cross_layer  Metal5
set unused_layers      {TopMetal2}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.44
set strap_tm1_width    6.0
set strap_tm1_pitch    60.0
set strap_tm1_offset   20.0
set macro_strap_width  2.0
set macro_strap_pitch  25.0
set macro_strap_offset 6.0
set macro_grid_halo    {2.0 1.0}
set supply_pin_layer   TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_twins [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]
set scan_enable_port   scan_en
set scan_chain_clocks  {clk clk clk clk clk clk clk hclk}
set first_stage_pattern {*first_stage*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set pin_flops          {s_axis_tready}
set place_density      0.62
set place_seed         1
set setup_goal_ns      -0.36

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set cts_cluster_size    8
set max_fanout    8
set spare_clock_reach_um 100.0
set spare_clock_limit_um 120.0
set spare_clock_slew_ns  0.10
set cts_max_skew        0.10
set cts_max_sink_slew   0.18
set cts_max_diameter    200.0
set macro_clock_lead_ns 0.25
set macro_clock_buffer  sg13g2_buf_8
set macro_clock_inverter sg13g2_inv_8
set macro_clock_reach_um 800.0
set macro_clock_window_ns 0.05
set macro_clock_early_ns 0.60
set macro_clock_tries   40
# On the routed layout the ECO feeds a macro's clock buffer from another net
# where its lead lies outside macro_lead_low_ns to macro_lead_high_ns
# (flow/macro_lead.tcl), pricing the change of input wire at
# macro_lead_ns_per_um.
set macro_lead_low_ns   0.15
set macro_lead_high_ns  0.40
set macro_lead_ns_per_um 0.0004
# A farther net's new wire was priced 0.2 ns early where it ran round a macro.
set macro_lead_reach_um 200.0
# A macro clocked too early gets delay cells in front of its buffer instead,
# down to a lead of macro_lead_delay_to_ns.
set macro_lead_delay_to_ns 0.35
set macro_delay_cells   {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
# A clock gate whose registers lie on both sides of a macro row gets a copy
# for each band between rows holding at least gate_clone_min_sinks of them
# (flow/gate_clones.tcl). Clock nets spanning more than clock_long_span_um are
# named in the tree's report.
set clock_gate_cells    {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gate_clone_min_sinks 8
set clock_long_span_um  700.0
set clock_side_reach_um 250.0
# The clock tree stage's setup repair aims 0.20 ns over the estimate: routed,
# the tree's branches part by up to 0.3 ns from the placement estimate it was
# balanced on, and at an aim of 0.05 ns the ECO ended 0.02 to 0.06 ns over
# zero on sign-off's extraction, 0.10 ns at 0.20 and at 0.30.
set setup_margin_ns     0.20
set hold_margin_ns      0.1
set hold_uncertainty_ns 0.05
set macro_hold_margin_ns 0.05
set macro_pad_cell      sg13g2_dlygate4sd1_1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set gap_adjustment      0.05
set channel_metal3_adjustment 0.3
set bottom_signal_layer Metal2
set route_seed          1
set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2}

# Routed stages are timed on sign-off's extraction and RC corners: OpenROAD's
# extraction of the routed DEF with the kit's rules and the technology LEF's
# cut resistances, and the wire capacitance scaled for each corner.
set extract_program     openroad
set corner_cap_scale    {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The routed stages time at sign-off's corners, so the ECO's margins no longer
# cover the 12% of wire capacitance that nominal extraction left out. Slews
# are held to half the Liberty limit (1.0 ns) and setup to 0.15 ns. The
# margins of 0.3 ns and 40% that covered it upsized enough buffers to cost
# the three-way block 0.25 mW.
set eco_setup_margin_ns  0.15
set eco_cap_margin       20
set eco_slew_margin      50
set shift_hold_margin_ns 0.03
# The routed stages time on sign-off's own extraction, so the last hold
# repair aims at sign-off's bar (0.017 ns) plus the residual of the
# correlation of flow and sign-off timing and the change that detailed
# routing makes to the estimated wires of the repair (specification, clock
# tree section). Endpoints still below final_hold_aim_ns on the final routes
# get a delay cell where their setup slack exceeds final_pad_setup_ns.
set func_hold_margin_ns 0.04
set final_hold_aim_ns   0.03
set final_pad_setup_ns  0.8
# The last stage's repair of the reset bound aims at the ECO's setup margin:
# at 0.05 ns the hold padding on the reset tree left the rst_n paths of the
# four-way block at +0.05 to +0.06 ns, below the 150 MHz grade's +0.100 ns.
set reset_bound_margin_ns 0.15
set hold_held_net_um    300.0
set shift_cross_hold_margin_ns 0.05
