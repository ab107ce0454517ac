# units whose outputs are free inputs of the simulation
black_box fakeram_256x128 fakeregfile_64x64 oic_tile

# signals that the change reads, as the RTL writes them
saturated = &u_limit_monitor.limit_count[15:0] expect true
events_address = u_register_bridge.access_addr[15:0] == 16'h0003 expect true
clear_bit = u_register_bridge.access_wdata[30] expect true
core_reset = u_core_reset_sync.second_stage expect true near u_limit_monitor.limit_events*

# register_write at the events address, where state 2 is EXECUTE
events_write = (u_register_block.state[2:0] == 3'd2) & u_register_bridge.access_valid & u_register_bridge.access_write & (u_register_bridge.access_addr[15:0] == 16'h0003) expect true

# stimulus
bias u_limit_monitor.limit_count[15:0] 0.6 16'hffff
bias u_register_bridge.access_addr[15:0] 0.6 16'h0003 16'h000a
