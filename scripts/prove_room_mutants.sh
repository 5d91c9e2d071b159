#!/usr/bin/env bash
# Proofs about the crossbar's room prediction: prove_room_mutants.sh OUTDIR [selftest]
#
# Mutant 32 of the sign-off's mutant draw holds the term '~fifo_empty[sector] | (writes != 3'd0)' of the
# crossbar's room prediction (rtl/hsr_crossbar.sv, the line that computes free_next) at 1. The sign-off's
# prover, which cuts the FIFOs out and so takes their flags as free inputs, leaves it undecided. Two proofs
# in Yosys settle it:
#
#  1. flag: in hsr_sector_fifo, after any clock edge from any state, and during its reset, the empty flag
#     equals (free == 8) (tests/proofs/fifo_flag.sv; 'sat -seq 2', the first step's state and every input
#     free). hsr.sv wires each FIFO's free and empty outputs straight to the crossbar, so the crossbar sees
#     that relation in every cycle after the first edge.
#  2. mutant 32: the crossbar and its mutant, each with fifo_empty driven as (fifo_free == 8)
#     (tests/proofs/room_wrap.sv), have equal outputs and equal registers in every cycle: equiv_make matches
#     every port and register of the two by name, and equiv_simple and equiv_induct prove each match from
#     equal registers one cycle earlier. Only the two intermediate variables of the changed expression,
#     free_next and room_left, are left unmatched, so the gate's room bits are computed from its own values.
#
# Mutant 5 holds bit 4 of room_left (the line after) at 0. It changes a room bit only where room_left
# reads 16 to 31, which needs the predicted free count to wrap, so two more proofs settle it:
#
#  3. system: the crossbar and the sixteen FIFOs, wired as in hsr.sv with resets of their own that may
#     change in any cycle, keep every FIFO's free count at most 8, its flag equal to (free == 8), and the
#     writes sent to it within its free entries and the entry that it reads or passes on
#     (tests/proofs/room_system.sv; 'sat -tempinduct' from both resets asserted). The registers behind the
#     kit's clock gates (the lane heads and skid words, the enable snapshot) take any value in every cycle,
#     which covers every time that their gates open; the FIFOs' data words feed nothing that the proof reads.
#  4. mutant 5: the same system with the crossbar and with the mutant, its gated registers shared as inputs,
#     agree on every port and register from equal registers, assuming in the design's system the
#     invariant of proof 3. Without that assumption the 64 room bits stay unproven.
#
# With selftest, the same proofs run on broken copies and must all fail: a FIFO whose empty flag is
# loaded from the old free count, a crossbar whose term is held at 0 (which predicts one entry less
# whenever a FIFO that is not empty reads), a crossbar whose room bits are all held at 1, and one with bit 2
# of room_left held at 0.
#
# Every proof's log is kept under OUTDIR; a proof that Yosys does not finish, or whose result line is
# missing, fails.
set -euo pipefail
out=$1
mode=${2:-prove}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$root"

term="{4'd0, ~fifo_empty[sector] | (writes != 3'd0)}"
line=$(grep -n -F "$term" rtl/hsr_crossbar.sv | cut -d: -f1)
if [[ $(grep -c -F "$term" rtl/hsr_crossbar.sv) -ne 1 ]]; then
  echo "FAIL room proofs: the room prediction term is not on exactly one line of rtl/hsr_crossbar.sv"
  exit 1
fi

# A copy of the crossbar with the term held at a constant, under another module name
crossbar_copy() {
  local value=$1 name=$2 file=$3
  sed -e "${line}s/$(printf '%s' "$term" | sed 's/[][\\.*^$/]/\\&/g')/{4'd0, 1'b${value}}/" \
      -e "s/^module hsr_crossbar (/module ${name} (/" rtl/hsr_crossbar.sv > "$file"
  if [[ $(diff rtl/hsr_crossbar.sv "$file" | grep -c '^>') -ne 2 ]] || grep -q -F "$term" "$file" \
      || [[ $(sed -n "${line}p" "$file") != *"- {2'b00, writes} + {4'd0, 1'b${value}};" ]]; then
    echo "FAIL room proofs: the copy $file does not differ from the crossbar in exactly two lines"
    exit 1
  fi
}

