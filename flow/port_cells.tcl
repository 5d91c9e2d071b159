# Port buffers and port registers at their pins

# Global placement pulls a port buffer toward the logic that it serves, so that on the release 1.0 layout
# 400 of the 455 outputs were driven from over 200 um away and their wire counted in the port budget. Each
# port gets its buffer here, at the nearest legal site to its pin, and each input register that the buffer
# drives is put just inside it. Both are held while the other cells are placed around them;
# flow/lane_release.tcl frees them for legalization.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_cell sg13g2_buf_1
set register_depth 12.0

# Buffer every port, and the inputs held by case analysis, which buffer_ports leaves out
buffer_ports -buffer_cell $buffer_cell
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
      [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $buffer_cell]} {
    continue
  }
  incr count
  insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_input_$count \
    -net_name port_input_net_$count
}
puts "port_cells: $count inputs buffered after buffer_ports"

source $::env(HSR_ROOT)/flow/pin_site.tcl

# Place each port's buffer at its pin and its registers just inside
set buffers 0
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $buffer_cell} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    continue
  }
  lassign [hsr_pin_site $bterm [ord::dbu_to_microns [[$buffer getMaster] getWidth]]] x y direction
  hsr_place_on_grid $buffer $x $y FIRM
  incr buffers

  # Take the registers whose data input an input buffer drives; reset, scan and enable trees reach every
  # register and stay where placement puts them. Output registers stay with their unit: the FIFO output
  # registers held at the south edge put their entry selection 300 to 700 um away, and a trial read
  # -3.9 ns on u_fifo_0.valid after routing.
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set inner [[$buffer findITerm X] getNet]
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || ![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    lassign $direction dx dy
    hsr_place_on_grid $inst [expr {$x + $dx * $register_depth}] [expr {$y + $dy * $register_depth}] FIRM
    dict set registers [$inst getName] 1
  }
}
puts "port_cells: $buffers port buffers and [dict size $registers] input registers placed at their pins and held"

# The table read-back selection in its lanes and the merge east of the stack
source $::env(HSR_ROOT)/flow/read_back_cells.tcl
