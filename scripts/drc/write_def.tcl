# DEF of a checkpoint, for a GDS streamed by flow/gds.py
read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
