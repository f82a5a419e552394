source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um. The tree is routed on M4 and above, so it is
# estimated with M5's values (19 ohm/um).
set_wire_rc -clock -layer M5
