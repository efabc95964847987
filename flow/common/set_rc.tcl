source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires
# Clock nets are routed on Metal4 and Metal5 (the global router's clock
# layers), which have about a quarter of the resistance of the platform's one
# clock value. With that value the tree builder and the timing repair saw
# every long clock wire as four times slower than routed.
set_wire_rc -clock -layers {Metal4 Metal5}
