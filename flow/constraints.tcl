# Functional constraints, wire values and barred cells

# Read the constraints and the platform's wire values
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar the cells that synthesis bars, and RVT and SLVT flops
# Repair may size an LVT flop but adds no RVT or SLVT flop. The 1.06 GHz slice's flops are LVT from synthesis, so
# their threshold stays; the 1.2 GHz grade's are RVT, and repair may take one to LVT where its path needs it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
