set events_flop {u_limit_monitor.limit_events\[0\]$_DFF_P_}
set read_flop {u_register_bridge.core_rdata\[30\]$_DFF_P_}

# flag and its next state beside the monitor
# The flag's next state is ~core_reset & (saturated | flag & ~(events_write & clear_bit)), so a set
# wins over a clear in the same cycle, as it does for the lane bits.
set flag [spare_take flop $events_flop]
set keep [spare_take aoi21 $events_flop]
set run [spare_take inv $events_flop]
set next_invert [spare_take oai21 $events_flop]
set next [spare_take inv $events_flop]

set flag_n [spare_output $flag limit_saturated_n]

spare_input $keep A1 [anchor_net events_write]
spare_input $keep A2 [anchor_net clear_bit]
spare_input $keep B $flag_n
set keep_net [spare_output $keep limit_saturated_keep]

spare_input $run A [anchor_net core_reset]
set run_net [spare_output $run limit_saturated_run]

spare_input $next_invert A1 [anchor_net saturated]
spare_input $next_invert A2 $keep_net
spare_input $next_invert B $run_net
set next_n [spare_output $next_invert limit_saturated_next_n]

spare_input $next A $next_n
spare_input $flag D [spare_output $next limit_saturated_next]

# read term, ORed into bit 30 ahead of the read data register
set flag_true [spare_take inv $read_flop]
set read_term [spare_take aoi21 $read_flop]
set read_bit [spare_take inv $read_flop]

spare_input $flag_true A $flag_n
set flag_net [spare_output $flag_true limit_saturated]

spare_input $read_term A1 $flag_net
spare_input $read_term A2 [anchor_net events_address]
spare_input $read_term B [pin_net $read_flop D]
set read_n [spare_output $read_term limit_saturated_read_n]

spare_input $read_bit A $read_n
sink_move $read_flop D [spare_output $read_bit limit_saturated_read]
