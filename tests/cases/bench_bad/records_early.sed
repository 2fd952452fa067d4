# the event receivers take west records one cycle before the core is ready, as the sweep ends
s/\.accept           (core_ready),/.accept           (!init_active),/
