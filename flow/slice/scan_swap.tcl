# Scan flop swap: every plain flop becomes the scan flop of the same drive

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
read_db $out/3_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# The scan flop has QN alone and stores D as the plain flop does, so D, CLK
# and QN move over unchanged. Each stage then inverts the shifted data, which
# the shift simulation expects.
set swapped 0
set excluded 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend others "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set keep_out 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set keep_out 1
    }
  }
  if {$keep_out} {
    incr excluded
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $others] > 0} {
  error "scan swap: flops without a scan twin: [lrange $others 0 9]"
}
puts "Swapped $swapped flops for scan flops, left out $excluded"

# Clock gates open for shift through their test enable.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "Tied $gates clock-gate test enables to scan_en"

global_connect

write_db $out/4_scan.odb
write_def $out/4_scan.def
