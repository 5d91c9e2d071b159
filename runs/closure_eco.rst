Closure round after the repair stage
====================================

This record covers a closure round added after the repair stage
(``make eco``, ``flow/closure_eco_stage.tcl`` with the edits of
``flow/closure_eco.tcl``), which takes the items that the sign-off of the
final layout of :doc:`route_grid` (``flowC``, flow of commit 856b5ef) left
open and mends each with the edit that its cause asks for. RTL of commit
c2ed024, 8 threads a run. Every trial started from the same repaired
database, ``flowC``'s ``5_route.odb`` and its extraction; the release run of
commit 3e42e78 rebuilt the flow from synthesis to that database with the same
SHA-1 (``df4aa0ae...``), so the trials' input is what a clean checkout
builds.

Causes carried in
-----------------

From the sign-off of ``flowC`` and its reports:

- Setup -0.330 ns on 33 crossbar endpoints. All 33 ran through one
  ``sg13g2_o21ai_1`` (``_37641_``) driving 138 fF with a 2.07 ns edge (1.63 ns
  of delay): the gate sits at (1371, 1240) beside a FIFO credit register
  (``u_crossbar.room[62]``) at the north, and its load at (1043, 915). The
  kit has ``o21ai`` in one size only, so the repair's sizing could not mend
  it, and its buffering did not take the net. The second group, the
  transport clock gates' enables, missed by up to 0.27 ns.
- Hold -0.049 ns at the fast corner on two skid registers of transport 3.
  A session with both corners loaded read the same endpoints as the
  sign-off did, one corner at a time (the round's baseline below found no
  endpoint more than 0.05 ns apart), so the cause of the repair rounds'
  "mended without change" is not the corners' mixing; the skid registers
  now get delay cells.
- 7 macro input pins over their 0.595 ns slew limit (lane 0's write
  enables at 0.780 ns) and one flop output at 307 fF against 300 fF.
- Port skew 0.570 ns against 0.5 ns: lane 3's 32 input registers, on eight
  leaf nets of the lane's gated input clock, are clocked at 2.96 to 2.99 ns
  against a mean of 3.53 ns.
- Clock slew 218 ps against 150 ps at the typical corner on 10 register
  clock pins, each on a tree net whose wire runs long to a few lane control
  registers (0.23 to 0.26 ns at the slow corner).
- SRAM clock advance of lanes 1 to 3 short (0.249, 0.169, 0.317 ns against
  0.35 to 0.65 ns).
- The hand-off views' read-back: one sector output's hold 20.0 ps off the
  flat timing (tolerance 20 ps). Read here for the first time: 400 of the
  455 outputs are driven from over 200 um away, 71 from over 2 mm; the
  sector bus outputs' buffers sit by the FIFO logic in the middle of the
  core (``output10959`` at (1108, 1516) for ``sector14_superstrip[13]`` at
  (2489, 0)), and the timing model treats such a wire as a lumped load.

The round
---------

The round reads the repair stage's database and extraction (a copy, by
``scripts/eco_input.sh``, so that a round run again never starts from its
own output), measures every item on the extracted values, and puts the nets
that its edits make or change on the placement estimate; after each group
of edits it estimates all nets and reads the extracted files again without
the touched nets (``scripts/spef_without_nets.py``). The database's callbacks
alone did not follow the edits: a buffer put at the output of ``_37641_``
left the gate reading its old wire's 127 fF in the first trial. Then, in
order:

#. SRAM clock taps one tree level nearer the root at a time while a lane's
   advance reads under 0.42 ns, judged on the estimate less the estimate's
   bias on the lane's present tap (0.12 to 0.30 ns), aiming at 0.5 ns within
   0.62 ns. The tree nets then go back to their extracted values.
#. Port skew: a ``sg13g2_buf_4`` ahead of each leaf group of port registers
   clocked over 0.42 ns before the mean, in up to two passes.
#. Clock slew: register clock pins over 0.17 ns at the slow corner move to a
   copy of their net's driver at their centroid, its input on the driver's
   own input net.
#. Output ports driven from over 200 um away get a ``sg13g2_buf_4`` at the
   pin; the pin's net keeps the port's name.
