# opc_slice, memory BIST at the core clock

# The macro input switch and the March commands come from the pin registers,
# so BIST paths are timed by the functional constraints as they stand.
source constraints/opc_slice_func.sdc
