# cells that repair may not choose, with the scan flops left free so that they can be sized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# wire parasitics of the platform, used until the design is routed
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
