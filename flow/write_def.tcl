read_db $::env(FDE_ODB)
write_def $::env(FDE_DEF)
