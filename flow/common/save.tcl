write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
