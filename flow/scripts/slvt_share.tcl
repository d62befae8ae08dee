# SLVT share of the standard cells, and its return to the LVT twins

proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# SLVT cells with the most setup slack, and at least least_slack, go back to LVT until the
# share is down to target. The timer must hold current parasitics.
proc limit_slvt_share {target least_slack} {
  set db [ord::get_db]
  lassign [slvt_count] slvt_total cells
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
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
  set excess [expr {$slvt_total - int($target * $cells)}]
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
  puts "slvt: $slvt_total of $cells cells, $swapped back to LVT"
  return $swapped
}
