# The floorplan stage stored the platform's clock layers (M4 up). The global router puts only the
# nets of the tree that drive no register on the clock layers, so this moves the trunk and the
# branches to M6 and M7, where the wires are wider, and leaves every leaf net on M2 up.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER_TRUNK)-$::env(MAX_ROUTING_LAYER)
