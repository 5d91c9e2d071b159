# The repair round's input and file names
#
# The repair stage runs in rounds (Makefile, make repair). The first reads the routed database
# (5_2_route.odb); a later round, HSR_REPAIR_ROUND=2, reads the finished database that the round before it
# wrote (5_route.odb) and names its files 5_4_repair_* in place of 5_3_repair_*. Every round writes
# 5_route.odb.
set ::hsr_repair_round [expr {[info exists ::env(HSR_REPAIR_ROUND)] ? $::env(HSR_REPAIR_ROUND) : 1}]
if {$::hsr_repair_round == 1} {
  set ::hsr_repair_input 5_2_route.odb
  set ::hsr_repair_input_sdc 5_1_grt.sdc
  set ::hsr_repair_tag 5_3_repair
} elseif {$::hsr_repair_round == 2} {
  set ::hsr_repair_input 5_route.odb
  set ::hsr_repair_input_sdc 5_route.sdc
  set ::hsr_repair_tag 5_4_repair
} else {
  utl::error FLW 940 "HSR_REPAIR_ROUND is $::hsr_repair_round; the stage has rounds 1 and 2"
}
puts "repair_round: round $::hsr_repair_round reads $::hsr_repair_input"
