source [file dirname [info script]]/load_top.tcl

read_constraints $::env(SDC)
read_parasitics
port_slacks handoff
