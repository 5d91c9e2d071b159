#!/usr/bin/env bash
# Inputs of the closure round, taken from the repair stage's results
#
# The closure round (flow/closure_eco_stage.tcl) writes 5_route.odb, the repair stage's own result, which
# the final stage reads. Its input is therefore a copy of the repair stage's database and extraction,
# taken when 5_route.odb is not the closure round's own output (whose SHA-1 the round records), so that a
# closure round run again starts from the repair stage's result and never from its own.
set -euo pipefail
results=$1
cd "$results"
if [[ -f 5_5_eco_output.sha1 ]] && sha1sum --status -c 5_5_eco_output.sha1; then
  test -f 5_5_eco_input.odb
  echo "eco_input: 5_route.odb is the closure round's own output; the saved input is kept"
else
  cp 5_route.odb 5_5_eco_input.odb
  cp 5_route.sdc 5_5_eco_input.sdc
  for corner in slow fast; do
    cp 5_4_repair_after_$corner.spef 5_5_eco_before_$corner.spef
  done
  rm -f 5_5_eco_output.sha1
  echo "eco_input: the repair stage's 5_route.odb and its extraction copied as the closure round's input"
fi
