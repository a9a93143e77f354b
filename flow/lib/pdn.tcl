# pdngen's default via arrays between M6 and M7 and between M8 and M9 break the cut spacing
# of the deck, so those connections get an explicit cut pitch
proc connect_layers {grid lower upper} {
  set cut_pitch [dict create M6 0.078 M8 0.114]
  if {[dict exists $cut_pitch $lower]} {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $cut_pitch $lower]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  }
}
