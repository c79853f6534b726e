# Before global placement, with the pins placed and the other cells where the first global
# placement left them: the repair settings, the verdict output array and its word registers fixed
# beside their pins and in the channels, and then the scan chains, stitched by location once the
# fixed flops stand where they stay.
set top_hook_dir [file dirname [info script]]
source [file join $top_hook_dir optimize.tcl]
source [file join $top_hook_dir vout_array.tcl]
source [file join $top_hook_dir scan_stitch.tcl]
