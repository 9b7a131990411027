# After global placement: lane capture flops onto the lane strip, the spare cell groups, then the scan
# chains stitched by the resulting positions
source [file join [file dirname [info script]] lane_place.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports_left port_buffer
