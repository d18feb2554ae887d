# SPEF of another routed layout

# Extract the routed wires of the database named as the flow does, and write them as SPEF
# The flow's extraction is used because it takes the routed database before its ECO, whose one short makes the
# stand-alone extraction keep no parasitics.
read_db $::env(SPEF_DB)
source $::env(PNR_HOOKS)
extract_for_timing $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "hold margin spef: $::env(SPEF_DB) written to $::env(SPEF_OUT)"
