# Top grid: rails on M1 and M2 in the spine, M9 straps over the whole die,
# M8 straps over the banks, and via stacks down to the rails and to the
# banks' M6 supply pins

# Each rail has an M9 strap every 12.5 um, so that a bump every 50 um lands
# on one of its straps. The via arrays are spread to the deck's cut spacing,
# which pdngen's defaults break on V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Two columns of cuts a stack, so that the landings under each 1.6 um strap
# leave M3 open. Full-width stacks closed it, and detailed route left 5,188
# M3 shorts against them (run record Top clock tree and routing).
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# M8 straps lie only over the banks, in the gaps between the banks' M6 strap
# pairs, so that no M8 strap stands in the way of a stack to a rail or to an
# M6 pin. The gaps follow from the bank's LEF, mirrored for the north row.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_master [$inst getMaster]
  }
}
set spans {}
foreach net {VDD VSS} {
  foreach mpin [[$bank_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] == [$bank_master getWidth]} {
        lappend spans [list [micron [$box yMin]] [micron [$box yMax]]]
      }
    }
  }
}
set spans [lsort -real -index 0 $spans]
set strap_pitch [expr {[lindex $spans 2 0] - [lindex $spans 0 0]}]
set gap_centre [expr {([lindex $spans 1 1] + [lindex $spans 2 0]) / 2}]
set gap_centre [expr {fmod($gap_centre, $strap_pitch)}]
set bank_height [micron [$bank_master getHeight]]
set mirrored_centre [expr {fmod($bank_height - $gap_centre, $strap_pitch)}]
set m8_width 1.6
# A macro grid's stripe offset places the stripe's centre line, counted from
# the macro's lower edge, so the offset is the gap centre itself.
foreach {grid orient centre} [list bank_south R0 $gap_centre bank_north MX $mirrored_centre] {
  set offset $centre
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells ere_bank -orient $orient -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing [expr {$strap_pitch - $m8_width}] \
    -pitch [expr {2 * $strap_pitch}] -offset $offset
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114
}