#. Macro inputs over 0.53 ns of slew get a ``sg13g2_buf_8`` at the pins;
   drivers over nine tenths of their capacitance limit (0.3 pF times the
   cell's strength) a ``sg13g2_buf_8`` at the output.
#. Setup: on paths under 0.05 ns of slack, a driver with an edge over
   0.6 ns gets a ``sg13g2_buf_8`` at its output, in up to three passes; then
   ``repair_timing -setup`` with the repair stage's moves.
#. Hold: ``flow/eco_hold_endpoints.tcl`` reads, in a session with the fast
   corner alone, every endpoint under 0.4 ns of hold; the round takes each
   endpoint's difference from its own reading, and puts a
   ``sg13g2_dlygate4sd1_1`` ahead of each endpoint under 0.08 ns whose setup
   has 0.5 ns to spare, in up to three passes. A delay cell at a load leaves
   the driver's net on its extracted values: on the estimate, the first
   trial read that net 0.26 ns faster and added cells that it did not need.

The touched nets are then routed again as in the repair stage, with antenna
repair on a clean route, fill, and a last extraction for the log.

Trials
------

Each trial ran the round on a copy of ``flowC``'s repaired database; the
figures are the sign-off's (``signoff run``) unless marked as the round's own
extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - What it tried
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Electrical
     - Clocks
     - SRAM advance, lanes 0-3 (ns)
   * - ``flowC`` (before)
     - the repair stage's layout
     - -0.330, 33 endpoints
     - -0.049, 2
     - 7 slew, 1 capacitance
     - port skew 0.570; clock slew 218 ps, 10 pins
     - 0.387, 0.249, 0.169, 0.317
   * - ``flowD``
     - buffers ahead of the slow clock pins (``sg13g2_buf_8``), hold margin
       0.05 ns, no sizing after the setup buffers
     - -0.243, 5 (clock gate enables)
     - -0.014, 2 (registers behind the new clock buffers)
     - 1 capacitance (``u_lane_0.token_word[23]``, 300.9 fF)
     - port skew 0.562 (``u_lane_3.count_discard_word`` 0.56 ns late,
       behind a clock slew buffer); clock slew met (111 ps)
     - 0.388, 0.530, 0.347, 0.417 (lane 2 under)
   * - ``flowE``
     - hold read against the fast corner alone, margin 0.08 ns; delay cells
       keep the driver's net extracted; ``repair_timing -setup`` after the
       setup buffers; clock slew buffers ``sg13g2_buf_16``
     - -0.144, 1 (``u_lane_3.table_read_done`` to
       ``u_cdc.ring_table_rdata[63]``, launched 0.3 ns late behind a clock
       slew buffer)
     - -0.010, 1 (a lane 3 queue pointer behind a clock slew buffer)
     - 1 capacitance (300.9 fF, as ``flowD``)
     - port skew 0.551 (as ``flowD``); clock slew 195 ps on 1 pin
     - 0.388, 0.524, 0.358, 0.424 (met)
   * - ``flowF``
     - ``flowE`` with the SRAM clock driver sized on the estimate and
       ``repair_design`` with a tenth in hand
     - stopped during routing; superseded by ``flowG``
     -
     -
     -
     -
   * - ``flowG``
     - ``flowF`` with the clock slew pins moved to a copy of their driver
     - -0.490 (round's extraction; clock gate enables)
     - -0.051 (round's extraction; lane 0 SRAM address)
     - not signed off
     - not signed off
     - 0.306, 0.391, 0.341, 0.461 (round's extraction, late arrivals)
   * - ``flowH``
     - ``flowG`` with buffers at the output pins
     - -0.594, 11
     - -0.057, 32
     - 1 capacitance (300.9 fF)
     - not read (stopped)
     - 0.298, 0.420, 0.351, 0.487 (round's extraction, late arrivals)

What the trials showed:

- ``flowD`` and ``flowE``: the buffers at the drivers of slow edges took
  setup from -0.330 ns to -0.243 and, with ``repair_timing`` after them,
  to -0.144 ns; the remaining miss and the remaining hold and port skew
  misses were all registers behind the new clock slew buffers, which clocked
  them 0.2 to 0.33 ns later than the rest of the tree. The SRAM clock taps
  moved up the tree brought all four lanes within the bound in ``flowE``.
- ``flowF`` to ``flowH``: sizing the SRAM clock driver on the estimate took
  the drivers down to ``sg13g2_buf_2``, where the routed advance came out
  0.1 to 0.2 ns below what the estimate promised, so lane 0's SRAM inputs
  missed hold; and ``repair_design`` with a tenth in hand, on nets that it
  read on the estimate, strung ``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout
  buffers onto a crossbar enable path that then missed setup by 0.59 ns.
  Both were dropped.
- ``flowH``: the buffers at the output pins left the driver's net with the
  port's name, and the netlist writer, which names a port's net after the
  port, joined each buffer's input and output: the sign-off's structure and
  equivalence checks failed on 399 loops. The round now renames the
  driver's net and gives the pin's net the port's name; a netlist written
  after the edit connects each buffer between two nets.
- ``flowE`` read its hold baseline from the fast corner alone and found no
  endpoint more than 0.05 ns apart from its own two-corner session, before
  any edit. The 30 endpoints under 0.05 ns that a probe read after its clock
  edits came from the tree nets on the placement estimate, which the round
  now puts back on their extracted values.

The release round combines ``flowE``'s SRAM taps and hold reading with the
copied clock drivers of ``flowG``, the output pin buffers of ``flowH`` with
the port's name kept, and the capacitance reading with a tenth in hand,
without ``repair_design`` or the driver sizing.

Trial report lines
------------------

The sign-off's summary line and failing items of each trial that was signed
off (``signoff run signoff/hsr.toml -D flow=build/flowX``); ``flowD``'s
errors on gatesim, size and equivalence came from the trial folder, into
which the synthesised netlist had not been copied, and not from the layout::

  flowD: SIGNOFF FAIL hsr (not signed off): 24 passed; failed: gatesim, size, equiv; open: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels
    fail setup/func/slow_1p08V_125C: -0.24314 ns (at least 0), u_crossbar.event_admitted$_DFF_PN0_/Q to u_crossbar.g_transport[0].u_skid_gate.u_cell/GATE; 5 of 21407 endpoints miss, by 0.7482 ns in all
    fail hold/func/fast_1p32V_m40C: -0.014368 ns (at least 0), u_lane_3.g_queue[0].word[14]$_DFF_P_/Q to u_lane_3.queue_read_pointer[0]$_DFFE_PN0P_/SCD; 2 of 20876 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.56156 ns (at most 0.5), u_lane_3.count_discard_word$_SDFF_PN0_/CLK at 4.096, mean 3.535; 1 of 1027 port registers over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane_0.token_word[23]$_DFF_P_/Q 300.9 fF (at most 300)
  flowE: SIGNOFF OPEN hsr (not signed off): 27 passed; open: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels
    fail setup/func/slow_1p08V_125C: -0.14408 ns (at least 0), u_lane_3.table_read_done$_DFF_PN0_/Q to u_cdc.ring_table_rdata[63]$_DFF_P_/D; 1 of 21407 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.009673 ns (at least 0), u_lane_3.g_queue[0].word[14]$_DFF_P_/Q to u_lane_3.queue_read_pointer[0]$_DFFE_PN0P_/SCD; 1 of 20876 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.55083 ns (at most 0.5), u_lane_3.count_discard_word$_SDFF_PN0_/CLK at 4.086, mean 3.535; 1 of 1027 port registers over
    fail slew/func/typ_1p20V_25C: 195.13 ps (at most 150), u_lane_1.queue_count[1]$_DFF_PN0_/CLK; 1 of 10222 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane_0.token_word[23]$_DFF_P_/Q 300.9 fF (at most 300)
  flowH (stopped after these lines):
    fail loop: 399 combinational loops not listed under [[allow]] what = "loop": (eco_port_100), (eco_port_101), ...
    fail outputs: 395 of 446 outputs differ from the synthesised netlist: hit0_ready, hit1_ready, hit2_ready, sector0_end, ...
    fail setup/func/slow_1p08V_125C: -0.59354 ns (at least 0), u_crossbar.g_transport[1].word[19]$_DFF_P_/Q to u_crossbar.g_transport[0].u_skid_gate.u_cell/GATE; 11 of 21407 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.057247 ns (at least 0), u_lane_0.input_word[24]$_DFF_P_/Q to u_lane_0.u_bank_1.u_macro/A_ADDR[4]; 32 of 20876 endpoints miss
  flowI: SIGNOFF OPEN hsr (not signed off): 27 passed; open: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels
    fail setup/func/slow_1p08V_125C: -0.058678 ns (at least 0), u_lane_3.table_read_done$_DFF_PN0_/Q to u_cdc.ring_table_rdata[63]$_DFF_P_/D; 1 of 21407 endpoints miss
    fail slew/func/typ_1p20V_25C: 248.55 ps (at most 150), u_lane_3.hit_ready$_DFF_PN0_/CLK; 9 of 10222 pins over
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst wire17085/X 13 (at most 8)

In every trial the record check also failed against the figures of the
release run of commit 748db85, which ``runs/signoff.csv`` then held. ``flowG``
was read on its round's own extraction only and has no sign-off or picture;
``flowF`` was stopped during routing. The routed pictures of the trials that
were signed off:

.. image:: closure_eco_flowD.png
   :alt: Routed layout of flowD

.. image:: closure_eco_flowE.png
   :alt: Routed layout of flowE

.. image:: closure_eco_flowH.png
   :alt: Routed layout of flowH

.. image:: closure_eco_flowI.png
   :alt: Routed layout of flowI

Release run of commit 80890eb (one round)
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone, started at commit
3e42e78 and continued at 80890eb in the same checkout: every stage through
the repair stage was built at 3e42e78 (synthesis to the repaired database
with ``flowC``'s SHA-1 at each stage) and the stage stamps, which hash each
stage's inputs, kept them at 80890eb, whose commits changed none of those
inputs; the closure round, the final stage, the GDS and the sign-off ran at
80890eb. (An earlier start at c9d3de4 was stopped in its closure round when
``flowH`` showed the output buffers' net names joining input and output.)

The round's own extraction after routing read setup -0.056 ns and hold
+0.006 ns, and the SRAM clock advance 0.424, 0.515, 0.399 and 0.401 ns on
the late arrivals; routing ended with no violation after two antenna rounds.
``signoff run``::

  SIGNOFF FAIL hsr (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Item
     - ``flowC`` (before)
     - Release run of 80890eb
   * - Setup, slow, ``func``
     - -0.330 ns, 33 endpoints, -6.48 ns in all
     - -0.056 ns, 2 endpoints (``u_crossbar.event_admitted`` to the
       transport 0 skid clock gate's enable; ``u_cdc.ring_table_rdata[63]``),
       -0.091 ns in all
   * - Hold, fast
     - -0.049 ns, 2 endpoints
     - +0.006 ns (typical +0.009, slow +0.024)
   * - Slew and capacitance
     - 7 slew pins (0.780 ns), 1 capacitance pin (307 fF)
     - 0 slew pins; 1 capacitance pin (``output10900/X``, the sector 12 end
       flag's output buffer, 606.6 fF against 600 fF, driving the wire to the
       new buffer at its pin)
   * - Port skew, slow
     - 0.570 ns (32 port registers early)
     - 0.507 ns (7 port registers late: lanes 2 and 3's input control
       registers, 0.05 ns later than in ``flowC`` behind the SRAM clock taps'
       new branches)
   * - Clock slew, typical
     - 218.2 ps, 10 pins
     - 167.7 ps, 3 pins (``u_lane_1.stage1_bank`` and two others behind
       the copied drivers)
   * - SRAM clock advance (``make clock-report``), slow
     - 0.387, 0.249, 0.169, 0.317 ns
     - 0.390, 0.476, 0.364, 0.378 ns (within 0.35 to 0.65)
   * - Views read-back (``make check-views``)
     - Liberty 20.0 ps off at ``sector12_layer[1]``
     - pass; outputs within 2.2 ps at the fast corner
   * - DRC, LVS, antenna, equivalence, crossings, benches, IR drop, power
     - pass
     - pass; IR drop 0.165%, power 79.9 mW
   * - Cell area
     - 1,237,116 um2
     - 1,246,901 um2 (62,099 placed cells)

The record check failed only on its own pending row (``nothing fails under
the pending row hsr:record``), since ``--record`` writes the figures. This
run's routed picture was not kept: the next run in the same clone wrote its
own over it.

Second round (``flowI``)
------------------------

``flowI`` ran a second closure round (``HSR_ECO_ROUND=2``) on the release
run's layout of commit 80890eb, in the flow of commit 52f9a57, which moved
port registers clocked over 0.45 ns after the mean onto their leaf driver's
input net. Its own extraction read setup -0.056 ns before and +0.055 ns in
its estimate after the edits; the sign-off read:

- setup -0.059 ns on one endpoint (``u_lane_3.table_read_done`` to
  ``u_cdc.ring_table_rdata[63]``): a ``sg13g2_buf_1`` fanout buffer at 164 fF
  and a ``nand2_2`` at 335 fF with edges of 1.0 and 1.7 ns, on a path that the
  round read 0.1 ns better than the extraction after routing, since it is
  launched behind a copied clock driver whose input reads no wire on its
  net's extracted values, and so not among the paths under 0.05 ns that the
  round buffers;
- hold, the capacitance and the port skew met;
- clock slew 248.6 ps at the typical corner on 9 register clock pins, and
  13 loads on ``wire17085`` against the fanout limit of 8: the late port
  registers that the round moved now hang on the long wires of their leaf
  drivers' input nets.

The flow of commit 6a68efa gives each late group its own copy of the buffer
above its leaf driver, at the group's centroid, which a session on the same
layout read as taking the latest port register from 0.564 to 0.367 ns after
the mean; and it buffers slow edges on paths under 0.25 ns of slack.

Release run of commit 6a68efa (two rounds, the final layout)
------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the same clone at commit 6a68efa.
Its first start read the previous round's output as its input: the
closure rounds' output SHA-1 file had been renamed (``5_eco_output.sha1``),
so ``scripts/eco_input.sh`` did not know the earlier round's
``5_route.odb`` as a round's own output. It was stopped, the repair stage's
``5_route.odb`` was put back from ``flowC``, whose SHA-1 (``df4aa0ae...``) is
that of the release run's own repair stage, and the run started again: the
two closure rounds, the final stage, the GDS, the sign-off and the
project's own checks ran at 6a68efa. The run at 52f9a57 before it was
stopped in its first round, when ``flowI`` showed the late port registers
on long wires.

The rounds' own extraction read setup -0.040 ns and hold -0.022 ns after
the first round, and +0.058 ns and +0.044 ns after the second; routing ended
with no violation after two antenna rounds in each. ``signoff run``::

  SIGNOFF FAIL hsr (not signed off): 26 passed; failed: slack, electrical, record; open: clocks; not applicable: lock, frozen, rebuilt, levels

Slack, electrical and record failed only on their pending rows, which no
item needed any more (``nothing fails under the pending row hsr:slack:
remove the row``, the same for ``hsr:electrical`` and ``hsr:record``); the
rows are gone. One item stays open:

- ``port_skew/func/slow_1p08V_125C/clk``: 0.517 ns against 0.5 ns,
  ``u_lane_3.input_valid`` at 4.051 ns against a mean of 3.534 ns, one of
  1,027 port registers over (``signoff/pending`` gives the cause).

.. list-table::
   :header-rows: 1

   * - Item
     - ``flowC`` (before)
     - Release run of 80890eb (one round)
     - Release run of 6a68efa (two rounds)
   * - Setup, slow, ``func``
     - -0.330 ns, 33 endpoints
     - -0.056 ns, 2 endpoints
     - +0.058 ns (``u_crossbar.g_transport[1].word[22]`` to the transport
       0 skid clock gate's enable); typical +1.757, fast +2.455; ``shift``
       +5.903; recovery +1.290
   * - Hold
     - -0.049 ns fast, 2 endpoints
     - +0.006 ns fast
     - +0.039 ns fast (``hit2_valid`` to ``u_lane_2.in_event``), +0.116
       typical, +0.222 slow
   * - Slew and capacitance
     - 7 slew, 1 capacitance pin
     - 1 capacitance pin (606.6 fF)
     - none over (worst slew ``u_lane_3.u_bank_1.u_macro/A_REN`` 0.527 ns
       against 0.595 ns)
   * - Port skew, slow
     - 0.570 ns (32 early)
     - 0.507 ns (7 late)
     - 0.517 ns (1 late: ``u_lane_3.input_valid``), open
   * - Clock slew, typical
     - 218.2 ps, 10 pins
     - 167.7 ps, 3 pins
     - 109.1 ps, none over
   * - SRAM clock advance (``make clock-report``), slow, lanes 0 to 3
     - 0.387, 0.249, 0.169, 0.317 ns
     - 0.390, 0.476, 0.364, 0.378 ns
     - 0.388, 0.460, 0.437, 0.418 ns (within 0.35 to 0.65)
   * - Views read-back (``make check-views``)
     - Liberty 20.0 ps off
     - pass
     - pass
   * - Reset into the table capture gate's enable (``make reset-paths``)
     - 2.374 ns of setup slack
     - not read
     - 2.248 ns of setup slack, no SRAM input behind a clear
   * - Signal nets over the SRAMs, each with a reason
     - 96
     - pass
     - 101 ([list](closure_eco_macro_crossings.tsv)), every one with its reason
   * - Cell area, placed cells
     - 1,237,116 um2, 61,323
     - 1,246,901 um2, 62,099
     - 1,249,897 um2, 62,246; utilization 51.5% over the notched core
   * - Power on the workload, static IR drop
     - 79.2 mW, 0.17%
     - 79.9 mW, 0.165%
     - 80.1 mW, 0.176% (2.11 mV)

DRC (0 violations), LVS, the antenna rule, equivalence, crossings, the
benches, the gate-level bench, coverage (100% of lines, 99.6% of branches),
mutants (90%), faults, the SDC and exceptions checks pass; of the project's
own checks, the floorplan and utilization, the withdrawn macro, the macro
crossings, the SRAM clock advance, the reset paths, the scan shift (9
chains, 10,222 flops) and reset simulations, and the views' read-back pass,
each selftest failing as it must. ``runs/signoff.csv`` holds this run's
figures.

.. image:: closure_eco_final.png
   :alt: Routed layout of the release run of commit 6a68efa

.. image:: closure_eco_congestion.png
   :alt: Global routing congestion of the release run of commit 6a68efa

Late port copies beside the copied buffer (commit a4b652e)
----------------------------------------------------------

Cause of the open port skew, read on the release run of commit 6a68efa
with the project's own reading of each register's clock arrival (the mean
of its early and late arrival at the slow corner, over the 1,011 port
registers that the round finds; the sign-off's mean over its 1,027 port
registers lies 0.032 ns higher):

- the repair stage's layout: ``u_lane_3.input_valid`` 0.489 ns after the
  mean, lane 3's other input control registers 0.496 ns;
- after the first round: 0.421 ns, on its copy ``eco_late_16`` of
  ``wire17085``, which stood at the register, 646 um in a straight line
  from the driver of its input net ``clknet_6_0_0_clk_regs``;
- after the second round: 0.549 ns (the sign-off's 0.517 ns). The second
  round's copies ``eco2_late_1`` and ``eco2_late_4`` stood at their groups,
  about 755 um in a straight line from the driver of their input net
  ``clknet_5_0_0_clk_regs``,
  which then drove 0.282 pF. That net stays on its extracted values in the
  round, which read the new pins with no wire, and the registers under the
  net's other branches came out 0.11 to 0.13 ns later than the round read
  them: lane 3's ``input_valid`` and lane 2's group on ``eco_late_15``
  (0.414 to 0.525 ns).

The flow of commit a4b652e places each copy beside the buffer that it
copies, where its input net's wires already reach, and lets the copy drive
the long wire to the group on its own net, which the round reads on the
estimate. Commit 85f7b3b only took the pending row out.

Trial ``flowJ`` ran both rounds of commit a4b652e at 6 threads on a copy of
``flowC``'s repaired database and was signed off (``signoff run``)::

  SIGNOFF FAIL hsr (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, levels

``clocks`` failed only on its pending row (``nothing fails under the pending
row hsr:clocks: remove the row``): the port skew read 0.426 ns, the
earliest register now setting it. The closure rounds' database of the
release run below, routed at 8 threads, has the same SHA-1 as ``flowJ``'s
(``83846935...``), so the release run's routed picture below is ``flowJ``'s
layout too; ``flowJ``'s own picture was not committed.

Release run of commit 85f7b3b (release 1.0)
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the same clean clone. The repair
stage ran again at commit 0374f9b, since commit d90271b had moved its shared
steps into ``flow/routed_eco.tcl``, and wrote a database with the same SHA-1
as before (``df4aa0ae...``), which runs the factored repair stage end to end
for the first time; the closure rounds, the final stage, the GDS, the
sign-off and the project's own checks then ran at commit a4b652e, with the
sign-off reading the configuration and the empty pending list of commit
85f7b3b (the two commits differ only in ``signoff/pending``). ``signoff
run``::

  SIGNOFF PASS hsr: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``lock`` is not applicable in the clone, which has no locked limits beside
it; in the working checkout it passes. ``record`` wrote the figures to
``runs/signoff.csv``. The release bars were then applied to the same build
(``signoff run signoff/hsr.toml -D flow=build/flow --release``)::

  SIGNOFF PASS hsr: 30 passed; not applicable: lock, frozen, rebuilt, levels

with ``record`` comparing the figures that the first run wrote. The
per-check lines of both runs are in ``release_1_0_signoff.txt``. ``signoff run
signoff/hsr.toml --only lock`` in the working checkout passes (2 of 2
items).

.. list-table::
   :header-rows: 1

   * - Item
     - Release run of 6a68efa
     - Release run of 85f7b3b (release 1.0)
   * - Setup, slow, ``func``
     - +0.058 ns
     - +0.031 ns (``u_crossbar.g_transport[2].word[22]`` to the transport
       0 skid clock gate's enable); typical +1.786, fast +2.472; ``shift``
       +5.903; recovery +1.262
   * - Hold
     - +0.039 ns fast, +0.116 typical, +0.222 slow
     - +0.061 ns fast (``u_fifo_4.g_entry[3].word[18]`` to
       ``u_fifo_4.layer[2]``), +0.114 typical, +0.224 slow
   * - Slew and capacitance
     - none over
     - none over (worst slew ``u_lane_3.u_bank_1.u_macro/A_REN`` 0.527 ns
       against 0.595 ns)
   * - Port skew, slow
     - 0.517 ns (``u_lane_3.input_valid`` late), open
     - 0.426 ns (``u_lane_3.input_word[4]`` early, at 3.106 ns against a
       mean of 3.532 ns); typical 0.261, fast 0.178
   * - Clock slew, typical
     - 109.1 ps
     - 105.6 ps (``u_status.increment[0]``)
   * - SRAM clock advance (``make clock-report``), slow, lanes 0 to 3
     - 0.388, 0.460, 0.437, 0.418 ns
     - 0.388, 0.465, 0.446, 0.412 ns (within 0.35 to 0.65); fast 0.189,
       0.252, 0.243, 0.182 ns
   * - Cell area, placed cells
     - 1,249,897 um2, 62,246
     - 1,249,771 um2, 62,238
   * - Power on the workload, static IR drop
     - 80.1 mW, 0.176%
     - 80.2 mW, 0.206% (2.47 mV, VSS)

DRC (0 violations), LVS, the antenna rule, routing (0 violations),
equivalence, crossings, the benches, the gate-level bench, coverage (100% of
lines, 99.6% of branches), mutants (90%), faults, the SDC and exceptions
checks pass. Of the project's own checks, the floorplan and utilization
(51.5%), the withdrawn macro, the macro crossings (101 nets, each with its
reason, listed in ``release_1_0_macro_crossings.tsv``), the SRAM clock advance,
the reset paths (no SRAM input behind a clear; the lane reset reaches the
table capture gate's enable with 2.249 ns of setup slack), the scan shift
(9 chains, 10,222 flops) and reset simulations, and the views' read-back
(outputs within 2.2 ps, every mode's SDC within 1.4 ps of the block's worst
slack) pass, each selftest failing as it must. ``runs/signoff.csv`` holds
this run's figures.

.. image:: release_1_0.png
   :alt: Routed layout of the release run of commit 85f7b3b, release 1.0

Noticed and left alone
----------------------

- Each round's estimate of a net that its edits touch reads the tree nets
  above it 0.1 to 0.3 ns away from their extraction, so the round keeps
  those nets on their extracted values and reads a new pin on them with no
  wire. The late port copies now stand beside the buffer that they copy,
  but two edits still hang new wire on such nets: the SRAM clock taps moved
  up the tree (the second round moved lane 2's driver onto
  ``clknet_2_0_1_clk_regs``, some 500 um from that net's driver) and the
  clock slew copies, which stand at their pins. Neither broke a limit on
  the final layout; a later edit near a bound would need the net's added
  wire in the round's reading.
- The round's repair_antennas put 16 diodes on one copied clock driver's
  net (``eco_slew_19``); the sign-off counts diodes as capacitance and not
  as fanout, and that net's pins pass the clock slew limit. OpenSTA's own
  fanout report in the round's log lists such nets over the limit of 8.
- The FIFOs still fill the middle of the core rather than the plan's row
  along the south edge; the output buffers at the pins now carry the sector
  buses' long wires inside the block.

The shared steps of the repair stage and the closure rounds (snapshots,
legalization, unrouting, antenna rounds, extraction) were later factored
into ``flow/routed_eco.tcl`` (commit d90271b) with their bodies unchanged.
The release run of commit 85f7b3b ran both stages end to end with them: the
repair stage rebuilt the database of commit 3e42e78 bit for bit.
