source $::env(PLATFORM_DIR)/setRC.tcl

# supply layers of the top, which the platform leaves without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform takes clock wires at 51 ohm/um. The tree is routed on M4 and above, so it is
# estimated with M5's values (19 ohm/um).
set_wire_rc -clock -layer M5
