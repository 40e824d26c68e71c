# FLOW CONSTRAINTS
# Clock tree, repair and routing read the functional constraints with scan_en left free, so that the scan shift paths get hold repair too.
# Sign-off never reads this file: its functional and shift modes hold scan_en by case analysis.
source [file join [file dirname [info script]] aeq_lane_func.sdc]
unset_case_analysis [get_ports scan_en]
