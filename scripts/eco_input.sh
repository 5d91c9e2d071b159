#!/usr/bin/env bash
# Inputs of a closure round: eco_input.sh RESULTS ROUND
#
# The closure rounds (flow/closure_eco_stage.tcl) write 5_route.odb, the repair stage's own result, which
# the final stage reads. The first round's input is therefore a copy of the repair stage's database and
# extraction, taken when 5_route.odb is not the closure rounds' own output (whose SHA-1 the stage records
# in 5_eco_output.sha1), so that the stage run again starts from the repair stage's result and never from
# its own. The second round runs right after the first, in the same command, and takes the first round's
# database and extraction.
set -euo pipefail
results=$1
round=$2
cd "$results"
case $round in
  1)
    if [[ -f 5_eco_output.sha1 ]] && sha1sum --status -c 5_eco_output.sha1; then
      test -f 5_5_eco_input.odb
      echo "eco_input: 5_route.odb is the closure rounds' own output; the saved input of the first round is kept"
    else
      cp 5_route.odb 5_5_eco_input.odb
      cp 5_route.sdc 5_5_eco_input.sdc
      for corner in slow fast; do
        cp 5_4_repair_after_$corner.spef 5_5_eco_before_$corner.spef
      done
      rm -f 5_eco_output.sha1
      echo "eco_input: the repair stage's 5_route.odb and its extraction copied as the first round's input"
    fi
    ;;
  2)
    cp 5_route.odb 5_6_eco_input.odb
    cp 5_route.sdc 5_6_eco_input.sdc
    for corner in slow fast; do
      cp 5_5_eco_after_$corner.spef 5_6_eco_before_$corner.spef
    done
    echo "eco_input: the first round's 5_route.odb and its extraction copied as the second round's input"
    ;;
  *)
    echo "eco_input: no round $round" >&2
    exit 1
    ;;
esac
