# A stage's database as DEF, for the checks and pictures
read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
