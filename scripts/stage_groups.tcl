# ============================================================================
# stage_groups.tcl : timing endpoints of each pipeline stage
# ============================================================================

# A register is named for the stage that reads it, so the row of a stage holds
# the registers that its edge loads (i2_* close I1, c1_* close C0). Patterns
# match full pin names, with * as the only wildcard. A row may name the clock of
# its registers and the registers that launch its paths.
#
#   name  edge  work  endpoint patterns  {clock}  {launch patterns}

set stage_groups {
    {Reset - "Reset release, both clocks (recovery)"
        {*/RESET_B}}
    {I0 0 "Beat registers"
        {u_ingest.beat_first* u_ingest.beat_second* u_ingest.held* u_ingest.i1_valid*
         u_ingest.u_first_gate.* u_ingest.u_second_gate.*}}
    {I1 1 "Center products"
        {u_ingest.i2_* u_ingest.u_i2_gate.*}}
    {I2 2 "Bucket, tag, read address"
        {u_hash.rd_* u_hash.u_rd_gate.*}}
    {I2 2 "Read address at the macro inputs"
        {way[*].u_way.macro_address* way[*].u_way.macro_enable_* way[*].u_way.macro_read_*
         way[*].u_way.macro_write_* way[*].u_way.u_address_gate.*}
        {} {u_ingest.i2_* u_flush.*}}
    {RD 3 "Macro read, new segment carrier"
        {way[*].u_way.u_sram_*.u_macro/A_ADDR* way[*].u_way.u_sram_*.u_macro/A_MEN
         way[*].u_way.u_sram_*.u_macro/A_REN way[*].u_way.read_pending*
         u_inflight.cap_* u_inflight.u_cap_gate.*}}
    {CAP 4 "Read data at the macro pins"
        {way[*].u_way.read_data_* way[*].u_way.u_cap_gate.*
         u_inflight.c0_* u_inflight.u_c0_gate.*}}
    {C0 5 "Patch, differences, variance sums, tag compare"
        {lane[*].u_lane.c1_* lane[*].u_lane.u_c1_gate.* u_inflight.c1_* u_inflight.u_c1_gate.*}}
    {C1 6 "Squares, limits"
        {lane[*].u_lane.c2_* lane[*].u_lane.u_c2_gate.* u_inflight.c2_* u_inflight.u_c2_gate.*}}
    {C2 7 "Pass tests, best pair, decision"
        {u_select.f0_* u_select.u_f0_gate.*}}
    {F0 8 "Leading zeros, normalization, seed"
        {u_refit.f1_* u_refit.u_recip_*.f1_* u_refit.stage_*[1]* u_refit.u_f1_gate.*
         u_refit.u_recip_*.u_f1_gate.*}}
    {F1 9 "t"
        {u_refit.f2_* u_refit.u_recip_*.f2_* u_refit.stage_*[2]* u_refit.u_f2_gate.*
         u_refit.u_recip_*.u_f2_gate.*}}
    {F2 10 "y1"
        {u_refit.f3_* u_refit.u_recip_*.f3_* u_refit.stage_*[3]* u_refit.u_f3_gate.*
         u_refit.u_recip_*.u_f3_gate.*}}
    {F3 11 "Weights"
        {u_refit.f4_* u_refit.stage_*[4]* u_refit.u_f4_gate.* u_refit.u_f4_weight_gate.*}}
    {F4 12 "Weighted products"
        {u_refit.f5_* u_refit.stage_*[5]* u_refit.u_f5_gate.* u_refit.u_f5_product_gate.*}}
    {F5 13 "Sums and saturation"
        {u_refit.out_* u_refit.u_out_gate.*}}
    {OUT 14 "Output register"
        {u_output.m_axis_* u_output.u_data_gate.*}}
    {Write 8 "Write command and write log"
        {way[*].u_way.command_* way[*].u_way.u_command_gate.* u_inflight.log8_* u_inflight.u_log8_gate.*}}
    {Write 9 "Macro inputs at the write edge"
        {way[*].u_way.macro_* way[*].u_way.u_address_gate.* way[*].u_way.u_data_gate.*}
        {} {way[*].u_way.command_*}}
    {Write 10 "Macro write, older write log"
        {way[*].u_way.u_sram_*.u_macro/A_DIN* way[*].u_way.u_sram_*.u_macro/A_WEN
         u_inflight.log10_* u_inflight.u_log10_gate.*}}
    {Control - "Sequencer, drain, event counts, configuration"
        {u_flush.* u_ingest.phase* lane[*].u_lane.cut_*}}
    {Counters - "Event counters"
        {u_counters.*}}
    {Crossings - "Compute side of both handshakes, reset synchronizer"
        {u_cdc_config.* u_cdc_snapshot.* u_reset_sync.*} clk}
    {Fabric - "AHB-Lite registers, fabric side of both handshakes"
        {*} hclk}
}
