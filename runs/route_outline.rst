First route of the 50% outline
==============================

This run takes the global route of :doc:`route_mouths` (flow of commit
d2676ae, RTL of commit c2ed024, 8 threads, flow folder of its own) through
detailed routing, a first repair stage that stopped, and a sign-off of the
routed database without repair. A second run of the same flow from a clean
checkout is recorded in :doc:`signoff_release`.

Detailed routing
----------------

``make route`` ran the detailed router to its own end, with no pass cap and
antenna repair left to the repair stage. It reached zero violations after
nine passes, in 59.5 minutes of routing (64.4 minutes for the stage with pin
access)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 5966503 um.
   Total number of vias = 430945.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min:s)
   * - 0
     - 28,374
     - 10:06
   * - 1
     - 5,495
     - 8:51
   * - 2
     - 4,660
     - 7:34
   * - 3
     - 149
     - 3:33
   * - 4
     - 46
     - 1:54
   * - 5
     - 21
     - 7:14
   * - 6
     - 17
     - 5:37
   * - 7
     - 17
     - 4:14
   * - 8
     - 0
     - 10:22

From pass 5 on, the violations sat at lane 2's channel mouth: Metal2 shorts
and spacing at x = 776 to 784 um, y = 646 to 676 um (one of them against
``VSS`` at the grid's via stack there), and Metal5 shorts just outside the
mouth at x = 812 to 819 um, y = 698 um, between nets of the ring's read-back
and the lanes' tokens. Each of passes 5 to 8 spent most of its time in that
one region on one thread. The clean-checkout run of :doc:`signoff_release`
repeated the same counts pass by pass.

The routed layout (Metal5 pink, TopMetal1 blue over the SRAM stack):

.. image:: route_outline.png

The repair stage
----------------

The repair stage (``flow/post_route_repair.tcl`` of commit d2676ae) read the
routed database with parasitics extracted for both corners::

   post_route_repair: before
   worst slack max -0.999
   worst slack min -0.071
   tns max -36.206

Its ``repair_design`` found 239 slew and 80 capacitance violations and
inserted 375 buffers; ``repair_timing`` took setup from -0.999 ns to -0.414 ns
(TNS -0.7 ns over 2 endpoints) by resizing 97 cells, without inserting a
buffer (``RSZ-0075 makeBufferedNet failed``), and hold from -0.071 ns to
+0.050 ns with 322 hold buffers, all in the flow's estimate from the
extracted parasitics. It then rerouted the 3,217 nets whose pins had
changed, and the detailed router stopped in its first pass::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(700.32, 1396.29) end=(703.2, 1411.62), layer Metal2 on net net273
   Error: post_route_repair.tcl, 123 DRT-1010

60 times, on 59 nets. Their wires are orthogonal in the routing stage's database: the
wire of ``net273`` holds, among others, a path from (700.32, 1396.29) up to
(700.32, 1411.62) that begins with an extended point, and a path from
(700.32, 1411.62) east to (703.2, 1411.62), and the router's reader joined
the two into one diagonal segment. The 59 nets include port nets, nets of
port buffers and nets that repair had not touched. A check of the database
for paths that begin with an extended point found 2,309 such nets, among
them 34 of the 59, so that pattern alone does not predict the error, and no
rule that does was found. The repair stage now destroys every signal wire
after repair, repairs antennas on the global routes and routes the whole
design again (commit af4585f); that stage ran in :doc:`signoff_release`.

Worst setup paths after routing
-------------------------------

The three worst endpoints of the routed database before repair, read with
the extracted parasitics at the slow corner (cell, arrival in ns, place in
um, load of the driven net in fF):

- ``u_status.g_counter[1].count[28]`` (-0.999 ns): the increment logic sits
  in front of lane 2's mouth, at x = 861 to 1051 um, and the counter's
  registers deep in lane 2's channel, at x = 40 um. A ``nand4_1`` at
  (861, 559) drives 116 fF into the channel (1.70 ns), and the carry runs on
  through gates at x = 432, 199 and 76 um.
- ``u_lane_2.credits[1]`` (-0.804 ns): a ``nor2_1`` that the stray move of
  ``flow/channel_strays.tcl`` put at (1163, 631), the mirror of its place in
  the channel, drives 164 fF back to the register at (405, 646) (1.92 ns).
- ``u_cdc.ring_table_rdata[22]`` (-0.657 ns): lane 1's ``entry_low[22]`` at
  (93, 998) drives 367 fF to a ``nand2_1`` mirrored to (1481, 998), which
  drives 394 fF back to (112, 696) in lane 2's channel (3.87 ns).

So the 0.9 ns lost between the tree (-0.100 ns, estimate) and the routed
layout come from long nets: gates that the stray move mirrored up to
1,500 um away from the channel pins that they join, and status counters
whose registers the placer put at the far end of lane 2's channel. The
mirror was chosen to keep nets off the SRAMs; the run record of the lane
channel mouths shows that moving these cells in front of the mouth instead,
together with the other units' registers, made global routing worse. Both
causes stay open.

Sign-off of the routed database without repair
----------------------------------------------

To measure every other class on this layout, ``make gds-route-only`` wrote
the routed database with fill and without repair as the final one, and
``signoff run signoff/hsr.toml -D flow=build/flow2 -j 8`` read it.

The run ended::

   SIGNOFF FAIL hsr (not signed off): 23 passed; failed: routing, drc, lvs, clocks, record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels

Routing, DRC and LVS failed only because their rows in ``signoff/pending``
had nothing left to hold::

   FAIL  routing      6 of 7 items passed, 884 s
           fail pending/*: nothing fails under the pending row hsr:routing: remove the row
   FAIL  lvs          10 of 11 items passed, 1600 s
           fail pending/*: nothing fails under the pending row hsr:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1762 s
           fail pending/*: nothing fails under the pending row hsr:drc: remove the row

so the routed layout has no router violation, no DRC violation (the SRAMs
are black boxes to the decks, and the kit's extra rules and density were not
run, as the run notes) and a clean LVS; those rows were removed. The record
check failed since ``runs/signoff.csv`` still holds the figures of the first
outline (die and core area, wire length, power). The clock check failed on
a new class::

   FAIL  clocks       14 of 16 items passed, 757 s
           fail slew/func/typ_1p20V_25C: 283.03 ps (at most 150), u_lane_1.stage2_word[25]$_DFF_P_/CLK; 76 of 10222 pins over

The leaf net of that register, ``clknet_3_7__leaf_u_lane_1.stage2_clock``, is
driven by ``clkbuf_3_7__f_u_lane_1.stage2_clock`` at (1586, 1419) um, east of
the stack in the empty north, and its four loads sit at x = 242 to 336 um in
lane 1's channel, through 260 fF of wire. The stray move runs after the tree
and takes clock buffers for combinational cells, so it mirrored this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - -1.553 / +1.356 / +2.476
   * - Setup slack, shift, slow (ns)
     - +5.382
   * - Recovery, func, slow (ns)
     - -0.426, ``u_lane_reset.stage2`` to ``u_crossbar.fifo_write[10]``,
       25 endpoints
   * - Hold slack, func, slow / typical / fast (ns)
     - -0.099 / -0.051 / -0.056
   * - Worst setup path
     - ``u_lane_2.token_word[33]`` to ``u_lane_2.credits[1]``, 550
       endpoints miss, -191.2 ns in all
   * - Worst hold paths
     - ``u_lane_2.entry_low[3]`` to ``u_cdc.ring_table_rdata[3]`` (slow,
       typical), ``u_lane_2.input_kind[1]`` to ``u_lane_2.count_hit_in`` scan
       input (fast)
   * - Clock latency and skew, ``clk`` (ns)
     - 3.581 and 0.878
   * - Port skew (ns)
     - 0.420
   * - Slew, capacitance (slow corner)
     - 567 pins (worst ``u_lane_0.u_bank_0.u_macro/A_DIN[55]``, 4.02 ns
       against 0.595 ns), 165 pins (worst 488 fF)
   * - Antenna
     - 435 nets, worst cumulative ratio 1,342 on Metal3 at ``_44708_/C``
   * - Power on the workload (mW)
     - 81.3 (clock 39.5, macros 8.3)
   * - Static IR drop
     - 2.49 mV (0.21%) on VDD, 2.14 mV (0.18%) on VSS, against 3%
   * - Router violations, DRC violations
     - 0 and 0
   * - Wire length, vias
     - 5,966,503 um, 430,945
   * - Cell area, utilization over the notched core
     - 1,207,982 um2, 50.4% with the SRAMs (``make check-floorplan``)
   * - Equivalence, crossings, gate-level bench, IR, faults
     - pass (4 of 4 faults caught)
   * - Coverage, mutants
     - 100% of lines, 99.6% of branches; 90% of mutants, 100% in control
       logic

The project's own scripts on the same database (``make check-floorplan
macro-crossings clock-report reset-paths FLOW_DIR=build/flow2``):

- Utilization 50.4%, within 50% +- 5%.
- SRAM clock advance at the slow corner: lanes 0, 2 and 3 at 0.525, 0.424
  and 0.440 ns; lane 1 at 0.254 ns, short of 0.35 ns.
- SRAM crossings: 114 nets, all on TopMetal1 between the straps; 30 with
  the script's reason, 84 without.
- Reset paths: no SRAM input is reached through a clear pin; the lane reset
  reaches the table capture gate's enable 2.576 ns late at the slow corner.

The scan shift and reset simulations, the views and their read-back were not
run on this database.

Clock cells kept out of the stray move
--------------------------------------

After this run, ``flow/channel_strays.tcl`` skips every cell on a clock net
(commit of this section). The flow folder of this run was taken again from
the clock tree stage with it: the stray move then moved 568 cells, after
the tree and repair setup read -0.191 ns (TNS -0.9 ns) and hold +0.027 ns in
the flow's estimate, against -0.100 ns, -0.3 ns and +0.027 ns with the clock
buffers moved, and global routing left 29 overflowed edges (Metal5 26,
Metal3 3) against 31. Its detailed routing (``make route`` in the same flow folder, 8 threads)
was started afterwards; when this record was written, the router had left
28,922, 5,813, 4,709, 246, 69, 19 and 18 violations after passes 0 to 6 and
was in pass 7, close to the first route's counts. It had not ended, and no
extraction, GDS or sign-off of it exists, so whether it clears the clock slew
and lane 1's SRAM clock advance is not known.

Views from this layout
----------------------

Since the release run stopped before its repaired layout
(:doc:`signoff_release`), the hand-off views were written from this routed
database without repair, the best routed layout there is: ``make
write-views`` (abstract LEF, Liberty per corner each in its own session, the
netlist, SPEF per corner, an SDC per mode, the pin order, the GDS, and the
withdrawn-macro check on the GDS and the netlist), which also wrote
``doc/integration_figures.inc`` from it, then ``make check-views`` and
``make check-views-selftest``::

   ok   liberty slow: outputs agree within 8.9 ps (hold at scan_out[1]), tolerance 20 ps
   ok   liberty fast: outputs agree within 10.4 ps (hold at scan_out[1]), tolerance 20 ps
   ok   sdc func fast: worst setup slack 2.4770 ns from the views against 2.4763 ns on the block, TNS 0.0 against 0.0 ns
   check_views: 0 failed
   check-views-selftest: the moved pin, the scaled arc and the slowed clock failed as they must

These views carry this layout's open items (setup, hold, slew, antennas),
and the integration notes say that the block is not signed off.
