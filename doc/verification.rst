Verification
============

The block is verified against :doc:`interface` by a Python reference model
and a self-checking top-level testbench that only uses the ports. The model
(``model/hsr_model.py``) writes, for every bench run, the stimulus and the
expected outputs into ``tests/cases/<run>/``. The testbench (``tb/hsr_tb.sv``)
drives the four lanes, models the sixteen pattern banks with their credits and
terminate handling (``tb/hsr_bank_model.sv``), drives the register ring
(``tb/hsr_ring_driver.sv``) and models the next chip's ring node
(``tb/hsr_ring_node_model.sv``). Its own model of the table SRAM macro
(``tb/hsr_sram_model.sv``) stands in for the kit's model in every simulation,
because the bench may not reach inside the design to watch the macro pins.

To run the testbench on the RTL, you use the sign-off command::

   signoff run signoff/hsr.toml --only design,bench

To regenerate the vectors after a change of the model::

   make vectors

Checks in every run
-------------------

* Per sector and per lane, the sequence of (superstrip, layer) words of each
  event, and the end-of-event words, against the model. The order between
  lanes inside an event is free, so it is not compared.
* Per sector, the order of the road words against what its bank sent.
* Every trailer word against the model.
* Terminate pulses are one cycle long, name the right event and come for all
  sectors in one cycle.
* A bank never holds more than 6 credits, and at most three events lie
  between an end-of-event and its trailer.
* Ring bytes are driven from the second ``ring_clk`` edge after they are
  sampled, and idle bytes come back unchanged.
* The status counters, read over the ring after a snapshot, against the model.
* Outputs change only just after a clock edge, and a watchdog ends a run that
  stops making progress.
* Every run programs ``ENABLE_MASK`` and ``ROAD_LIMIT`` and then sets
  ``CONFIGURED`` in ``CONTROL``. After every core reset release with
  ``CONFIGURED`` at 0, power-up included, no ``hit<L>_ready`` may rise before
  the bench sets it. Every lane must then be ready within 16 ``ring_clk``
  cycles of the later of the release and the ``CONTROL`` write.
* The inputs of every table SRAM (``A_MEN``, ``A_WEN``, ``A_REN``,
  ``A_ADDR``, ``A_DIN`` and ``A_BM``) change only at a rising edge of
  ``clk``, while the core reset is asserted too. The SRAM model checks this.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``test=workload``
     - Every lane offers a hit every cycle inside one long event, with each
       FIFO getting at most one copy a cycle, and every sector backlogged with
       roads. Prints ``FIGURE hits_per_cycle`` over 2,048 cycles and
       ``FIGURE roads_per_cycle`` over 1,024 cycles. Its traffic window gives
       the activity for power.
   * - ``test=latency``
     - Uncontended hits, each exactly 6 cycles, and same-cycle copies in
       ascending lane order. Prints ``FIGURE latency_cycles``.
   * - ``test=one_sector``
     - One sector returns 4,100 roads alone. Prints
       ``FIGURE roads_per_cycle``. The trailer count saturates at 4095.
   * - ``test=core_reset``
     - Core reset with the lanes one event apart and a header waiting at
       release, ring writes, a pending table command and rejected staging
       writes during the reset, junk on a road return, and two more resets
       while an end-of-event and a burst of credits are on the buses. The
       last reset clears ``CONFIGURED``, and the lanes must stay closed until
       it is set again 30 ``ring_clk`` cycles after the release. At the end,
       20 snapshots each meet a core reset of two ``clk`` cycles that falls
       in the ring period after the acknowledge has crossed, at moments
       2 ns apart. Every counter must read the counts held before the reset.
   * - ``test=ring_reset``
     - The enable mask 0x00FF and a road limit of 40 are programmed, and
       ``CONFIGURED`` is set only 60 ``ring_clk`` cycles later, while the
       lanes must stay closed. A ring reset is asserted after byte 4 of a
       packet and released after byte 2 of the next, with the downstream node
       model watching, and a packet in the first cycle that the node may take
       one. Hit and road traffic continues. Events 302 and 303 must still be
       filtered with 0x00FF and cut at 40 roads, although 0xFF00 and 10 are
       written with ``CONFIGURED`` at 0 before 303 is admitted. Setting
       ``CONFIGURED`` brings 0xFF00 and 10 to event 304. Clearing it and
       writing a third mask leaves event 305 on 0xFF00 and 10.
   * - ``test=mask_change``
     - The enable mask changed twice while the lanes are skewed.
   * - ``test=table``
     - Shift 15, overflowing sums, table writes and read-backs during lookups
       of the same entry, and unused ``TABLE_CMD`` values. Then twelve table
       writes, each cut by a core reset that is asserted 1 ns before a
       ``clk`` edge while all four lanes look up, from the 8th to the 19th
       edge after the node commits the write. At least one reset must meet
       the write in its SRAM cycle. After the last release every entry,
       those at address 0 of each bank included, is read back and looked up.
   * - ``test=road_limit``
     - A terminate that crosses a last word while the bank has moved on, a
       limit changed during an event, an event with exactly the limit's
       number of roads, and dropped roads. Then ``ROAD_LIMIT`` is set to 100
       and the core reset, and the first event after it returns 150 roads.
       Its trailer must be flagged with a count of 100, and 50 roads must be
       dropped and counted. The same follows a second core reset during
       which the ring writes a limit of 120.
   * - ``test=backpressure``
     - All lanes on one FIFO, every FIFO full at once, each FIFO as the only
       bottleneck in turn, and ``road_ready`` low for 3,000 cycles.
   * - ``test=framing``
     - Words before the first header, an empty event, a missing trailer and
       header, tag mismatch, tag wrap, tags 8192 apart, reserved words, and
       ring runs of 5 and 9 bytes, packets for another node, unknown
       addresses and all ones written to ``CONTROL``. Then lane 0 loses trailer 5 while every lane is inside
       event 5, and events 5 and 6 must both end on every sector within 1,000
       cycles. Last, lane 0 loses header 7, so its hits and trailer of event 7
       are discarded and lanes 1 to 3 discard event 7 when header 8 meets
       them. The counters are read before and after each of the two cases.
   * - ``test=road_return``
     - The road model's counterexamples. With event 1 three roads short of
       its limit of 6, sectors 0 and 5 start together, and sector 0 sends
       three roads and the last words of events 1, 2 and 3 on its six
       credits. The terminate for event 1 reaches sector 0 after it has
       closed event 3, and its roads of events 4 and 5 must come out whole.
       Then, at limit 2, sector 1 alone sends roads A and B and its last word
       back to back, and road C of the next event 10 cycles later. The output
       must be A, B, a trailer flagged with count 2, C and a trailer with
       count 1 (design review R1).
   * - ``test=hit_admission``
     - The hit model's counterexamples. One lane loses a trailer right behind
       a hit, on lane 0 with the region mask narrowing from 0x0003 to 0x0001
       and on lane 3 with it widening, so the hit must keep its own header's
       mask. Then the core is reset while lanes 1 to 3 hold header 10,
       trailer 10 and header 11 and lane 0 has sent nothing of them. Both
       sources continue where they were, so lane 0's events 10 and 11 are
       discarded (``DISCARD_EVENTS`` 2) and event 12 is the first admitted
       (design review R2). Lane 1 then carries a stale event whose tag is
       older than lane 0's by 6144, so that the two tags differ by 0x2800,
       and only lane 1 may discard. A last core reset, during which the ring
       writes a new enable mask and road limit, is released with a header
       offered on every lane, and the first event must use both new values.

