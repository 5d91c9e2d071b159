# Closure round: direct edits on the routed database, from its extracted timing
#
# The third round of the repair stage (flow/repair_round.tcl, HSR_REPAIR_ROUND=3) reads the database that
# the second round finished, with the parasitics that flow/post_route_extract.tcl extracted from it, and
# mends what the two general repair rounds left, each item with the edit that its cause asks for:
#
#  - The SRAM clock advance (0.35 to 0.65 ns): the routed clock wires took 0.1 to 0.3 ns of the advance that
#    the tree stage chose on estimated wires, so a lane whose SRAMs come out short of the advance gets its
#    SRAM clock driver tapped one tree level nearer the root, as the tree stage's own search does.
#  - The port skew (0.5 ns from the mean of the port registers' clock arrivals): a group of port registers
#    on one leaf clock net that the tree clocks too early gets a clock buffer ahead of it.
#  - The clock slew: register clock pins that a long leaf wire slows get a clock buffer near them.
#  - Slew and capacitance: a macro pin over or near its limit gets a buffer at the pin, and a driver over
#    its capacitance limit a buffer at the driver.
#  - Setup: on each path that misses setup, a stage whose driver puts out a slow edge (a weak gate on a long
#    wire, which the repair's sizing cannot mend where the kit has no larger cell, as for o21ai_1) gets a
#    buffer at the driver.
#  - Hold: an endpoint that misses hold at the fast corner gets a delay cell ahead of it, as long as its
#    setup slack at the slow corner covers it. The general repair's hold pass reported such endpoints
#    mended without changing anything on the layout of commit 856b5ef; an explicit cell does not depend on
#    the repair's own account.
#
# Each edit is measured on the extracted parasitics, with the placement estimate on the nets that the edits
# make or change (flow/post_route_repair.tcl reads both), and reported; the stage then legalizes and routes
# the touched nets as in the other rounds.

namespace eval hsr_eco {
  variable count 0
  # New cells are named {prefix}{kind}_{count}; a later round takes its own prefix, so that its names do not
  # meet the earlier round's (dbInst_create gives no cell for a name that is taken)
  variable prefix eco_
  variable touched {}
  variable spef_nets {}
  variable spef_prefix ""
  variable block [ord::get_db_block]
  variable units [[ord::get_db_block] getDbUnitsPerMicron]
}

proc hsr_eco::name {kind} {
  variable count
  variable prefix
  incr count
  return "${prefix}${kind}_$count"
}

# Parasitics: the placement estimate on every net, and the extracted values over it on every net that the
# edits have not touched. The database's callbacks do not follow a net's wires as the edits change it (a
# buffer put at a gate's output left the gate reading its old wire's 127 fF in a trial), so each group of
# edits is followed by this refresh. The extracted files hold the nets that the database held when they
# were written; a net that the edits made has none there.
proc hsr_eco::read_parasitics {prefix} {
  # The extracted files are {prefix}_before_{corner}.spef
  variable spef_prefix
  variable spef_nets
  set spef_prefix $prefix
  set spef_nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set spef_nets [$net getName] 1
  }
  refresh
}

proc hsr_eco::touch {net} {
  variable touched
  dict set touched [$net getName] 1
}

proc hsr_eco::refresh {} {
  variable touched
  variable spef_nets
  variable spef_prefix
  set list_file ${spef_prefix}_touched_nets.txt
  set handle [open $list_file w]
  foreach name [dict keys $touched] {
    if {[dict exists $spef_nets $name]} {
      puts $handle $name
    }
  }
  close $handle
  estimate_parasitics -placement
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  foreach corner $::env(CORNERS) {
    set kept ${spef_prefix}_kept_$corner.spef
    exec $python $::env(HSR_ROOT)/scripts/spef_without_nets.py ${spef_prefix}_before_$corner.spef $kept $list_file >@ stdout
    read_spef -corner $corner $kept
  }
  puts "closure_eco: parasitics read again, [dict size $touched] nets on the estimate"
}

