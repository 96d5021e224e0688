# ============================================================================
# sdc_unconstrained.sed : constraints leaving m_axis_tlast untimed
# ============================================================================

s/^set stream_outputs \[get_ports {s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata\[\*\]}\]$/set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*]}]/
