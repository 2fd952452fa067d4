# the reply words cleared by a core reset, so a ring side that has not yet seen the reset takes status done and data 0
s/^\( *\)if (!core_side_rst && core_state == CORE_BUSY && command_done) begin$/\1if (core_side_rst) begin\n\1  response_status <= STATUS_DONE;\n\1  response_data   <= '0;\n\1end else if (core_state == CORE_BUSY \&\& command_done) begin/
