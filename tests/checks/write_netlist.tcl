# Netlist and estimated parasitics of a placed level

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
if {[info exists ::env(NETLIST_SPEF)]} {
  foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# A net that bears a port's name without reaching that port would read as
# the port's net in the netlist, so it is renamed before anything is written.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {[ _ ] _} [$bterm getName]]_inner"
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

if {[info exists ::env(NETLIST_SPEF)]} {
  source $::env(KIT_RC)
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}
