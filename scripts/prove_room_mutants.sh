#!/usr/bin/env bash
# Room prediction proofs: prove_room_mutants.sh OUTDIR [selftest]
set -euo pipefail
out=$1
mode=${2:-prove}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$root"
source scripts/proof_copies.sh

# Keep the crossbar and the sixteen FIFOs of hsr.sv and cut every other unit
cut_modules="hsr_lane hsr_road_buffer hsr_road_merge hsr_status hsr_ring_node hsr_cdc hsr_reset_sync"
blackboxes=""
cut_cells=""
for module in $cut_modules; do
  blackboxes+=" --blackboxed-module $module"
  cut_cells+=" t:$module"
done

term="{4'd0, ~fifo_empty[sector] | (writes != 3'd0)}"
room_assignment="room_left = {1'b0, free_next}"
room_bits="room_next[sector][level] = ~room_left[5] & (room_left[4:0] >= 5'(level + 1));"

crossbar_variant() {
  local kind=$1 file=$2
  local text
  case $kind in
    term1|term0)
      text=$(whole_line "$term" rtl/hsr_crossbar.sv)
      variant rtl/hsr_crossbar.sv "$file" hsr_crossbar "$term" c "${text/"$term"/"{4'd0, 1'b${kind#term}}"}" ;;
    bit4|bit2)
      text=$(whole_line "$room_assignment" rtl/hsr_crossbar.sv)
      variant rtl/hsr_crossbar.sv "$file" hsr_crossbar "$room_assignment" a "${text%%[^ ]*}room_left[${kind#bit}] = 1'b0;" ;;
    room1)
      text=$(whole_line "$room_bits" rtl/hsr_crossbar.sv)
      variant rtl/hsr_crossbar.sv "$file" hsr_crossbar "$room_bits" c "${text/"$room_bits"/"room_next[sector][level] = 1'b1;"}" ;;
    gate_logic)
      text="  always_ff @(posedge snapshot_clock) begin"
      variant rtl/hsr_crossbar.sv "$file" hsr_crossbar "$text" c "${text/snapshot_clock/(snapshot_clock \& clk)}" ;;
  esac
}

run_yosys() {
  timeout 600 yosys -q -l "$2" "$1" > /dev/null 2>&1 || true
}

# Read hsr.sv with the given copies in place, and stop unless every cell behind a clock gate is a plain
# register, because only those are cut below
read_system() {
  local sources=$1 assume=$2
  cat <<YOSYS
read_slang -D HSR_ROOM_ASSUME=$assume tests/proofs/kit_cells.sv $sources tests/proofs/room_check.sv --top hsr$blackboxes
hierarchy -top hsr
proc
opt_clean
select -assert-none t:sg13g2_slgcp_1 %co2 t:sg13g2_slgcp_1 %d w:* %d t:\$dff %d
select -set gated t:sg13g2_slgcp_1 %co2 t:\$dff %i
YOSYS
}

# Status 3 for a stop at the check of the clock gates, 2 for any other run that did not finish
verdict_unfinished() {
  if grep -q "Assertion failed: selection is not empty: t:sg13g2_slgcp_1" "$1"; then
    echo "FAIL $2: a cell other than a plain register is behind a clock gate; see $1"
    return 3
  fi
  echo "FAIL $2: the proof did not finish; see $1"
  return 2
}

system_proof() {
  local tag=$1
  shift
  local sources
  sources=$(rtl_sources "$@")
  {
    read_system "$sources" 0
    cat <<YOSYS
tee -o $out/system_gated_$tag.txt select -list @gated
delete @gated
delete t:sg13g2_slgcp_1
delete$cut_cells
select -assert-none t:* t:\$* %d
async2sync
setundef -undriven -anyseq
opt_clean
sat -tempinduct -prove u_room_check.ok 1 -set-at 1 lane_reset_n 0 -set-at 1 core_reset_n 0 -maxsteps 8 -verify
YOSYS
  } > "$out/system_$tag.ys"
  echo "room proofs: system ($tag)"
  run_yosys "$out/system_$tag.ys" "$out/system_$tag.log"
  local gated
  gated=$(grep -c . "$out/system_gated_$tag.txt" 2>/dev/null || true)
  if grep -q "Induction step proven: SUCCESS" "$out/system_$tag.log"; then
    echo "PASS system ($tag): no FIFO takes more writes than it has room for, its flag and count agree, and its count stays at most 8 (${gated:-0} gated registers free in every cycle)"
    return 0
  fi
  if grep -q "SAT temporal induction proof finished - model found for base case: FAIL" "$out/system_$tag.log"; then
    echo "FAIL system ($tag): the invariant breaks in a reachable cycle; see $out/system_$tag.log"
    return 1
  fi
  verdict_unfinished "$out/system_$tag.log" "system ($tag)"
}

# Prepare one side of the pairing: the registers behind clock gates and the outputs of the cut units
# become inputs shared by both sides, and the gate enables, the data of the gated registers and the inputs
# of the cut units become outputs that must agree
prepared_side() {
  local sources=$1 assume=$2 side=$3 tag=$4
  read_system "$sources" "$assume"
  cat <<YOSYS
tee -o $out/mutant_inputs_${tag}_$side.txt select -list @gated
expose t:sg13g2_slgcp_1 %ci1:+[GATE] w:* %i
expose -evert-dff @gated
delete t:sg13g2_slgcp_1
expose -evert$cut_cells
select -assert-none t:* t:\$* %d
rename hsr $side
hierarchy -top $side
YOSYS
}

