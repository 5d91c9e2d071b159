Sector row trials
=================

The plan put the sixteen sector FIFOs and road buffers in a row along the
south edge, each sector under its own 51 pins, with the crossbar's write
registers above the row and the road merge above it toward the notch. No
flow had formed that row. On the release 1.0 layout (release run of commit
85f7b3b) the placer had scattered the units by sector: the registers of
``u_fifo_0`` had their centre at (1,620, 1,141) um, 700 um east and
1,100 um north of sector 0's pins at x = 825 to 921 um, and those of
``u_road_1`` spread from x = 892 to 2,088 um. The first placement runs before
the pins are placed, and the second only refines it.

``flow/sector_row.tcl`` places the pins early and holds each sector's FIFO
and road buffer registers in its own slot of the south edge after the first
placement, the same way as the lane and north registers. Two arrangements were
tried, each in its own flow folder at 8 threads from the RTL of commit
c2ed024, through the global route stage (``make grt FLOW_ARGS=HSR_SECTOR_ROW=side``
or ``tiers``):

* ``side`` (``flowK``): the FIFO in the west part of its slot, under its 24
  output pins, and the road buffer in the east part, under its 27 road
  pins, both from the south keep-out up to 760 um, and the merge held above
  the row under the notch's inner corner (x = 1,572 to 1,962 um, y = 791 to
  1,008 um). This run was made before the switch was added, with the same
  boxes; it was not repeated with the committed file.
* ``tiers`` (``flowL``): the road buffers along the south edge up to 300 um
  and the FIFOs above them up to 760 um, each over its whole slot, and the
  merge left to the placer.

Both formed the row. In ``side`` the crossbar sits above the row at
y = 770 to 900 um and the merge where it was held. In ``tiers`` the placer
put the merge between the road tier and the FIFO tier, under sectors 4 to 9.
The release placement, for comparison, is the third picture (the placed
database of commit 4aa497f with the trials left out, which is that of
release 1.0).

.. image:: sector_row_side_units.png
   :alt: Placement by unit of the side trial

.. image:: sector_row_tiers_units.png
   :alt: Placement by unit of the tiers trial

.. image:: sector_row_none_units.png
   :alt: Placement by unit of release 1.0

Results at global route
-----------------------

Timing is the flow's own estimate at the slow corner, setup WNS and TNS in
ns. The first global route is the one that ``flow/grt_repair.tcl`` repairs
on, and the last row is the stage's own route after antenna repair, which
the detailed router follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release placement (release run of 85f7b3b)
     - ``side`` (``flowK``)
     - ``tiers`` (``flowL``)
   * - HPWL after detailed placement
     - 4.31 m
     - 4.75 m
     - 4.12 m
   * - Setup after the tree stage
     - -0.583, TNS -9.9
     - -0.431, TNS -2.7
     - -1.516, TNS -55.8
   * - Setup on the first global route
     - -1.131, TNS -130.3
     - -2.199, TNS -259.3
     - -1.742, TNS -167.8
   * - Setup after repair on it
     - -0.700, TNS -16.1
     - -1.084, TNS -13.9
     - -1.174, TNS -32.5
   * - Setup and hold after antenna repair
     - -0.686, TNS -15.9; hold -0.125
     - -2.779, TNS -562.9; hold -0.218
     - -1.345, TNS -44.0; hold -0.133
   * - Global route wirelength
     - 6.81 m
     - 7.93 m
     - 6.69 m
   * - Overflow
     - 0
     - 0
     - 0
   * - Usage of Metal4 and TopMetal1
     - 22.6% and 4.0%
     - 35.9% and 16.1%
     - 24.2% and 4.7%
   * - Antenna violations found first, diodes inserted
     - 369, 91
     - 668, 367
     - 432, 98
   * - Global route stage time
     - 21 min
     - 28 min
     - 25 min

The ``side`` row has 10% more placed wire than the release placement and
16% more routed wire, four times the TopMetal1 use, and a congested band
along the whole row at y = 250 to 650 um:

.. image:: sector_row_side_congestion.png
   :alt: Global route congestion of the side trial

A probe that routed the stage's final database globally once more and timed
it on those routes gave -4.835 ns, with 858 failing setup endpoints, most of
them in ``u_fifo_*`` (547), ``u_crossbar`` (122), ``u_merge`` (90) and
``u_ring`` (47). The worst path runs from ``u_crossbar.fifo_write[30]``, which
drives 0.564 pF with a 3.5 ns slew, into ``u_fifo_7``'s entry registers, and
ends on an ``o21ai_1`` that drives 0.259 pF. These are nets that the repair
had buffered for the first route and that the stage's own route then led
round the congested band.

The ``tiers`` row has less wire than the release placement, and its
congestion stays in the FIFO tier (y = 400 to 750 um), but timing is worse
from the tree stage on:

