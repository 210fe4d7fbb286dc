# Appended to the partition's constraints for its timing views. The top is timed with one view per corner in
# both of its modes, and a view's arcs can't depend on a mode. The partition's only arc that test_mode opens
# is core_rst_n to each channel's clock-gate enable (the enable takes the port reset in test mode), which no
# mode of the top times: functional mode holds test_mode at 0 and shift mode holds core_rst_n at 1
# (constraints of the top's two modes). Holding test_mode at 0 leaves that arc and test_mode's own arcs out
# of the views; scan_en and the scan ports keep theirs, which the shift mode times.
set_case_analysis 0 [get_ports test_mode]
