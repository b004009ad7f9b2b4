# DEF of one stage's database, from DEF_DATABASE to DEF_FILE
read_db $::env(DEF_DATABASE)
write_def $::env(DEF_FILE)
