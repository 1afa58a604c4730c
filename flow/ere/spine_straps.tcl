# M8 straps over the spine's rails, drawn once pdngen has built the grid
#
# The spine has no M8 of the grid's own, so the current of its west end
# reached the first VSS bump column, 45 um east, only through the M9
# straps and the banks' M8, and the drop there was 2.19% against the top's
# 2% share. M8 straps in the core grid, or drawn before pdngen, stop it
# with PDN-0179, because it reads them as blocking the rail stacks. Drawn
# afterwards, one strap over every rail on the rail's own net takes in the
# M8 landings of that rail's stacks, so every stack joins its strap and no
# strap meets a stack of the other net. The straps are 0.16 um wide, and
# the rails 0.27 um apart, which leaves 0.11 um between straps and 0.17 um
# from a strap to a landing of the other net (run record Top power grid).
source [file dirname [info script]]/../scripts/common.tcl

read_db $results/3_pdn_grid.odb
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
set strap_width [dbu 0.16]
set die_width [[$block getDieArea] xMax]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rails [lsort -integer -unique $rails]
  if {[llength $rails] == 0} {
    error "no M2 rail of $name"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach y $rails {
    odb::dbSBox_create $swire $m8 0 [expr {$y - $strap_width / 2}] $die_width [expr {$y + $strap_width / 2}] STRIPE
  }
  puts "spine straps: [llength $rails] on $name"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_straps_$net.rpt
}
save_stage 3_pdn
