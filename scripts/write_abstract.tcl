# Abstract view and netlist of the final layout

set views $::env(VIEWS_DIR)
file mkdir $views/reports
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set diode_master sg13g2_antennanp

proc microns {value} {
  return [format %.3f [expr {$value / double($::units)}]]
}

proc rect_text {rect} {
  return "[microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]"
}

# Read the antenna areas of every cell pin from the kit's LEFs
set gate_area {}
set diff_area {}
foreach lef [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
      if {![dict exists [set $table] $macro/$pin] || $value > [dict get [set $table] $macro/$pin]} {
        dict set $table $macro/$pin $value
      }
    }
  }
  close $file
}
if {![dict exists $diff_area $diode_master/A]} {
  error "write_abstract: the kit's LEFs give no diffusion area for $diode_master"
}
puts "write_abstract: antenna areas of [dict size $gate_area] gate and [dict size $diff_area] diffusion pins"

# Outline from the die polygon, split into rectangles row by row
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set corner [list [$point getX] [$point getY]]
  if {$corner ne [lindex $outline 0]} {
    lappend outline $corner
  }
}
set edges {}
for {set index 0} {$index < [llength $outline]} {incr index} {
  lassign [lindex $outline $index] x1 y1
  lassign [lindex $outline [expr {($index + 1) % [llength $outline]}]] x2 y2
  if {$x1 == $x2} {
    lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}
set rows [lsort -integer -unique [lmap corner $outline {lindex $corner 1}]]
set outline_set ""
foreach bottom [lrange $rows 0 end-1] top [lrange $rows 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings [lsort -integer [lmap edge $edges {
    lassign $edge x low high
    expr {$low < $middle && $middle < $high ? $x : [continue]}
  }]]
  foreach {left right} $crossings {
    set row [odb::newSetFromRect $left $bottom $right $top]
    set outline_set [expr {$outline_set eq "" ? $row : [odb::orSet $outline_set $row]}]
  }
}
set die [$block getDieArea]
set notch_set [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $outline_set]
set notches [odb::getRectangles $notch_set]
if {[llength $notches] != 1} {
  error "write_abstract: expected a die polygon with one notch, found [llength $notches] notches"
}

# Sum the antenna areas on each signal port, and collect the pin shapes
set figures [open $views/reports/abstract.txt w]
puts $figures "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $figures "notch [rect_text [lindex $notches 0]]"
puts $figures "core [rect_text [$block getCoreArea]]"
set pin_text {}
set shapes_by_layer {}
set inputs 0
set protected 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set kind [$net getSigType]
  set use [expr {$kind in {POWER GROUND CLOCK} ? $kind : "SIGNAL"}]
  set lines [list "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"]

  if {$kind ni {POWER GROUND}} {
    set gate 0.0
    set diff 0.0
    set diodes 0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $gate_area $key]} {
        set gate [expr {$gate + [dict get $gate_area $key]}]
      }
      if {[dict exists $diff_area $key]} {
        set diff [expr {$diff + [dict get $diff_area $key]}]
      }
      if {[string match $diode_master/* $key]} {
        incr diodes
      }
    }
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" "    ANTENNAGATEAREA [format %.4f $gate] ;"
    }
    if {$diff > 0} {
      lappend lines "    ANTENNADIFFAREA [format %.4f $diff] ;"
    }
    if {[$bterm getIoType] eq "INPUT"} {
      incr inputs
      if {$diodes > 0} {
        incr protected
      }
    }
  }

  lappend lines "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend lines "      LAYER $layer ;" "        RECT [rect_text $box] ;"
      dict lappend shapes_by_layer $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$kind ni {POWER GROUND}} {
        puts $figures "pin $name [$bterm getIoType] $layer [rect_text $box] [format %.4f $gate] [format %.4f $diff] $diodes"
      }
    }
  }
  lappend lines "    END" "  END $name"
  lappend pin_text {*}$lines
}
puts $figures "diodes $inputs $protected"
puts "write_abstract: $protected of $inputs input ports have a $diode_master diode in the database"

# Obstruct every layer from Metal1 to TopMetal1 over the outline, one spacing clear of the pins
set first_level [[$tech findLayer Metal1] getRoutingLevel]
set last_level [[$tech findLayer TopMetal1] getRoutingLevel]
set obstruction_text [list "  OBS" "    LAYER OVERLAP ;"]
set corners [lmap corner $outline {format "%s %s" [microns [lindex $corner 0]] [microns [lindex $corner 1]]}]
lappend obstruction_text "      POLYGON [join $corners] ;"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $first_level || [$layer getRoutingLevel] > $last_level} {
    continue
  }
  set name [$layer getName]
  set spacing [$layer getSpacing]
  set obstruction $outline_set
  if {[dict exists $shapes_by_layer $name]} {
    foreach shape [dict get $shapes_by_layer $name] {
      lassign $shape x1 y1 x2 y2
      set clearance [odb::newSetFromRect [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
        [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      set obstruction [odb::subtractSet $obstruction $clearance]
    }
  }
  set rects [odb::getRectangles $obstruction]
  lappend obstruction_text "    LAYER $name ;"
  foreach rect $rects {
    lappend obstruction_text "      RECT [rect_text $rect] ;"
  }
  puts $figures "obstruction $name [llength $rects]"
}
lappend obstruction_text "  END"
close $figures

# Write the abstract
set lef [open $views/hsr.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO hsr"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN hsr 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef [join $pin_text "\n"]
puts $lef [join $obstruction_text "\n"]
puts $lef "END hsr\n\nEND LIBRARY"
close $lef
puts "write_abstract: $views/hsr.lef"

# Write the netlist without fill and decap, which carry no logic
# The antenna diodes stay in, so that the netlist matches the layout and its parasitics.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $views/hsr.v
puts "write_abstract: $views/hsr.v without [llength $spacers] spacer cells"
