#!/usr/bin/env bash
# Proofs about the crossbar's room prediction: prove_room_mutants.sh OUTDIR [selftest]
#
# Two mutants of the sign-off's draw survive in the crossbar's room prediction (rtl/hsr_crossbar.sv):
# mutant 32 holds the term '~fifo_empty[sector] | (writes != 3'd0)' of free_next at 1, and mutant 5 holds
# bit 4 of room_left at 0. The sign-off's prover cuts the FIFOs out and takes their flags and counts as free
# inputs, so it leaves both undecided. Both proofs here use the crossbar and the sixteen FIFOs wired as in
# hsr.sv (tests/proofs/room_system.sv), with a reset for the crossbar and one for the FIFOs that may each
# change in any cycle:
#
#  1. system: from both resets asserted, in every cycle each FIFO's free count is at most 8, its empty flag
#     equals (free == 8), and the writes sent to it fit its free entries and the entry that it reads or
#     passes on, so that the crossbar's predicted free count never wraps ('sat -tempinduct'). The registers
#     behind the kit's clock gates (the lane head and skid words, the enable snapshot) take any value in
#     every cycle, which covers every time that their gates open; the run fails if a register behind a
#     clock gate is left.
#  2. mutants 32 and 5: the system built on the crossbar and the one built on the mutant, with the cut
#     registers shared as inputs, agree on every port and register from equal registers, assuming proof 1's
#     invariant in the design's system (equiv_make, equiv_simple, equiv_induct). Only free_next and
#     room_left, the intermediate variables of the changed expressions, are left unmatched, so that the
#     mutant's room bits come from its own arithmetic. Mutant 32 needs only the FIFOs in the model: the
#     flag relation follows from the FIFO's own update one cycle earlier, and the proof holds without the
#     assumption too. Mutant 5 needs the assumption: without it the 64 room bits stay unproven.
#
# With selftest, the proofs run on broken copies and must each fail: a FIFO whose empty flag is loaded from
# the old free count and a crossbar whose room bits are all held at 1 (proof 1), and a crossbar whose term
# is held at 0 and one with bit 2 of room_left held at 0 (proof 2).
#
# Every proof's log is kept under OUTDIR; a proof that Yosys does not finish, or whose result line is
# missing, fails.
set -euo pipefail
out=$1
mode=${2:-prove}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$root"

# The one line of a file that holds a text, or a stop
line_of() {
  local text=$1 file=$2
  if [[ $(grep -c -F "$text" "$file") -ne 1 ]]; then
    echo "FAIL room proofs: '$text' is not on exactly one line of $file" >&2
    exit 1
  fi
  grep -n -F "$text" "$file" | cut -d: -f1
}

term="{4'd0, ~fifo_empty[sector] | (writes != 3'd0)}"
room_assignment="room_left = {1'b0, free_next}"
room_bits="room_next[sector][level] = ~room_left[5] & (room_left[4:0] >= 5'(level + 1));"

