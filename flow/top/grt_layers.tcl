# LAYERS AND CAPACITIES
# The top routes up to M7, which crosses the tiles north to south. The tree was estimated
# on M5. Over the tiles M7 is the only layer, and the
# edge pins' wires run straight down it on tracks of their own, so M7 keeps its whole
# capacity: with a quarter of it reserved, the router saw overflow in every gcell where
# the pins stand close together, although each wire has its own track.
#
# The router gives the top routing layer the obstructions of the layer below it, on the
# view that a lone layer between a macro and the end of the stack leaves no room to
# uncross wires. With M7 as its top layer it therefore took the tiles' M6 obstruction
# onto M7 and saw no capacity over the tiles at all: its resource table showed M7 at
# 5.3 million against 7.5 million with M8 in the range, and the edge pins' wires stepped
# sideways over the tiles until 30 iterations ended with 42,212 overflow. M8 is given to
# the global router with no capacity, so that M7 is no longer its end layer and no guide
# lies on M8; the detailed router is held to M2-M7 (route stage). M8 and M9 stay the
# supply's.
#
# Clock nets keep to M5-M7, which the signal routes leave mostly free (M5 13% and M7 4%
# used in run top-11), so that the routes around the hold buffers do not move them. With
# M4 and above, the full route after hold repair spread the registers from 66 to 258 ps
# (1% to 99%) in run top-12, and from 66 to 215 ps in run top-11.
set_routing_layers -signal M2-M8 -clock M5-M7
#
# M2 to M4 are held to half, 70% and 75% of their tracks. At 85% on each, the global router
# sent the wires that meet K or V within the macro's height round its lower corner, and
# the 4 um below K carried M2 at 70%, M4 at 90% and M6 at 93% of its tracks in run
# top-17's routed layout, while the spine below stayed at 20 to 45%. That band held the
# most violations of every detailed route since (after the fifth iteration 341 of 768 in
# run top-17, 1,467 of 3,089 in run top-19). M2 and M3 also carry every cell's pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
