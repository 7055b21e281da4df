# the changed top of release 1.3 shares the settings of the 1.1 top
source flow/morwell_det/setup.tcl