# A copy of a source with one line replaced or one line added after it, checked to differ from the source in
# exactly that line (and in the module name, where the copy takes another)
variant() {
  local source=$1 file=$2 module=$3 at=$4 action=$5 text=$6
  local line
  line=$(line_of "$at" "$source")
  sed -e "${line}${action}\\
${text}" -e "s/^module \([a-z_]*\) (/module ${module} (/" "$source" > "$file"
  local expected=1
  grep -q -E "^module ${module}( |\$)" "$source" || expected=2
  if [[ $(diff "$source" "$file" | grep -c '^>') -ne $expected ]] || ! grep -q -F -x -- "$text" "$file"; then
    echo "FAIL room proofs: the copy $file does not differ from $source in the one line given"
    exit 1
  fi
}

# The whole line of a file that holds a text
whole_line() {
  local line
  line=$(line_of "$1" "$2")
  sed -n "${line}p" "$2"
}

crossbar_variant() {
  local kind=$1 module=$2 file=$3
  local text
  case $kind in
    term1|term0)
      text=$(whole_line "$term" rtl/hsr_crossbar.sv)
      variant rtl/hsr_crossbar.sv "$file" "$module" "$term" c "${text/"$term"/"{4'd0, 1'b${kind#term}}"}" ;;
    bit4|bit2)
      text=$(whole_line "$room_assignment" rtl/hsr_crossbar.sv)
      variant rtl/hsr_crossbar.sv "$file" "$module" "$room_assignment" a "${text%%[^ ]*}room_left[${kind#bit}] = 1'b0;" ;;
    room1)
      text=$(whole_line "$room_bits" rtl/hsr_crossbar.sv)
      variant rtl/hsr_crossbar.sv "$file" "$module" "$room_bits" c "${text/"$room_bits"/"room_next[sector][level] = 1'b1;"}" ;;
  esac
}

run_yosys() {
  timeout 600 yosys -q -l "$2" "$1" > /dev/null 2>&1 || true
}

# The sources of a system: the kit's clock gate interface, the crossbar and the FIFO (the design's or copies)
sources() {
  echo "tests/proofs/kit_cells.sv rtl/hsr_clock_gate.sv $1 $2 tests/proofs/room_system.sv"
}

system_proof() {
  local crossbar=$1 fifo=$2 tag=$3
  cat > "$out/system_$tag.ys" <<YOSYS
read_slang -D HSR_CROSSBAR=hsr_crossbar $(sources "$crossbar" "$fifo") --top room_system
proc
opt_clean
select -set gated_wires w:*.word w:*.skid w:*.enable_snapshot w:*.event_open_tag
select -set gated @gated_wires %ci1 t:\$dff %i
tee -o $out/system_gated_$tag.txt select -list @gated
delete @gated
select -assert-none t:sg13g2_slgcp_1 %co2 t:\$dff %i
delete t:sg13g2_slgcp_1
async2sync
setundef -undriven -anyseq
opt_clean
sat -tempinduct -prove ok 1 -set-at 1 xbar_rst_n 0 -set-at 1 fifo_rst_n 0 -maxsteps 8 -verify room_system
YOSYS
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
  echo "FAIL system ($tag): the proof did not finish; see $out/system_$tag.log"
  return 2
}

mutant_proof() {
  local gate=$1 module=$2 tag=$3
  local read="read_slang -D HSR_CROSSBAR=$module $(sources "rtl/hsr_crossbar.sv $gate" rtl/hsr_sector_fifo.sv) --top system_gold --top system_gate"
  cat > "$out/names_$tag.ys" <<YOSYS
$read
tee -o $out/names_$tag.txt select -list system_gold/w:*.free_next system_gold/w:*.room_left
YOSYS
  run_yosys "$out/names_$tag.ys" "$out/names_$tag.log"
  sed -e 's|^system_gold/||' "$out/names_$tag.txt" 2>/dev/null \
    | grep '^u_crossbar\.\$[0-9]*\.\(free_next\|room_left\)$' > "$out/unmatched_$tag.txt" || true
  if [[ $(wc -l < "$out/unmatched_$tag.txt") -ne 2 ]]; then
    echo "FAIL mutant ($tag): the crossbar's free_next and room_left were not found once each; see $out/names_$tag.log"
    return 2
  fi
  cat > "$out/mutant_$tag.ys" <<YOSYS
$read
proc
opt_clean
expose -input w:*.word w:*.skid w:*.enable_snapshot w:*.event_open_tag
tee -o $out/mutant_inputs_$tag.txt select -list system_gold/i:*.word system_gold/i:*.skid system_gold/i:*.enable_snapshot
opt_clean
select -assert-none t:sg13g2_slgcp_1 %co2 t:\$dff %i
delete t:sg13g2_slgcp_1
async2sync
setundef -undriven -zero
opt_clean
equiv_make -blacklist $out/unmatched_$tag.txt system_gold system_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -set-assumes -seq 2
equiv_status -assert
YOSYS
  run_yosys "$out/mutant_$tag.ys" "$out/mutant_$tag.log"
  local inputs
  inputs=$(grep -c . "$out/mutant_inputs_$tag.txt" 2>/dev/null || true)
  if grep -q "Of those cells [0-9]* are proven and 0 are unproven" "$out/mutant_$tag.log"; then
    local count
    count=$(grep -o "Of those cells [0-9]* are proven" "$out/mutant_$tag.log" | tail -1 | grep -o "[0-9]*")
    echo "PASS mutant ($tag): the system with the crossbar and with its copy ($module) agree on every port and register ($count matched bits; ${inputs:-0} gated registers shared as inputs)"
    return 0
  fi
  if grep -q "Of those cells [0-9]* are proven and [1-9][0-9]* are unproven" "$out/mutant_$tag.log"; then
    echo "FAIL mutant ($tag): the system with the crossbar and with its copy ($module) can differ; see $out/mutant_$tag.log"
    grep "Unproven \$equiv" "$out/mutant_$tag.log" | head -5 || true
    return 1
  fi
  echo "FAIL mutant ($tag): the proof did not finish; see $out/mutant_$tag.log"
  return 2
}

# A selftest case: the proof must find the broken copy wrong (status 1), not stop (status 2)
must_fail() {
  local what=$1
  shift
  local result=0
  "$@" || result=$?
  if [[ $result -ne 1 ]]; then
    echo "room proofs selftest: the proof did not find $what"
    exit 1
  fi
}

case $mode in
  prove)
    crossbar_variant term1 hsr_crossbar_m32 "$out/crossbar_m32.sv"
    crossbar_variant bit4 hsr_crossbar_m5 "$out/crossbar_m5.sv"
    status=0
    system_proof rtl/hsr_crossbar.sv rtl/hsr_sector_fifo.sv design || status=1
    mutant_proof "$out/crossbar_m32.sv" hsr_crossbar_m32 m32 || status=1
    mutant_proof "$out/crossbar_m5.sv" hsr_crossbar_m5 m5 || status=1
    exit $status
    ;;
  selftest)
    flag="empty <= (free_next == 4'(DEPTH));"
    text=$(whole_line "$flag" rtl/hsr_sector_fifo.sv)
    variant rtl/hsr_sector_fifo.sv "$out/fifo_flag.sv" hsr_sector_fifo "$flag" c "${text/"$flag"/"empty <= (free == 4'(DEPTH));"}"
    crossbar_variant room1 hsr_crossbar "$out/crossbar_room1.sv"
    crossbar_variant term0 hsr_crossbar_term0 "$out/crossbar_term0.sv"
    crossbar_variant bit2 hsr_crossbar_bit2 "$out/crossbar_bit2.sv"
    must_fail "the FIFO whose flag follows the old count" \
      system_proof rtl/hsr_crossbar.sv "$out/fifo_flag.sv" fifo_flag
    must_fail "the crossbar whose room bits are all held at 1" \
      system_proof "$out/crossbar_room1.sv" rtl/hsr_sector_fifo.sv room1
    must_fail "the crossbar whose term is held at 0" mutant_proof "$out/crossbar_term0.sv" hsr_crossbar_term0 term0
    must_fail "bit 2 of room_left held at 0" mutant_proof "$out/crossbar_bit2.sv" hsr_crossbar_bit2 bit2
    echo "room proofs selftest: the flag from the old count, the room bits at 1, the term at 0 and bit 2 at 0 failed as they must"
    ;;
  *)
    echo "prove_room_mutants.sh: no mode $mode" >&2
    exit 2
    ;;
esac