Readings of the interface
-------------------------

Where the interface leaves a choice, the testbench takes the following
reading.

* A ring reset cuts the packet being forwarded when it is asserted, because
  the outputs clear at the next edge. The downstream node model accepts a
  short packet only when the upstream reset fell during it.
* The 16 ``ring_clk`` cycles after a ``CONTROL`` write are counted from the
  edge at which the node samples ``ring_in_frame`` low after the eighth byte,
  and 8 ``clk`` cycles more are allowed for the synchronizer. Between the
  first byte of that packet and this edge, ``hit<L>_ready`` is not checked.
* After a ring reset alone, the bench writes new values and sets
  ``CONFIGURED`` only while the event before the one that must use them is
  held at the merge by a bank, so that the limit is sampled after the
  transfer.
* The ports do not show when a table write reaches the SRAM, so the table run
  moves its core resets one ``clk`` edge at a time over twelve edges, and the
  SRAM model tells whether the write pins were up when the reset fell. A table
  write cut by a core reset must hold its new value after the release, because
  a pending request completes then or is performed a second time.
* The ports do not show when the core takes a snapshot, so the snapshot
  resets of the core reset run fall 3 to 4 ``ring_clk`` periods after the
  edge at which the node commits the request. In the RTL the request rises
  two edges after the commit and the core acknowledges it within 4 ``clk``
  cycles, so the reset falls between the first ring edge that samples the
  acknowledge and the next. Before each of them the lanes send two hit
  words outside any event, so that ``DISCARD_WORDS`` differs from its
  cleared value.
* ``STALL_CYCLES`` is checked as zero without contention and non-zero with
  it, because its exact count depends on the grant order, which is free.
* Under continuous contention of four lanes for one FIFO, every other lane
  must appear between two outputs of one lane.
* The trailer barrier can stop a lane anywhere inside the next event, so the
  core reset run corrects the expected ``DISCARD_WORDS`` from where the lane
  stopped.
* To make the number of dropped roads exact, the road limit run holds
  ``road_ready`` low ten roads short of the limit until every bank has sent
  its last word of the event. The roads past the limit are then all taken and
  dropped, and none is held back in a bank by the terminate.
* The road return run counts on the stages of the credit loop that the
  interface lists: a road that the block samples at edge E is taken by the
  merge at edge E + 2 at the earliest. Three roads are then needed to reach
  the limit, so sector 0 has sent its sixth word before the terminate
  reaches it, and the bank model must report that terminate ignored three
  events late.
* The hit admission run expects a lane to take a trailer and the next header
  behind a header that waits at the barrier, because the lane pipeline in
  front of the barrier has room for them. It fails when lanes 1 to 3 have not
  taken all three words within 2,000 cycles.

Table SRAM model
----------------

The bench's model of ``RM_IHPSG13_1P_256x64_c2_bm_bist``
(``tb/hsr_sram_model.sv``) is compared with the kit's behavioural model by a
directed testbench of its own (``tb/sram_compare/hsr_sram_compare_tb.sv``).
Both models sit on the same pins, and ``A_DOUT`` of the two is compared 0.25 ns
before every rising edge of the 7.5 ns clock and 1.5 ns after it. You run it
with::

   make sram-model-compare

