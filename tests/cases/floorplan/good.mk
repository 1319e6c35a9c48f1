# floorplan check case, written by hand: good
export MAX_ROUTING_LAYER = M6
