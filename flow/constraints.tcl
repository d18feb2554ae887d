# Functional constraints, wire values and barred cells

# Read the constraints and the platform's wire values
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar the cells that synthesis bars, and flops outside the first flavour
# Flops stay in LVT, the flavour that synthesis gave them, so repair may size them but not swap their threshold.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
