# Eight scan chains, stitched by location after a first global placement
# Chains 0 to 6 take the core_clk flops and chain 7 the apb_clk flops, so no chain mixes
# clocks. Each chain runs QN to SI, so its data inverts at every flop.

set block [ord::get_db_block]

# first placement
# The pins are fixed by the floorplan, so the stock step skips this one; the chains need it.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# flops by clock
proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}
set core_flops [scan_flops core_clk]
set apb_flops [scan_flops apb_clk]
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_total
  }
}
if {[llength $core_flops] + [llength $apb_flops] != $scan_total} {
  utl::error FLW 107 "[expr {$scan_total - [llength $core_flops] - [llength $apb_flops]}] scan flops are on neither clock, or on both"
}

# Flops in a serpentine over bands 10 um tall, west to east and back.
proc serpentine {insts} {
  set band [ord::microns_to_dbu 10.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  return [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 3}]
}

# The first stage of a synchronizer (reset_sync, sync_cell) may go metastable, so no chain
# ends there: the crossing check would see it drive scan_out.
proc first_stage {inst} {
  return [regexp {(^|\.)stage(\$|$)} [$inst getName]]
}

proc chain_ending {chain} {
  set last [expr {[llength $chain] - 1}]
  if {$last > 0 && [first_stage [lindex $chain $last]]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
  }
  return $chain
}

proc stitch {index chain} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  # scan_in to the first flop, each QN to the next SI
  set from_net $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $from_net
    set qn [$inst findITerm QN]
    set from_net [$qn getNet]
    if {$from_net eq "NULL"} {
      set from_net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $qn connect $from_net
    }
  }

  # The RTL ties scan_out low; its tie cells go and the last QN drives the port.
  set tied_net [$out_port getNet]
  $out_port disconnect
  if {$tied_net ne "NULL"} {
    foreach iterm [$tied_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
      odb::dbNet_destroy $tied_net
    }
  }
  $out_port connect $from_net
  puts "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# core chains, of equal length along the serpentine
set core_order [serpentine $core_flops]
set core_chains 7
set length [expr {([llength $core_order] + $core_chains - 1) / $core_chains}]
for {set index 0} {$index < $core_chains} {incr index} {
  set chain [lrange $core_order [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  stitch $index [chain_ending $chain]
}

# apb chain
stitch 7 [chain_ending [serpentine $apb_flops]]
