# SLVT share after the repair on global routes
# The repair may swap thresholds again. Its SLVT cells with the most slack go back to LVT
# if the share has passed 24%; a swap keeps the footprint and pins, so the routes stand.
source [file join [file dirname [info script]] slvt_share.tcl]
limit_slvt_share 0.24 50.0
estimate_parasitics -global_routing
lassign [slvt_count] slvt cells
puts "slvt after global route: [format %.1f [expr {100.0 * $slvt / $cells}]] % of $cells cells"