# The FIFO, or a copy whose empty flag follows the old free count
fifo_source() {
  local broken=$1 file=$2
  if [[ $broken -eq 0 ]]; then
    cp rtl/hsr_sector_fifo.sv "$file"
  else
    sed -e "s/empty <= (free_next == 4'(DEPTH));/empty <= (free == 4'(DEPTH));/" rtl/hsr_sector_fifo.sv > "$file"
    if [[ $(diff rtl/hsr_sector_fifo.sv "$file" | grep -c '^>') -ne 1 ]]; then
      echo "FAIL room proofs: the broken FIFO copy does not differ in exactly one line"
      exit 1
    fi
  fi
}

run_yosys() {
  local script=$1 log=$2
  if ! timeout 600 yosys -q -l "$log" "$script" > /dev/null 2>&1; then
    return 1
  fi
}

flag_proof() {
  local fifo=$1 tag=$2
  cat > "$out/flag_$tag.ys" <<EOF
read_slang tests/proofs/kit_cells.sv rtl/hsr_clock_gate.sv $fifo tests/proofs/fifo_flag.sv --top fifo_flag
proc
opt_clean
async2sync
delete t:sg13g2_slgcp_1
setundef -undriven -zero
sat -seq 2 -prove-skip 1 -prove flag_ok 1 -verify -show-inputs fifo_flag
EOF
  run_yosys "$out/flag_$tag.ys" "$out/flag_$tag.log" || true
  if grep -q "SAT proof finished - no model found: SUCCESS" "$out/flag_$tag.log"; then
    echo "PASS flag ($tag): the FIFO's empty flag equals (free == 8) after every clock edge"
    return 0
  fi
  if grep -q "SAT proof finished - model found: FAIL" "$out/flag_$tag.log"; then
    echo "FAIL flag ($tag): the FIFO's empty flag and (free == 8) can differ after a clock edge; see $out/flag_$tag.log"
    return 1
  fi
  echo "FAIL flag ($tag): the proof did not finish; see $out/flag_$tag.log"
  return 2
}

mutant_proof() {
  local gate=$1 name=$2 tag=$3
  cat > "$out/names_$tag.ys" <<EOF
read_slang -D HSR_CROSSBAR=$name tests/proofs/kit_cells.sv rtl/hsr_clock_gate.sv rtl/hsr_crossbar.sv $gate tests/proofs/room_wrap.sv --top room_gold --top room_gate
select -list room_gold/w:*.free_next room_gold/w:*.room_left
EOF
  if ! run_yosys "$out/names_$tag.ys" "$out/names_$tag.log"; then
    echo "FAIL mutant ($tag): the crossbar and its copy could not be read; see $out/names_$tag.log"
    return 2
  fi
  grep -o 'u_crossbar\.\$[0-9]*\.\(free_next\|room_left\)$' "$out/names_$tag.log" | sort -u > "$out/unmatched_$tag.txt" || true
  if [[ $(wc -l < "$out/unmatched_$tag.txt") -ne 2 ]]; then
    echo "FAIL mutant ($tag): free_next and room_left were not found once each; see $out/names_$tag.log"
    return 2
  fi
  cat > "$out/mutant_$tag.ys" <<EOF
read_slang -D HSR_CROSSBAR=$name tests/proofs/kit_cells.sv rtl/hsr_clock_gate.sv rtl/hsr_crossbar.sv $gate tests/proofs/room_wrap.sv --top room_gold --top room_gate
proc
opt_clean
async2sync
delete t:sg13g2_slgcp_1
setundef -undriven -zero
equiv_make -blacklist $out/unmatched_$tag.txt room_gold room_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF
  run_yosys "$out/mutant_$tag.ys" "$out/mutant_$tag.log" || true
  if grep -q "Of those cells [0-9]* are proven and 0 are unproven" "$out/mutant_$tag.log"; then
    local count
    count=$(grep -o "Of those cells [0-9]* are proven" "$out/mutant_$tag.log" | tail -1 | grep -o "[0-9]*")
    echo "PASS mutant ($tag): the crossbar and its copy ($name) agree on every port and register ($count matched bits)"
    return 0
  fi
  if grep -q "Of those cells [0-9]* are proven and [1-9][0-9]* are unproven" "$out/mutant_$tag.log"; then
    echo "FAIL mutant ($tag): the crossbar and its copy ($name) can differ; see $out/mutant_$tag.log"
    grep "Unproven \$equiv" "$out/mutant_$tag.log" | head -5 || true
    return 1
  fi
  echo "FAIL mutant ($tag): the proof did not finish; see $out/mutant_$tag.log"
  return 2
}

