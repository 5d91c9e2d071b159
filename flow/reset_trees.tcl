# Reset distribution buffers sized for delay

# Fanout repair builds the reset trees from single-strength buffers at slews up to 1.1 ns, so a reset
# reached the far registers 4.7 ns after its synchronizer at the slow corner. That is within recovery,
# but the lane reset also clears a register that feeds a clock gate enable, through a clear arc that
# no timing check of the flow sees. Every buffer between a synchronizer and the reset pins becomes
# sg13g2_buf_4, and the test-mode bypass gate its double-strength twin. Synthesis may build the bypass as
# an a21oi with an inverter behind it: on the routed layout of the flow of commit 748db85 the walk stopped at
# the lane reset's a21oi_1, the tree behind it kept its single-strength buffers and inverters (about
# 0.9 ns a stage), and recovery at lane 2's and lane 3's control registers missed by 0.66 ns. The walk
# now follows inverters and the a21oi too; inverters become sg13g2_inv_4. The tree stage runs this again
# after its repair_design, which buffers nets with single-strength cells.
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {![regexp {^u_\w*reset\.stage2} [$inst getName]] || $output eq "NULL"} {
    continue
  }
  set first [$output getNet]
  set stack [list $first]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $buffers [$load getName]]} {
        continue
      }

      # Follow buffers, inverters and, on the synchronizer's own output, the bypass gate; stop at registers
      set pattern [expr {$net eq $first ? {^sg13g2_(buf_[0-9]+|inv_[0-9]+|a21oi?_[12])$} : {^sg13g2_(buf|inv)_[0-9]+$}}]
      if {[regexp $pattern [[$load getMaster] getName]]} {
        dict set buffers [$load getName] $load
        foreach term [$load getITerms] {
          if {[$term isOutputSignal]} {
            lappend stack [$term getNet]
          }
        }
      }
    }
  }
}

set resized 0
dict for {name inst} $buffers {
  set master [[$inst getMaster] getName]
  set targets {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
    sg13g2_a21o_1 sg13g2_a21o_2 sg13g2_a21oi_1 sg13g2_a21oi_2}
  if {[dict exists $targets $master]} {
    replace_cell $name [dict get $targets $master]
    incr resized
  }
}
puts "reset_trees: [dict size $buffers] cells in the reset trees, $resized resized"
