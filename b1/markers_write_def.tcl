read_db $::env(MIPGEN_MARKERS_ODB)
write_def $::env(MIPGEN_MARKERS_WRITE_DEF)
