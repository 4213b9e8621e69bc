set views $::env(TILE_VIEWS)
file mkdir $views
read_db $::env(TILE_DB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/fdp_tile.lef
