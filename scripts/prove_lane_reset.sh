#!/usr/bin/env bash
# Lane reset proof: prove_lane_reset.sh OUTDIR [selftest]
set -euo pipefail
out=$1
mode=${2:-prove}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$root"
source scripts/proof_copies.sh

# Keep lane 2 and the reset synchronizers of hsr.sv and cut every other unit. Lane 2 is read under a
# module name of its own, so that the other three lanes can be cut.
cut_modules="hsr_lane hsr_crossbar hsr_sector_fifo hsr_road_buffer hsr_road_merge hsr_status hsr_ring_node hsr_cdc"
blackboxes=""
cut_cells=""
for module in $cut_modules; do
  blackboxes+=" --blackboxed-module $module"
  cut_cells+=" t:$module"
done
macro=RM_IHPSG13_1P_256x64_c2_bm_bist

lane_instance="  hsr_lane u_lane_2 ("
variant rtl/hsr.sv "$out/hsr.sv" hsr "$lane_instance" c "${lane_instance/hsr_lane/hsr_lane_2}"
renamed rtl/hsr_lane.sv "$out/lane_2.sv" hsr_lane_2

# Mutant 27 keeps the normal update of input_valid while the lane reset is asserted
input_reset="input_valid <= 1'b0;"
text=$(whole_line "$input_reset" rtl/hsr_lane.sv)
variant rtl/hsr_lane.sv "$out/lane_2_m27.sv" hsr_lane_2 "$input_reset" c "${text/"1'b0"/input_valid_next}"

sources=$(rtl_sources "rtl/hsr.sv=$out/hsr.sv")

run_yosys() {
  timeout 600 yosys -q -l "$2" "$1" > /dev/null 2>&1 || true
}

# Read hsr.sv with the given copy of lane 2, drop the RTL's own assertions, which this proof does not
# cover, and give the clock gates their function
read_side() {
  local lane=$1 cycles=$2
  cat <<YOSYS
read_slang -D HSR_RESET_CYCLES=$cycles tests/proofs/kit_cells.sv $sources $lane tests/proofs/lane_reset_check.sv --top hsr$blackboxes
hierarchy -top hsr
proc
opt_clean
delete t:\$check a:src=*lane_reset_check.sv* %d
techmap -autoproc -map tests/proofs/kit_gate_model.v t:sg13g2_slgcp_1
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch t:\$*dff* i:* %co1:+[CLK] %d
YOSYS
}

# Prepare one side: the SRAM read data and the outputs of the cut units become inputs shared by both
# sides, and the ports of lane 2 and of the cut units become outputs that must agree. With compare=full,
# so must every register but the three that the watch masks, and the watch's signals. With
# compare=ports, the token fields count only while token_valid is high.
prepared_side() {
  local lane=$1 side=$2 cycles=$3 compare=$4
  read_side "$lane" "$cycles"
  cat <<YOSYS
expose -input t:$macro %co1:+[A_DOUT] w:* %i
delete t:$macro
expose -evert$cut_cells
expose $lane_ports
YOSYS
  if [[ $compare == full ]]; then
    cat <<YOSYS
expose w:u_lane_2.u_lane_watch.* a:keep %i
expose -dff w:* w:u_lane_2.input_valid %d w:u_lane_2.stage1_kind %d w:u_lane_2.stage1_word %d
YOSYS
  else
    cat <<YOSYS
delete -output w:u_crossbar.token_kind w:u_crossbar.token_superstrip w:u_crossbar.token_layer w:u_crossbar.token_mask w:u_crossbar.token_tag
delete -output w:u_lane_2.token_kind w:u_lane_2.token_superstrip w:u_lane_2.token_layer w:u_lane_2.token_mask w:u_lane_2.token_tag
expose w:u_lane_2.u_lane_watch.token_offered
YOSYS
  fi
  cat <<YOSYS
select -assert-none t:* t:\$* %d
rename hsr $side
hierarchy -top $side
YOSYS
}

# The lane's output ports and every register, from the design's side
cat > "$out/names.ys" <<YOSYS
$(read_side "$out/lane_2.sv" 2)
tee -o $out/lane_outputs.txt select -list =hsr_lane/o:*
tee -o $out/registers.txt select -list t:\$*dff* %co1 w:* %i
YOSYS
echo "lane reset proof: names of the lane's ports and the registers"
run_yosys "$out/names.ys" "$out/names.log"
lane_ports=$(sed -n 's|^hsr_lane/\(.*\)$|w:u_lane_2.\1|p' "$out/lane_outputs.txt" 2>/dev/null | tr '\n' ' ' || true)
start=""
while read -r wire; do
  start+=" -set-at 1 gold.${wire#hsr/} gate.${wire#hsr/}"
done < <(grep '^hsr/' "$out/registers.txt" 2>/dev/null || true)
if [[ $(wc -w <<< "$lane_ports") -lt 10 || $(wc -w <<< "$start") -lt 100 ]]; then
  echo "FAIL lane reset proof: the lane's ports or the registers were not found; see $out/names.log"
  exit 1
fi

# Start from one arbitrary state on both sides, with rst_n high in the two cycles before, as the reset
# synchronizers and the rule's count give it
start+=" -set-at 1 gate.u_lane_reset.stage1 1 -set-at 1 gate.u_lane_reset.stage2 1"
start+=" -set-at 1 gate.u_core_reset.stage1 1 -set-at 1 gate.u_core_reset.stage2 1"
start+=" -set-at 1 gate.u_reset_rule.low_cycles 0 -set-at 1 gate.u_lane_2.u_lane_watch.started 0"

