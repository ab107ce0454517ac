core_reset_qn   u_core_reset_sync.second_stage
dac_valid_qn    u_egress.dac_valid
dac_corr_qn     u_egress.dac_corr
state_qn        u_register_block.state
access_valid_qn u_register_bridge.access_valid
access_write_qn u_register_bridge.access_write
access_addr_qn  u_register_bridge.access_addr
access_wdata_qn u_register_bridge.access_wdata
