source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is far above M5's, where the trunk runs.
set_wire_rc -clock -layer M5
