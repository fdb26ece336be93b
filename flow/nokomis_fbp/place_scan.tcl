# Scan after the first global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Build the scan enable tree and buffer test_mode as the partition does, since repair passes over
# both nets under case analysis
source [file join [file dirname [info script]] .. bp_partition scan_enable.tcl]
