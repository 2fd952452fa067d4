# a write that clears ERRORS bit 5 wins over a clip in the same cycle
s/errors <= errors_next | {credit_clipped, /errors <= errors_next | {credit_clipped \&\& !(local_command \&\& is_errors \&\& command_write \&\& command_data[5]), /
