# the abstract as the views were first written: every layer in use closed over the outline
read_db $::env(SOURCE_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
