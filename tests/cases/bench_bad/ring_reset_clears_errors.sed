# the register decoder, and with it ERRORS, is reset by a ring reset too
/u_config (/,/\.rst/ s/(core_rst)/(core_side_rst)/
