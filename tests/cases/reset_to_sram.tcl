# SRAM address on a flop that the raw reset clears

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Find the core reset synchronizer's first stage, whose clear pin takes rst_n through buffers alone
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.stage1*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "reset_to_sram: no flop of u_core_reset.stage1 with a clear pin"
}

# Move the address pin onto its output
set sram [$block findInst u_lane_0.u_bank_0.u_macro]
set address [$sram findITerm {A_ADDR[0]}]
set output [[$flop findITerm Q] getNet]
$address disconnect
$address connect $output
puts "reset_to_sram: A_ADDR\[0\] of [$sram getName] now on [$output getName], the output of [$flop getName]"

write_db $::env(OUTPUT_ODB)
