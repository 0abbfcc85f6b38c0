source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.12}]
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true}]

# The placed cells' density, in bins, over the layout
if {[info exists ::env(PICTURE_DENSITY)]} {
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
if {[info exists ::env(PICTURE_DENSITY)]} {
  gui::dump_heatmap Placement [file rootname $::env(PICTURE_PNG)].csv
}
