# Abstract of the routed block
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# Every layer that carries the block's own shapes is blocked whole (M1 to
# M7 for cells and signals, M8 for the supply straps), which leaves M9 free
# for the parent's supply straps over the block. Signal wiring fills M2 to
# M7, so an exact or bloated copy of it would give a large view with no room
# the parent could use, and parent wires on M8 would couple onto our M7
# signals, which the block's parasitics don't include.

# A bloated obstruction spans only the shapes on its layer, which left the
# south edge open 1.06 um deep. An obstruction over the die on each layer,
# made in this session only, stretches them to the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cupola_ssu.lef
