# kitimat_rse partitions-off mode with the JTAG clock tied low

source [file join [file dirname [info script]] ../../constraints/kitimat_rse/off.sdc]

# The TAP clock pins are constant here as well, but held by a port rather than a clock gate
set_case_analysis 0 [get_ports tck]
