source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets route on M4 and above, so they are estimated with M5's 19 ohm/um rather than the
# platform's 51, which would build the tree against a wire over twice as slow as the routed one.
set_wire_rc -clock -layer M5
