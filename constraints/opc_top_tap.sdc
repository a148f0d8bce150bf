# opc_top, TAP access with the core running

# The TAP and its crossings into the core are timed in every mode, so this
# mode takes the functional constraints as they stand.
source constraints/opc_top_func.sdc
