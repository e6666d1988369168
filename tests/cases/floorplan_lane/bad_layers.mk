# Lane settings of the small case

export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export FASTROUTE_TCL = layers.tcl
