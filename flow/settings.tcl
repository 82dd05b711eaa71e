# DESIGN
set design demod
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set func_sdc constraints/demod_func.sdc
set shift_sdc constraints/demod_shift.sdc
set thread_count $::env(THREADS)

# KIT
set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's technology LEF names the via rules that the sign-off reads the DEF with.
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
# The cell views are the platform's, which the sign-off times with. The kit's own views (revision 0.1.4) give
# every input pin a capacitance range, and the timer loads late edges with its upper end, so the routed block
# read setup about 0.2 ns worse than the sign-off on the same layout.
set cell_lib $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}   ;# Liberty name endings of the SRAM views
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set site CoreSite

# FLOORPLAN
# The outline is fixed since RTL freeze. It was sized from the frozen netlist's placed standard-cell area
# (942,427 um2 with scan flops) and the macros (526,984 um2) at 48% starting utilization and 1.6:1.
set core_width 2211.36                  ;# um, 4,607 sites
set core_height 1383.48                 ;# um, 366 rows
set core_margin 10.0                    ;# um from die edge to core on every side
set macro_area 526984.0                 ;# um2, eight SRAMs from their LEF outlines
set utilization 0.48                    ;# starting utilization, which sized the outline
set utilization_tolerance 0.02          ;# measured utilization may rise above the start by this much
set aspect_ratio 1.6                    ;# width over height, long side south

# MACROS
set macro_channel 40.0                  ;# um, least gap between two macros
set macro_halo 10.0                     ;# um of placement keep-out around every macro
# name  master  instance path  place  orientation
set macro_plan {
    TT0   RM_IHPSG13_1P_256x32_c2_bm_bist  {u_lane0 u_table u_macro}          north  R0
    TT1   RM_IHPSG13_1P_256x32_c2_bm_bist  {u_lane1 u_table u_macro}          north  R0
    TT2   RM_IHPSG13_1P_256x32_c2_bm_bist  {u_lane2 u_table u_macro}          north  R0
    TT3   RM_IHPSG13_1P_256x32_c2_bm_bist  {u_lane3 u_table u_macro}          north  R0
    BANK0 RM_IHPSG13_1P_256x64_c2_bm_bist  {u_bank_ctrl u_bank0 u_macro}      south  MX
    BANK1 RM_IHPSG13_1P_256x64_c2_bm_bist  {u_bank_ctrl u_bank1 u_macro}      south  MX
    SB    RM_IHPSG13_1P_256x64_c2_bm_bist  {u_sample_buffer u_ram u_macro}    east   MX
    BL    RM_IHPSG13_1P_256x32_c2_bm_bist  {u_window_close u_baseline u_macro} west  R0
}

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_keepout 20.0             ;# um free of pins at each die corner

# POWER GRID
# The Metal5 straps sit between two rails, so that the stacks from the rails up to TopMetal1 never pass
# through a strap of the other net. Their pitch of eight rows stays below the 38.8 um height of an SRAM's
# VDD! pins, so that every SRAM supply pin is crossed by at least one strap of its net.
set rail_width 0.44                     ;# um, Metal1 followpins as drawn by the kit's cells
set strap_width 4.0                     ;# um, TopMetal1, vertical, also the block's supply pins
set strap_pitch 75.6
set strap_offset 13.6
set mesh_width 1.6                      ;# um, Metal5, horizontal, across the core and the SRAMs
set mesh_pitch 30.24                    ;# eight rows
set mesh_spacing 13.52                  ;# VDD four rows above VSS
set mesh_offset 1.89                    ;# centre of the first strap, mid-row

# PLACEMENT
set place_density 0.60
set signal_layers Metal1-Metal5
set lane_depth 170.0                    ;# um of rows under each tone table for its lane's E2 to E4 stages
set root_gate_rise 2                    ;# rows from the banks' halo up to the root gate
set pclk_region_width 200.0             ;# um, pclk registers beside the APB pins
set pclk_region_height 200.0
set setup_margin 0.3                    ;# ns kept by setup repair at placement, lost again at global route

