# Reset distribution buffers sized for delay

# Fanout repair builds the reset trees from single-strength buffers at slews up to 1.1 ns, so a reset
# reached the far registers 4.7 ns after its synchronizer at the slow corner. That is within recovery,
# but the lane reset also clears a register that feeds a clock gate enable, through a clear arc that
# no timing check of the flow sees. Every buffer between a synchronizer and the reset pins becomes
# sg13g2_buf_4, and the test-mode bypass gate its double-strength twin.
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {![regexp {^u_\w*reset\.stage2} [$inst getName]] || $output eq "NULL"} {
    continue
  }
  set stack [list [$output getNet]]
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

      # Follow buffers and the bypass gate, and stop at registers
      if {[regexp {^sg13g2_(buf_[0-9]+|a21o_1)$} [[$load getMaster] getName]]} {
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
  set target [expr {$master eq "sg13g2_a21o_1" ? "sg13g2_a21o_2" : "sg13g2_buf_4"}]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_a21o_1}} {
    replace_cell $name $target
    incr resized
  }
}
puts "reset_trees: [dict size $buffers] cells in the reset trees, $resized resized"
