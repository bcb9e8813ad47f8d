# DEF of a stage

read_db $::env(INPUT_ODB)
write_def $::env(STAGE_DEF)
