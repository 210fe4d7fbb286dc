# Appended to the partition's constraints for its timing views. The top is timed with one view per corner in
# both of its modes, and a view's arcs can't depend on a mode. The partition's only arc that test_mode opens
# is core_rst_n to each channel's clock-gate enable (the enable takes the port reset in test mode), which no
# mode of the top times: functional mode holds test_mode at 0 and shift mode holds core_rst_n at 1
# (constraints of the top's two modes). Holding test_mode at 0 leaves that arc and test_mode's own arcs out
# of the views; scan_en and the scan ports keep theirs, which the shift mode times.
set_case_analysis 0 [get_ports test_mode]

# clock edge at the pin
# The arcs are timed from the edge that the top's tree gives core_clk, the earliest from its fastest slew and
# the latest from its slowest, because from an ideal edge the partition's port clock buffer reads early and the
# top's hold through the views comes out low. The range spans the four partitions' pins of the top at each corner.
set clock_pin_slews {slow {0.026 0.038} typ {0.016 0.027} fast {0.011 0.020}}
lassign [dict get $clock_pin_slews $::env(TOP_PART_CORNER)] fastest slowest
set_input_transition -min $fastest [get_ports core_clk]
set_input_transition -max $slowest [get_ports core_clk]
