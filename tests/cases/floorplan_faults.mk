# A partition configuration that routes one layer too high
export MAX_ROUTING_LAYER = M7
