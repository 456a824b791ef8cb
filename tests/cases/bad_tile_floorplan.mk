# Tile settings that break the floorplan targets: signal routing above M5,
# north and south pins on M6 and a start at 70% utilisation.
export MAX_ROUTING_LAYER = M7
export TILE_PIN_VER_LAYER = M6
export TILE_UTILISATION = 70
