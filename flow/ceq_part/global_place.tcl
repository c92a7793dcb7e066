source [file join [file dirname [info script]] .. scan_stitch.tcl]

# port buffers and placement buffers join the supply nets
global_connect
