source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The spine and the local
# trees run on M4 to M6, so they are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