``scripts/sram_model_compare.sh`` renames a copy of the bench model, so that
it can stand beside the kit's model of the same name, and compiles both in
Verilator, the simulator of signoff's bench. The kit's model is read from the
PDK (``libs.ref/sg13g2_sram/verilog``) and is not copied. The testbench runs
twice, on the kit's functional view (``FUNCTIONAL`` defined) and on its timing
view. Everything is written into ``build/sram_compare/``. The run takes about
17 s, most of it in the two builds.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
   * - write every row, read every row
     - All 256 rows written with ``A_BM`` all ones, read back in order and 200
       times at random, with random ``A_DIN`` and ``A_BM`` during the reads
   * - read after write
     - A row written and read in the next cycle, written again under a random
       mask, then its neighbour and the row read
   * - write with read enable
     - ``A_WEN`` and ``A_REN`` high together under random masks (write-through)
   * - ``A_MEN`` low
     - 128 cycles of random ``A_WEN``, ``A_REN``, address, data and mask, then
       every row read
   * - ``A_MEN`` high, no read or write
     - 64 cycles with both enables low, then every fourth row read
   * - ``A_BM`` partial writes
     - Random, byte, single-bit and empty masks, each row read after its write,
       then every row read
   * - BIST port
     - ``A_BIST_EN`` high with writes and reads on the BIST pins while the
       functional pins toggle, ``A_DLY`` low, then 32 rows read
   * - changes at the edge
     - Random accesses whose pins change only at the rising edge, as the
       block's registers drive them
   * - write set up just before the edge, write moved just after the edge
     - A write whose pins change 0.2 ns before the edge that takes it, or 0.2 ns
       after the edge before it, then the row read
   * - write enable pulse inside the cycle
     - ``A_WEN`` high for a quarter of a cycle between two edges, then the row
       read

The testbench fails on any difference in ``A_DOUT``, when the bench model
reports a change made at the edge or misses one made between edges, and when
fewer than half of the compared words are non-zero, so that two models stuck at
zero cannot pass.

On commit 669a098 both views passed: 5,094 words compared in each, 4,572 of
them non-zero, with no difference. Near the edge the bench model reported 16,
16 and 32 pin changes in the three cases away from the edge, and none at the
edge. The differences between the two models, from that run and from their
text, are these:

* Pin changes between clock edges. The bench model reports every change of
  ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN`` or ``A_BM`` at a time
  other than the last ``clk`` edge, and the block's testbench fails on any
  report. It is stricter than the macro on purpose, because the interface
  lets the table SRAM inputs change only at rising ``clk`` edges. The kit's
  timing view has ``$setuphold`` checks of 1.0 ns setup and hold on these pins,
  taken only during an access, and their notifier is connected to nothing.
  Verilator ignores the specify block, so the kit's model gave no message in
  any of the three cases and took the pins as they stood at the edge, exactly
  as the bench model did. By the model's text, a simulator that evaluates the
  checks would print a violation for the changes 0.2 ns from the edge and
  nothing for the pulse inside the cycle, and would still store the same data.
* Clock to output. The kit's timing view gives ``A_DOUT`` a delay of 1.0 ns
  after ``A_CLK`` in its specify block, and the bench model changes it at the
  edge. Verilator ignores the delay, so the comparison 1.5 ns after the edge
  does not show it.
* Write count. The bench model counts the macros whose ``A_MEN`` and
  ``A_WEN`` are both high, for the table run's core resets. It changes no data.
* Unknown values. Verilator simulates two states, so the behaviour of the two
  models for unknown enables, addresses and data was not compared.

No difference in stored or read data was found, so the bench model was left
as it is.

.. list-table::
   :header-rows: 1

   * - Target
     - Copy of the bench model
     - Failure that must be seen
   * - ``sram-model-compare-selftest``
     - the write ignores ``A_BM``
     - differences in the ``A_BM`` phase, and the functional view fails
   * - ``sram-model-compare-selftest``
     - bit 17 of ``A_DOUT`` inverted
     - differences in the phase that reads every row, and the functional view
       fails

Both selftests failed as listed on commit 669a098, the first with 616
differences in the ``A_BM`` phase and the second with 912 in the read phase.

Protocol models
---------------

Two Murphi models check the two protocols whose ordering rules carry the
block, at the smallest sizes at which requests collide. ``make model`` runs
them with ``rumur`` (Debian package), outside CI, and fails on any violation,
deadlock or a run over 300 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Result
   * - ``road_return``
     - 2 sectors, 2 credits, limit 2, up to 2 roads per sector and event
     - 3,334,616
     - pass
   * - ``road_return_one_credit``
     - as above with 1 credit
     - 890,576
     - pass
   * - ``hit_admission_traffic``
     - 2 lanes, 2 sectors, FIFO depth 2, queue 2, enable mask writes
     - 4,163,670
     - pass
   * - ``hit_admission_full_rate``
     - queue 4, one hit an event
     - 1,776,983
     - pass
   * - ``hit_admission_faults``
     - a lost header or trailer and a core reset
     - 4,707,660
     - pass

The road-return model (``model/road_return.m``) covers road words, last
words, credits, the road limit with terminate and its event number, trailers,
the port delays, a bank that moves on to the next event, and at most three
open events. It checks that no road of an event is still buffered at its
trailer, that the truncated flag equals "the count reached the limit", that
credits are conserved, and that nothing deadlocks. It leaves out cycle timing
(so the road rate is a bench figure), the round-robin order (left free), road
IDs, a core reset and a change of the limit.

The hit-admission model (``model/hit_admission.m``) covers the lane
pipeline, the post-lookup queue room, the header barrier with tag compare and
enable mask snapshot, the all-or-nothing grant, the trailer barrier, a lost
word and a core reset. It checks that every hit granted belongs to the
admitted event and carries the copies that its masks give, per-lane order,
that no FIFO, queue or input register overflows, that the lanes realign after
a fault within two discarded events, and that nothing deadlocks. It is cut
down to two lanes and sixteen tag values, has no input skid, treats FIFOs as
counters, fixes the grant priority (so the fairness rule is not checked) and
injects one fault at a time.

