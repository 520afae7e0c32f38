# itq_top clock tree completion
# Far sinks move to a near leaf first, so that the port register and slice balance time the leaves as they stay;
# the steps shared with the slice follow.
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
