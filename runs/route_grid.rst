Tracks on the cells' grid, units where the plan puts them
=========================================================

This record covers a full rebuild of the flow (the machine's earlier build
folders were gone), with the causes read from the layout of
:doc:`route_repair` and :doc:`route_eco` fixed in the stages where they arise
rather than after routing. RTL of commit c2ed024, 8 threads a run, flow
folders ``build/flowV`` to ``build/flowA`` (one a trial). Timing is at the
slow corner with each corner's capacitance scaled as the sign-off scales it
(see below), so the figures of the global routing stage are not comparable
with those of earlier records, which read the platform's nominal estimate.

Causes carried in
-----------------

From the routed layout of commit b01c4e0 and the repair trials on it:

- The platform lays Metal1 to Metal5's tracks off the cells' grid (0.42 um
  across the vertical layers, 0.48 um across the horizontal ones, 3.48 um
  across Metal5) and TopMetal1's at 2.28 um, where its width plus spacing is
  3.28 um. The global router counted TopMetal1 room that the detailed router
  could not use, and the repair stage's reroutes failed on it.
- The first placement, which knows neither the pins nor that no wire may
  cross an SRAM, put the table read-back registers and status counters deep
  in lane 2's channel; the stray move then mirrored the read-back gates up to
  1,500 um east of their channel.
- Clock gates sat by their enable logic, up to 360 um from the trees they
  drive (a ``slgcp_1`` with 0.90 ns of slew), and leaf clock buffers at the
  channel mouths drove registers up to 730 um away.
- The flow's estimate read the nominal parasitics at every corner, while the
  sign-off scales the capacitance by 1.12 (slow) and 0.88 (fast); and the
  platform's ``setRC.tcl`` gives TopMetal1 no resistance or capacitance, so
  every wire that the global router put on TopMetal1 was free in the
  estimate.

What changed
------------

- ``flow/make_tracks.tcl`` (the floorplan's ``MAKE_TRACKS``): Metal1 to Metal5
  at 0.48 um in x and 0.42 um in y from the origin, the technology LEF's
  pitches, which put a track on each pin column and pin row; TopMetal1 at
  3.28 um.
- ``flow/unit_registers.tcl``: after the first placement, the ring and status
  registers go to a box at the north, west of the notch under the ring pins,
  and the CDC's table registers between the SRAMs of lanes 1 and 2, east of
  the stack; they are held while the rest is placed.
- ``flow/channel_strays.tcl``: a cell that joins two lanes' channels goes just
  out of its channel's mouth (its order kept in a band a tenth as wide as the
  channel) instead of to the mirror of its place, and stays in the channel if
  its setup slack would not cover the detour.
- ``flow/post_cts.tcl``: clock gates more than 100 um from their loads and
  leaf clock buffers more than 150 um from their registers are moved to them
  (``flow/clock_pull.tcl``), and ``repair_design`` buffers the nets that the
  moves lengthened, ahead of timing repair.
- ``flow/corner_rc.tcl``: the platform's layer and wire values with each
  corner's capacitance scaled as the sign-off scales it, and TopMetal1's
  values from the technology LEF, in the tree and global routing stages and
  the repair stage's estimate.
- ``flow/post_route_repair.tcl``: setup repair without pin swaps, gate clones
  or buffer removal (see below); TopMetal1's tracks are checked, not re-laid.

Trials
------

Each trial ran the flow from the stage that it changed; the figures are the
flow's own reports (``worst slack`` and ``tns`` lines of the stage logs).

