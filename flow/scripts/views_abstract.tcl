# Abstract of the routed block
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# Every layer that carries the block's own shapes is blocked whole (M1 to
# M7 for cells and signals, M8 for the supply straps), which leaves M9 free
# for the parent's supply straps over the block. Signal wiring fills M2 to
# M7, so an exact or bloated copy of it would give a large view with no room
# the parent could use, and parent wires on M8 would couple onto our M7
# signals, which the block's parasitics don't include.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cupola_ssu.lef
