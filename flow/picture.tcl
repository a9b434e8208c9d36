# Layout picture of the routed block
source [file dirname [info script]]/platform.tcl

read_db $::env(BUILD_DIR)/6_final.odb

# Save the cells and signal wires, without supply nets and fill
save_image -resolution 0.45 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  runs/layout.png
