# the ready bit reaches the ring node through three flops instead of two, one ring cycle late
/u_ack_sync (/,/u_ready_sync (/s/\.STAGES (2)/.STAGES (3)/