Two runs are expected to fail, and do, which shows that the models can find
the faults they are for:

* ``make model-r1`` removes the event number from terminate. A bank then cuts
  the next event, and its trailer shows fewer roads without the truncated
  flag (design review R1).
* ``make model-region`` takes the region mask when the header is parsed
  rather than where it meets the hits in the pipeline. After a lost trailer
  the new mask reaches a hit of the old event.

What the models decided is written into :doc:`interface`: terminates pulse
once to every sector whose last word the merge has not taken, the end-of-event
words and terminates must reach a bank in order, at most three events are
open, a header inside an event closes it, and the region mask travels with
the hits. Each counterexample is a bench check in ``test=road_return`` or
``test=hit_admission``. A bank model that ignores the event number of a
terminate fails ``test=road_return`` (roads of events 4 and 7 are cut), and
vectors that give a hit the mask of the header that closed its event fail
``test=hit_admission``.

Coverage and mutants
--------------------

On commit 84fe521, whose RTL is that of commit c2ed024, ``make function``
(``SIGNOFF_CORES=4``) gave these figures. Coverage reached 100% of lines (701
of 701) and 99.6% of branches (241 of 242). The branch left out is the
test-mode arm of the reset synchronizer, because every run keeps
``test_mode`` at 0. The mutant draws caught 27 of 30 over all modules (90%,
against the bar of 85%) and 20 of 20 in control logic. One draw was proved
equivalent, and two (2 and 10) were set aside by signoff's rule for idle RAM
pins and scan mode and drawn again.

Three mutants survive. None of them changes a port in any run that keeps to
:doc:`interface`, so no bench test can catch them. signoff's prover cuts the
FIFO instances out, treats their ``free`` and ``empty`` outputs as free
inputs, and takes ``rst_n`` as an input that may fall for a single cycle, so
it cannot use the facts below and leaves all three undecided. The project's
own proofs (``make room-proofs`` and ``make reset-proofs``, below) supply
these facts and show that none of the three changes a port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port sees it
   * - 32
     - ``~fifo_empty[sector] | (writes != 3'd0)`` stuck at 1 in the crossbar's
       room prediction (``rtl/hsr_crossbar.sv`` line 172)
     - It adds a read to a FIFO that is empty and gets no write, so the
       predicted free count becomes 9 in place of 8, since an empty FIFO has
       exactly 8 free entries (FIFO assertion ``a_empty_flag``). At most four
       copies ask for one FIFO in a cycle, and the close asks only when every
       head holds a trailer and so no hit asks, so the room left is at least 4
       in both cases and all four room bits are set.
   * - 5
     - bit 4 of ``room_left`` stuck at 0 (line 173)
     - The writes in flight never exceed the free count (crossbar assertion
       ``a_room_kept``), so the predicted free count lies in 0 to 8 and the room
       left in -4 to 8. Bit 4 is 0 from 0 to 8, and from -4 to -1 bit 5 already
       clears every room bit. While the FIFOs are in reset and the crossbar is
       not yet, the free count is 8 and the same holds.
   * - 27
     - the lane reset of ``u_lane_2.input_valid`` lost (``rtl/hsr_lane.sv``
       line 155)
     - The lane reset is ``rst_n`` delayed by two ``clk`` edges, so a core
       reset of at least 2 cycles, as the interface requires, clears the lane
       at two edges or more. After the first, the credits are full and the
       input register is free to issue, so a word left in it moves at the
       second into stage 1, which is still held in reset, and ``input_valid``
       is 0 at the release as without the mutant. All that remains is one SRAM
       read during the reset, whose data no register takes.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

You run the proofs and their selftests with::

   make room-proofs room-proofs-selftest
   make reset-proofs reset-proofs-selftest

``scripts/prove_room_mutants.sh`` and ``scripts/prove_lane_reset.sh`` run
them in Yosys and write everything into ``build/room_proofs/``. Both read
``rtl/hsr.sv`` and the other sources of ``rtl/files.f`` with Yosys's
SystemVerilog frontend (``read_slang``), so the wiring is that of the design.
Each proof keeps the units that it needs and reads the others as black boxes,
which are then cut. A cut unit's outputs become inputs that take any value in
every cycle, and where a design is paired with a mutant, the same value on
both sides. Its inputs become outputs that must agree, so a real unit would
give both sides the same outputs as well. The kit's clock gate and table
SRAM are black boxes too (``tests/proofs/kit_cells.sv``). Every mutant copy
is made by the script from the RTL file and is checked to differ from it in
exactly the one line changed, and in the module line where the copy takes
another name.

.. list-table::
   :header-rows: 1

   * - Proof
     - Kept from ``hsr.sv``
     - Method
     - Result
   * - room invariant
     - the crossbar and the sixteen FIFOs
     - ``sat -tempinduct`` from both resets asserted
     - proved, induction length 2
   * - mutant 32, mutant 5
     - the crossbar and the sixteen FIFOs
     - ``equiv_make``, ``equiv_simple``, ``equiv_induct``
     - proved, 22,792 matched bits each
   * - mutant 27
     - lane 2 and the reset synchronizers
     - ``sat -tempinduct`` on a miter of the two sides
     - proved, induction length 4

In ``hsr.sv`` the crossbar takes the lane reset and the FIFOs take the core
reset, which come from two reset synchronizers. Both synchronizers are cut in
the room proofs, so each reset is an input that may rise and fall in any
cycle, independently of the other.

The room invariant (``tests/proofs/room_check.sv``, bound into ``hsr``) holds
when every FIFO's free count is at most 8, its flag equals ``free == 8``, and
the writes that the crossbar sends it fit its free entries and the entry that
it reads or passes on, so that the predicted free count never wraps. This is
the content of the FIFO assertions ``a_empty_flag`` and ``a_no_overflow``. The
154 registers behind the kit's clock gates (the crossbar's head, skid and
write data words, its enable snapshot and event tag, and the 128 FIFO
entries) are cut and take any value in every cycle, which covers every time
that their gates open. The run stops if a clock gate drives anything but
plain registers.

