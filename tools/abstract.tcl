read_db $::env(ALIC_IN)

# Every layer that the block uses is blocked over the whole die, because the SoC routes nothing over the
# block below M9. The signal pins and the M9 supply straps keep the shapes that the DEF gives them.
write_abstract_lef -bloat_occupied_layers $::env(ALIC_OUT)
