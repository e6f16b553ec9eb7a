# CLOCK LAYERS
# The clock tree was built and repaired with its wires estimated on M5
# (19 ohm/um). Left on the signal layers, the global router put the leaf nets
# on M2 and M3 (46 and 36 ohm/um), and 104 clk_pix register pins then passed
# the 60 ps clock slew limit at the typical corner (cts-grt-01). Clock nets
# are therefore routed on M4 to M7 only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
