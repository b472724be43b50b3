source $::env(FLOW_COMMON)/clock.tcl

# the tree runs on M5 and above, so it is estimated with M5's resistance
# instead of the platform's average clock wire
set_wire_rc -clock -layer M5

detach_macro_clocks
