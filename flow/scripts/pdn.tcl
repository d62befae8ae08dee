# Power grid: M1 and M2 rails, M5 to M7 straps over and between the macros, an M8 and M9 mesh with the pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are its M9 straps, which the top feeds from above. M8 and M9
# carry power only, since signals stop at M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The upper straps stand at 10.8 um. At 21.6 um the nearest M7 and M9 straps stood 7 to 15 um
# west of the hash macros, with the notch to the east, and the drop reached 4.7% there.
# The hash macros draw the most current for their area and reach the upper grid through the
# nearest M7 pair. They stand flush against the notch, whose place the outline sets, so the
# M7 pairs follow them. A pair's VSS strap has its centre line at the offset from the core's
# edge, and its VDD strap stands 0.864 um east of it: with the VSS strap 1.5 um inside the
# macros' west edge, both cross them. With a fixed offset of 2.0 um the nearest VDD strap
# stood 1.56 um west of them on the 418.8 um outline, and the drop at the upper bank reached
# 2.60%, against 1.33% on the 412.8 um outline with that strap 1.46 um inside them.
source [file join [file dirname [info script]] outline.tcl]
set m7_pitch 10.8
set hash_west [tcl::mathfunc::min {*}[lmap inst [instances_of fakeregfile_128x64] {
  ord::dbu_to_microns [[$inst getBBox] xMin]
}]]
set m7_offset [expr {fmod($hash_west + 1.5 - [dict get [core_outline] x0], $m7_pitch)}]
puts [format "M7 pairs every %.1f um from %.3f um inside the core, hash macros from x %.3f um" \
  $m7_pitch $m7_offset $hash_west]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the deck's via spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the wide-metal rules of the stream-out check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The SRAMs have their supply pins on M4 across their full width. M5 straps over each macro
# reach them, and the core's M6 straps cross above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The hash macros draw about twice a window macro's power on a quarter of its width, so their
# M5 straps stand three times as close.
define_pdn_grid -name regfile -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.0
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