.. list-table::
   :header-rows: 1

   * - Folder
     - Change
     - After the tree: setup WNS / TNS (ns)
     - First global route, setup WNS (ns)
     - End of global routing: setup WNS / TNS, hold WNS (ns), overflow
     - Outcome
   * - ``flowV``
     - held registers in a band east of the stack at their own height
     - not reached
     - not reached
     - not reached
     - stopped after placement: the band stood as a wall of 852 registers
       in front of the mouths of lanes 2 and 3 (placement picture)
   * - ``flowW`` (first)
     - north box, cells that join channels still mirrored
     - -4.39 / not read
     - -2.734
     - not reached
     - stopped: a read-back ``nand2_1`` of lane 3 at x = 38 um mirrored to
       x = 1553 um, its path 4.4 ns late
   * - ``flowW``
     - north box, the mouth move, tracks on the cells' grid
     - -0.952 / -20.9
     - -3.162
     - -0.980 / -30.7, +0.002, 0
     - routed and repaired (below)
   * - ``flowX``
     - as ``flowW`` with the platform's tracks on Metal1 to Metal5
     - -0.750 / -11.6
     - -1.630
     - -1.375 / -26.4, +0.011, 192 edges (6 horizontal, 2 vertical at most)
     - not routed
   * - ``flowY``
     - as ``flowW``, with ``repair_design`` after the tree stage's moves
     - -0.550 / -8.3
     - -1.116
     - -0.772 / -16.9, +0.006, 0
     - taken: routed, repaired, signed off (below)
   * - ``flowZ``
     - as ``flowX``, with ``repair_design`` after the moves
     - -0.414 / -3.0
     - -0.803
     - not reached
     - stopped, since the platform's tracks overflowed in ``flowX``
   * - ``flowA``
     - as ``flowY``, with the CDC's table registers held between the SRAMs of
       lanes 1 and 2
     - -0.590 / -10.4
     - -1.369
     - stopped
     - the read-back left the worst paths, but the global routing stage
       stopped in ``repair_timing``'s buffer removal (signal 11 in the
       global router's ``removeNet``); not taken

The first global route reads worse than the tree because it is the first
estimate with routes on TopMetal1 and detours; in ``flowY`` the stage's repair
took it back to -0.808 ns (937 setup endpoints; hold repair inserted buffers
at 1,453 endpoints in ``flowA``, about as many in the others).

After the tree stage of ``flowA`` the worst setup paths were the crossbar's
write enables and transport clock gate enables
(``u_crossbar.fifo_write[57]``, -0.58 ns): from a transport register at
(877, 756) um the decision runs to gates at (1,405, 1,228) um, among the
FIFO logic that the placer spread into the north, and back to (1,104,
877) um, an ``o21ai_1`` driving 138 fF (1.6 ns). The FIFOs fill the middle of
the core rather than a row along the south edge as the plan has it (placement
picture); that is left open.

Detailed routing
----------------

With the tracks on the cells' grid, the routing stage (``make route``, 8
threads) reached zero violations in five passes:

.. list-table::
   :header-rows: 1

   * - Flow folder
     - Violations after passes 0 to 4
     - Time
   * - ``flowW``
     - 24,026, 4,895, 4,041, 61, 0
     - 23:28
   * - ``flowY``
     - 24,092, 4,730, 3,945, 53, 0
     - 21:01

against fifteen passes and 106.6 minutes for the flow of commit b01c4e0
(:doc:`route_repair`), whose first pass left 30,400.

The repair stage
----------------

The flow's extraction of the routed databases, each corner scaled as the
sign-off scales it::

   flowW   worst slack max -1.262   worst slack min -0.068
   flowY   worst slack max -0.970   worst slack min -0.068

In ``flowW`` the stage's first setup repair stopped after 70 iterations::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

on a pin swap: the incremental global router takes a routed net's route from
its wires, and a swap reconnects the net to a pin that no wire reaches. The
setup repair now sizes and buffers only (``-skip_pin_swap -skip_gate_cloning
-skip_buffer_removal``). Then:

