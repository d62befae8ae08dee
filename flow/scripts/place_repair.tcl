# Setup repair at the slow corner once the cells are legal, then legal again
# Hold waits for the clock tree, since clocks are still ideal here.

# The stock detailed placement reads the platform's wire values again after loading the table.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
# Setup is repaired to 6 ps, because one near-critical endpoint in ten loses that much or more
# between this stage and sign-off.
set setup_margin 6
repair_timing_helper -setup -setup_margin $setup_margin

# SLVT share
# The repair also turns cells to SLVT on paths that meet with room to spare. The SLVT cells
# with the most slack go back to their LVT twins until SLVT holds 22% of the cells, under
# the limit of 25%, and a second repair without threshold swaps mends what that costs.
set slvt_target 0.22
set least_slack 50.0
set db [ord::get_db]
set cells 0
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} {
    continue
  }
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  lappend slvt [list $worst $inst]
}
set excess [expr {[llength $slvt] - int($slvt_target * $cells)}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $slvt] {
  lassign $entry slack inst
  if {$swapped >= $excess || $slack < $least_slack} {
    break
  }
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt: [llength $slvt] of $cells cells, $swapped back to LVT"

estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $setup_margin -skip_vt_swap
detailed_placement
estimate_parasitics -placement