The pairings compare ``hsr`` built on the crossbar with ``hsr`` built on
mutant 32 and on mutant 5. The registers behind clock gates become inputs
shared by both sides. The enables of the gates and the data inputs of those
registers become outputs that must agree, so that the shared registers stand
for real ones. Every port, register, gate enable, gated register input and
input of a cut unit agrees (22,792 matched bits) whenever the two sides
agreed in the cycles before, assuming the room invariant on the design's
side. Started from the same state, as a design and its mutant are compared,
they therefore agree in every cycle. Only ``free_next`` and ``room_left``, the
intermediate variables of the changed expressions, are left unmatched, so
that the mutant's room bits come from its own arithmetic. Mutant 32 needs
only the FIFOs: run without the assumption (``HSR_ROOM_ASSUME`` at 0, not part
of the target), its pairing is still proved, while that of mutant 5 leaves
the 64 ``room_next`` bits unproven.

For mutant 27, lane 2 is read from a copy of ``hsr_lane.sv`` under the module
name ``hsr_lane_2``, and ``hsr.sv`` from a copy whose ``u_lane_2`` takes that
module, so that the other three lanes can be cut. The crossbar, the FIFOs,
the road buffers, the merge, the status counters, the ring node and the CDC
are cut as well. The mutant copy replaces the reset value of ``input_valid``
(``input_valid <= 1'b0;``, line 158) with its normal update
``input_valid_next``, which is what mutant 27 does to that register. The
clock gates get the kit cell's function (``tests/proofs/kit_gate_model.v``),
and their registers become clock enable registers. The table SRAMs are cut,
so their read data is an input shared by both sides in every cycle. The
inputs obey these rules:

* ``rst_n`` is taken once per ``clk`` cycle, and every run of cycles in
  which it is low lasts at least 2 cycles. The monitor ``hsr_reset_rule``
  (``tests/proofs/lane_reset_check.sv``) assumes this.
* ``test_mode`` and ``scan_en`` are 0, as in functional mode.
* Every other input, output of a cut unit and SRAM read word takes any value
  in every cycle.
* Both sides start from the same arbitrary state, with the core and lane
  reset synchronizers at 1, as after ``rst_n`` has been high for 2 cycles.
  ``rst_n`` may fall in the first cycle or in any later one.

Under these rules, in every cycle, the two sides agree on every port of lane
2, every input of a cut unit and every register except three, which agree
in the states in which they are used. They write the same data to the same
SRAM address, and they drive the same SRAM pins outside the lane reset. On
both sides, read data is taken only in the cycle after a read made outside
the lane reset (assertion ``a_read_taken``). The SRAM contents therefore
stay equal, and read data that is taken comes from the same read on both
sides, so the shared read word stands for the real macro. What differs is
this:

.. list-table::
   :header-rows: 1

   * - Register or pin
     - Agrees
     - Why the difference is harmless
   * - ``input_valid``
     - outside the lane reset
     - The mutant can keep a word at the first edge of the lane reset. At
       the second, the credits are full and the table cycle is over, so it
       issues the word and clears.
   * - ``stage1_kind``, ``stage1_word``
     - while ``stage1_valid`` is 1
     - The mutant loads them when it issues the kept word, but
       ``stage1_valid`` is held at 0 by the reset, and stage 2 loads them
       only when it is 1.
   * - ``A_MEN`` and ``A_REN`` of one table SRAM
     - outside the lane reset
     - That issue reads the SRAM. ``stage1_read`` is held at 0 by the reset,
       so no register takes the data.

The selftests run the proofs on broken copies and under a weaker rule, and
each must fail. Both cases of ``reset-proofs-selftest`` also search 12 cycles
for a difference at the ports alone, where the token fields count only while
``token_valid`` is high. A search that finds no difference fails the
selftest, because it proves nothing.

.. list-table::
   :header-rows: 1

   * - Target
     - Copy or rule
     - Failure that must be seen
   * - ``room-proofs-selftest``
     - a FIFO whose flag follows the old free count
     - the room invariant breaks
   * - ``room-proofs-selftest``
     - a crossbar whose room bits are all held at 1
     - the room invariant breaks
   * - ``room-proofs-selftest``
     - a crossbar whose snapshot register is clocked through logic behind its
       clock gate
     - the run stops at the check of the clock gates
   * - ``room-proofs-selftest``
     - the term of mutant 32 held at 0, and bit 2 of ``room_left`` held at 0
     - 64 ``room_next`` bits unproven in each pairing
   * - ``reset-proofs-selftest``
     - mutant 27 with resets of one cycle allowed
     - the proof fails in cycle 5 on ``input_valid`` outside the lane reset,
       and the port search finds ``count_drop_table`` of lane 2 different in
       cycle 8
   * - ``reset-proofs-selftest``
     - the reset value of ``accept`` replaced by ``ready_next``, with resets
       of 2 cycles
     - the proof fails in cycle 5 on ``accept``, and the port search finds
       ``count_discard_word`` of lane 2 different in cycle 7, because the
       lane takes a word while ``hit2_ready`` is low

A crossbar that grants one copy beyond its room bits, tried once on the
earlier model of the room proofs, still kept the room invariant: the entry
that a FIFO reads or passes on in the same cycle absorbs it, so the
prediction keeps a margin of one entry.

All four targets run in CI. Each script runs its independent proofs side by
side, with up to three Yosys processes. The wall times below are the range
of two runs of each target, which shared the machine with other jobs.

.. list-table::
   :header-rows: 1

   * - Target
     - Time
   * - ``room-proofs``
     - 42 to 44 s
   * - ``room-proofs-selftest``
     - 57 to 72 s
   * - ``reset-proofs``
     - 11 to 14 s
   * - ``reset-proofs-selftest``
     - 51 to 60 s

Before the proof, a copy of the bench, not kept in the repository, was built
from signoff's mutated netlist with a core reset 60 cycles into the first
event of ``test=backpressure``, where all four lanes send every hit to one
FIFO and stall. With a reset of one cycle, the mutant's stale word stopped
lane 2 once the lanes had opened again, and every ``hit<L>_ready`` stayed low
from 305 cycles after the release on. With resets of 2 and 3 cycles, the
sector buses, ``hit<L>_ready`` and the lane positions were the same with and
without the mutant for the 400 cycles that followed.

The configuration's ``mutants.keep`` is not used for them, because it would
take all of ``hsr_crossbar`` or ``hsr_lane`` out of the draw.

The RTL's own clocked assertions are not evaluated by signoff's bench build,
which compiles without assertions. A separate build with assertions enabled
ran every bench run without a firing, and four of the assertions were seen to
fire on deliberately mutated RTL.

Scan shift and reset simulations
--------------------------------

Two simulations of the gate-level netlist cover what the sign-off command
leaves out: a shift through every scan chain, and a four-state reset. Both
run in Icarus with the PDK's Verilog models of the standard cells and of the
table SRAM. They take the final netlist by default, and you give another one
with ``NETLIST``::

   make scan-shift-sim
   make reset-sim NETLIST=build/flow/results/ihp-sg13g2/hsr/base/1_2_yosys.v

To run them before the final stage, write a netlist from any database of the
flow with ``make own-sims-netlist NETLIST_ODB=...``. Everything is written
into ``build/own_sims/``.

The cell models are copied there with a clock-to-output of 100 ps on every
flop. At zero delay a flop behind a longer clock buffer chain samples the new
output of its neighbour on the same edge, and a bit is lost. With the kit's
models unchanged, chains 0, 1 and 4 of the clock tree netlist lose bits. The
clock gates keep zero delay, because their output is a clock. The timing
checks are left out of the copy, and the delayed inputs that they would drive
are driven directly, because Icarus 12 leaves them undriven and every flop
then stays unknown. Icarus 12 and 13 give the same results.

Scan shift
~~~~~~~~~~

``scripts/scan_shift_sim.py`` traces each chain from ``scan_in[N]`` through
buffers, delay cells and inverters to its scan output, and the clock of every
flop back through the clock tree and the clock gates. The trace fails when a
chain ends on another ``scan_out``, forks, breaks or mixes clocks, when a
flop is on no chain, or when the number of chains differs from the number of
``scan_in`` ports.

The testbench (``tb/scan/hsr_scan_tb.sv``) holds ``test_mode`` and
``scan_en`` at 1 and both resets released, as the shift mode of the
constraints does. It clocks the chains on ``clk`` and then those on
``ring_clk`` at 40 ns, with the other clock stopped. Each chain is sent 48
bits: 1110, its number in four bits, and 0011 repeated. Its ``scan_out``
must show exactly these bits, none of them unknown, from the clock whose
count equals the chain's length.

Reset
~~~~~

``scripts/reset_sim.py`` and ``tb/reset/hsr_reset_tb.sv`` start every flop
and the SRAM outputs unknown. Both resets are asserted for four ``ring_clk``
cycles, with ``clk`` at 7.5 ns, ``ring_clk`` at 40 ns and every input low
except ``road_ready``, and are then released between clock edges. Once the
two-stage synchronizer of a domain has released, the testbench samples that
domain's control outputs at every rising edge for 600 ``clk`` cycles. Any X
or Z fails.

.. list-table::
   :header-rows: 1

   * - Clock
     - Control outputs
   * - ``clk``
     - ``hit<L>_ready``, ``sector<S>_valid``, ``sector<S>_end``,
       ``sector<S>_terminate``, ``sector<S>_road_credit``, ``road_valid``
   * - ``ring_clk``
     - ``ring_out_frame``, ``ring_out_data``

A flop that drives one of these outputs from logic that is reset loses its
unknown start at its first clock edge, so a missing reset on it is not seen.
A missing reset is seen when the flop holds its own value and its unknown
reaches a control output.

Selftests
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Copy of the netlist
     - Failure that must be seen
   * - ``scan-shift-sim-selftest``
     - ``scan_in[0]`` and ``scan_in[1]`` swapped
     - the trace finds chain 0 ending on ``scan_out[1]``, and chain 0 shows
       the wrong marker
   * - ``scan-shift-sim-selftest``
     - ``SCE`` of the middle flop of chain 0 tied low
     - the trace passes, and chain 0 shows unknown bits in simulation
   * - ``reset-sim-selftest``
     - reset of ``u_cdc.cfg_loaded`` tied off
     - ``hit0_ready`` unknown after the release, since no configuration
       transfer sets the flag in this simulation

The reset selftest first tied off ``u_lane_0.input_valid``. Once the lane
registers behind the SRAM inputs took a synchronous clear, that flop's reset
pin was tied and the selftest passed where it must fail (CI on commit
0b802b4), so it now targets the configuration flag.

Results
~~~~~~~

Both pass on the final netlist of the routed layout of commit 0b802b4
(``make signoff``, see the run record of the first full sign-off): eight
chains of 1,196 or 1,197 flops on ``clk`` and one of 648 on ``ring_clk`` hold all
10,222 scan flops and shift their patterns, and no control output is unknown
in 600 core cycles after reset. The earlier rows below used netlists written
from the flow's databases with ``make own-sims-netlist``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scan shift
     - Reset
   * - synthesized
     - not run, because the chains are stitched in placement
     - pass
   * - placed (``3_place.odb``)
     - pass, 8 chains of 1196 flops on ``clk`` and one of 647 on
       ``ring_clk``
     - pass
   * - clock tree (``4_cts.odb``)
     - pass, the same chains, with 571 hold delay cells on them
     - pass

On the clock tree netlist the scan shift takes about 50 s and the reset
simulation about 22 s. Each selftest failed as listed above.

Reset paths into the table SRAMs
--------------------------------

The table SRAM inputs must change only on timed paths, also when ``rst_n``
falls (:doc:`plan`, section Clocks, resets and modes). Static timing leaves
the flops' clear-to-output arcs out by default, so neither the sign-off
timing nor the flow's repair sees a path that runs through a clear pin. To
check these paths on the routed layout, you run::

   make reset-paths

It reads the final database and the views' SPEF of each corner, extracted
and scaled as the sign-off scales its own, in ``func`` at the slow and the
fast corner, with OpenSTA's clear and preset arcs enabled, so the views must
have been written (``make write-views``). You give another database with
``RESET_PATHS_ODB`` and ``RESET_PATHS_SPEF``, in which ``CORNER`` stands for
the corner's name. With an empty
``RESET_PATHS_SPEF`` the parasitics are estimated from placement and the
clocks are ideal. The ``shift`` mode is not read, because it holds both
resets by case analysis. The check fails when:

* no path continues past a clear pin, which means that the arcs are not on
* any input of the eight SRAMs other than ``A_CLK`` is reached from
  ``rst_n`` or ``ring_rst_n``, or through a clear or set pin
* the enable of a clock gate that clocks a register behind the SRAM inputs
  is reached from a reset input, or through a clear pin from any start but
  ``u_lane_reset``
* a path from ``u_lane_reset`` through a clear pin to such an enable misses
  setup or hold
* a path from ``u_lane_reset`` through a status counter's clear pin to a
  snapshot hold register misses setup or hold, or no such path is found

A glitch on one of these enables can clock the registers behind the SRAM
inputs between edges, so the enables follow the rule of the SRAM inputs.
The lane reset synchronizer is asserted on a ``clk`` edge, so its clear
paths are timed from that edge. For each SRAM the check prints the number of
inputs checked, how many of them lie on timed paths, and the start of the
worst setup path. Any file or section that cannot be read fails the check.

A snapshot taken at the edge that launches the lane reset loads its hold
registers at the next edge, while the counters clear asynchronously, so the
clear must pass the reset tree and the counters within that cycle for the
load to see zero rather than a mix.

The selftest ``make reset-paths-selftest`` copies the globally placed
database and moves ``A_ADDR[0]`` of ``u_lane_0.u_bank_0.u_macro`` onto the
output of ``u_core_reset.stage1``, whose clear takes ``rst_n``. The check
must then report that input as reached from ``rst_n`` and through a clear
pin, and the lane reset into the snapshot hold registers as missing setup,
since the lane reset net is not yet buffered there (-64.7 ns on run rc10's
database). It runs in CI and takes about 30 s.

On the routed layout of commit 0b802b4 the check gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM inputs reached from a reset or through a clear pin
     - Lane reset to the table capture gate enable, setup / hold (ns)
   * - slow
     - none of 2,248
     - -0.842 / +5.903
   * - fast
     - none of 2,248
     - +4.078 / +2.243

Of the 281 inputs of each SRAM, 75 lie on timed paths and the others are
tied off. The worst setup path into every SRAM starts at its lane's
``table_cycle`` register. Five clock gates clock the 150 registers behind
the SRAM inputs: the four lanes' input gates and the table capture gate in
``u_cdc``. Only the lane reset reaches an enable through a clear pin.

The failing path starts at ``u_lane_reset.stage2`` and passes the lane reset
buffer tree (about 4.7 ns at the slow corner), the clear of ``u_cdc.table_active``
and two hold delay cells to the enable of ``u_cdc.u_table_capture_gate``.
When a core reset meets a table access, that enable can change inside the
gate's setup window, and the registers that hold the table address, data and
write command can be clocked off an edge while a table cycle is at the
SRAMs. That miss belongs to the layout of commit 0b802b4. On the final
layout, the release run of commit 85f7b3b (release 1.0), no SRAM input is
reached at either corner and the path has 2.249 ns of setup slack at the slow
corner (review row R10).

On the final layout of run rc10, read after its sign-off with the views'
SPEF of each corner, the check passed:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM inputs reached from a reset or through a clear pin
     - Lane reset to the table capture gate enable, setup / hold (ns)
     - Lane reset through the counter clears to the snapshot hold registers,
       setup / hold (ns)
   * - slow
     - none of 2,248
     - +1.050 / +4.436
     - +2.027 / +2.957
   * - fast
     - none of 2,248
     - +4.988 / +1.581
     - +5.311 / +0.994

On the final layout of run rc12, in its ``make signoff``, it passed again:
+0.794 / +4.673 ns into the table capture gate enable and +1.746 / +3.186 ns
into the snapshot hold registers at the slow corner, +4.908 / +1.653 ns and
+5.229 / +1.056 ns at the fast one, with no SRAM input reached.

Faults
------

The configuration lists four faults of this design under ``[[fault]]``.
signoff's faults check plants each in a copy of the project and its build, and
the check or command named must pass on a clean copy and fail on the faulty
one. The two RTL faults are patches in ``tests/faults/``. The two netlist
faults are planted in the final netlist
(``build/flow/results/ihp-sg13g2/hsr/base/6_final.v``) by
``tests/faults/plant_netlist_fault.py``, and name that netlist under
``needs``, so that it is copied from a build of several gigabytes. They run in
the full sign-off (``make signoff``) and not in CI, where the bench faults
alone would add two bench builds and runs. To run them alone after the final
netlist has been built::

   make faults

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Caught by
   * - ``withdrawn_macro_in_netlist``
     - the first ``RM_IHPSG13_1P_256x64_c2_bm_bist`` instance of the final
       netlist given the withdrawn ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``scripts/check_withdrawn_macro.py`` on that netlist
   * - ``bank_select_bit``
     - the lookup takes its bank from hit bit 27 (module bit 7) in place of
       bit 28 (``tests/faults/bank_select_bit.patch``)
     - the bench
   * - ``terminate_without_event``
     - ``sector<S>_terminate_event`` tied to 0, so every terminate names event
       0 modulo 4 (``tests/faults/terminate_event.patch``)
     - the bench
   * - ``broken_scan_chain``
     - ``SCD`` of the 1,001st scan flop of the final netlist tied low
     - ``make scan-shift-sim`` on that netlist

``signoff run signoff/hsr.toml --only faults`` on commit 669a098 caught all
four in 344 s with 4 cores. The final netlist in that run was the one of the
routed layout of commit 0b802b4, copied into the build. The findings were:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``withdrawn_macro_in_netlist``
     - ``FAIL .../6_final.v: names RM_IHPSG13_1P_512x64_c2_bm_bist (line
       202929)``
   * - ``bank_select_bit``
     - all 12 bench runs failed, ``test=workload`` first with ``sector 4:
       layer 7, expected 6``
   * - ``terminate_without_event``
     - ``test=core_reset``, ``test=ring_reset``, ``test=road_limit`` and
       ``test=road_return`` failed, the first with ``sector 0: terminate for
       event 4 while event 2 is at the merge``
   * - ``broken_scan_chain``
     - ``FAIL trace: chain 4 breaks after
       \u_fifo_0.g_entry[5].word[6]$_DFF_P_: nothing takes its output``,
       1,070 scan flops on no chain, and chain 4 wrong in simulation

Open weaknesses
---------------

These are known and not yet closed. No sign-off item fails on the release
1.0 layout (release run of commit 85f7b3b), and ``signoff/pending`` is empty;
the weaknesses below are the project's own.

* Every simulation of signoff uses the bench's own model of the 256x64 SRAM
  (``tb/hsr_sram_model.sv``), which carries the monitor of the SRAM inputs,
  in place of the kit's model, because signoff refuses a monitor bound into
  the design. The comparison with the kit's model runs in Verilator, which
  has two states and ignores the kit's timing checks and output delay, so
  unknown values and the kit's ``$setuphold`` messages were not compared.
* The three surviving mutants are proved to change no port, mutant 27 under
  the interface's rule on the length of a core reset (``make room-proofs``,
  ``make reset-proofs``). The proofs rest on Yosys's own SAT engine and
  SystemVerilog frontend, and no second prover has checked them. They run on
  ``hsr.sv`` with the other units cut, so they hold for any behaviour of
  those units. Each mutant is a one-line edit of the RTL with the effect
  that signoff names, not signoff's mutated design itself. The proof for
  mutant 27 holds only with ``test_mode`` and ``scan_en`` at 0, takes
  ``rst_n`` once a cycle, and starts with the reset synchronizers as after
  ``rst_n`` has been high, so a power-up state in which the lane reset
  synchronizer holds a pulse of one cycle is not covered. It leaves out the
  RTL's own assertions, and it takes undefined values of the RTL (the token
  queue read at pointer 3) as 0 on both sides.