mutant_proof() {
  local copy=$1 tag=$2
  local gold_sources gate_sources
  gold_sources=$(rtl_sources)
  gate_sources=$(rtl_sources "rtl/hsr_crossbar.sv=$copy")
  echo "room proofs: pairing ($tag)"
  cat > "$out/names_$tag.ys" <<YOSYS
read_slang tests/proofs/kit_cells.sv $gold_sources tests/proofs/room_check.sv --top hsr$blackboxes
tee -o $out/names_$tag.txt select -list hsr/w:*.free_next hsr/w:*.room_left
YOSYS
  run_yosys "$out/names_$tag.ys" "$out/names_$tag.log"
  sed -e 's|^hsr/||' "$out/names_$tag.txt" 2>/dev/null \
    | grep '^u_crossbar\.\$[0-9]*\.\(free_next\|room_left\)$' > "$out/unmatched_$tag.txt" || true
  if [[ $(wc -l < "$out/unmatched_$tag.txt") -ne 2 ]]; then
    echo "FAIL mutant ($tag): the crossbar's free_next and room_left were not found once each; see $out/names_$tag.log"
    return 2
  fi
  {
    prepared_side "$gold_sources" 1 gold "$tag"
    echo "design -stash gold_side"
    prepared_side "$gate_sources" 0 gate "$tag"
    cat <<YOSYS
design -copy-from gold_side -as gold gold
async2sync
setundef -undriven -zero
opt_clean
equiv_make -blacklist $out/unmatched_$tag.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -set-assumes -seq 2
equiv_status -assert
YOSYS
  } > "$out/mutant_$tag.ys"
  run_yosys "$out/mutant_$tag.ys" "$out/mutant_$tag.log"
  local inputs
  inputs=$(grep -c . "$out/mutant_inputs_${tag}_gold.txt" 2>/dev/null || true)
  if grep -q "Of those cells [0-9]* are proven and 0 are unproven" "$out/mutant_$tag.log"; then
    local count
    count=$(grep -o "Of those cells [0-9]* are proven" "$out/mutant_$tag.log" | tail -1 | grep -o "[0-9]*")
    echo "PASS mutant ($tag): hsr.sv with the crossbar and with its copy agree on every port, register, gate enable and input of a cut unit ($count matched bits; ${inputs:-0} gated registers shared as inputs)"
    return 0
  fi
  if grep -q "Of those cells [0-9]* are proven and [1-9][0-9]* are unproven" "$out/mutant_$tag.log"; then
    echo "FAIL mutant ($tag): hsr.sv with the crossbar and with its copy can differ; see $out/mutant_$tag.log"
    grep "Unproven \$equiv" "$out/mutant_$tag.log" | head -5 || true
    return 1
  fi
  verdict_unfinished "$out/mutant_$tag.log" "mutant ($tag)"
}

# A selftest case: the proof must find the broken copy wrong (status 1), or stop at the check of the clock
# gates (status 3) where asked
must_fail() {
  local expected=$1 what=$2
  shift 2
  local result=0
  "$@" || result=$?
  if [[ $result -ne $expected ]]; then
    echo "room proofs selftest: the proof did not find $what"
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

prove_system() {
  system_proof design
}

prove_m32() {
  mutant_proof "$out/crossbar_m32.sv" m32
}

prove_m5() {
  mutant_proof "$out/crossbar_m5.sv" m5
}

selftest_systems() {
  must_fail 1 "the FIFO whose flag follows the old count" \
    system_proof fifo_flag "rtl/hsr_sector_fifo.sv=$out/fifo_flag.sv" || return 1
  must_fail 1 "the crossbar whose room bits are all held at 1" \
    system_proof room1 "rtl/hsr_crossbar.sv=$out/crossbar_room1.sv" || return 1
  must_fail 3 "the snapshot register clocked through logic behind its clock gate" \
    system_proof gate_logic "rtl/hsr_crossbar.sv=$out/crossbar_gate_logic.sv"
}

selftest_term0() {
  must_fail 1 "the crossbar whose term is held at 0" mutant_proof "$out/crossbar_term0.sv" term0
}

selftest_bit2() {
  must_fail 1 "bit 2 of room_left held at 0" mutant_proof "$out/crossbar_bit2.sv" bit2
}

case $mode in
  prove)
    crossbar_variant term1 "$out/crossbar_m32.sv"
    crossbar_variant bit4 "$out/crossbar_m5.sv"
    echo "room proofs: the system proof and the pairings with mutants 32 and 5 run side by side"
    side_by_side prove_system prove_m32 prove_m5
    ;;
  selftest)
    flag="empty <= (free_next == 4'(DEPTH));"
    text=$(whole_line "$flag" rtl/hsr_sector_fifo.sv)
    variant rtl/hsr_sector_fifo.sv "$out/fifo_flag.sv" hsr_sector_fifo "$flag" c "${text/"$flag"/"empty <= (free == 4'(DEPTH));"}"
    crossbar_variant room1 "$out/crossbar_room1.sv"
    crossbar_variant term0 "$out/crossbar_term0.sv"
    crossbar_variant bit2 "$out/crossbar_bit2.sv"
    crossbar_variant gate_logic "$out/crossbar_gate_logic.sv"
    echo "room proofs selftest: the three system cases and the two pairings run side by side"
    if ! side_by_side selftest_systems selftest_term0 selftest_bit2; then
      echo "room proofs selftest: FAIL"
      exit 1
    fi
    echo "room proofs selftest: the flag from the old count, the room bits at 1, the gated register behind logic, the term at 0 and bit 2 at 0 failed as they must"
    ;;
  *)
    echo "prove_room_mutants.sh: no mode $mode" >&2
    exit 2
    ;;
esac
