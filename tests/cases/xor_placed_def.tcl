# A placed level as DEF, for the XOR case to stream to GDS

read_db $::env(CASE_DB)
write_def $::env(CASE_OUT)
