# the event receivers take west records one cycle after the core is ready
s/^  assign take           = west_event_valid_q & accept;/  logic accept_late;\n  always_ff @(posedge clk) accept_late <= accept;\n  assign take           = west_event_valid_q \& accept_late;/
