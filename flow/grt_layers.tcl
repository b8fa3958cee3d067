# Keep a share of each layer's tracks free for the detailed router; the lower layers carry the
# cells' pins and the rails. The second pass's detailed routing spent three hours on spacing
# misses on M2 to M4, while M7 carried 6% of its tracks: M2 and M3 keep half and 40% free, which
# on that pass's tree stage moved 16% of the M2 and M3 wire up at no overflow, for 2.6% more wire.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.15
}