.. image:: sector_row_tiers_congestion.png
   :alt: Global route congestion of the tiers trial

After the tree, its worst paths are the crossbar's grant into the write
enables of the far sectors, ``u_crossbar.head_valid[0]`` to
``u_crossbar.fifo_write[60]`` (sector 15) at -1.516 ns::

   4.750   clock network delay (propagated)             launch
   6.546 ^ _37756_/Y (sg13g2_xnor2_1)
   7.872 ^ _37766_/Y (sg13g2_xnor2_1)      0.128 pF, slew 1.650
   9.227 ^ _37772_/Y (sg13g2_a22oi_1)      0.094 pF, slew 1.234
  11.883 ^ _58939_/Y (sg13g2_nor2_2)       0.203 pF, slew 1.317
  12.111 ^ u_crossbar.fifo_write[60]$_DFF_PN0_/D
   3.746   clock network delay (propagated)             capture

The grant logic sits with the crossbar west of the middle, and the write
enable of sector 15 is registered 1.5 mm away at its FIFO. The capture clock
also arrives 1.0 ns before the launch clock on this path; on the release
placement the same class of path has 0.66 ns of it (4.138 against 3.478 ns)
and misses by 0.50 ns at global route. The status counters' and the merge's paths follow.

Diagnosis
---------

A row under the pins stretches the two one-cycle loops that every sector
shares over the row's 1.85 mm: the crossbar's grant from the lane heads and
the room registers into sixteen write enables, and the merge's selection
over sixteen road buffers. The release placement keeps the FIFOs in a block
about 1.2 mm wide and 1.0 mm high around the crossbar (5% to 95% of their
cells at x = 875 to 2,072 um), and the road buffers round the merge,
and pays for it with the sector buses' trip to their pins, which are port
paths with output budgets and buffers at the pins. The rows shorten those
port nets (nets from logic to ports with a half-perimeter over 300 um add up
to 465,000 um on the release placement and to 186,000 um in ``side``), but
neither arrangement gains that back. With the RTL frozen, the loops cannot get a
pipeline stage.

Neither trial was taken on to detailed routing, because neither was close
to the release placement's timing at global route. The flow keeps both
behind ``HSR_SECTOR_ROW``, whose default (``none``) leaves them out; with
it, the placed database of commit 4aa497f is bit for bit that of release 1.0
(SHA-1 ``89801497`` of ``3_place.odb``). The plan now describes the
placement as built.

Third trial: grant registers above the row
------------------------------------------

``grant`` (``flowN``, ``make grt FLOW_ARGS="HSR_SECTOR_ROW=grant NUM_CORES=6"``
from the files of this commit, RTL of commit c2ed024) arranges the tiers as
in ``tiers`` and then, in ``flow/sector_row_grant.tcl``, holds the
crossbar's 144 write enable, end flag and room registers in a box of 240 by
120 um above the row at their first placement's centre in x
(x = 1,255.9 to 1,495.9 um, y = 859.3 to 979.3 um), and each write group's
72 data registers and clock gates over its own four slots just above the
FIFO tier, so that the long wire to a far FIFO lies after the register. The
flow's own lines, slow corner, setup WNS and TNS in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release placement (release run of 85f7b3b)
     - ``grant`` (``flowN``)
   * - Setup and hold after the tree stage
     - -0.583, TNS -9.9
     - -0.047, TNS -0.2; hold +0.030
   * - Setup and hold on the first global route
     - -1.131, TNS -130.3
     - -0.869, TNS -107.7; hold -0.362
   * - Setup after repair on it
     - -0.700, TNS -16.1
     - +0.056, TNS 0.0 (hold +0.074)
   * - Setup and hold after antenna repair
     - -0.686, TNS -15.9; hold -0.125
     - -0.379, TNS -0.9; hold -0.035
   * - Global route wirelength
     - 6.81 m
     - 6.60 m
   * - Overflow
     - 0
     - 0
   * - Global route stage time
     - 21 min
     - 28 min

This is the first row arrangement that beats the release placement at
global route, on every figure in the table. It was not taken to detailed
routing, the repair stages or sign-off, so it is a candidate, not a
layout: its routed timing, router violations, antenna and hold after the
repair stages are unknown. Its placement by unit and its global route
congestion follow (``flowN``'s ``3_place.odb`` and the global route stage's
picture):

.. image:: sector_row_grant_units.png
   :alt: Placement by unit of the grant trial

.. image:: sector_row_grant_congestion.png
   :alt: Global route congestion of the grant trial
 The default stays ``none``, which keeps the release
layout; with ``none``, the placed database of this commit is again bit for
bit that of release 1.0 (SHA-1 ``89801497`` of ``3_place.odb``, flow folder
``flowM2``), although ``flow/lane_release.tcl`` now also releases held
crossbar registers.

Not tried: a clock tree that balances the crossbar's gated head registers
against the write enable registers.
