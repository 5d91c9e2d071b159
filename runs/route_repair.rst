Repair before and after detailed routing
========================================

This run takes the clock-fix placement and tree of commit 244c121 (clock
cells kept out of the stray move) through a global routing stage that now
repairs timing and electrical violations and antennas, detailed routing, a
repair stage that works by engineering change on the routed database, and a
sign-off. Flow of commits 691365e to b01c4e0, RTL of commit c2ed024,
8 threads, flow folder ``build/flow2``.

Why the repair moved
--------------------

The repair stage after detailed routing had stopped twice: first on the
detailed router's error DRT-1010 ("Unsupported non-orthogonal wire") on
59 nets (:doc:`route_outline`), then, routing the whole design again, without
converging (:doc:`signoff_release`). Three trials on the routed database of
:doc:`route_outline` found the cause of DRT-1010, 4 threads each:

1. The routed database read as it was and routed again in the same session:
   no DRT-1010; the router began its first pass on the existing wires.
2. Extraction, hold repair (218 buffers), legalization, the wires of the
   1,725 nets that these touched taken off, incremental global routing, then
   detailed routing: 60 DRT-1010 errors, again on nets that the repair had not
   touched, among them port nets such as ``hit0_ready``. Decoding the wire of
   ``hit0_ready`` in the database before the router read it showed that it had
   been rewritten from separate two-point paths into one ordered path with
   pin markers: extraction orders each net's wires so, and the router reads
   some of the ordered paths back as diagonal segments.
3. The same as trial 2, with the parasitics read from the file that trial 2's
   extraction had written instead of extracting in the session: no DRT-1010.
   The router took the 1,725 nets from 4,695 violations after its first pass
   to 785, 751, 8, 1 and 1 in the five passes that the trial allowed.

So the repair stage (``make repair``) now extracts in a session of its own
(``flow/post_route_extract.tcl``) and repairs in another
(``flow/post_route_repair.tcl``): it reads those parasitics, repairs slew,
capacitance, setup (0.1 ns in hand) and hold (0.05 ns) at both corners,
legalizes, takes the wires off every net of a new, resized or moved cell and
every net whose pins changed, routes those nets again, globally and in detail,
repairs the antennas that remain as the platform flow does after detailed
routing, fills, and writes the database before its last extraction, which
drops the router's patches.

Repair in the global routing stage
----------------------------------

The global routing stage repairs on a first global route before its own
(``flow/grt_repair.tcl``), so that the detailed router routes a netlist that
is mostly repaired, and repairs antennas on its own global routes
(``flow/post_global_route.tcl``). On this run (estimates from the global
routes at the slow corner):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Setup TNS (ns)
   * - First global route (five congestion iterations)
     - -0.696
     - -0.147
     - -58.2
   * - After ``repair_design`` (slew and capacitance with 10% in hand)
     - -0.675
     - -0.216
     - -57.2
   * - After ``repair_timing`` (0.15 ns setup and 0.10 ns hold in hand),
       rebuffer chains taken out, incremental global route
     - +0.014
     - -0.041
     - 0.0
   * - The stage's own global route (twenty congestion iterations)
     - -0.287
     - -0.431
     - -2.6
   * - After antenna repair on the global routes
     - -0.287
     - -0.431
     - -2.5

``repair_design`` found the table write data (one register into all eight
SRAMs) at 3.36 ns of slew against 0.60 ns on the SRAMs' ``A_DIN`` pins.
``repair_timing`` inserted 198 buffers and resized 203 cells for setup; hold
repair stalled on one scan input (``u_lane_3.input_close``, -0.041 ns). The
stage's full route moved the estimate: the worst hold paths are now the table
read-back registers ``u_cdc.ring_table_rdata``, whose clock gate
``u_cdc.u_table_rdata_gate`` sits at (438, 714) um in a lane channel while its
tree's root buffer, the leaf that clocks it and the logic of its enable sit
east of the stack at x = 792 to 809 um: a ``slgcp_1`` drives 142 fF to the
root (0.90 ns of slew, 0.82 ns of delay), and the registers' clock arrives
1.3 ns after that of the lane registers that feed their scan inputs. The worst
setup path runs from ``u_merge.pop[15]`` through size-1 gates that drive 155 to
188 fF. A second timing repair after the stage's own route stopped on EST-0104
(inconsistent parasitics state) in two runs; it is left to the repair stage
after detailed routing.

