# floorplan check case, written by hand: bad
export MAX_ROUTING_LAYER = M7
