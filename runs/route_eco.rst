Repair stage by engineering change, with the sign-off's corners
===============================================================

This run takes the routed database of :doc:`route_repair` (flow of commit
b01c4e0, RTL of commit c2ed024, zero router violations) through a repair
stage that was changed in four ways, and records the trials that led there.
Flow folder ``build/flow3``, a copy of ``build/flow2`` up to its routed
database; 8 threads unless said otherwise.

Why the stage changed
---------------------

The sign-off of the routed layout without repair (:doc:`route_repair`) failed
setup by 1.985 ns, hold by 0.511 ns, 286 slew and 127 capacitance pins, 169
antenna nets and 61 register clock pins over the clock slew limit. The first
version of the repair stage had three faults, read from its log:

- It read the kit's nominal extraction, which read the slow corner's setup
  0.8 ns better than the sign-off (-1.185 ns against -1.985 ns). The
  sign-off's note says why::

     note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

- The nets that it changed had no parasitic estimate (EST-0027, wire load
  models), so it could not buffer (RSZ-0075).
- Its antenna repair's incremental global route marked the diodes' guides
  congested and the detailed router refused them::

     [ERROR DRT-0352] Input route guides are congested.

  The global router sets that mark unless it is allowed to pass congestion on;
  ``repair_antennas`` takes ``-allow_congestion`` for that.

The clock slew misses had a cause of their own: the tree builder left the leaf
buffers of the gated clocks (table read-back, ring snapshots, status counters,
lane queues) at the lane channels' east mouths, x = 780 to 950 um, while their
registers sit in the channels up to about 1,000 um to the west, so that a
``sg13g2_buf_16`` drove four registers through up to 730 um of wire (315 ps of
slew at the typical corner against 150 ps).

What the stage does now
-----------------------

- ``flow/post_route_extract.tcl`` writes one parasitics file a corner, the
  capacitance scaled by 1.12 (slow) and 0.88 (fast). On the routed database it
  reads ``worst slack max -1.985`` and ``worst slack min -0.511``, the
  sign-off's own figures. A first version took each scale relative to the one
  before and wrote the fast corner at 0.79; ``adjust_rc`` scales the extracted
  values themselves.
- ``flow/clock_pull.tcl`` moves each leaf clock buffer whose loads are all
  registers or SRAMs, and which stands over 150 um from their centroid, to
  that centroid; the others are locked while it is legalized (234 buffers,
  median 8 um from their target after legalization, at most 148 um).
- The placement estimate is made for every net and the extracted files are
  read over it, leaving out the moved buffers' nets
  (``scripts/spef_without_nets.py``), so that changed nets keep an estimate and
  the repair can buffer. The global routes' estimate was tried first and
  failed: on a routed database the global router takes each net's route from
  its wires, and the repair could not build a tree from one of them::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout11232/X' and net 'net11192' at grid (1638000, 961200): found route to 1 pins, expected 4

- Repair with 10% slew and capacitance margin, 0.05 ns setup and hold margin,
  untouched cells locked through legalization; the wires of every touched net
  are taken off and those nets routed again, globally and in detail; then
  antenna repair with ``-allow_congestion`` and a 10% ratio margin, at most
  three rounds.

Repair in the estimate
----------------------

.. list-table::
   :header-rows: 1

   * - Step (slow corner, scaled parasitics)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Setup TNS (ns)
   * - Routed database
     - -1.985
     - -0.511
     - -45.2
   * - After the leaf clock moves
     - -2.000
     - -0.437
     - -43.5
   * - After ``repair_design`` (199 slew, 123 capacitance, 8 fanout; 74
       resized, 259 buffers in 305 nets), ``repair_timing`` for setup (363
       endpoints; 19 buffers, 38 resized, 15 pin swaps, 5 buffers removed)
       and for hold (124 endpoints, 120 buffers)
     - +0.051
     - +0.050
     - 0.0

After it, four slew pins (the write enables of lane 2's SRAMs at 0.90 ns
against 0.60 ns, and two data inputs) and three capacitance pins (at most
0.33 pF against 0.30 pF) were left in the estimate. The stage touched 1,437
nets and took the wires off 1,040 of them (the rest are new).

Routing the touched nets: four trials
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Violations after passes 0, 1, 2, 3, ...
   * - A
     - as above, the platform's TopMetal1 tracks (2.28 um), 10 congestion
       iterations
     - 11,507, 2,555, 2,430, 1,628, 1,507, 1,445, 1,377, 1,328, 1,285
       (stopped)
   * - B
     - TopMetal1 halved for the global router, 30 iterations
     - 12,368, 2,797, 2,466 (stopped)
   * - C
     - TopMetal1's tracks laid at the layer's 3.28 um pitch, 15% margin
       for the global router, 30 iterations
     - 13,083, 2,925, 2,214, 1,262, 1,104, 1,072, 1,013, 950, 900, 812,
       700, ...
   * - D (6 threads)
     - as C, but each far leaf clock net split by a new buffer at its
       registers instead of moving the leaf
     - 14,731, 3,220, 2,592, 1,694, 1,575, 1,459 (stopped)

In trial A, 192 of the 1,437 rerouted nets had global routes on TopMetal1 over
the SRAMs, and after pass 5 the violations were nearly all on TopMetal1 over
the SRAM stack (x = 0 to 600 um, y = 300 to 900 um): shorts and spacing
0.64 um wide between two rerouted nets. 0.64 um is the platform's TopMetal1
track pitch, 2.28 um, less the layer's 1.64 um width, while the layer's own
pitch is 3.28 um (1.64 um width and spacing): the detailed router can use only
every other track, and the global router counts all of them. Halving
TopMetal1 for the global router (B) still left 174 such nets and did not help.
Laying the tracks at the layer's pitch (C) did; its remaining violations at
pass 5 were TopMetal1 shorts between rerouted nets and with wires on the old
tracks, and Metal4 shorts with the SRAMs' supply pins and the routing
obstructions over them, around x = 600 to 800 um, y = 400 to 800 um. The
nets with most violations were the moved leaves' parent nets, which now span
several channels (``clknet_3_1_0_u_ring.g_snapshot[0].snapshot_clock``, 86),
and nets of the repair's new buffers that run from east of the stack to the
table read-back logic deep in lane 2's channel. Splitting the leaf nets
instead (D) kept the parent nets in their channels but routed worse.

The routing stage's own global route counts TopMetal1 with the platform's
tracks too; it is left as it is for this layout, whose routing stage is not
rerun here.

The release run
---------------

A release run started this session from a clean clone of commit a3d6d2c
(``make signoff SIGNOFF_ARGS=--record`` with an empty home folder), and was
brought forward to commit a96b8ad ahead of its repair stage. It repeated the
flow through detailed routing exactly: its passes read 30,400, 6,418, 5,737,
452, 281, 91, 74, 74, 12, 12, 11, 11, 1, 1 and 0 violations, as in
:doc:`route_repair`, in 1:47:21 for the stage, and its routed database has
the same SHA-1 as that of ``build/flow2``
(``73d37925987b9027890817a03879a69e968649aa``). Its repair stage then read
the same figures as trial C (-1.985 and -0.511 ns before repair, 234 buffers
moved, +0.051 and +0.050 ns in the estimate, 1,437 nets touched). Since it
was repeating trial C an hour behind it, it was stopped at the start of the
repair stage's detailed route, so that the machine served the trials; it
wrote no layout and no record.
