source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes 51 ohm/um for every clock wire. The tree is built on M5,
# which has 19.
set_wire_rc -clock -layer M5
