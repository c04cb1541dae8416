# DEF of a stage's database
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
