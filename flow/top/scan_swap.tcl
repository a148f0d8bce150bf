# Top scan flop swap: every core and fabric flop becomes the scan flop of the same drive

source $::env(TOP_CONFIG)
source flow/top/clock_port.tcl
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_db $out/3_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# The TAP (clocked by tck), the reset synchronizers and the AHB-Lite slave's
# asynchronously cleared state and response flops, which have no scan twin,
# stay out of the chains. Their flops are listed, since the shift simulation
# skips them.
set excluded [open $out/scan_excluded.tsv w]
puts $excluded "name\tmaster\tclock"
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  set name [$inst getName]
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock in $scan_excluded_clocks || [string match $scan_excluded_names $name]
      || [string match $scan_excluded_masters $master]} {
    puts $excluded "$name\t$master\t$clock"
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    lappend others "$name ($master)"
    continue
  }

  # The scan flop has QN alone and stores D as the plain flop does, so D,
  # CLK and QN move over unchanged, and it keeps the flop's fence. Each
  # stage inverts the shifted data.
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
close $excluded
if {[llength $others] > 0} {
  error "scan swap: flops without a scan twin: [lrange $others 0 9]"
}
puts "Swapped $swapped flops for scan flops"

global_connect

write_db $out/4_scan.odb
write_def $out/4_scan.def
