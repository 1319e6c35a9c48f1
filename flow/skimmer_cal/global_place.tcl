# Scan stitching and port buffers after global placement

# Stitch the chains first, so that the scan ports are buffered beside the chain ends like others
set global_place_dir [file dirname [info script]]
source [file join $global_place_dir .. common scan_stitch.tcl]
source [file join $global_place_dir port_buffers.tcl]
source [file join $global_place_dir scan_enable_tree.tcl]
