# Stand-alone constraints of one mode

set mode $::env(SIGNOFF_MODE)
set views $::env(VIEWS_DIR)
set corners {slow fast}

# Read both corners, so that each port budget counts from a register near the mean at both
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $views/hsr_$corner.spef
}

# Read the block's constraints of this mode
set ::clock_tree_built 1
read_sdc $::env(HSR_SDC)

# Write them out, so that they source nothing
set written $views/hsr_$mode.sdc.tmp
write_sdc -no_timestamp -digits 4 $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set file [open $views/hsr_$mode.sdc w]
puts $file "# hsr constraints, mode $mode"
puts $file "# Written by scripts/write_mode_sdc.tcl from the final database, with each port budget counted from"
puts $file "# the clock pin of the register nearest the mean clock arrival at both corners."
puts -nonewline $file $text
close $file
puts "write_mode_sdc: $views/hsr_$mode.sdc"
