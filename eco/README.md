# ECO patches

The 137.5 MHz revision is a timing ECO on the frozen routed database of the base (flow/eco_round.tcl).
It changes no RTL and no test, so this folder holds no patch.
A later functional ECO would put its RTL or test change here as a patch, which make applies to a copy of rtl/ or tb/, never to the frozen sources.