Antenna repair on the global routes inserted 591 jumpers on 377 nets and 77
diodes and ended with no antenna violation on the global routes. The stage's
global route ended with 45 overflowed edges (29 for the same placement before
repair), and the stage took 29.4 minutes.

The global routing stage's database routed here was made by a copy of these
files that differed only in comments and variable names from commit 691365e;
``make`` from that commit makes the same commands in the same order, and the
release run below, from a clean clone of that commit, repeated this stage's
figures line for line. Since the files changed after that run, the stage's
up-to-date stamp in this flow folder was written by hand, so that ``make
route`` started from that database. The stage's log in this flow folder is
that of a later run that stopped on EST-0104 (with a first global route of
twenty congestion iterations, given up); the figures in the table above were
read from the run itself and agree with the release run's log.

Detailed routing
----------------

``make route`` routed the stage's database to zero violations in fifteen
passes, in 106.6 minutes of routing (112.5 minutes for the stage). The
release run of the same commits shared the machine throughout: its stages up
to global routing during passes 0 to 5, and its own detailed routing (8
threads) from about pass 6 on::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 5984647 um.
   Total number of vias = 439207.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min:s)
   * - 0
     - 30,400
     - 11:51
   * - 1
     - 6,418
     - 10:54
   * - 2
     - 5,737
     - 8:35
   * - 3
     - 452
     - 3:59
   * - 4
     - 281
     - 2:19
   * - 5
     - 91
     - 4:33
   * - 6
     - 74
     - 10:53
   * - 7
     - 74
     - 10:35
   * - 8
     - 12
     - 19:58
   * - 9
     - 12
     - 1:06
   * - 10
     - 11
     - 0:48
   * - 11
     - 11
     - 0:47
   * - 12
     - 1
     - 13:10
   * - 13
     - 1
     - 0:00
   * - 14
     - 0
     - 6:58

From pass 5 on, the violations sat at lane 2's channel mouth, as in
:doc:`route_outline`: Metal2 and Metal3 shorts at x = 767 to 797 um,
y = 550 to 700 um (one of them against ``VSS``), and the long passes 6 to 8,
12 and 14 spent most of their time there on one thread.

The repair stage
----------------

Extraction of the routed database (``flow/post_route_extract.tcl``) read at
the slow corner::

   post_route_extract: routed database before repair
   worst slack max -1.185
   worst slack min -0.392

