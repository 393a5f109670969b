# kitimat_rse partitions-off mode with the JTAG clock cut at its port

source [file join [file dirname [info script]] ../../constraints/kitimat_rse/off.sdc]

# tck stays defined but reaches no register, so the TAP registers have no
# clock while the issue clock gates stay closed
set_disable_timing [get_ports tck]
