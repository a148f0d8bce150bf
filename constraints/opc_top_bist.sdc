# opc_top, memory BIST at the core clock

# The March engine and the macro input switch are driven from registers, so
# BIST paths are timed by the functional constraints as they stand.
source constraints/opc_top_func.sdc
