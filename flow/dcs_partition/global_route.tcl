# M5 ADJUSTMENT
# Global routing already takes the tracks under the M5 straps out of M5's
# capacity, and over the register files M5 is the only free vertical layer.
# With straps at 1.8 um the stock 25% cut on top of that left 19 gcells one
# track short along the top of the south macro row, so M5 keeps 15%.
set_global_routing_layer_adjustment M5 0.15