proc hsr_eco::pin_xy {pin} {
  variable units
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc hsr_eco::centroid {pins} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach pin $pins {
    set xy [pin_xy $pin]
    if {[llength $xy]} {
      set sx [expr {$sx + [lindex $xy 0]}]
      set sy [expr {$sy + [lindex $xy 1]}]
      incr n
    }
  }
  if {$n == 0} {
    utl::error FLW 950 "no pin of [llength $pins] has a place"
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc hsr_eco::late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc hsr_eco::driver_net {pin} {
  return [get_nets -of_objects $pin]
}

# Insert a buffer ahead of some of a net's loads (STA pins), at a place in um, and return the new cell. The
# edit is made on the database, whose callbacks put the two nets on the placement estimate: the resizer's
# insert_buffer refuses a design whose parasitics were read from files (EST-0104).
#
# A buffer put at its loads leaves the driver's net with the wires that it had, less the short ends to the
# moved pins, so that net keeps its extracted values (on the estimate, a trial read the old net of a delay
# cell put at a crossbar register 0.26 ns faster than extracted, and added cells for hold that it did not
# lack). A buffer put at the driver (keep_old 0) leaves the driver a short net and the buffer the long one,
# and both go on the estimate. So do a clock buffer's two nets: with the driver's net on its extracted
# values, the new buffer's input would read no wire, and its registers' clock too early for hold.
proc hsr_eco::buffer_loads {pins cell xy kind {clock 0} {keep_old 1}} {
  variable block
  variable units
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 951 "the library has no $cell"
  }
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set old [[lindex $iterms 0] getNet]
  set inst_name [name $kind]
  set inst [odb::dbInst_create $block $master $inst_name]
  lassign $xy x y
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${inst_name}_net]
  if {!$keep_old} {
    touch $old
  }
  touch $net
  if {$clock || [$old getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne $old} {
      utl::error FLW 953 "the loads given to $inst_name are not on one net"
    }
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $old
  [$inst findITerm X] connect $net
  return $inst
}

# A copy of a clock buffer at some of a net's loads (STA pins): the copy, of the given master, stands at the
# pins' centroid (or at the place given, in um) with its input on the source net and drives the pins on a net
# of its own. The pins' old net and the new one go on the estimate; the source net keeps its extracted
# values, on which the copy's input reads no wire (on the estimate, a tree net moved the arrivals below it by
# up to 0.3 ns). A copy placed away from the source net's wires therefore adds wire and load to that net that
# the round does not see.
proc hsr_eco::clock_copy {master source pins old kind {xy {}}} {
  variable block
  variable units
  set inst_name [name $kind]
  set inst [odb::dbInst_create $block $master $inst_name]
  if {[llength $xy]} {
    lassign $xy x y
  } else {
    lassign [centroid $pins] x y
  }
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${inst_name}_net]
  $new_net setSigType CLOCK
  touch $old
  touch $new_net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $new_net
  return $inst
}

# Insert a buffer between a net's driver and all its loads, at a place in um
proc hsr_eco::buffer_net {net cell xy kind} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    utl::error FLW 954 "[get_full_name $net] reaches a port; buffer_net moves cell loads only"
  }
  return [buffer_loads $loads $cell $xy $kind 0 0]
}

# The lanes' register clock pins and the SRAM clock pins, as the tree stage groups them (flow/sram_clock.tcl)
proc hsr_eco::lane_clock_pins {} {
  set lanes {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^u_lane_([0-9]+)\.} $name -> lane] || [regexp {u_bank_} $name]} {
      continue
    }
    dict lappend lanes $lane $pin
  }
  return $lanes
}

