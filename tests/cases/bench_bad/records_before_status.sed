# the ready rule of model release 2.0: records are dropped until a STATUS read over the ring has
# shown the core ready
s/if (cycle < core_rise_cycle + RECORDS_FROM) return;/if (ready_shown == NEVER) return;/
