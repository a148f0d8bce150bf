# Placed database rules that CI holds every level to: legal macros and cells,
# and every supply pin on a supply net. Exits 1 on the first report of misses.

set def_file $::env(CHECK_DEF)
set lefs $::env(CHECK_LEFS)

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set die [$block getDieArea]
set misses {}

proc miss {text} {
  global misses
  lappend misses [string map {\\ ""} $text]
}

# Macros: placed, inside the die, on the manufacturing grid, apart
set grid_nm 1
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    miss "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid_nm != 0 || [$box yMin] % $grid_nm != 0} {
    miss "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    miss "macro $name is turned by 90 degrees ([$inst getOrient])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Standard cells: legal rows and sites, no overlap
set illegal [catch {check_placement -verbose} result]
if {$illegal} {
  miss "standard cells are not legally placed: $result"
}

# Supplies: every power and ground pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  miss "[expr {$loose - 10}] more supply pins are not on a supply net"
}

puts "checked [llength $macros] macros and [llength [$block getInsts]] instances in $def_file"
if {[llength $misses] > 0} {
  foreach text $misses {
    puts "MISS: $text"
  }
  exit 1
}
puts "placed design: legal macros and cells, every supply pin connected"