proc hsr_eco::mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc hsr_eco::sram_advance {lane lane_pins} {
  variable block
  set driver [$block findInst "sram_clock_buffer_$lane"]
  if {$driver eq "NULL"} {
    utl::error FLW 952 "lane $lane has no SRAM clock driver sram_clock_buffer_$lane"
  }
  set sram_pins {}
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
      if {[[$iterm getInst] getName] ne [$driver getName]} {
        lappend sram_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set mean [mean_late $lane_pins]
  set worst 1e9
  foreach pin $sram_pins {
    set worst [expr {min($worst, $mean - [late $pin])}]
  }
  return $worst
}

# Tap each lane's SRAM clock driver nearer the root while its advance is short
#
# A tap that moves puts two tree nets on the placement estimate, which read the advance up to 0.15 ns
# larger than the extracted wires did on the layout of commit 856b5ef. The estimate's bias is measured
# first on each lane's present tap, by taking the driver off its net and putting it back, and each
# candidate tap is judged on its estimate less that bias. The lanes move a level at a time together.
proc hsr_eco::tree_parent {net} {
  set upstream [$net getFirstOutput]
  if {$upstream eq "NULL" || ![regexp {^sg13g2_buf_} [[[$upstream getInst] getMaster] getName]]} {
    return NULL
  }
  set parent [[[$upstream getInst] findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
    return NULL
  }
  return $parent
}

proc hsr_eco::retap {lane net} {
  variable block
  set input [[$block findInst "sram_clock_buffer_$lane"] findITerm A]
  touch [$input getNet]
  touch $net
  $input disconnect
  $input connect $net
}

proc hsr_eco::fix_sram_advance {low high target} {
  variable block
  variable touched
  set lanes [lane_clock_pins]
  set extracted {}
  set tap {}
  dict for {lane pins} $lanes {
    dict set extracted $lane [sram_advance $lane $pins]
    dict set tap $lane [[[$block findInst "sram_clock_buffer_$lane"] findITerm A] getNet]
    retap $lane [dict get $tap $lane]
  }
  refresh
  set bias {}
  set best {}
  set open {}
  dict for {lane pins} $lanes {
    dict set bias $lane [expr {[sram_advance $lane $pins] - [dict get $extracted $lane]}]
    dict set best $lane [list [dict get $tap $lane] [dict get $extracted $lane]]
    puts "closure_eco: lane $lane SRAM clock advance [format %.3f [dict get $extracted $lane]] ns extracted,\
      tapped on [[dict get $tap $lane] getName]; the estimate reads [format %.3f [dict get $bias $lane]] ns more"
    if {[dict get $extracted $lane] < $low} {
      dict set open $lane [dict get $tap $lane]
    }
  }
  # Up the tree a level at a time, for the lanes still short; each keeps the tap nearest the target that
  # does not pass the upper bound
  for {set level 1} {$level <= 3 && [dict size $open]} {incr level} {
    set moved {}
    dict for {lane net} $open {
      set parent [tree_parent $net]
      if {$parent ne "NULL"} {
        retap $lane $parent
        dict set moved $lane $parent
      }
    }
    if {![dict size $moved]} {
      break
    }
    refresh
    set open {}
    dict for {lane net} $moved {
      set advance [expr {[sram_advance $lane [dict get $lanes $lane]] - [dict get $bias $lane]}]
      puts "closure_eco: lane $lane tapped $level levels up on [$net getName]: [format %.3f $advance] ns less the bias"
      if {$advance <= $high && abs($advance - $target) < abs([lindex [dict get $best $lane] 1] - $target)} {
        dict set best $lane [list $net $advance]
      }
      if {$advance < $low} {
        dict set open $lane $net
      }
    }
  }
  dict for {lane item} $best {
    lassign $item net advance
    retap $lane $net
    puts "closure_eco: lane $lane SRAM clock driver tapped on [$net getName], [format %.3f $advance] ns expected"
  }
  # The tree nets go back to their extracted values for the edits that follow: on the estimate they moved
  # the clock arrivals below them by up to 0.3 ns, and with them every later reading of setup, hold and port
  # skew, while the new tap adds one short branch to a net whose other wires stay. The drivers' own input
  # pins are then off the extracted networks and read no wire.
  set tree_nets {}
  foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [regexp {^clknet_} $name]} {
      dict unset touched $name
      lappend tree_nets $name
    }
  }
  puts "closure_eco: [llength $tree_nets] tree nets back on their extracted values: [join $tree_nets {, }]"
  refresh
}

