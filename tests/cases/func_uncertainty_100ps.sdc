# the functional mode with 100 ps of setup uncertainty on clk, more than the placed top's slack
source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]
set_clock_uncertainty -setup 100 [get_clocks clk]
