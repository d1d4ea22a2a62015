fifo_depth,line_cycles,throttle_cycles
8,3881,137
16,3874,93
32,3868,70