# The registers that a port reaches with no register between, and those that reach a port, on one clock
proc hsr_eco::register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

# The set is found once a round and kept: the edits put buffers on clock nets and leave the registers and
# their clock pins as they are
proc hsr_eco::port_register_clock_pins {clock} {
  variable port_pins
  if {![info exists port_pins]} {
    set port_pins {}
  }
  if {![dict exists $port_pins $clock]} {
    dict set port_pins $clock [find_port_register_clock_pins $clock]
  }
  return [dict get $port_pins $clock]
}

proc hsr_eco::find_port_register_clock_pins {clock} {
  set insts {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
    {^(scan_|test_mode|rst_n|ring_rst_n)}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![catch {get_cells -of_objects $pin} inst] && [llength $inst]} {
      dict set insts [get_full_name $inst] $inst
    }
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![catch {get_cells -of_objects $pin} inst] && [llength $inst]} {
      dict set insts [get_full_name $inst] $inst
    }
  }
  set kept {}
  dict for {name inst} $insts {
    set pin [register_clock_pin $inst]
    if {![llength $pin] || [[sta::sta_to_db_inst $inst] isBlock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} {
      lappend kept $pin
    }
  }
  return $kept
}

# Clock buffers ahead of port registers that their leaf clocks too early against the mean, a pass at a time
proc hsr_eco::fix_port_skew {clock limit} {
  set pins [port_register_clock_pins $clock]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set mean [mean_late $pins]
    set groups {}
    foreach pin $pins {
      if {[late $pin] < $mean - $limit} {
        dict lappend groups [get_full_name [driver_net $pin]] $pin
      }
    }
    puts "closure_eco: pass $pass: [llength $pins] port registers of $clock, mean clock arrival [format %.3f $mean] ns,\
      [dict size $groups] leaf nets with registers over [format %.2f $limit] ns early"
    if {![dict size $groups]} {
      break
    }
    dict for {net group} $groups {
      set earliest [tcl::mathfunc::min {*}[lmap pin $group {late $pin}]]
      set inst [buffer_loads $group sg13g2_buf_4 [centroid $group] skew 1 0]
      puts "closure_eco: [llength $group] port registers on $net, earliest at [format %.3f $earliest] ns, behind [$inst getName]"
    }
    refresh
  }
}