.. list-table::
   :header-rows: 1

   * - Flow folder
     - Repair (slew and capacitance; setup; hold)
     - Estimate after repair: setup WNS / TNS, hold (ns)
     - Nets touched (wires taken off)
     - Detailed route of the touched nets, violations by pass
   * - ``flowW``
     - 62 resized, 78 buffers; 48 resized, 52 buffers; 61 hold buffers
     - -0.388 / -3.9, +0.050
     - 545 (354)
     - 3,936, 444, 339, 2, 0
   * - ``flowY``
     - 29 resized, 31 buffers; 48 resized, 34 buffers; 32 hold buffers
     - -0.139 / -0.9, +0.050
     - 331 (225)
     - 2,639, 287, 244, 3, 0

Antenna repair with diodes followed in ``flowY``: 175 nets over the ratio
(300 diodes), then 9 (21 diodes), then 1 (1 diode), each round routed to zero
violations, and one net was left after the three rounds that the stage then
allowed (now five). ``flowW``'s first antenna round (172 nets) left 35
violations at lane 1's channel mouth for three passes before it cleared. The
stage's final extraction of ``flowY`` read::

   post_route_repair: after repair
   worst slack max -0.677
   worst slack min 0.006
   tns max -10.015

so the routed repair lost 0.54 ns against its estimate, on the lane reset
tree (below).

Sign-off of ``flowY``
---------------------

.. image:: route_grid_y.png
   :alt: Routed layout of flowY, the flow of commit 748db85

