# CELLS LEFT OUT
# The smallest drives are too weak for 714 ps at SS. DFFHQx4 has no scan twin, so flops stay DFFHQN. Scan
# flops, clock gates and latches are placed only on purpose, by the scan scripts and the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG* DHL* DLL*}
