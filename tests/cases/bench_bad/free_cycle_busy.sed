# the model takes a ring edge in the free cycles after a core reset as not ready
s/if (c < core_rise_cycle + RING_READY_FROM) return 2;/if (c < core_rise_cycle + RING_READY_FROM) return 0;/
