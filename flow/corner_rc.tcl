# Wire parasitics at each corner as the sign-off extracts them
#
# The sign-off extracts with the kit's nominal rules and scales the capacitance to its corners:
#
#    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
#
# while the platform's estimate (setRC.tcl, a correlation against the nominal extraction) is the same at
# every corner. On the routed layout of commit b01c4e0 the flow's nominal extraction read setup 0.8 ns
# better than the sign-off (-1.185 ns against -1.985 ns). hsr_corner_rc gives each corner the platform's
# layer and wire values with the capacitance scaled as the sign-off scales it, so that the repairs after the
# tree and on the global routes aim at the sign-off's corners. Resistance and vias are left as they are.
set ::hsr_corner_cap_scale {slow 1.12 fast 0.88}

proc hsr_corner_rc {} {
  set path $::env(PLATFORM_DIR)/setRC.tcl
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set layers 0
  set wires 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer res cap]} {
      dict for {corner scale} $::hsr_corner_cap_scale {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      }
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind res cap]} {
      dict for {corner scale} $::hsr_corner_cap_scale {
        set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
      }
      incr wires
    } elseif {[regexp {^\s*set_(layer|wire)_rc} $line] && ![regexp {^\s*set_layer_rc\s+-via\s} $line]} {
      utl::error FLW 937 "corner_rc: unparsed line in $path: $line"
    }
  }
  if {$layers != 5 || $wires != 2} {
    utl::error FLW 938 "corner_rc: found $layers layers and $wires wire estimates in $path, expected 5 and 2"
  }
  # setRC.tcl gives TopMetal1 nothing, so the estimate took its wires as free: take the technology LEF's
  # sheet resistance, area and edge capacitance at the layer's width
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set res [expr {[$layer getResistance] / $width / 1000.0}]
  set cap [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
  if {$res <= 0 || $cap <= 0} {
    utl::error FLW 939 "corner_rc: the technology LEF gives TopMetal1 no resistance or capacitance"
  }
  dict for {corner scale} $::hsr_corner_cap_scale {
    set_layer_rc -corner $corner -layer TopMetal1 -resistance $res -capacitance [expr {$cap * $scale}]
  }
  puts [format "corner_rc: %d layers and %d wire estimates, capacitance scaled by %s; TopMetal1 %.3g kohm/um, %.3g pF/um from the LEF" \
    $layers $wires $::hsr_corner_cap_scale $res $cap]
}

# The clock wires' estimate from one layer's values at each corner
proc hsr_clock_wire_rc {layer} {
  dict for {corner scale} $::hsr_corner_cap_scale {
    set_wire_rc -corner $corner -clock -layer $layer
  }
}
