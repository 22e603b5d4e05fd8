# Andijan-LSU routed layout picture

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/6_final.odb

# Show the macros and the signal and clock wires, without the supply grid, fillers and taps
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
