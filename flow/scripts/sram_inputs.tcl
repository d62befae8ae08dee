# Inputs of an SRAM clock pin and the registers that drive them

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Macro inputs that are checked against one of its clock pins
proc clocked_inputs {iterm} {
  set clock_pin [sta_pin $iterm]
  set inputs {}
  foreach data [[$iterm getInst] getITerms] {
    if {![$data isInputSignal] || [$data getNet] eq "NULL"} {
      continue
    }
    set data_pin [sta_pin $data]
    if {[llength [get_timing_edges -from $clock_pin -to $data_pin]]} {
      lappend inputs $data_pin
    }
  }
  return $inputs
}

# Mean late clock arrival of the registers that launch into those inputs, and their count
proc input_register_arrival {iterm} {
  set sum 0.0
  set count 0
  foreach start [get_fanin -to [clocked_inputs $iterm] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      set sum [expr {$sum + [get_property $start arrival_max_rise]}]
      incr count
    }
  }
  return [list [expr {$sum / $count}] $count]
}
