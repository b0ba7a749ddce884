# ----------------------------------------------------------------------------
# write_def.tcl : DEF copy of a saved stage database
# ----------------------------------------------------------------------------

read_db $::env(DEF_INPUT)
write_def $::env(DEF_OUTPUT)
