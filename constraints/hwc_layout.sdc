# ==============================================================================
# hwc_layout.sdc : the functional constraints as the layout sessions read them
# ==============================================================================

# Floorplan, placement, clock tree, routing, ECO and the flow's final reports
# read this file. Synthesis and sign-off read the functional and shift
# constraints as they stand.
source [file join [file dirname [info script]] hwc_func.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Under the functional constraints scan_en is a constant, and a constant net
# has no slew and gets no repair: its tree to every scan flop and clock gate
# stayed unbuffered and its port had no port buffer. Here the enable is free,
# so repair builds its tree to the slew, load and fanout limits, and the scan
# flops' scan data pins are timed, so the hops of the chains get hold repair
# as the shift mode needs.
unset_case_analysis [get_ports scan_en]

# No timing path starts at scan_en in either mode that is signed off: the
# functional constraints hold it at 0 and the shift constraints at 1, and the
# tester changes it only with the clocks stopped (specification, section
# "Modes"). This exception names the one port as its start point, so it
# removes exactly the paths that those constants remove, and no other.
set_false_path -from [get_ports scan_en]
