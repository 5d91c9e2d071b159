# Lane registers in their own channels

# Global placement does not know that no wire may cross an SRAM, so it pulls the outer lanes toward the
# die centre, into the next lane's channel. Each lane's registers and clock gates are spread over its own
# channel, in the order that the first placement gave them, and held there while the cells around them
# are placed. flow/lane_release.tcl frees them for legalization.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keepout 10.0
set margin 5.0

# Take each lane's channel inside the keep-outs and a margin at both ends
source $::env(HSR_ROOT)/flow/lane_channels.tcl
set channels {}
dict for {lane box} [lane_channels] {
  dict set channels $lane [dict create x1 [expr {[dict get $box x1] + $margin}] x2 [expr {[dict get $box x2] - $margin}] \
    y1 [expr {[dict get $box y1] + $keepout}] y2 [expr {[dict get $box y2] - $keepout}]]
}

# Collect each lane's registers and clock gates
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_([0-9]+)\.} [$inst getName] -> lane] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend registers $lane [list $x $y $inst]
  }
}

# Deal them out column by column in the order of x, each column from the channel's top in the order of y
source $::env(HSR_ROOT)/flow/deal_columns.tcl
dict for {lane entries} $registers {
  set box [dict get $channels $lane]
  lassign [hsr_deal_columns $entries [dict get $box x1] [dict get $box y1] [dict get $box x2] [dict get $box y2]] \
    columns pitch
  puts "lane_registers: lane $lane, [llength $entries] registers in $columns columns of its channel, [format %.1f $pitch] um apart"
}