# Port registers clocked over the limit after the mean: each group on one leaf net gets its own copy of the
# buffer that drives the leaf's driver, placed beside that buffer with its input on that buffer's own input
# net, so that the group skips one stage of the tree. On the release run's first round, 7 of 1,027 port
# registers stood up to 0.507 ns after the mean (lanes 2 and 3's input control registers at the end of long
# leaf nets), against 0.5 ns. A trial that moved such a group onto the leaf driver's input net, with no new
# driver, put them on that net's long wire: 249 ps of clock slew at the typical corner and 13 loads on one
# buffer against the fanout limit of 8.
#
# The copy stands beside the buffer that it copies, where the source net's wires already reach, and drives
# the long wire to the group on its own net, which the round reads on the estimate. On the release run of
# commit 6a68efa the copies stood at the groups' centroids, 650 to 760 um in a straight line from the driver
# of their input net: each hung that wire on a tree net that the round kept on its extracted values and so
# read without it. The second round's two copies on clknet_5_0_0_clk_regs loaded its driver with 0.28 pF
# and, read on the sign-off's extraction, moved the registers under that driver's other branches 0.11 to
# 0.13 ns later, among them the first round's copies for lanes 2 and 3 (u_lane_3.input_valid from 0.42 to
# 0.55 ns after the mean of the flow's reading, which sign-off read as 0.517 ns against its limit of 0.5 ns).
proc hsr_eco::fix_late_ports {clock limit} {
  variable block
  variable units
  set pins [port_register_clock_pins $clock]
  set mean [mean_late $pins]
  set groups {}
  foreach pin $pins {
    if {[late $pin] > $mean + $limit} {
      dict lappend groups [get_full_name [driver_net $pin]] $pin
    }
  }
  puts "closure_eco: [llength $pins] port registers of $clock, mean clock arrival [format %.3f $mean] ns,\
    [dict size $groups] nets with registers over [format %.2f $limit] ns late"
  dict for {net_name group} $groups {
    set net [$block findNet $net_name]
    set leaf [$net getFirstOutput]
    set upper ""
    if {$leaf ne "NULL" && [regexp {^sg13g2_buf_} [[[$leaf getInst] getMaster] getName]]} {
      set upper [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$upper eq "" || $upper eq "NULL" || ![regexp {^sg13g2_buf_} [[[$upper getInst] getMaster] getName]]} {
      puts "closure_eco: $net_name has no buffered stage above it; its [llength $group] late port registers stay"
      continue
    }
    set source [[[$upper getInst] findITerm A] getNet]
    set latest [tcl::mathfunc::max {*}[lmap pin $group {late $pin}]]
    lassign [[$upper getInst] getLocation] ux uy
    set beside [list [expr {(double($ux) + 1.5 * [[[$upper getInst] getMaster] getWidth]) / $units}] \
      [expr {double($uy) / $units}]]
    set inst [clock_copy [[$upper getInst] getMaster] $source $group $net late $beside]
    puts "closure_eco: [llength $group] port registers on $net_name, latest at [format %.3f $latest] ns, moved to\
      [$inst getName], a copy of [[$upper getInst] getName] on [$source getName], beside it at\
      [format {%.1f %.1f} {*}$beside] um, [format %.0f [expr {hypot([lindex $beside 0] - [lindex [centroid $group] 0],\
      [lindex $beside 1] - [lindex [centroid $group] 1])}]] um from the group"
  }
  refresh
}

# Register clock pins whose edge a long wire slows: the net's driver is cloned at the pins' centroid, its input
# on the driver's own input net, so that the pins keep the same number of stages from the root. In a trial, a
# buffer put ahead of such pins instead clocked them 0.2 to 0.33 ns later than the rest, and a lane's
# read-back register then missed setup, one of its queue pointers hold and a status register the port skew.
# A driver that is not a buffer (a clock gate) gets a buffer ahead of the pins instead.
proc hsr_eco::fix_clock_slew {limit} {
  variable block
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend groups [get_full_name [driver_net $pin]] $pin
    }
  }
  puts "closure_eco: [dict size $groups] clock nets with register clock pins over [format %.3f $limit] ns of slew"
  dict for {net_name group} $groups {
    set worst [tcl::mathfunc::max {*}[lmap pin $group {get_property $pin slew_max}]]
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[$driver getInst] getMaster]}]
    if {$master eq "" || ![regexp {^sg13g2_buf_} [$master getName]]} {
      set inst [buffer_loads $group sg13g2_buf_16 [centroid $group] slew 1 0]
      puts "closure_eco: [llength $group] clock pins on $net_name at [format %.3f $worst] ns of slew behind [$inst getName]"
      continue
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    set inst [clock_copy $master $upstream $group $net slew]
    puts "closure_eco: [llength $group] clock pins on $net_name at [format %.3f $worst] ns of slew moved to\
      [$inst getName], a copy of [[$driver getInst] getName] on [$upstream getName]"
  }
  refresh
}

