# ----------------------------------------------------------------------
# views_lef.tcl    OpenROAD's abstract of the ECO database
# ----------------------------------------------------------------------

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
