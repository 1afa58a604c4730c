# Layout pictures of a stage database, for review
source [file dirname [info script]]/common.tcl

read_db $::env(IMAGE_DB)

proc save_pictures {} {
  set stem $::reports/[file rootname [file tail $::env(IMAGE_DB)]]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1600 $stem.png

  # Supply straps
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -width 1600 ${stem}_supply.png

  # Placement density
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1600 ${stem}_density.png

  # The eight largest modules, one highlight colour each
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  set sizes {}
  foreach child [[[ord::get_db_block] getTopModule] getChildren] {
    lappend sizes [list [$child getName] [llength [[$child getMaster] getInsts]]]
  }
  set group 0
  foreach entry [lrange [lsort -integer -decreasing -index 1 $sizes] 0 7] {
    set name [lindex $entry 0]
    select -type Inst -name "[string map {\\ {} [ * ] *} $name]/*" -highlight $group
    puts "highlight group $group: $name, [lindex $entry 1] cells"
    incr group
  }
  save_image -width 1600 ${stem}_modules.png
}

# Pictures are drawn only once the viewer has started
gui::show save_pictures false