# A copy of the crossbar with one more line after the room_left assignment, or with one replacement
crossbar_edit() {
  local name=$1 file=$2 kind=$3
  local room_line
  if [[ $(grep -c -F "room_left = {1'b0, free_next}" rtl/hsr_crossbar.sv) -ne 1 ]]; then
    echo "FAIL room proofs: the room_left assignment is not on exactly one line of rtl/hsr_crossbar.sv"
    exit 1
  fi
  room_line=$(grep -n -F "room_left = {1'b0, free_next}" rtl/hsr_crossbar.sv | cut -d: -f1)
  case $kind in
    bit4|bit2)
      sed -e "${room_line}a\\      room_left[${kind#bit}] = 1'b0;" -e "s/^module hsr_crossbar (/module ${name} (/" \
        rtl/hsr_crossbar.sv > "$file" ;;
    grant)
      sed -e "s/room_next\[sector\]\[level\] = ~room_left\[5\] & (room_left\[4:0\] >= 5'(level + 1));/room_next[sector][level] = 1'b1;/" \
        -e "s/^module hsr_crossbar (/module ${name} (/" rtl/hsr_crossbar.sv > "$file" ;;
  esac
  local expected=2
  [[ $name == hsr_crossbar ]] && expected=1
  if [[ $(diff rtl/hsr_crossbar.sv "$file" | grep -c '^>') -ne $expected ]]; then
    echo "FAIL room proofs: the copy $file does not differ from the crossbar in exactly $expected lines"
    exit 1
  fi
}

system_proof() {
  local crossbar=$1 name=$2 tag=$3
  cat > "$out/system_$tag.ys" <<YOSYS
read_slang -D HSR_CROSSBAR=$name tests/proofs/kit_cells.sv rtl/hsr_clock_gate.sv $crossbar rtl/hsr_sector_fifo.sv tests/proofs/room_system.sv --top room_system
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
  run_yosys "$out/system_$tag.ys" "$out/system_$tag.log" || true
  local gated
  gated=$(grep -c . "$out/system_gated_$tag.txt" 2>/dev/null || true)
  if grep -q "Induction step proven: SUCCESS" "$out/system_$tag.log"; then
    echo "PASS system ($tag): no FIFO takes more writes than it has room for, its flag and count agree, and its count stays at most 8 (${gated:-0} gated registers free in every cycle)"
    return 0
  fi
  if grep -q "SAT temporal induction proof finished - model found for base case: FAIL" "$out/system_$tag.log"; then
    echo "FAIL system ($tag): a FIFO can take more writes than it has room for; see $out/system_$tag.log"
    return 1
  fi
  echo "FAIL system ($tag): the proof did not finish; see $out/system_$tag.log"
  return 2
}