# The first cycle, if any, in which an output of the two sides differs, and the outputs that differ
first_difference() {
  awk '$1 ~ /^[0-9]+$/ && $2 ~ /^\\(gold|gate)_/ {
         side = substr($2, 2, 4); name = substr($2, 7); value[$1, side, name] = $NF; names[name] = 1
         if ($1 > last) last = $1
       }
       END {
         for (step = 1; step <= last; step++) {
           found = ""
           for (name in names)
             if (((step, "gold", name) in value) && value[step, "gold", name] != value[step, "gate", name])
               found = found " " name
           if (found != "") { print step ":" found; exit }
         }
       }' "$1"
}

# compare=full proves by temporal induction; compare=ports searches a bounded number of cycles for a
# port difference only, and a search that finds none is not a proof
lane_proof() {
  local lane=$1 tag=$2 cycles=$3 compare=$4
  local steps="-maxsteps 8"
  [[ $compare == full ]] || steps="-tempinduct-baseonly -maxsteps 12"
  {
    prepared_side "$out/lane_2.sv" gold "$cycles" "$compare"
    echo "design -stash gold_side"
    prepared_side "$lane" gate "$cycles" "$compare"
    cat <<YOSYS
design -copy-from gold_side -as gold gold
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
async2sync
setundef -zero
opt_clean
sat -tempinduct -prove-asserts -set-assumes -set in_test_mode 0 -set in_scan_en 0$start $steps -show-outputs miter
YOSYS
  } > "$out/lane_$tag.ys"
  local length_rule="rst_n low for at least $cycles cycles"
  [[ $cycles -ne 1 ]] || length_rule="rst_n low for one cycle or more"
  echo "lane reset proof: $tag ($length_rule, compare $compare)"
  run_yosys "$out/lane_$tag.ys" "$out/lane_$tag.log"
  if [[ $compare == full ]] && grep -q "Induction step proven: SUCCESS" "$out/lane_$tag.log"; then
    local length
    length=$(grep -o "Trying induction with length [0-9]*" "$out/lane_$tag.log" | tail -1 | grep -o "[0-9]*$")
    echo "PASS lane ($tag): lane 2 and its copy agree on every port, every register but input_valid, stage1_kind and stage1_word outside the states that mask them, and every SRAM write and SRAM pin outside the lane reset, and read data is taken only after a read outside the lane reset (induction length $length)"
    return 0
  fi
  if grep -q "SAT temporal induction proof finished - model found for base case: FAIL" "$out/lane_$tag.log"; then
    local difference
    difference=$(first_difference "$out/lane_$tag.log")
    echo "FAIL lane ($tag): lane 2 and its copy differ${difference:+ in cycle ${difference}}; see $out/lane_$tag.log"
    return 1
  fi
  if [[ $compare == ports ]] && grep -q "Reached maximum number of time steps" "$out/lane_$tag.log"; then
    echo "FAIL lane ($tag): no port difference in 12 cycles, which proves nothing; see $out/lane_$tag.log"
    return 2
  fi
  echo "FAIL lane ($tag): the proof did not finish; see $out/lane_$tag.log"
  return 2
}

# A selftest case: the proof must find the copy wrong (status 1), not stop
must_fail() {
  local what=$1
  shift
  local result=0
  "$@" || result=$?
  if [[ $result -ne 1 ]]; then
    echo "lane reset proof selftest: the proof did not find $what"
    return 1
  fi
}

# Run the given functions side by side, each into a report of its own, and print the reports in order
side_by_side() {
  local pids=()
  local name
  for name in "$@"; do
    "$name" > "$out/report_$name.txt" 2>&1 &
    pids+=($!)
  done
  local status=0 index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || status=1
    cat "$out/report_${*:index+1:1}.txt"
  done
  return $status
}

selftest_full() {
  must_fail "mutant 27 under one-cycle resets" lane_proof "$out/lane_2_m27.sv" m27_one_cycle 1 full || return 1
  must_fail "the lane whose accept flag keeps its update in reset" lane_proof "$out/lane_2_accept.sv" accept 2 full
}

selftest_m27_ports() {
  must_fail "a port difference of mutant 27 under one-cycle resets" \
    lane_proof "$out/lane_2_m27.sv" m27_one_cycle_ports 1 ports
}

selftest_accept_ports() {
  must_fail "a port difference of the lane whose accept flag keeps its update in reset" \
    lane_proof "$out/lane_2_accept.sv" accept_ports 2 ports
}

case $mode in
  prove)
    lane_proof "$out/lane_2_m27.sv" m27 2 full
    ;;
  selftest)
    # The same kind of mutation on the accept flag is seen at hit_ready after a reset of any length
    accept_reset="accept <= 1'b0;"
    text=$(whole_line "$accept_reset" rtl/hsr_lane.sv)
    variant rtl/hsr_lane.sv "$out/lane_2_accept.sv" hsr_lane_2 "$accept_reset" c "${text/"1'b0"/ready_next}"
    echo "lane reset proof selftest: the two proofs and the two port searches run side by side"
    if ! side_by_side selftest_full selftest_m27_ports selftest_accept_ports; then
      echo "lane reset proof selftest: FAIL"
      exit 1
    fi
    echo "lane reset proof selftest: mutant 27 under one-cycle resets and the lane whose accept flag keeps its update in reset failed as they must, each with a port difference"
    ;;
  *)
    echo "prove_lane_reset.sh: no mode $mode" >&2
    exit 2
    ;;
esac