# Output ports whose driver stands far from the pin: a buffer at the pin. The placer, which weighs wire
# length and not timing, may put a port's buffer anywhere on the line from its register to the pin, and on
# the layout of commit 856b5ef 400 of the 455 outputs were driven from over 200 um away and 71 from over
# 2 mm, the sector buses from the FIFO logic in the middle of the core. A port's timing model treats its
# wire as a lumped load, which read one sector output's hold 20 ps off the flat timing, and the chip's
# designer expects a block's outputs to be driven at its edge.
proc hsr_eco::fix_output_ports {min_distance cell} {
  variable block
  variable units
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$net eq "NULL" || $driver eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set driver_box [$driver getBBox]
    set distance [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $px) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $py)) / double($units)}]
    if {$distance <= $min_distance} {
      continue
    }
    set master [[ord::get_db] findMaster $cell]
    set inst_name [name port]
    set inst [odb::dbInst_create $block $master $inst_name]
    # At the pin; legalization puts it on the nearest free site in the core
    $inst setLocation [expr {$px - [$master getWidth] / 2}] $py
    $inst setPlacementStatus PLACED
    # The net on the pin keeps the port's name: the netlist writer names a port's net after the port, so a
    # driver's net left with the port's name would be merged with the pin's net in the written netlist (a
    # trial wrote each buffer's input and output onto one net, 399 loops that equivalence rejected)
    touch $net
    set port_name [$bterm getName]
    if {[$net getName] eq $port_name} {
      $net rename ${inst_name}_in
    }
    set new_net [odb::dbNet_create $block [expr {[$block findNet $port_name] eq "NULL" ? $port_name : "${inst_name}_out"}]]
    touch $new_net
    $bterm disconnect
    $bterm connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    incr count
  }
  puts "closure_eco: $count output ports driven from over $min_distance um away get a $cell at the pin"
  refresh
}

# Buffers at macro input pins near their slew limit, grouped by net
proc hsr_eco::fix_macro_pins {limit} {
  set groups {}
  foreach inst [get_cells -hierarchical *] {
    if {![[sta::sta_to_db_inst $inst] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set net [driver_net $pin]
      if {[llength $net] && [get_property $pin slew_max] > $limit} {
        dict lappend groups [get_full_name $net] $pin
      }
    }
  }
  puts "closure_eco: [dict size $groups] nets into macro pins over [format %.3f $limit] ns of slew"
  dict for {net group} $groups {
    set worst [tcl::mathfunc::max {*}[lmap pin $group {get_property $pin slew_max}]]
    set inst [buffer_loads $group sg13g2_buf_8 [centroid $group] macro]
    puts "closure_eco: [llength $group] macro pins on $net at [format %.3f $worst] ns of slew behind [$inst getName]"
  }
  refresh
}

# Buffers at drivers within a tenth of their capacitance limit at the slow corner. The kit's limits go with
# the drive: 0.3 pF for a cell of strength 1, doubling with each step to 4.8 pF for strength 16. Only nets
# that span over 400 um or have over 16 pins can come near 0.27 pF, and only those are read.
proc hsr_eco::capacitance_limit {master} {
  if {[regexp {_([0-9]+)$} $master -> strength]} {
    return [expr {0.3e-12 * $strength}]
  }
  return 0.3e-12
}

proc hsr_eco::fix_capacitance {fraction} {
  variable block
  variable units
  set scene [sta::find_scene slow]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[llength [$net getITerms]] <= 16 && ([$box dx] + [$box dy]) < 400 * $units} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    set pin [get_pins $name]
    set cap [sta::Net_capacitance [get_nets -of_objects $pin] $scene max]
    set limit [capacitance_limit [[$inst getMaster] getName]]
    if {$cap > $fraction * $limit} {
      dict set found $name [list $pin $cap $limit]
    }
  }
  puts "closure_eco: [dict size $found] drivers over [expr {round($fraction * 100)}]% of their capacitance limit"
  dict for {name item} $found {
    lassign $item pin cap limit
    set inst [buffer_net [driver_net $pin] sg13g2_buf_8 [pin_xy $pin] cap]
    puts "closure_eco: $name drove [format %.1f [expr {$cap * 1e15}]] fF against [format %.0f [expr {$limit * 1e15}]] fF;\
      [$inst getName] now drives its loads"
  }
  refresh
}

