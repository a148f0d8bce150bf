# opc_slice, functional mode

set core_period 833
source constraints/opc_slice_common.sdc

# Test logic idle
# Test mode low keeps the macros and their read-data registers on the functional path.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low keeps every scan flop on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]

# Port budgets
#
# The slice registers every input at its pins and drives every output from a
# register, so a port path inside the slice is one buffer and a short wire.
# The top gets the rest of the 833 ps cycle, less 25 ps of uncertainty. The
# figures below are for SS at 0.63 V with the 5% derate, from the kit's
# Liberty and the platform's wire estimates.
#
# North inputs carry the E1 to E2 grant broadcast. It runs from the grant
# register at the middle of the top's north strip to the slice at either end,
# about 480 um on M4 and M6, with nothing but repeaters on the way:
#
#   clock to output of the grant register, driving a BUFx12f    97 ps
#   480 um at about 0.6 ps/um, a BUFx12f every 80 um            290 ps
#   branch and drop into the slice pin                          25 ps
#   5% derate                                                   21 ps
#   grant register away from the mean clock arrival            30 ps
#   total                                                      463 ps
#
# We give the top 580 ps, 117 ps above that estimate, which leaves the slice
# 833 - 25 - 580 = 228 ps for its input buffer, the wire to the pin register
# and 22 ps of setup (about 80 ps in all). Writeback data, the table and BIST
# commands and the reset copy come from registers above each slice or on the
# same strip, so they share the budget and have more room.
#
# North outputs (table read data, BIST fail bits, reset done) go to the
# return registers above each slice. They get 550 ps outside, so the slice
# keeps 258 ps for clock to output and its output buffer (about 150 ps).
#
# South outputs go through one buffer in the top's south strip, about 10 um
# away, to top ports that have a 335 ps output delay. The top's share is
# 335 ps, about 45 ps for the buffer and wire with derate, and 30 ps of skew
# between the slice's output registers and the top's mean arrival, 410 ps.
# We give it 450 ps, which leaves the slice 358 ps.
#
# Scan pins get 40% of the period, as at the top. Test mode, a static pin,
# takes the north inputs' budget.
source constraints/opc_slice_ports.sdc