# SPARE CELLS
# One cluster: kind, master and count. The flip-flops take their clock from the cluster's own clock gate,
# whose enable is tied low, so that they are clocked for timing but never toggle.
set spare_cluster {
    flop   sg13g2_sdfrbpq_1  4
    gate   sg13g2_slgcp_1    1
    inv    sg13g2_inv_1      4
    nand2  sg13g2_nand2_1    4
    nor2   sg13g2_nor2_1     4
    nand3  sg13g2_nand3_1    2
    nor3   sg13g2_nor3_1     2
    aoi21  sg13g2_a21oi_1    2
    oai21  sg13g2_o21ai_1    2
    aoi22  sg13g2_a22oi_1    2
    mux2   sg13g2_mux2_1     2
    xor2   sg13g2_xor2_1     2
    buf    sg13g2_buf_8      1
}
# Clusters by unit: name, register name patterns, clusters, clock of the cluster's gate.
set spare_units {
    apb      {u_apb_slave.* u_apb_cdc.*}           1  pclk
    csr      {u_csr.*}                             2  clk
    lane0    {u_lane0.*}                           1  clk
    lane1    {u_lane1.*}                           1  clk
    lane2    {u_lane2.*}                           1  clk
    lane3    {u_lane3.*}                           1  clk
    regfile  {u_acc_regfile.*}                     2  clk
    close    {u_window_close.*}                    1  clk
    hop      {u_hop_monitor.*}                     1  clk
    sample   {u_sample_in.* u_sample_buffer.*}     1  clk
    engine   {u_engine_ctrl.* u_bank_ctrl.*}       1  clk
    result   {u_result_out.*}                      1  clk
}
# Cluster centres in um, as release 2.0 placed them. A metal-only fix on this base is planned with these
# places, so each cluster keeps its own. A cluster missing here is placed by its unit's registers or for reach.
set spare_places {
    apb      {334.56 837.27}     csr0     {785.28 901.53}     csr1     {1133.28 863.73}    lane0    {442.56 1101.87}
    lane1    {966.24 1101.87}    lane2    {1370.88 1098.09}   lane3    {1846.56 1098.09}   regfile0 {1122.72 376.11}
    regfile1 {1620.00 395.01}    close    {745.44 553.77}     hop      {618.72 916.65}     sample   {1589.28 788.13}
    engine   {1357.92 716.31}    result   {218.88 429.03}     fill0    {2057.28 224.91}    fill1    {2132.16 618.03}
    fill2    {569.28 168.21}     fill3    {107.52 1011.15}    fill4    {2117.28 980.91}    fill5    {1742.40 149.31}
    fill6    {1607.52 1237.95}   fill7    {1162.08 1283.31}   fill8    {65.28 236.25}      fill9    {692.16 1222.83}
    fill10   {1214.40 168.21}    fill11   {65.28 584.01}      fill12   {887.52 224.91}
}
set spare_reach 375.0                   ;# um, Manhattan, from any logic cell to the nearest cluster
set spare_reach_margin 10.0             ;# um kept at global placement for legalization to move a cluster
set spare_grid 15.0                     ;# um between the row points that the reach is measured at
set spare_candidates 64                 ;# places tried for a coverage cluster
set spare_sample 2000                   ;# uncovered cells counted for each place
set spare_cluster_width 48.0            ;# um of a row that one cluster takes
set spare_area_limit 0.02               ;# of the cell area
set spare_tie_fanout 8                  ;# the kit's fanout limit
set spare_leaf_tries 12                 ;# nearest clock leaves tried for a spare gate
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

# CLOCK TREE
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_slew 0.15                 ;# ns at register pins, slow corner
set idle_chain_buffer sg13g2_buf_1      ;# free-running clk and pclk trees
set idle_leaf_buffer sg13g2_buf_2
set clock_cluster_size 8                ;# the kit's fanout limit, clock nets included
set clock_cluster_diameter 150.0       ;# um; 100 um gave the workload 0.2 mW more clock power (record 20)
set clock_max_skew 0.15                 ;# ns, within the port registers' share of the period

# CLOCK PLAN
# Planned clock arrivals at the slow corner in ns, against the mean arrival of the clk registers (plan,
# Clocks). The tree stage aims within the tolerance on the placement's wire estimates; the clock report
# holds the routed block to the windows.
set sram_clock_plan {TT0 -0.90 TT1 -1.05 TT2 -1.05 TT3 -0.90 BANK0 -1.10 BANK1 -1.10 SB -1.10 BL -0.95}
set sram_clock_window 0.10
set free_clock_plan -0.10               ;# free-running clk loads, the sample-bus pin registers among them
set free_clock_window 0.10
set pclk_spread_limit 0.15              ;# ns, all pclk registers
set pclk_leaf_tolerance 0.07            ;# ns, a pclk leaf this much before the latest gets one more buffer
set plan_tolerance 0.03
set sram_trunk_buffer sg13g2_buf_8      ;# beside the root gate, for the SRAMs far from it, and hubs
set sram_hubs {north {TT0 TT1 TT2 TT3}}  ;# SRAMs in a row fed by one wire and a hub buffer
set sram_repeater sg13g2_buf_4          ;# an SRAM clock pin's own driver, at the tree net it taps
set sram_repeater_delay 0.10            ;# ns, first guess of that repeater's delay at the slow corner
set sram_wire_delay 0.0002              ;# ns/um, first guess of the wire to it
set sram_reach 1500.0                   ;# um, farthest tree net that may feed it
set chain_buffer_delay 0.086            ;# ns, one chain buffer (buf_1) ahead of an SRAM repeater, slow corner

# ROUTING
# Metal2 carries most pin access and crowds first, so it keeps the least of its tracks for the global router.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10                   ;# percent below the kit's ratios
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
# Swapped in place, pin for pin, with SCD and SCE added.
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chain_count 8
set scan_band_height 18.9               ;# um, five rows of flops taken in one sweep
set scan_chain_clocks {clk clk clk clk clk clk clk pclk}   ;# chain 7 on pclk, as the SDC says
set synchronizer_first_stage {[./]meta(\$|$)}              ;# first flop of every synchronizer wrapper
set reset_free_register {\$_DFFE?_[PN]+_$}                 ;# synthesized name of a flop without reset