* For the two cycles after ``rst_n`` falls, before the lane reset reaches
  it, a lane's ``accept`` register still follows its update while
  ``hit<L>_ready`` is already low, so the lane can take a word inside that
  the port did not hand over. The lane reset and the counter reset follow,
  so nothing of it reaches a port in the runs and proofs above, but no test
  checks it against the interface's rule that a port takes no transfer while
  the logic behind it is in reset.
* The RTL's clocked assertions run only in a separate build, not in
  signoff's bench.
* The four fault entries run in the full sign-off and with ``make faults``,
  not in CI, and the two netlist faults need the final netlist. Their run on
  commit 669a098 used the routed netlist of commit 0b802b4.
* signoff searches only the functional mode for crossings, so the resets in
  shift mode, where the synchronizers are bypassed, are not checked by it.
* The clear paths of the lane reset are timed only by ``make reset-paths``,
  not by the sign-off timing or by the flow's repair. The one into the table
  capture gate misses setup at the slow corner on the layout of commit
  0b802b4 (see Reset paths into the table SRAMs above). The flow now sizes
  the reset trees' buffers for delay after the clock tree
  (``flow/reset_trees.tcl``); on the routed layouts built with them it
  still missed, by 2.576 ns (the run record of the first route of the 50%
  outline) and by 2.532 ns at the slow corner (the run record of repair
  before and after detailed routing), with the clock gate in a lane channel,
  far from the register that drives its enable. With the CDC's registers and
  gates at the north it meets setup (0.707 ns of slack at the slow corner on
  the layout of commit 748db85, the run record of the tracks on the cells'
  grid).
