# SRAM clock pins
# The tree builder would put the ten SRAMs on a tree of their own and balance it apart from
# the registers, which clocks them early and costs hold buffers on every input. Their clock
# pins leave the clock net here and join the register tree's leaves once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_clock]} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins: [llength $::sram_clock_pins] taken off their nets"
