# SRAM clock offset and clock arrival at the port registers

set odb_file $::env(CHECK_ODB)
set mode $::env(SIGNOFF_MODE)
set corner $::env(REPORT_CORNER)
set advance_low 0.35
set advance_high 0.65
set target_low 0.40
set target_high 0.60
set failures 0

proc pass {check detail} {
  puts "ok   $check: $detail"
}

proc fail {check detail} {
  puts "FAIL $check: $detail"
  incr ::failures
}

proc ns {value} {
  return [format %.3f $value]
}

# Read one corner in the session, as sign-off does
puts "report_clock: $odb_file in mode $mode at the $corner corner"
if {![file exists $odb_file]} {
  puts "FAIL database: $odb_file does not exist"
  exit 1
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "report_clock: parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  puts "report_clock: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Take the clock arrival midway between early and late
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the register clock pins of each clock, macros aside
set macro_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_cells [$master getName]
    }
  }
}
set clock_of {}
set arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set inst [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $inst] name] in $macro_cells} {
      continue
    }
    set name [get_full_name $inst]
    dict set clock_of $name $clock_name
    dict set arrivals $name [arrival $pin]
  }
}
set clock_mean {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set times [lmap name [dict keys [dict filter $clock_of value $clock_name]] {dict get $arrivals $name}]
  dict set clock_mean $clock_name [mean $times]
  puts "report_clock: $clock_name reaches [llength $times] registers, mean insertion delay [ns [mean $times]] ns,\
    from [ns [tcl::mathfunc::min {*}$times]] to [ns [tcl::mathfunc::max {*}$times]] ns"
}

# SRAM clock offset against each lane's registers
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock] || ![regexp {^u_lane_([0-9]+)\.} $name -> lane]} {
    continue
  }
  set lane_times [lmap register [dict keys $arrivals "u_lane_$lane.*"] {dict get $arrivals $register}]
  set lane_mean [mean $lane_times]
  set clock_pin [get_pins $name/A_CLK]
  set sram [arrival $clock_pin]
  set offset [expr {$lane_mean - $sram}]
  set detail "$name clocked at [ns $sram] ns, [ns $offset] ns ahead of the lane's [llength $lane_times] registers\
    (mean [ns $lane_mean] ns)"
  if {$corner eq "slow" && ($offset < $advance_low || $offset > $advance_high)} {
    fail "SRAM clock offset" "$detail, expected $advance_low to $advance_high ns"
  } elseif {$offset <= 0.0} {
    fail "SRAM clock offset" "$detail, expected ahead"
  } else {
    pass "SRAM clock offset" $detail
  }

  # Report the release 1.1 target, which is tighter than the specification's limit and fails nothing
  if {$corner eq "slow" && ($offset < $target_low || $offset > $target_high)} {
    puts "note SRAM clock offset target: $name [ns $offset] ns, release 1.1 target $target_low to $target_high ns"
  }
}

# Group the registers on port paths by interface
proc interface {port} {
  foreach {pattern group} {{^hit[0-9]} hit {^sector[0-9]+_road} road_return {^sector} sector {^road_} road_output
      {^ring_(in|out)} ring {^scan_} scan {rst_n$} reset} {
    if {[regexp $pattern $port]} {
      return $group
    }
  }
  return other
}

set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {[llength [get_clocks -quiet $port_name]] || [sta::pin_sim_logic_value [sta::find_pin $port_name]] in {0 1}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  foreach inst $cells {
    set name [get_full_name $inst]
    if {[dict exists $clock_of $name]} {
      dict set port_registers [list [interface $port_name] [dict get $clock_of $name]] $name 1
    }
  }
}

# Insertion delay and skew at the port registers of each interface
dict for {key registers} $port_registers {
  lassign $key group clock_name
  set names [dict keys $registers]
  set times [lmap name $names {dict get $arrivals $name}]
  set reference [dict get $clock_mean $clock_name]
  set furthest [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $reference)}}]]
  puts "port registers: $group on $clock_name, [llength $names] registers, insertion delay [ns [mean $times]] ns\
    (from [ns [tcl::mathfunc::min {*}$times]] to [ns [tcl::mathfunc::max {*}$times]]), skew\
    [ns [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] ns, furthest [ns $furthest] ns\
    from the clock's mean"
}

puts "report_clock: $failures failed"
if {$failures > 0} {
  exit 1
}