``make gds``'s final stage and GDS, then ``signoff run signoff/hsr.toml -D
flow=build/flowY`` and ``make signoff-own`` on that folder::

   SIGNOFF OPEN hsr (not signed off): 26 passed; open: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Check
     - ``flowY`` (flow of commit 748db85)
     - Routed layout of commit b01c4e0 without repair (:doc:`route_repair`)
   * - Setup, slow corner, ``func``
     - -0.677 ns, 12 of 21,407 endpoints, -2.1 ns in all
       (``u_lane_reset.stage2`` to ``u_lane_3.credits[2]``)
     - -1.985 ns, 132 endpoints, -43.7 ns
   * - Recovery, slow corner
     - -0.663 ns, 16 endpoints (lane reset to lane 2's ``stage1_table``)
     - -0.172 ns, 16 endpoints
   * - Hold, slow, typical and fast corners
     - +0.023, +0.030 and +0.006 ns (passes)
     - -0.511, -0.301 and -0.175 ns
   * - Setup, typical and fast corners; ``shift``
     - +1.839 and +2.572 ns; +6.005 ns at the slow corner
     - +1.254 and +2.433 ns; +5.398 ns
   * - Slew and capacitance, slow corner
     - 6 slew pins (worst ``_44454_/D`` 2.744 ns against 2.507 ns; the
       write enables of lane 0's SRAMs at 0.669 ns against 0.595 ns), one
       capacitance pin (600.8 fF against 600 fF)
     - 286 slew and 127 capacitance pins
   * - Clocks
     - port skew 0.562 ns against 0.5 ns (32 of 1,027 port registers), clock
       slew at the typical corner 221.6 ps against 150 ps on 10 pins
     - clock slew 314.6 ps on 61 pins
   * - Antenna
     - one net (``net14460`` on Metal2, ratio 303 against 200)
     - 169 nets
   * - Routing, DRC, LVS, IR drop, equivalence, benches, crossings, power
     - pass (0 DRC, LVS clean)
     - pass
   * - Cell area, wire length, power
     - 1,236,466 um2 (51.1% over the notched core), 5.595 m, 79.1 mW
     - 1,228,182 um2 (50.9%), 5.985 m, 81.2 mW

The project's own checks on the same layout (``make signoff-own``): the
floorplan, pin order, keep-outs, utilization, scan chains and the withdrawn
macro pass; every net over an SRAM has its reason (``macro-crossings``); the
reset paths pass (no SRAM input behind a clear, the lane reset reaches the
table capture gate's enable with 0.707 ns of setup slack); the scan shift and
reset simulations ran. Two fail:

- The SRAM clock advance: lanes 0 to 3 at 0.253, 0.060, -0.071 and 0.220 ns
  against 0.35 to 0.65 ns. The tree stage chose taps 0.44 to 0.46 ns ahead,
  and then moved 141 leaf clock buffers to their registers, which took 0.2 to
  0.5 ns off the lane registers' arrivals after the taps were chosen.
- The views read-back (``check-views``): the Liberty model of
  ``sector14_superstrip[9]`` differs from the flat extracted timing by 21 to
  23 ps against a tolerance of 20 ps, in hold at the slow corner and in setup
  and hold at the fast corner (3 failed); the SDCs reproduce the block's worst
  slack in both modes.

The worst setup and recovery paths start at the lane reset's synchronizer:
synthesis built its test-mode bypass as an ``a21oi_1`` with a buffer and an
inverter behind it, ``flow/reset_trees.tcl`` followed only buffers and an
``a21o`` from the synchronizer and so stopped there, and the tree behind it
kept the single-strength buffers and inverters that fanout repair had put in
(about 0.9 ns a stage). The remaining setup endpoints are two table read-back
bits (-0.632 and -0.236 ns), a crossbar write enable (-0.111 ns) and lane 2's
credits (-0.098 ns).

The reset trees and the order of the tree stage's moves (``flowB``)
--------------------------------------------------------------------

Two changes from the sign-off of ``flowY``, from ``flowY``'s placement on:

- ``flow/reset_trees.tcl`` follows inverters, and on the synchronizer's own
  output the ``a21oi`` of the test-mode bypass, and sizes inverters to
  ``inv_4`` as it sizes buffers to ``buf_4``; it runs again after the tree
  stage's ``repair_design``. It now finds 301 cells in the reset trees and
  resized 297.
- The clock gate and leaf moves run ahead of the SRAM clock taps, so that the
  taps are chosen on the moved tree.

.. list-table::
   :header-rows: 1

   * - Step (slow corner unless named)
     - ``flowY``
     - ``flowB``
   * - After the tree and repair: setup WNS / TNS (ns)
     - -0.550 / -8.3
     - -0.583 / -9.9
   * - Worst recovery after the tree (ns)
     - not read
     - +2.71
   * - End of global routing: setup WNS / TNS, hold (ns), overflow
     - -0.772 / -16.9, +0.006, 0
     - -0.686 / -15.9, -0.125, 0
   * - Detailed routing, violations by pass
     - 24,092, 4,730, 3,945, 53, 0
     - 24,432, 5,104, 4,462, 43, 4, 4, 0 (20:07, beside two other runs)
   * - Extracted before repair: setup, hold (ns)
     - -0.970, -0.068
     - -0.901, -0.049
   * - Repair: slew and capacitance; setup; hold
     - 29 resized, 31 buffers; 48 resized, 34 buffers; 32 hold buffers
     - 33 resized, 28 buffers; 35 resized, 21 buffers; 16 hold buffers
   * - Estimate after repair: setup WNS / TNS, hold (ns)
     - -0.139 / -0.9, +0.050
     - -0.347 / -5.1, +0.051
   * - Touched nets' detailed route, violations by pass
     - 2,639, 287, 244, 3, 0
     - 1,830, 223, 179, 2, 0
   * - Antenna rounds (nets before each; diodes)
     - 175, 9, 1, 1 (300, 21, 1); one net left
     - 131, 13, 3, 0 (225, 20, 13)
   * - Extracted after repair: setup WNS / TNS, hold (ns)
     - -0.677 / -10.0, +0.006
     - -0.414 / -5.7, -0.049

The sign-off of ``flowB`` closed recovery (no endpoint misses) and antennas
(none over the ratio), and read setup -0.414 ns at the slow corner on 32
endpoints (-5.7 ns in all), all in the crossbar (from
``u_crossbar.g_transport[0].word[8]`` to ``u_crossbar.fifo_write[56]``, and
the transport clock gate enables), and hold -0.049 ns at the fast corner on 2
endpoints (``u_lane_3.token_word[0]`` to ``u_crossbar.g_transport[3].skid[0]``).
The SRAM clock advance read 0.383, 0.247, 0.168 and 0.315 ns for lanes 0 to 3
(lane 0 within 0.35 to 0.65 ns), against 0.253, 0.060, -0.071 and 0.220 ns
in ``flowY``: the taps chosen on the moved tree stood 0.44 to 0.47 ns ahead
in the tree stage's estimate, and the routed clock wires still took 0.1 to
0.3 ns of that.

A second repair round (``flowC``)
---------------------------------

The repair stage now runs twice (``flow/repair_round.tcl``): the second round
reads the first's finished database, takes its fill out, lays the routing
obstructions over the SRAMs and the strap columns again
(``flow/routing_obstructions.tcl``, shared with the global routing stage),
extracts and repairs as the first does. On ``flowB``'s layout it read -0.414
and -0.049 ns, repaired to -0.321 and +0.051 ns in its estimate, touched 130
nets (82 rerouted), routed them to zero violations (89, 61, 0 in its last
passes), put 12 diodes on the 4 antenna nets that the reroute left, and read
after routing::

   post_route_repair: after repair
   worst slack max -0.330
   worst slack min -0.049
   tns max -6.482

Setup in the crossbar resists sizing and buffering alone, since the repair
may not swap pins, clone gates or remove buffers on the routed database. The
two hold endpoints read +0.051 ns in both rounds' estimates and -0.049 ns in
both rounds' extraction. In the second round, ``repair_timing -hold``'s own
table read::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.049 |  -0.064 | u_crossbar.g_transport[3].skid[0]$_DFF_P_/D
       final |       0 |       0 |            0 |    +0.0% |   0.051 |   0.000 | u_road_2.second_word[5]$_DFF_P_/D

so the session's timing moved by 0.100 ns at that endpoint with nothing
resized or inserted, and the layout kept its -0.049 ns. The cause was not
found; a delay cell put in by ``insert_buffer -load_pins`` at that endpoint
is the next attempt.

Sign-off of the final layout (``flowC``)
----------------------------------------

.. image:: route_grid_final.png
   :alt: Routed layout of the final layout

.. image:: route_grid_final_congestion.png
   :alt: Congestion of the global route of the final flow

.. image:: route_grid_units.png
   :alt: Placement coloured by unit

The first picture is the routed layout, the second the global route's
congestion map of ``flowB`` (the second repair round does not rerun the
global routing stage), the third the placement coloured by unit (ring,
status and CDC in blue at the north; the FIFOs in dark green fill the middle,
not a row along the south edge). The band trial's placement, with the held
registers in front of the mouths of lanes 2 and 3, is in
``route_grid_band.png``.

``signoff run signoff/hsr.toml -D flow=build/flowC``::

   SIGNOFF FAIL hsr (not signed off): 26 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels

The antenna check failed only on its pending row (``nothing fails under the
pending row hsr:antenna: remove the row``): no net breaks the rule, and the
row is gone. The record check compares with ``runs/signoff.csv``, which holds
the release run of commit 748db85 (below)::

   fail setup_slack_ns: -0.32989, recorded as -0.67712 (within 0.15)

.. list-table::
   :header-rows: 1

   * - Check
     - Final layout (``flowC``)
   * - Setup, slow corner
     - -0.330 ns in ``func``, 33 of 21,407 endpoints, -6.48 ns in all
       (``u_crossbar.g_transport[0].word[33]`` to
       ``u_crossbar.fifo_write[57]``); typical +1.764 ns, fast +2.489 ns;
       ``shift`` +5.905 ns; recovery met
   * - Hold
     - +0.110 ns slow, +0.012 ns typical, -0.049 ns fast (2 endpoints,
       ``u_lane_3.token_word[0]`` to ``u_crossbar.g_transport[3].skid[0]``)
   * - Slew and capacitance, slow corner
     - 7 slew pins (worst the write enables of lane 0's SRAMs, 0.780 ns
       against 0.595 ns), 1 capacitance pin (307 fF against 300 fF)
   * - Clocks
     - port skew 0.570 ns against 0.5 ns (32 of 1,027 port registers), clock
       slew at the typical corner 218.2 ps on 10 pins
   * - Antenna
     - no net over the ratio
   * - Routing, DRC, LVS, IR drop, power, equivalence, benches, coverage,
       mutants, crossings, SDC, exceptions, gate-level bench
     - pass (0 DRC, LVS clean, 0.17% static drop, 79.2 mW on the workload)
   * - Cells, area, wire length
     - 61,323 placed cells, 1,237,116 um2 (51.1% over the notched core),
       5.632 m, 424,513 vias

``make signoff-own`` on the same folder: the floorplan, pin order, keep-outs,
utilization and scan chains pass; 96 signal nets cross an SRAM, each with its
reason (``route_grid_macro_crossings.tsv``, written by
``scripts/macro_crossings.py``); the reset paths pass (the lane reset reaches
the table capture gate's enable with 2.374 ns of setup slack at the slow
corner); the scan shift and reset simulations pass on the routed netlist; the
SRAM clock advance fails for lanes 1 to 3 (0.387, 0.249, 0.169 and 0.317 ns
for lanes 0 to 3); and the views read-back fails once, the fast corner's
Liberty model of ``sector12_layer[1]`` 20.0 ps off the flat timing in hold
against a tolerance of 20 ps. The integration notes' figures were written
again from these views (``make integration-figures``).

The release run
---------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 748db85,
with an empty home folder and a build folder of its own, ran every stage
again: synthesis 0.7, floorplan 0.4, global placement 3.2, placement 0.9,
tree 9.4, global routing 17.7, detailed routing 18.1, repair 35.7 and GDS
3.3 minutes. Its placed, tree, global routing and repaired databases have the
same SHA-1 as those of ``flowY`` (``5_route.odb``
``4a07acfda92eb11a1ab94b6c7903ac6e6548a193``). Its sign-off::

   SIGNOFF FAIL hsr (not signed off): 25 passed; failed: record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels

with the figures of ``flowY`` above. The record check failed only on the
pending row ``hsr:record`` (``nothing fails under the pending row hsr:record:
remove the row``), which the run itself made stale by recording;
``runs/signoff.csv`` now holds its figures. The flow of the final layout
changes the tree stage, the reset trees and the repair stage after commit
748db85 and has had no release run of its own.

What is left open
-----------------

- Setup in the crossbar (-0.330 ns). The decision from the transport
  registers to the FIFO write enables runs through logic that the placer
  spread among the FIFOs into the north. The plan's row of FIFOs along the
  south edge, under their sectors' pins, is not what the placer makes; that
  and the repair's restriction to sizing and buffering on the routed
  database are the causes read.
- Hold at the fast corner on two crossbar skid registers (-0.049 ns), which
  both repair rounds believed fixed in their estimates.
- The SRAM clock advance of lanes 1 to 3, which loses 0.1 to 0.3 ns between
  the tree stage's estimate and the routed clock wires.
- Seven slew pins, one capacitance pin, the port skew and ten clock pins over
  the typical corner's clock slew limit.
- The views read-back's Liberty tolerance at one port.
- The repair stage's own leaf clock move (``hsr_clock_pull`` before its
  repair, and the filter that keeps the moved nets out of the extracted
  files) moved no buffer in any round of ``flowY``, ``flowB`` or ``flowC``,
  since the tree stage now makes that move; it is left in place, idle.

After the sign-off, the shared code of the two clock moves
(``flow/clock_pull.tcl``) and the column deal-out of the lane and unit
registers (``flow/deal_columns.tcl``) were each factored into one procedure.
The old and new scripts, run on the same databases (``4_cts.odb`` with both
moves at 20 um, 908 moves; ``3_1_place_gp_skip_io.odb`` with both deal-outs,
3,023 registers), put every cell in the same place.
