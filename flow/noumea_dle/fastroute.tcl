# Global routing layers

# Keep signals off TopMetal1, which carries the grid and the landing bars
set_routing_layers -signal Metal2-Metal5

# Derate every layer lightly for placement
# The placer reads these figures too. With the routing derates below, it inflated the band
# logic by two thirds and tore modules apart across the die.
set_global_routing_layer_adjustment Metal2-Metal5 0.15
