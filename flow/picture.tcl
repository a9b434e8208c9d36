# Layout picture of the routed block
source [file dirname [info script]]/platform.tcl

read_db $::env(BUILD_DIR)/6_final.odb
set pictures [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "runs"}]
file mkdir $pictures

# Save the cells and signal wires, without supply nets and fill
save_image -resolution 0.16 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $pictures/layout.png

# Save the floorplan by unit beside it
set ::env(ODB) $::env(BUILD_DIR)/6_final.odb
set ::env(PICTURE) $pictures/floorplan.png
exec >@stdout 2>@stderr openroad -python -exit [file dirname [info script]]/floorplan_picture.py
