read_db $::env(BFR_ODB)

# Every layer in use is blocked over the whole die. The keep-out is opened on M1 to M4 afterwards.
write_abstract_lef -bloat_occupied_layers $::env(BFR_OUT)
