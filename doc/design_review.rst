Design review
=============

The plan was reviewed against the requirements alone, before any design
work, by working concrete cases through it and recomputing its budgets. Each
finding below was shown with a failing case, and the plan was changed as
stated. Rows R10 and R11 come from a second reading of the plan after the
RTL was written, and their fixes changed the RTL and the specification. Rows
R12 to R18 come from a reading of the changed placement and clock sections
for the flow after release 1.0, before its first full run, with figures from
the trial databases of that flow. Rows R20 to R24 come from a reading of the
placement, repair, crossings and clock tree sections after the snapshot
crossing was mended and the clock tree stage changed. The
last column names the test or run that covers the fix. Bench runs
are named by their plusargs (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Terminate carried no event. With a road limit of 2, sector 0 sends a
       road and its last word for event N and starts N+1. The merge reaches
       the limit while that last word is still in the buffer or on the wires,
       raises terminate, and the bank cuts N+1, whose trailer is not flagged.
     - high
     - ``sector<S>_terminate_event[1:0]`` carries the event's sequence number
       modulo 4, at most three events are open, and a bank ignores a
       terminate for an event that it has closed.
     - road-return model (``make model-road-return`` passes, ``make
       model-r1`` without the event number fails); bench runs
       ``test=road_limit`` and ``test=road_return`` (the model's
       counterexample and a late terminate three events back); fault
       ``terminate_without_event``, whose RTL without the event number fails
       four bench runs
   * - R2
     - A core reset alone left the lanes one event apart. Lane 0 is in N+1
       and lane 3 in N when ``rst_n`` falls. The sources are not reset, and a
       trailer barrier that counts trailers pairs lane 0's N+1 with lane 3's
       N for good.
     - high
     - Header barrier with an event tag compare. After a core reset each lane
       discards up to its next header, and events that the four lanes do not
       present with one tag are discarded and counted.
     - hit admission model with a lost word and a reset
       (``hit_admission_faults``); bench runs ``test=core_reset`` and
       ``test=hit_admission`` (lane 0 two events behind at a core reset)
   * - R3
     - A ring reset mid-packet created packets on other chips. Released at
       byte 3, the node took byte 3 as a hop count and forwarded the rest
       with frame high. Asserted mid-packet, an asynchronous clear cut
       ``ring_out_frame`` at an arbitrary time for the next chip.
     - high
     - The frame history resets to high, so nothing is taken or forwarded
       until frame has been low. Writes commit only from complete packets.
       Ring outputs clear on a ``ring_clk`` edge.
     - bench run ``test=ring_reset``, with a second ring node downstream in
       the bench
   * - R4
     - The cell area was 0.60 mm2 in the plan. About 7,300 scan flops with
       reset and 24,000 other cells give 0.70 mm2, and the tree and repair
       15 to 20% more, so about 0.83 mm2 and 58% utilization in the planned
       outline.
     - high
     - Outline derived again: notched core about 3.15 mm2, core about
       2.42 mm by 1.51 mm, notch about 0.85 mm by 0.60 mm, fixed again from
       the first synthesis.
     - run records :doc:`../runs/synth_first` and
       :doc:`../runs/route_final` (55.6% over the notched core in the
       first routed layout); the outline was taken again for 50% on the
       routed netlist and frozen (:doc:`plan`); the routed layout of that
       outline is at 50.4% (``make check-floorplan`` in
       :doc:`../runs/route_outline`), within 50% +- 5%, so the row closes;
       floorplan check in CI
   * - R5
     - Core reset with the ring running. After ``rst_n`` ends,
       ``hit<L>_ready`` rose about 20 core cycles before the first
       configuration transfer, so a header took the reset values of the
       enable mask and road limit. A table write packet that arrived while
       the core held a request could overwrite the staging register being
       read.
     - medium
     - A core flag, set by the first completed configuration transfer, holds
       ``hit<L>_ready`` low. The ring node never overwrites staging while its
       request is up, and flags the rejected packet.
     - bench run ``test=core_reset`` (header in the first cycle after
       release, write packet during the reset)
   * - R6
     - A change of the ring enable mask during traffic split one event. Lane
       0 passed header N+1 with the old mask and lane 3 with the new one, so
       a bank got only some layers of the event.
     - medium
     - The enable mask is applied at the crossbar grant from a snapshot
       taken when the four headers meet.
     - bench run ``test=mask_change``
   * - R7
     - The table entry fields did not fit the upper half: mask, base and
       shift are 36 bits. A shifted 20-bit coordinate can exceed the 16-bit
       superstrip.
     - medium
     - Mask ``[63:48]``, base ``[47:32]``, shift ``[31:28]``. A sum that does
       not fit 16 bits is dropped and counted as a table error.
     - reference model; bench run ``test=table`` (largest shift, overflowing
       sum)
   * - R8
     - Four road credits did not cover the credit loop. The loop is five
       cycles, so one backlogged sector gave 0.8 roads per cycle, and a
       workload with all sectors backlogged could not show it.
     - medium
     - ``ROAD_CREDITS`` = 6, derived in :doc:`plan`. A one-sector run prints
       ``roads_per_cycle`` and the goal is on the minimum over runs. The
       merge's pop was registered later for timing, which makes the loop
       six cycles, still covered by six credits.
     - bench runs ``test=one_sector`` and ``test=workload``; goal
       ``bench_min_roads_per_cycle`` of at least 1.0
   * - R9
     - The 70 um channel had no room for keep-outs. The lane logic is about
       35,000 um2 after the tree, 89% of the channel with 10 um keep-outs and
       over 100% with 20 um halos, while all 692 macro signal pins enter it.
     - medium
     - Channel of 110 um with 10 um keep-outs. The post-lookup queue and
       staging move east of the sandwich. Sandwiches meet at their pin-less
       edges, 10 um apart, so four fit in the 1.51 mm height.
     - floorplan check in CI (keep-outs, orientation); global routing of
       the final database ends with no overflow (run record
       :doc:`../runs/route_final`), with the lane logic placed freely
       rather than held in the channel (:doc:`../runs/route_second`).
       On the 50% outline the channels are 172.3 um with the same
       keep-outs, global routing passes 31 overflowed edges at lane 2's
       mouth on, and detailed routing ends with zero violations after nine
       passes; sign-off of that routed database finds routing, DRC and LVS
       clean (:doc:`../runs/route_outline`), so the row closes
   * - R10
     - A core reset could corrupt the tables. The lane registers that drive
       the SRAM enables and address cleared asynchronously, so when
       ``rst_n`` fell just before an SRAM clock edge the pins changed inside
       the macro's setup and hold window. A lookup could disturb stored rows
       and a write could land at another address, and nothing reloads the
       tables after a core reset.
     - high
     - The lanes, the crossbar and the core side of the handshakes take a
       reset whose assertion passes a two-flop synchronizer, so the SRAM
       inputs change only just after ``clk`` edges. ``hit<L>_ready`` still
       falls at once.
     - the bench's SRAM model fails on any input change between ``clk``
       edges, and agrees with the kit's model in every stored and read word
       (``make sram-model-compare``); bench run ``test=table`` cuts twelve
       table writes with core resets 1 ns before an edge and reads back and
       looks up every entry, and ``test=core_reset``. Both failed on the
       earlier RTL with the monitor's error and pass now. ``make reset-paths`` on the routed
       layout of commit 0b802b4, with the clear-to-output arcs enabled, finds
       none of the 2,248 SRAM inputs reached from a reset input or through a
       clear pin at the slow and fast corners. It also finds the lane
       reset's clear path into the enable of the table capture clock gate
       0.842 ns late for setup at the slow corner. On the routed 50% outline
       without repair (:doc:`../runs/route_outline`) no SRAM input is
       reached either, and that path is 2.576 ns late; on the routed layout
       of :doc:`../runs/route_repair` it is 2.532 ns late at the slow corner.
       On the routed layouts of :doc:`../runs/route_grid` (ring and CDC at
       the north, the reset trees sized behind the bypass), no SRAM input is
       reached and that path meets setup (0.707 ns of slack on the layout of
       commit 748db85 at the slow corner), which closes the row. On the
       layout of the release run of commit 6a68efa it had 2.248 ns. On the
       final layout, the release run of commit 85f7b3b (release 1.0,
       :doc:`../runs/closure_eco`), no SRAM input is reached at the slow or
       the fast corner and that path has 2.249 ns of setup slack at the slow
       corner.
   * - R11
     - A ring reset alone replaced the running core's configuration. The
       free-running transfer copied the reset values of ``ENABLE_MASK`` and
       ``ROAD_LIMIT`` into the core, so hits were filtered with the reset
       mask without any error, and at power-up the first transfer opened
       the lanes before anything was programmed.
     - high
     - Register ``CONTROL`` with bit ``CONFIGURED``, cleared by the ring
       reset and set by software after programming. Transfers start only
       while it is set, so the core keeps its last values.
     - bench run ``test=ring_reset`` (mask 0x00FF and limit 40 kept over a
       ring reset, values written while ``CONFIGURED`` is 0 not applied) and
       a check in every run that no lane opens before ``CONFIGURED`` is set
   * - R12
     - Scan chain ends moved to the scan pins. Port cells moved every register
       whose output an output buffer reads, which after stitching includes the
       last flop of each of the nine chains. ``u_lane_0.entry_high[63]`` (a
       table read register) moved 689 um from its SRAM to the north scan pins,
       and its read slack fell to 0.513 ns against 0.72 ns for its neighbours.
     - high
     - Output registers stay with their unit; only input registers whose data
       input a port buffer drives move to the pin (scan inputs reach the scan
       data pin, not ``D``).
     - ``flow/port_cells.tcl``; release candidate run (see the record of
       closure at the stage that causes it)
   * - R13
     - Chains are stitched before the port registers move. With 969 registers
       moved, the core chains grew from 177 mm to 785 mm of Manhattan length,
       512 links over 500 um, mostly up through the FIFO tier.
     - medium
     - With output registers left in place, 545 input registers move, most of
       them a short way within their own channel or slot. Stitching after the
       move was not done.
     - open; scan shift simulation on the final netlist
   * - R14
     - The tap window does not fit the target. A tap accepted at 0.42 ns of
       late advance reads 0.40 ns midway, and with the estimate's 0.06 ns error
       can route to 0.34 ns, below the specification's 0.35 ns.
     - medium
     - A short tap takes the next level up and buffers ahead of the driver
       trim it to within 0.04 ns of 0.5 ns. The script still keeps a tap
       outside the window without an error.
     - ``make clock-report`` on the final layout (0.40 to 0.60 ns)
   * - R15
     - Taps and gate delays are chosen part-way through the tree stage and not
       read again. On one trial the advance of lane 1 moved from 0.450 to
       0.637 ns by the end of the stage, and the input word groups from
       -0.002 to +0.129 ns.
     - medium
     - none. A check that set the taps again at the end of the stage read
       the advance 0.07 to 0.18 ns lower than extraction did, and was taken
       out; with the taps as first chosen, the routed advance of the second
       candidate was 0.412 to 0.566 ns.
     - ``make clock-report`` on the final layout
   * - R16
     - No step bounds late port groups. Lane 2's ungated control registers
       were 0.457 ns after the mean at the tree stage (0.376 ns with the
       clock strays), so that the estimate's error allows 0.47 ns after
       routing against the 0.40 ns target.
     - medium
     - At the end of the tree stage, port registers more than 0.25 ns after
       the mean move their clock pin up the tree, the latest first, a level
       at a time and up to three (``flow/port_clock_late.tcl``). On the
       second candidate's tree database this took the hit group's furthest
       register from 0.515 to 0.298 ns of the mean; it has not yet been
       through routing.
     - sign-off ``clocks`` and the ``port_skew_ns`` goal
   * - R17
     - Output registers held at the pins put a 550 to 630 um wire on their own
       input path, driven by single-size gates (the merge's ``road_data`` at
       -0.068 ns, FIFO 15's bypass at -0.011 ns after the tree).
     - medium
     - As R12: output registers stay with their unit, and the buffer at the
       pin takes the wire in the output budget.
     - release candidate run
   * - R18
     - The south band is full: 101% of y = 11 to 30 um and 93% of 30 to
       50 um held cells, so that port diodes displaced cells by up to 75 um
       and port buffers ended up to 113 um from their pins.
     - medium
     - none yet; the 200 um bound holds
     - ``make check-floorplan`` on the placed and final layouts
   * - R19
     - The table read-back selection held in its lanes during placement
       (``flow/read_back_cells.tcl``), the channel stray rule that keeps a
       cell with as many pins in its channel as elsewhere, and the edits
       after the repair (``flow/post_repair_eco.tcl``) changed the plan's
       placement and repair sections after R12 to R18 and have not had the
       review that the requirements ask for before a full run; the edits
       have had one full run (``rc7``), the read-back placement none.
     - medium
     - Reviewed with the crossings section and the clock tree stage as now
       planned; the findings are R20 to R24.
     - this table
   * - R20
     - The status counters take the lane reset as an asynchronous clear. A
       snapshot taken at the edge that launches the lane reset loads its hold
       registers at the next edge, and if the clear has not passed the reset
       tree and the counters by then, they load a mix of counts and zeros.
       Nothing timed that path: recovery and removal cover the release only,
       and static timing leaves clear-to-output arcs out. The earlier
       asynchronous lane reset reached the SRAM pins 7.2 to 12.3 ns after
       its launching edge.
     - high
     - ``make reset-paths`` times the lane reset through the counters' clear
       pins into the hold registers with the clear arcs enabled, at both
       corners, and fails on a negative slack. On run rc10's layout the
       slack is +2.027 ns (setup) and +2.957 ns (hold) at the slow corner,
       +5.311 and +0.994 ns at the fast one, so the load sees the counts or
       zero. The RTL is unchanged.
     - ``make reset-paths`` on the final layout, in ``make signoff``; its
       selftest fails on the unbuffered lane reset of the global placement
       (-64.7 ns)
   * - R21
     - The placement section gave the stray rule as a slack guard alone,
       the tree stage as a pin count alone, and the held read-back
       selection was stated nowhere. By the placement section's rule, the
       nor2 of lane 1's ``hit_ready`` logic with two of its three pins in
       its channel moves (it had the 0.49 ns that the detour needs) and
       routes to -2.890 ns, as on the third candidate.
     - medium
     - The placement section states both conditions, which the flow
       applies together, and the held read-back selection.
     - the tree stage's log of each run; no check holds the read-back
       cells' places
   * - R22
     - A buffer beside each late port register moved onto a trunk net, a
       net that also drives clock cells, made every move a trunk move, since
       a leaf net also drives its stray buffers and gates; the 0.40 ns slew
       check and the climb up the tree then never applied.
     - low
     - The buffer was tried in a first tree stage of run rc12 (it gained
       0.001 to 0.015 ns in the estimate) and taken out. The clock slew
       guard after the repair judges moves onto upper tree nets.
     - run rc12's clock slew guard and the sign-off's clocks check
   * - R23
     - The SRAM clock trim window (0.04 ns each side of the aim) is
       narrower than one trim buffer (about 0.1 ns), so a tap at 0.46 ns
       can go from long to short and back to the next tap up.
     - low
     - The trim takes buffers only while the advance is long and never
       returns to the short rule, so it can end below the aim (lane 3 of
       run rc12 at 0.333 ns). The lowest outcome, with rc10's smallest
       offset to the extraction, is about 0.39 ns.
     - ``make clock-report`` on the final layout
   * - R24
     - The plan quoted 151 to 174 ps for four registers on upper tree nets
       of run rc10, where the sign-off read two over 150 ps (162.3 and
       173.5 ps), and said that nothing edits the tree after routing, while
       the clock slew guard does.
     - low
     - Figures and statement corrected.
     - this plan

The reading of R19 also raised two cases that did not fail once worked
through with the RTL's pipeline. A word that a lane takes after ``rst_n``
falls, while the port's ``hit<L>_ready`` is already low, is never counted by
a snapshot: the lane registers its count flag at the edge of the take and
the status unit registers the increment at the next, so the word reaches
its counter two edges after the take, after the last edge at which a
snapshot can load counts that the lane reset has not cleared. No bench run
sends words during a snapshot's core reset, so this rests on that reading
of the RTL. A snapshot written after ``rst_n`` falls cannot be taken during
the reset, because the ring raises the request one ``ring_clk`` edge
(40 ns) after the write commits, and the lane reset holds back a take from
the third or fourth ``clk`` edge (at most 30 ns) after ``rst_n`` falls. The
same reading found the table handshake's repeated access after a core
reset, the 0.41 ns SRAM tap aim, the 0.25 ns read-back target and the clock
slew guard's bound sound.

The review also worked these cases through the plan and found them sound: an
event with region mask 0x0005 and a boundary module of mask 0x0007 (6-cycle
latency, end-of-event one cycle later), event order in every FIFO, the 9-bit
module and bank select, the 3-bit layer, the FIFO drain (at most 12 copies
against 16 reads a cycle), no deadlock with all lanes on one sector and
``road_ready`` held low, the SRAM read path and input hold, the macro area
(0.745 mm2), the 1.4 mm lane-to-row wire and the unit cell sum. The bank
select is also a fault entry: taken from module bit 7 in place of bit 8, it
fails every bench run. A netlist that holds the withdrawn 512x64 macro fails
the project's withdrawn-macro check, which is a fault entry too.

Two further cases were worked through and found already handled by the
specification and the RTL, and each now has a directed test. A trailer lost
on one lane inside an event is closed by that lane's next header, counted as
a missing trailer, so the trailer barrier completes and both events end
(bench run ``test=framing``, which also loses a header and sees the other
lanes discard that event at the next header). The first event after a core
reset uses the ring's road limit, because the lanes stay closed until a
configuration transfer after the release has completed and the merge samples
the limit when the event starts (bench run ``test=road_limit``, with the
limit written before the reset and during it).