system_mutant_proof() {
  local gate=$1 name=$2 tag=$3
  cat > "$out/names_$tag.ys" <<YOSYS
read_slang -D HSR_CROSSBAR=$name tests/proofs/kit_cells.sv rtl/hsr_clock_gate.sv rtl/hsr_crossbar.sv $gate rtl/hsr_sector_fifo.sv tests/proofs/room_system.sv --top system_gold --top system_gate
tee -o $out/names_$tag.txt select -list system_gold/w:*.room_left
YOSYS
  if ! run_yosys "$out/names_$tag.ys" "$out/names_$tag.log"; then
    echo "FAIL mutant ($tag): the systems could not be read; see $out/names_$tag.log"
    return 2
  fi
  sed -e 's|^system_gold/||' "$out/names_$tag.txt" | grep '^u_crossbar\.\$[0-9]*\.room_left$' > "$out/unmatched_$tag.txt" || true
  if [[ $(wc -l < "$out/unmatched_$tag.txt") -ne 1 ]]; then
    echo "FAIL mutant ($tag): room_left was not found once; see $out/names_$tag.log"
    return 2
  fi
  cat > "$out/mutant_$tag.ys" <<YOSYS
read_slang -D HSR_CROSSBAR=$name tests/proofs/kit_cells.sv rtl/hsr_clock_gate.sv rtl/hsr_crossbar.sv $gate rtl/hsr_sector_fifo.sv tests/proofs/room_system.sv --top system_gold --top system_gate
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
  run_yosys "$out/mutant_$tag.ys" "$out/mutant_$tag.log" || true
  local inputs
  inputs=$(grep -c . "$out/mutant_inputs_$tag.txt" 2>/dev/null || true)
  if grep -q "Of those cells [0-9]* are proven and 0 are unproven" "$out/mutant_$tag.log"; then
    local count
    count=$(grep -o "Of those cells [0-9]* are proven" "$out/mutant_$tag.log" | tail -1 | grep -o "[0-9]*")
    echo "PASS mutant ($tag): the system with the crossbar and with its copy ($name) agree on every port and register ($count matched bits; ${inputs:-0} gated registers shared as inputs)"
    return 0
  fi
  if grep -q "Of those cells [0-9]* are proven and [1-9][0-9]* are unproven" "$out/mutant_$tag.log"; then
    echo "FAIL mutant ($tag): the system with the crossbar and with its copy ($name) can differ; see $out/mutant_$tag.log"
    grep "Unproven \$equiv" "$out/mutant_$tag.log" | head -5 || true
    return 1
  fi
  echo "FAIL mutant ($tag): the proof did not finish; see $out/mutant_$tag.log"
  return 2
}

case $mode in
  prove)
    fifo_source 0 "$out/fifo.sv"
    crossbar_copy 1 hsr_crossbar_m32 "$out/crossbar_m32.sv"
    crossbar_edit hsr_crossbar_m5 "$out/crossbar_m5.sv" bit4
    status=0
    flag_proof "$out/fifo.sv" design || status=1
    mutant_proof "$out/crossbar_m32.sv" hsr_crossbar_m32 m32 || status=1
    system_proof rtl/hsr_crossbar.sv hsr_crossbar design || status=1
    system_mutant_proof "$out/crossbar_m5.sv" hsr_crossbar_m5 m5 || status=1
    exit $status
    ;;
  selftest)
    fifo_source 1 "$out/fifo_broken.sv"
    crossbar_copy 0 hsr_crossbar_term0 "$out/crossbar_term0.sv"
    result=0
    flag_proof "$out/fifo_broken.sv" broken || result=$?
    if [[ $result -ne 1 ]]; then
      echo "room proofs selftest: the flag proof did not find the broken FIFO's flag wrong"
      exit 1
    fi
    result=0
    mutant_proof "$out/crossbar_term0.sv" hsr_crossbar_term0 term0 || result=$?
    if [[ $result -ne 1 ]]; then
      echo "room proofs selftest: the mutant proof did not find the crossbar with the term at 0 different"
      exit 1
    fi
    # The system reads the crossbar under its own name, so this copy keeps it
    crossbar_edit hsr_crossbar "$out/crossbar_grant.sv" grant
    crossbar_edit hsr_crossbar_bit2 "$out/crossbar_bit2.sv" bit2
    result=0
    system_proof "$out/crossbar_grant.sv" hsr_crossbar grant || result=$?
    if [[ $result -ne 1 ]]; then
      echo "room proofs selftest: the system proof did not find the crossbar whose room bits are all held at 1"
      exit 1
    fi
    result=0
    system_mutant_proof "$out/crossbar_bit2.sv" hsr_crossbar_bit2 bit2 || result=$?
    if [[ $result -ne 1 ]]; then
      echo "room proofs selftest: the system mutant proof did not find bit 2 of room_left held at 0"
      exit 1
    fi
    echo "room proofs selftest: the broken FIFO, the term at 0, the room bits held at 1 and bit 2 at 0 failed as they must"
    ;;
  *)
    echo "prove_room_mutants.sh: no mode $mode" >&2
    exit 2
    ;;
esac
