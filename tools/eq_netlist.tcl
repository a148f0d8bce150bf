# Placed netlist for the equivalence checker, without the scan outputs

read_db $::env(EQ_DB)
set block [ord::get_db_block]

# The reference leaves the scan outputs out, so the netlist does too.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
