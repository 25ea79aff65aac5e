# Hold repair in shift, after the functional pass
# The functional constraints hold scan_en low, so the scan data inputs are
# timed only in shift, where scan_clk reaches every tree through its test
# mux and the skew inside a tree falls on the chains' flop-to-flop hops.
set hold_mode shift
source [file join [file dirname [info script]] hold.tcl]
