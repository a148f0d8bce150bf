# Slice floorplan: outline, macros and pins from the data flow, rows and taps

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)

# Design
source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs ss
read_verilog $out/1_synth.v
link_design $design
read_sdc $::env(SLICE_SDC)

# Outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(KIT)/openRoad/make_tracks.tcl

# Walk back from an input pin through cells and registers and return the
# input ports that reach it, so that macros are placed by what they carry.
proc source_ports {iterm limit} {
  set ports {}
  set seen [dict create]
  set queue [list $iterm]
  while {[llength $queue] > 0 && [dict size $seen] < $limit} {
    set queue [lassign $queue pin]
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return $ports
}

# Bus bits of one port among a list of port names
proc bus_bits {ports bus} {
  set bits {}
  foreach port $ports {
    if {[regexp "^${bus}\\\[(\\d+)\\\]$" $port -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer -unique $bits]
}

# Macros: bank from the read address, lanes from the written data
set block [ord::get_db_block]
set table [open $out/macros.tsv w]
puts $table "name\tmaster\twidth\theight\tbank\tlanes"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set bank -
  set lanes -
  if {[$master getName] eq "fakeregfile_128x64"} {
    set address [source_ports [$inst findITerm {raddr_in[0]}] 4000]
    set bank [lsort -unique [lmap bit [bus_bits $address rd_addr] {expr {$bit / 7}}]]
    set data [concat [source_ports [$inst findITerm {wdata_in[0]}] 4000] \
      [source_ports [$inst findITerm {wdata_in[63]}] 4000]]
    set lanes [lsort -unique [lmap bit [bus_bits $data wb_data] {expr {$bit / 64}}]]
  }
  puts $table "[$inst getName]\t[$master getName]\t$width\t$height\t[join $bank ,]\t[join $lanes ,]"
}
close $table

exec $::env(PYTHON) flow/floorplan.py --config $::env(SLICE_CONFIG) --macros $out/macros.tsv \
  --core $core_x0 $core_y0 $core_x1 $core_y1 --out $out/macro_place.tcl
source $out/macro_place.tcl

# Pins from the data flow
set table [open $out/ports.tsv w]
puts $table "name\tdirection"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $table "[$bterm getName]\t[$bterm getIoType]"
}
close $table

exec $::env(PYTHON) flow/pins.py --config $::env(SLICE_CONFIG) --ports $out/ports.tsv \
  --macros $out/macro_place.tsv --die 0 0 $die_x1 $die_y1 \
  --core $core_x0 $core_y0 $core_x1 $core_y1 --out $out/pin_place.tcl
source $out/pin_place.tcl

# Rows are cut around the macros with a halo, which is their keep-out.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
