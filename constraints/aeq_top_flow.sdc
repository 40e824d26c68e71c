# FLOW CONSTRAINTS
# The flow times the functional mode with scan_en left free, so that hold repair also sees the shift paths into each scan input.
source [file join [file dirname [info script]] aeq_top_func.sdc]
unset_case_analysis [get_ports scan_en]
