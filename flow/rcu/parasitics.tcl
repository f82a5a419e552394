source $::env(PLATFORM_DIR)/setRC.tcl

# supply layers of the top, which the platform leaves without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
