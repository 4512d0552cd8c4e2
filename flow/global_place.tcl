# port buffers may be resized again from here on
unset_dont_touch [get_cells [port_buffer_names]]

# scan chains by placement, once the stitching script exists
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# cells that a hook adds get their supplies like every other cell
global_connect
