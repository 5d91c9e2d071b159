# Final report hook

# Keep the notch's obstructions when the final report deletes the routing obstructions
# The polygon die gives the notch obstructions that the database reserves for itself, and the
# stock deletion stops on them (ODB-1111) before the DEF and the netlist are written.
rename odb::dbObstruction_destroy ::hsr_destroy_obstruction
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::hsr_destroy_obstruction $obstruction
  }
}
