# DEF of a database, for a GDS of an intermediate stage
source $::env(LEVEL)/load.tcl

read_db $::env(INPUT)
write_def $::env(OUTPUT)
