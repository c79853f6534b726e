# Saves a stage's database as DEF as well
read_db $::env(DB)
write_def $::env(DEF)