# Buffers at slow drivers on the paths that miss setup, a pass at a time, since mending one path lays bare
# the next one to the same endpoint
proc hsr_eco::fix_setup {margin slew_limit} {
  variable touched
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 3 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew_limit} {
          continue
        }
        set net [driver_net $pin]
        if {[llength $net] && ![dict exists $touched [get_full_name $net]] \
            && ![llength [get_ports -quiet -of_objects $net]]} {
          dict set nets [get_full_name $net] $pin
        }
      }
    }
    puts "closure_eco: pass $pass: [dict size $nets] nets on paths under [format %.2f $margin] ns of setup slack\
      with a driver edge over [format %.2f $slew_limit] ns"
    if {![dict size $nets]} {
      break
    }
    dict for {name pin} $nets {
      set before [get_property $pin slew_max]
      set inst [buffer_net [get_nets $name] sg13g2_buf_8 [pin_xy $pin] setup]
      puts "closure_eco: [get_full_name $pin] put out [format %.3f $before] ns; [$inst getName] drives $name's loads"
    }
    refresh
    report_worst_slack -max -digits 3
  }
}

# Hold at the fast corner, read against a session with that corner alone (flow/eco_hold_endpoints.tcl): this
# session's reading of each endpoint that the file lists is taken before any edit, and its difference from
# the file's slack is taken off every later reading of that endpoint
proc hsr_eco::hold_baseline {file} {
  variable hold_bias
  set hold_bias {}
  set handle [open $file]
  set far 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      utl::error FLW 956 "the hold file names $name, which the design does not have"
    }
    set bias [expr {[get_property $pin slack_min] - $slack}]
    dict set hold_bias $name [list $pin $bias]
    if {abs($bias) > 0.05} {
      incr far
    }
  }
  close $handle
  puts "closure_eco: [dict size $hold_bias] endpoints under 0.4 ns of hold at the fast corner alone, $far of them read over 0.05 ns apart here"
}

proc hsr_eco::hold_slack {name} {
  variable hold_bias
  lassign [dict get $hold_bias $name] pin bias
  return [expr {[get_property $pin slack_min] - $bias}]
}

# Delay cells ahead of endpoints that miss hold, a pass at a time
proc hsr_eco::fix_hold {margin setup_cover} {
  variable hold_bias
  for {set pass 1} {$pass <= 3} {incr pass} {
    set added 0
    set short 0
    dict for {name item} $hold_bias {
      set slack [hold_slack $name]
      if {$slack >= $margin} {
        continue
      }
      incr short
      set pin [lindex $item 0]
      if {[string first / $name] < 0} {
        puts "closure_eco: output $name: hold [format %.3f $slack] ns; a port takes no delay cell here"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_cover} {
        puts "closure_eco: $name: hold [format %.3f $slack] ns, setup [format %.3f $setup] ns does not cover a delay cell"
        continue
      }
      set inst [buffer_loads [list $pin] sg13g2_dlygate4sd1_1 [pin_xy $pin] hold]
      incr added
      puts "closure_eco: $name at [format %.3f $slack] ns of hold, [format %.3f $setup] ns of setup, behind [$inst getName]"
    }
    puts "closure_eco: pass $pass: $short endpoints under [format %.3f $margin] ns of hold at the fast corner, $added delay cells"
    if {!$added} {
      break
    }
    refresh
  }
}

proc hsr_eco::report {title} {
  puts "closure_eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
