# tpr_port scan flops
# The kit's scan_replace crashes once the power grid exists, so this stage
# comes first. Chains are stitched after global placement.
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/settings.tcl

read_views $macros
read_db $::env(INPUT)
read_constraints $::env(SDC) func

scan_replace

write_db $::env(OUTPUT)
