set valid_flop {u_code.lane_out_valid$_SDFF_PP0_}
set fill_flop {u_input.fill\[3\]$_SDFFE_PP0P_}

# output live bit, fill >= 22, beside the fill count
# Each fill flop's QN carries its bit inverted, so the bit is ~(QN4 | QN3 & (QN2 | QN1)).
set live_term [spare_take oai21 $fill_flop]
set live_term_invert [spare_take inv $fill_flop]
set live [spare_take nor2 $fill_flop]

spare_input $live_term A1 [pin_net {u_input.fill\[1\]$_SDFFE_PP0P_} QN]
spare_input $live_term A2 [pin_net {u_input.fill\[2\]$_SDFFE_PP0P_} QN]
spare_input $live_term B [pin_net $fill_flop QN]
set live_term_n [spare_output $live_term output_live_term_n]

spare_input $live_term_invert A $live_term_n
set live_term_net [spare_output $live_term_invert output_live_term]

spare_input $live A [pin_net {u_input.fill\[4\]$_SDFFE_PP0P_} QN]
spare_input $live B $live_term_net
set live_net [spare_output $live output_live]

# live bit one cycle late, and the output valid's next state beside its pin register
set was_live [spare_take flop $valid_flop]
set next_invert [spare_take inv $valid_flop]
set next [spare_take nor2 $valid_flop]

spare_input $was_live D $live_net
set was_live_n [spare_output $was_live output_was_live_n]

spare_input $next_invert A [pin_net $valid_flop D]
set next_n [spare_output $next_invert lane_out_valid_next_n]

spare_input $next A $next_n
spare_input $next B $was_live_n
sink_move $valid_flop D [spare_output $next lane_out_valid_next]
