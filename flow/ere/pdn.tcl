# Top grid: rails on M1 and M2 in the spine, M9 straps over the whole die,
# M8 and M7 straps over the banks, and via stacks down to the rails and to
# the banks' M6 supply pins

# Each rail has an M9 strap every 12.5 um, so that a bump every 50 um lands
# on one of its straps. They are 2 um wide, the widest that the deck allows.
# The via arrays are spread to the deck's cut spacing, which pdngen's
# defaults break on V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Two columns of cuts a stack, so that the landings under each M9 strap
# leave M3 open. Full-width stacks closed it, and detailed route left 5,188
# M3 shorts against them (run record Top clock tree and routing).
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Bank grids. The bank's M6 pins come in VSS and VDD pairs, and each gap
# between two pairs holds one M8 strap of each rail, so that no M8 strap
# stands in the way of a stack to an M6 pin. The gaps follow from the
# bank's LEF, mirrored for the north row.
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
set pair_pitch [expr {[lindex $spans 2 0] - [lindex $spans 0 0]}]
set gap_centre [expr {([lindex $spans 1 1] + [lindex $spans 2 0]) / 2}]
set gap_centre [expr {fmod($gap_centre, $pair_pitch)}]
set bank_height [micron [$bank_master getHeight]]
set mirrored_centre [expr {fmod($bank_height - $gap_centre, $pair_pitch)}]

# The M6 pins are 0.288 um high, and the drop analysis draws each bank's
# current along its centre line, so the pins need a way up every few
# microns. M7 straps between the M9 straps give each rail a via to M7 or M9
# at most 4.5 um apart along every pin (VSS 1.46%, against 2.05% with one M7
# strap a rail, run record Top power grid). The stacks to M9 take six
# columns of cuts, whose 0.6 um landing is the widest that M7 allows
# (M7.W.2).
set m7_straps {VDD 3.8 VSS 5.6 VSS 10.05 VDD 11.85}
# A macro grid's stripe offset places the stripe's centre line, counted from
# the macro's lower or left edge.
foreach {grid orient centre} [list bank_south R0 $gap_centre bank_north MX $mirrored_centre] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells ere_bank -orient $orient -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M8 -width 1.5 -spacing 1.1 -pitch $pair_pitch -offset [expr {$centre - 1.3}]
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  foreach {net offset} $m7_straps {
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 12.5 -offset $offset -nets $net
  }
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114 -max_columns 6
}
