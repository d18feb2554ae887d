# Exception whose pins match nothing

# Cut hold into the core reset synchronizer
# The instance name is misspelt, so the exception names no pin.
set_false_path -hold -to [get_pins {u_core_reset_sync.frist*/D}]
