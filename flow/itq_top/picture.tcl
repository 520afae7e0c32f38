# itq_top placement picture
#
# Run as: openroad -exit picture.tcl with ODB and PNG set in the environment

read_db $::env(ODB)

proc itq_save_picture {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach group {Layers/* Instances/* {Shape Types/*} Misc/Instances/Pins Misc/Instances/Blockages {Misc/Detailed view}} {
    gui::set_display_controls $group visible true
  }
  foreach layer {M1 M2 M8 M9} {
    gui::set_display_controls Layers/$layer visible false
  }
  save_image -width 640 $path
}

# Draw offscreen and write the image
gui::show "itq_save_picture $::env(PNG)" false
puts "itq_top: picture written to $::env(PNG)"