The worst setup endpoints were ``u_lane_2.credits[1]`` (-1.185 ns, the gate
that the stray move mirrors east of the stack, as in :doc:`route_outline`),
``u_status.g_counter[1].count[28]`` (-0.807 ns, the counter whose registers
sit at the far end of lane 2's channel) and ``u_cdc.ring_table_rdata[26]``
(-0.717 ns); the worst hold endpoints were the table read-back registers
``u_cdc.ring_table_rdata`` (-0.392 ns), as the global route's estimate had
shown.

``flow/post_route_repair.tcl`` then read those parasitics and repaired:

- ``repair_design`` found 113 slew, 43 capacitance and 8 fanout violations,
  resized 46 cells and inserted 137 buffers in 161 nets. That took
  ``u_lane_2.credits[1]`` out of the worst paths; setup then stood at
  -0.807 ns over 30 endpoints.
- ``repair_timing -setup`` (0.1 ns in hand) resized 16 cells and swapped the
  pins of 17, and reached -0.522 ns (TNS -1.0 ns, 4 endpoints) at
  ``u_status.g_counter[1].count[28]`` in its own estimate. It could not insert
  a buffer (``RSZ-0075 makeBufferedNet failed``): the session had read the
  parasitics from a file and had no estimate for changed nets
  (``EST-0027 no estimated parasitics. Using wire load models``). A trial on
  the layout of :doc:`route_outline` showed that estimating from the global
  routes before reading the file keeps the file's parasitics for the nets in
  it (-0.999 and -0.071 ns both ways) and would give changed nets an estimate;
  it was not run in this stage.
- ``repair_timing -hold`` (0.05 ns in hand) took hold from -0.392 ns to
  +0.050 ns with 116 hold buffers.

After legalization, 1,288 nets were touched and the wires of 1,035 of them
were taken off. The incremental detailed route took them from 8,175
violations after its first pass to 2 after its last, in 35.5 minutes; the two
nets that kept violations, ``net14375`` (a slew buffer east of the stack into
lane 2's SRAM ``A_DIN[40]``) and ``net20006`` (a net that the repair made),
ran over lane 2's SRAMs into the Metal4, Metal5 and TopMetal1 obstructions
there, which the stage's incremental global route (five congestion
iterations) had routed them through. The antenna check then found 213 nets
and 233 pins over the ratio on the detailed routes, against none on the
global routes with a fifth in hand.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` was started on a clean clone of
commit 691365e, with an empty build folder and an empty home folder, at
8 threads. Before the stages that they change, the clone was brought forward
to commit a8dbb58 (the SRAM crossing check) and b01c4e0 (the repair stage
writes its database before extraction); the stages before the repair stage
do not read those files. Its tree repeated this run's (-0.191 and +0.027 ns
after repair), its global routing stage repeated the figures above line for
line (+0.014 and -0.041 ns after the first repair, -0.287 and -0.431 ns after
the stage's route, 591 jumpers and 77 diodes), and its detailed routing
repeated the counts of passes 0 to 7 above. It was stopped in pass 8, so that
the repair stage and sign-off of this run had the machine, since it could not
have ended within this working session; it wrote no layout and no record.

The repair stage's antenna pass then inserted 393 diodes and called the
detailed router again, which stopped before its first pass::

   [ERROR DRT-0352] Input route guides are congested.
   Error: post_route_repair.tcl, 98 DRT-0352

after 51.9 minutes of the stage. The stage writes its database only at its
end, so no repaired layout was written. What this leaves for the next run:
the antenna pass after detailed routing does not hold on this layout (the
platform flow's own pass makes the same call), the stage's incremental global
route needs more than five congestion iterations to keep repaired nets out of
the SRAM obstructions, and the repair needs an estimate for changed nets.

Sign-off of the routed database without the repair stage
--------------------------------------------------------

To measure this layout, the routed database was copied to a flow folder of
its own (``build/flow2ro``), ``make gds-route-only`` wrote it with fill and
without repair as the final one, and ``signoff run signoff/hsr.toml -D
flow=build/flow2ro -j 8`` read it, with the pending list of the layout of
:doc:`route_outline`. The routed picture (Metal5 pink, TopMetal1 blue over
the SRAM stack):

.. image:: route_repair.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - -1.985 / +1.254 / +2.433
   * - Setup slack, shift, slow (ns)
     - +5.398
   * - Worst setup path
     - ``u_lane_2.token_word[33]`` to ``u_lane_2.credits[1]``, 132
       endpoints miss, -43.7 ns in all
   * - Recovery, func, slow (ns)
     - -0.172, ``u_lane_reset.stage2`` to ``u_crossbar.fifo_write[10]``,
       16 endpoints
   * - Hold slack, func, slow / typical / fast (ns)
     - -0.511 / -0.301 / -0.175, ``u_lane_2.entry_low[13]`` to
       ``u_cdc.ring_table_rdata[13]`` (slow, typical) and
       ``u_lane_2.g_queue[2].word[3]`` to the scan input of
       ``u_cdc.ring_table_rdata[21]`` (fast), about 31 endpoints
   * - Slew, capacitance (slow corner)
     - 286 pins (worst ``_44739_/B``, 4.884 ns against 2.507 ns), 127 pins
       (worst ``_44736_/Y``, 499.7 fF against 300 fF)
   * - Clock slew, typical corner
     - 314.6 ps against 150 ps on 61 register clock pins (worst
       ``u_status.g_counter[0].count[28]``), whose leaf buffer sits at
       (797, 782) um and drives four registers at x = 48 to 76 um
   * - Antenna
     - 169 nets (worst ``_00350_`` on Metal3 at ``u_lane_0.token_word[4]/D``,
       ratio 382 against 200)
   * - Routing
     - passed (no router violation)

Against the layout of :doc:`route_outline`, the repair on the global routes
cut the failing setup endpoints from 550 to 132 (TNS -191.2 to -43.7 ns), the
slew pins from 567 to 286 and the antenna nets from 435 to 169, while the
worst setup path, the same gate that the stray move mirrors, lost 0.43 ns,
and hold lost 0.41 ns on the table read-back registers. The sign-off's note
says how its slow corner differs from the flow's extraction::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

which is why its setup (-1.985 ns) is worse than the flow's extraction of the
same routed database (-1.185 ns).

The run ended::

   SIGNOFF FAIL hsr (not signed off): 23 passed; failed: gatesim, size, equiv; open: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels

The gate-level bench, the size check and equivalence failed only because the
copied flow folder lacked the synthesized netlist (``1_2_yosys.v``, which they
read); with the flow's own netlist copied in, ``signoff run --only gatesim``
passed (24 of 24 items), and ``--only size,equiv`` passed (the size check
2 of 2 items, 43,077 synthesized cells, and equivalence). DRC (0 violations; the kit's extra rules
and density not run, as the sign-off notes for a design of this size), LVS,
routing, IR drop (0.22%, 2.68 mV), power (81.2 mW on the workload, clock
39.3 mW, SRAMs 8.3 mW), crossings, faults (4 of 4), coverage and mutants (3
survivors, as before) passed. Clock latency is 3.588 ns and skew 1.502 ns
(0.878 ns on the layout of :doc:`route_outline`). The record check failed as
the pending list says, since this run was not recorded.

The project's own checks on this layout, first run by hand with the scripts
of ``make signoff-own``:

- ``scripts/macro_crossings.py``: 138 signal nets cross an SRAM, all on
  TopMetal1 between the straps; 41 join two lanes' channels, 96 have their
  pins beyond two opposite sides of each SRAM that they cross, and one,
  ``clknet_3_3_0_u_status.g_counter[0].count_clock``, has no reason (the
  status counter clock of the clock slew miss above), so the check fails.
- ``scripts/report_clock.tcl`` (``func``, slow corner): the SRAMs of lanes 0,
  2 and 3 are clocked 0.469, 0.499 and 0.377 ns ahead of their lanes'
  registers, lane 1's 0.259 ns, below the 0.35 ns bound.
- ``scripts/check_reset_paths.tcl`` (slow corner): no SRAM input is reached
  through a clear or set pin or from a reset port; the lane reset reaches the
  enable of ``u_cdc.u_table_capture_gate`` through a clear pin 2.532 ns late
  for setup.

``make signoff-own`` then ran on this flow folder to its end, with the same
results for the three checks above, and further: the SRAM clock advance
repeats in ``shift`` at the slow corner (lane 1 at 0.259 ns) and is 0.124 to
0.273 ns at the fast corner, where no bound is set; the reset paths pass at
the fast corner (the lane reset into the table capture gate with 3.215 ns of
setup slack); the floorplan check and the withdrawn-SRAM check pass; the scan
shift simulation on the routed netlist traces and shifts all 9 chains
(10,222 flops) and the four-state reset simulation leaves no control output
unknown; ``make write-views`` wrote the hand-off views from this layout and
``make check-views`` read them back with 0 failed, while its selftest failed
on the moved pin, the scaled arc and the slowed clock as it must. It exited
with an error for the crossing, clock advance and reset path misses above.
The integration notes' figures (``doc/integration_figures.inc``) were then
regenerated from these views and this sign-off's report by
``scripts/integration_figures.py``.
