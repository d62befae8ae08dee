# Window and hash-table macros, placed by the data flow
source [file join [file dirname [info script]] outline.tcl]

set core [core_outline]
dict with core {}

# A macro's signal pins sit on M4 tracks only if its origin is on the 48 nm grid; x follows the sites.
set track_pitch 0.048
set site_pitch 0.054
set channel 40.0

# Macros side by side or stacked keep a gap, so that a wire on a pin next to the shared edge
# keeps the wide-metal spacing (0.072 um) from the neighbour's obstruction. A multiple of the
# M4 pitch keeps the stacked macros' pins on their tracks.
set macro_gap 0.48

set window [instances_of fakeram7_256x256]
set hash [instances_of fakeregfile_128x64]
if {[llength $window] != 8 || [llength $hash] != 2} {
  utl::error FLW 102 "expected 8 window and 2 hash macros, found [llength $window] and [llength $hash]"
}
set ram_master [[lindex $window 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at $x $y $orientation"
}

# even banks 0 2 4 6
# Left leg, flush north and west: two columns of two macros facing a channel. MY turns the
# west column's pins to the east, so both columns face the channel with the even-row read mux.
set west_x [snap $x0 $site_pitch $x0]
set east_x [snap [expr {$west_x + $ram_width + $channel + $site_pitch}] $site_pitch $x0]
set top_y [snap [expr {$y1 - $ram_height}] $track_pitch]
set low_y [expr {$top_y - $ram_height - $macro_gap}]
put [lindex $window 0] $west_x $top_y MY
put [lindex $window 2] $east_x $top_y R0
put [lindex $window 4] $west_x $low_y MY
put [lindex $window 6] $east_x $low_y R0

# odd banks 1 3 5 7
# Bottom band, flush south and east: two pairs, each facing its own channel. The west pair
# reaches about 23 um into the left leg, below the datapath at the inner corner.
set odd_y [snap [expr {$y0 + $track_pitch - 1e-6}] $track_pitch]
set pair_east $x1
foreach banks {{5 7} {1 3}} {
  lassign $banks facing_east facing_west
  set facing_west_x [snap [expr {$pair_east - $ram_width}] $site_pitch $x0]
  set facing_east_x [snap [expr {$facing_west_x - $channel - $ram_width}] $site_pitch $x0]
  put [lindex $window $facing_west] $facing_west_x $odd_y R0
  put [lindex $window $facing_east] $facing_east_x $odd_y MY
  set pair_east [expr {$facing_east_x - $macro_gap}]
}

# hash banks
# Stacked flush north against the notch's west edge, above the candidate pins there. In R0
# their pins face west, to the lookup logic.
set hash_master [[lindex $hash 0] getMaster]
set hash_width [ord::dbu_to_microns [$hash_master getWidth]]
set hash_height [ord::dbu_to_microns [$hash_master getHeight]]
set hash_x [snap [expr {$notch_x - $hash_width}] $site_pitch $x0]
set hash_top [snap [expr {$y1 - $hash_height}] $track_pitch]
put [lindex $hash 1] $hash_x $hash_top R0
put [lindex $hash 0] $hash_x [expr {$hash_top - $hash_height - $macro_gap}] R0
