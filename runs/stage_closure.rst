Closure at the stage that causes it
===================================

Release 1.0 signed off only after two closure rounds on the routed database
(see the record of release 1.0), which did the clock tree's and the placer's
work late. The runs below move each class to its own stage: the grant sector
row at placement, port buffers at their pins, and the port skew, SRAM clock
advance and clock slew at the tree stage, with nothing but the repair stage
after routing. All runs are from the RTL of commit c2ed024.

The grant placement without closure rounds
------------------------------------------

``flowA`` ran the flow of commit 184d9f0 with ``HSR_SECTOR_ROW=grant`` at 7
threads through the repair stage, without the closure rounds. Placement and
global route repeated the grant trial of the sector row record bit for bit
(setup -0.379 ns, TNS -0.9 ns at global route). After routing and both repair
rounds the flow's extraction read:

::

   post_route_extract: routed database before repair
   worst slack max -1.394
   u_cdc.ring_table_rdata[52]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.230   11.624   -1.394 (VIOLATED)
   u_cdc.ring_table_rdata[61]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.224   10.797   -0.573 (VIOLATED)

Every failing path was the table read-back into the CDC; the crossbar, whose
setup had bound release 1.0's placement (-0.330 ns after repair), met. The
clock figures of the routed layout, read with ``make clock-report``'s script
on the extraction before repair, were the causes that the tree stage now
takes on:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - ``flowA``, routed
     - Bound
   * - SRAM clock advance, lanes 0 to 3
     - 0.153, 0.287, 0.417, 0.338 ns
     - 0.40 to 0.60 ns
   * - Hit lane port registers, furthest from the mean
     - 0.544 ns (input words early)
     - 0.40 ns
   * - Register clock pins over 150 ps at the typical corner (capacitance
       scaled as at the slow corner)
     - 15, worst 241.5 ps (``u_lane_3.count_drop_table``)
     - none

.. image:: stage_closure_flowA.png
   :alt: Routed and repaired layout of flowA

.. image:: stage_closure_flowA_congestion.png
   :alt: Global route congestion of flowA

The clock wire estimate
-----------------------

The tree stage chose each lane's SRAM clock tap on an estimate that put the
clock wires on Metal3. Read on ``flowA``'s tree database with each layer's
values as the clock wire estimate, against the same tree routed and
extracted (late arrivals, slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean, all registers
     - Lane 0 registers / advance
     - Lane 1
     - Lane 2
     - Lane 3
   * - Metal2
     - 4.333
     - 4.220 / 0.549
     - 4.072 / 0.452
     - 3.995 / 0.476
     - 4.261 / 0.615
   * - Metal3 (release 1.0)
     - 4.211
     - 3.902 / 0.391
     - 3.858 / 0.385
     - 3.825 / 0.422
     - 4.064 / 0.485
   * - Metal4
     - 3.982
     - 3.428 / 0.214
     - 3.531 / 0.334
     - 3.546 / 0.378
     - 3.738 / 0.331
   * - Metal5
     - 3.627
     - 2.975 / 0.117
     - 3.108 / 0.261
     - 3.145 / 0.318
     - 3.319 / 0.231
   * - Routed, extracted
     - 3.898
     - 3.401 / 0.161
     - 3.505 / 0.301
     - 3.522 / 0.438
     - 3.653 / 0.355

Metal4 is within 0.09 ns of extraction on every lane's register mean and
within 0.06 ns on every advance, so the tree stage now estimates clock wires
on Metal4. Metal3 read the lane registers 0.30 to 0.50 ns late, which is why
the advance chosen at 0.45 ns came out short after routing.

Port cells at their pins
------------------------

``flowP`` reran the second global placement of ``flowA`` with
``flow/port_cells.tcl``. It placed 1,025 port buffers and 969 port registers
at their pins; after legalization every port buffer stood within 60 um of its
pin (``clk`` and ``ring_clk``, which have no buffer before the tree, aside).
At the tree stage it read -0.008 ns against ``flowA``'s -0.047 ns. Its global
routing stage, and that of ``flowQ`` (the same with
``flow/port_clock.tcl``), stopped in ``remove_buffers`` of the rebuffer chains:

::

   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

The global routing stage no longer takes the chains out; the tree stage
still does.

On ``flowQ``'s tree, ``flow/port_clock.tcl`` found each lane's 32 input word
registers behind its input clock gate 0.21 to 0.47 ns ahead of the clock's
mean and put 1 to 4 buffers ahead of each gate, which brought them within
0.04 to 0.10 ns.

Tree-stage trials
-----------------

From ``flowQ``'s placed database, at 3 threads, the tree stage alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock wire estimate
     - Clock strays
     - Setup after the first repair
     - Setup at the end of the stage
   * - ``flowQ``
     - Metal3
     - no
     - -0.114 ns
     - -0.028 ns
   * - ``flowV_strays_m3``
     - Metal3
     - yes
     - -0.123 ns
     - +0.002 ns
   * - ``flowV_m4``
     - Metal4
     - no
     - -0.321 ns
     - -0.321 ns

The Metal4 estimate reads the same layout worse, since it is nearer the
routed clock arrivals; the repair then has more to do at this stage.

First release candidate
-----------------------

``rc1`` was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
7817cca at 8 threads, with the port buffers and the registers on both sides
of each port held at their pins, the Metal4 clock estimate, the clock strays
and the port register clock delays. The tree stage ended at -1.255 ns (the
status counters, whose first repair had stopped at -1.366 ns), the global
routing stage at -2.769 ns and TNS -8.7 ns, and the extraction of the routed
layout read:

::

   u_fifo_0.valid$_DFF_PN0_/D (sg13g2_sdfrbpq_1)          10.281   14.178   -3.898 (VIOLATED)
   u_cdc.ring_table_rdata[48]$_DFF_P_/D (sg13g2_sdfrbpq_1) 10.277   12.124   -1.847 (VIOLATED)
   u_fifo_0.superstrip[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)  10.730   12.417   -1.688 (VIOLATED)
   wire18986/A                             2.51    4.47   -1.96 (VIOLATED)

The FIFO output registers, held at the south edge, had left their entry
selection 300 to 700 um away behind single-size gates with slews up to
4.5 ns. The table read-back ran from ``u_lane_3.table_read_done``, clocked at
4.046 ns, through a fanout tree of ``buf_1`` and ``nand2_1`` cells into CDC
registers clocked at 3.324 ns. The run was stopped in its repair stage, so
there is no routed picture of it; its global route congestion:

.. image:: stage_closure_rc1_congestion.png
   :alt: Global route congestion of rc1

The next candidate leaves output registers with their unit and brings the
read-back gate's branch to the clock mean with the port groups.

Review of the changed sections
------------------------------

The changed placement and clock sections of the plan were reviewed before the
next full run, by working concrete cases through them on the trial databases.
The findings are rows R12 to R18 of the design review: scan chain ends and
output registers moved to the pins (fixed by leaving output registers in
place), chains stitched before the move, a tap window that does not fit the
target, taps and gate delays that later steps of the tree stage move, no
bound on late port groups, and a full south band. The tap drift (R15) was
measured on the second candidate's tree database:

.. list-table::
   :header-rows: 1

   * - Lane
     - Advance when tapped (late, clock gates in the mean, as
       ``flow/sram_clock.tcl`` reads it, ns)
     - At the end of the stage (late less 5%, edge-triggered registers, as
       the clock report reads it)
     - After the check of commit 1067b79
   * - 0
     - 0.481
     - 0.340
     - 0.454
   * - 1
     - 0.507
     - 0.347
     - 0.487
   * - 2
     - 0.482
     - 0.407
     - 0.458
   * - 3
     - 0.462
     - 0.382
     - 0.487

The first two columns read the advance in different ways, so part of the
difference is the reading; the last two read it the same way. Commit 1067b79
added that check to the tree stage (``flow/sram_clock_check.tcl``: a short
lane's driver hung one tree level up and trimmed back with buffers, over all
four lanes until none changed), and the third candidate ran it. The second
candidate's routed layout then showed that the reading itself was off: with
no check, the clock report on its extraction read the advance within the
target on every lane.

.. list-table::
   :header-rows: 1

   * - Lane
     - End of the tree stage, the check's reading (ns)
     - Routed and extracted, ``make clock-report``'s reading (ns)
   * - 0
     - 0.340
     - 0.412
   * - 1
     - 0.347
     - 0.481
   * - 2
     - 0.407
     - 0.566
   * - 3
     - 0.382
     - 0.559

The check reads 0.07 to 0.18 ns low, more on the lanes tapped higher, whose
tap wires are longer. It had moved every lane two levels up, so it was taken
out again; the flow's files are those of commit 82dd0d5.

Second candidate
----------------

``rc2`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
82dd0d5 at 8 threads: port buffers at their pins with the input registers
only, the Metal4 clock estimate, clock strays, clock input buffers, the early
port groups and the CDC read-back branch delayed to the mean, and the SRAM
taps trimmed when they fall short.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns, flow's reading)
     - Hold (ns)
   * - Tree, end of stage (estimate)
     - -0.313, TNS -0.9
     - +0.027
   * - Global route, end of stage (estimate)
     - -0.372, TNS -1.4
     - -0.082
   * - Routed, extracted before repair
     - -0.724
     - -0.027
   * - Routed, extracted after the first repair round
     - -0.234
     - +0.045
   * - Routed, extracted after the second repair round
     - -1.997, TNS -17.7
     - +0.040

Against the first candidate the FIFO paths are gone from the worst list. The
routed clock report (``make clock-report``'s script on the extraction before
repair) read the SRAM clock advance at 0.412, 0.481, 0.566 and 0.559 ns,
within the target on every lane, and the hit group's furthest port register
0.547 ns after the mean (``u_lane_N.accept``, ``input_valid`` and the input
counters), over the sign-off's 0.5 ns. The second repair round rerouted the
table read-back and made it worse:

::

   post_route_repair: after repair
   worst slack max -1.997
   u_cdc.ring_table_rdata[45]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.545   12.542   -1.997 (VIOLATED)
   u_cdc.ring_table_rdata[48]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.538   12.454   -1.916 (VIOLATED)
   u_cdc.ring_table_rdata[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.544   11.175   -0.631 (VIOLATED)

The table read-back is the class that the grant placement has left open in
every routed run (``flowA``, ``rc1``, ``rc2``): the CDC's read-back registers
sit in the north box, and the read word of lane 3 crosses about 1.4 mm from
the south lane through a selection that one lane register fans out to 64
gates. The repair stage sizes and buffers it on each round but does not hold
it. Release 1.0's closure rounds had buffered the same class after routing.
The lane 2 table write data also leaves seven SRAM data pins over their
0.595 ns slew limit (worst 0.97 ns after the first round).

Late port registers
-------------------

``flow/port_clock_late.tcl`` (commit a768a4b) moves each port register more
than 0.25 ns after the mean one tree level up, at the end of the tree stage.
``rc4`` ran the tree and global routing stages of that flow in a clean clone
of commit 58178bf with the files of a768a4b, at 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rc2``
     - ``rc4``
   * - Hit group's furthest port register from the mean, end of the tree
       stage (clock report, estimate)
     - 0.515 ns
     - 0.301 ns
   * - Furthest of any other group
     - 0.269 ns (sector)
     - 0.273 ns (sector)
   * - Setup and hold at the end of the tree stage
     - -0.313 / +0.027 ns
     - -0.313 / -0.157 ns
   * - Setup, TNS and hold at the end of global routing
     - -0.372 / -1.4 / -0.082 ns
     - -0.664 / -4.4 / -0.063 ns

Run ahead of the SRAM taps and the repair (commit 58178bf), the same move
touched 3 registers and left the hit group at 0.394 ns. ``rc4`` was not
routed.

.. image:: stage_closure_rc4_congestion.png
   :alt: Global route congestion of rc4

The version of a768a4b walked the ports and moved a register each time a
port reached it, so that a register on several port paths could climb more
than one level in one pass, and the order of the ports decided which
registers got the room on the nets above. It was then written to take each
port register once, the latest first, and to move it up a level at a time,
up to three, until it is within the tolerance. On ``rc2``'s tree database,
outside the flow, that version made 42 moves and read the hit group's
furthest register 0.298 ns from the mean and the sector group's 0.311 ns
(0.301 and 0.273 ns with the version of a768a4b). Taking each register once
but one level a pass, in port order or latest first, had left the hit group
at 0.431 and 0.423 ns, because the earlier moves filled the nets above the
latest registers. No flow run has used the new version.

Sign-off of the second candidate
--------------------------------

The run ended ``SIGNOFF FAIL hsr (not signed off): 25 passed; failed:
antenna, slack, clocks, electrical, goals``. The tool's lines are in
``stage_closure_rc2_signoff.txt``; the main ones:

::

   fail setup/func/slow_1p08V_125C: -1.9971 ns (at least 0), u_lane_3.table_read_done$_DFF_PN0_/Q to u_cdc.ring_table_rdata[45]$_DFF_P_/D; 45 of 21407 endpoints miss, by 17.72 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.51067 ns (at most 0.5), u_lane_2.input_valid$_SDFF_PN0_/CLK at 4.392, mean 3.882; 2 of 1027 port registers over
   fail slew/func/slow_1p08V_125C: 73 pins over; worst u_lane_2.u_bank_0.u_macro/A_DIN[34] 0.9646 ns (at most 0.5952)
   fail nets: 1 nets break an antenna rule: net19594 on Metal3 at u_crossbar.g_write_group[3].g_write_data[3].word[9]$_DFF_P_/D (ratio 399.89, at most 200.00)
   fail hold_slack_ns: 0.039573 (at least 0.05)
   fail power_mw: 80.975 (at most 80.2)

Passing, among the rest: clock slew 112.5 ps at the typical corner with no
clock edit after routing, DRC, LVS, IR drop 0.362%, equivalence, the benches,
the gate-level bench, faults and mutants. Of the project's own checks on the
final layout, the floorplan check (every port's driver or first cell within
200 um of its pin, worst ``hit1_data[20]`` at 116 um to a hold delay cell;
62,846 placed cells), the withdrawn-macro check, the macro crossings, the
reset paths, the scan shift and reset simulations and the views' read-back
passed; the clock report failed on lane 0's SRAM clock advance (0.382 ns; the
others 0.458, 0.573 and 0.530 ns).

.. image:: stage_closure_rc2.png
   :alt: Routed layout of run rc2

.. image:: stage_closure_rc2_congestion.png
   :alt: Global route congestion of run rc2

Placement by unit (``make unit-picture`` on ``rc2``'s placed database):

.. image:: stage_closure_rc2_units.png
   :alt: Placement of run rc2 by unit

::

   fifos    18757 cells  5-95% x 881.5 to 2557.0, y 395.0 to 735.2  centre (1723.4 572.3)
   road     10441 cells  5-95% x 890.2 to 2583.8, y 28.4 to 292.9   centre (1740.4 163.3)
   crossbar  3372 cells  5-95% x 770.6 to 2227.7, y 621.8 to 1049.0 centre (1286.2 866.5)
   merge     1631 cells  5-95% x 1276.1 to 1868.2, y 172.0 to 444.1 centre (1580.2 343.4)
   cdc        790 cells  5-95% x 59.0 to 1651.7, y 1007.4 to 1668.9 centre (1205.6 1494.2)

Worst slack of ``rc2`` by mode and corner, from the sign-off (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - -1.997
     - +0.197
   * - ``func``
     - typical
     - +1.597
     - +0.112
   * - ``func``
     - fast
     - +2.392
     - +0.040
   * - ``shift``
     - slow
     - +5.981
     - +0.197
   * - ``shift``
     - typical
     - +6.601
     - +0.112
   * - ``shift``
     - fast
     - +6.959
     - +0.040

The worst setup path in ``func`` at the slow corner is the table read-back
above; the paths themselves are in the sign-off's ``timing`` reports of the
run, which are not committed.

Stage times of ``rc2`` (minutes, 8 flow threads) beside release 1.0's: the
repair stage ran while ``rc3``, ``rc4`` and a CI run shared the machine, so
its time is not comparable.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - ``rc2``
   * - Synthesis to placement
     - 2.6
     - 3.6
   * - Tree
     - 6.7
     - 8.5
   * - Global route
     - 13.6
     - 12.5
   * - Detailed route
     - 15.5
     - 17.6
   * - Repair
     - 43.9
     - 78.6 (shared machine)
   * - Closure rounds
     - 61.1
     - none
   * - GDS
     - 2.8
     - 2.4

Why the second candidate missed
-------------------------------

Read from ``rc2``'s own databases and extracted files with OpenROAD (cell
places by stage, ``report_checks`` on the final database with the flow's
slow corner file, the final DEF's wires):

- Table read-back. The worst path ran from ``u_lane_3.table_read_done`` at
  (32, 276) um through a fanout tree in lane 1's channel (around (300,
  1028) um), a ``sg13g2_nand2_2`` at (846, 1081) um and a ``sg13g2_nand4_1``
  back at (307, 1036) um, then three ``sg13g2_buf_8`` to the capture
  register at (1273, 1671) um. The global placer had put lane 3's read-back
  selection in lane 1's channel; the tree stage's channel stray move took
  the ``nand2`` 535 um east to the channel's mouth (it sat at (307, 1024) um
  in ``3_place.odb`` and at (842, 1062) um in ``4_cts.odb``), so its input
  and output nets each ran the length of the channel. A ``sg13g2_buf_1``
  drove 0.314 pF (1.47 ns) and the ``nand2`` 0.276 pF (2.10 ns). Their nets
  had extracted at 0.146 and 0.157 pF after the first repair round; the
  second round's incremental route laid them at 0.336 and 0.306 pF. The
  capture clock came 0.714 ns ahead of the launch (3.528 against 4.242 ns).
- SRAM write data. Lane 2's ``A_DIN[34]`` was driven by a ``sg13g2_buf_4``
  at (466, 992) um in lane 1's channel, which the tree stage's repair had
  placed on the straight line down from the CDC. The estimate drew about
  320 um over two SRAMs; the detailed router took the net east along lane 1's
  channel, down the stack's east side and back west in lane 2's channel,
  0.309 pF, since Metal4 and Metal5 are closed over the SRAMs. The pin's
  slew was 0.97 ns after the first round and 0.96 ns after the second:
  neither round's ``repair_design`` sees it, as it builds each net on the
  estimate.
- Antenna. ``net19594`` kept a Metal3 ratio of 399.9 at a crossbar
  register's D pin through five diode rounds.

Edits after the repair, first trials
------------------------------------

``flow/post_repair_eco.tcl`` (commit b8ddbc3 and later) runs after the
repair's single round on its extracted wires. Its trials ran on copies of
``rc2``'s repaired database, with that database's own extraction standing
for the repair's, at 6 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Version
     - Edits
     - Setup, extracted before / after (ns)
     - Hold after (ns)
     - Left over
   * - ``ecoT``
     - b8ddbc3 (with ``repair_design``)
     - 82 SRAM pin buffers, 1 antenna buffer, ``repair_design`` 14 buffers
     - -1.997 / -1.958
     - -0.001
     - 5 drivers over their capacitance limit (up to 0.35 pF), read-back
       unchanged; no SRAM pin over its slew limit, no antenna net
   * - ``ecoT2``
     - sizing for capacitance, ``repair_design`` still in
     - 5 drivers sized up, ``repair_design`` 1 buffer
     - -1.958 / -1.658
     - +0.046
     - ``repair_design`` split a fanout of nine on a crossbar transport
       path with a ``sg13g2_buf_1`` (0.215 pF, 1.23 ns)
   * - ``ecoT3``
     - b2ae2a8 (sizing for capacitance and setup, hold, no
       ``repair_design``)
     - 5 drivers and 27 cells sized up, 2 hold buffers
     - -1.958 / -0.004 (+0.082 in the estimate)
     - +0.042
     - 1 driver over its capacitance limit (0.32 pF)
   * - ``ecoT3`` pass 2
     - 07446ca's second pass
     - 1 driver sized up, setup sizing at a 0.10 ns margin
     - -0.004 / -0.158 (+0.055 in the estimate)
     - +0.041
     - the read-back, rerouted; no electrical pin over

The sizing on extracted wires reaches what the repair's estimate cannot:
the five drivers over their capacitance limit took the extracted worst slack
from -1.958 to -0.674 ns before any route changed. Every pass then loses
some of its estimate when it routes the nets it touched, so the stage keeps
the better of its two passes (commit 07446ca).

Third candidate
---------------

``rc5``: a clean clone of commit b8ddbc3 (read-back target at the latest lane
launch, one repair round, the first version of the edits), ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads. The tree stage put the read-back
capture branch at +0.272 ns from the mean (target +0.312 ns) and moved 42
late port registers up the tree; it ended at -0.313 ns, and global routing
at -0.838 ns (TNS -6.0 ns) after its repair. Routed and extracted before the
repair, the worst paths were lane 3's ``hit_ready`` and ``accept``
(-1.959 ns); after the repair round, -2.890 ns into lane 1's ``hit_ready``,
with 77 SRAM write-data pins over their slew limit. The ``hit_ready`` path
ran through a ``sg13g2_a21oi_2`` at (429, 1006) um driving 0.402 pF and a
``sg13g2_nor2_2`` at (805, 975) um driving 0.386 pF back to the register at
(480, 998) um. The ``nor2`` had stood at (451, 1006) um in ``3_place.odb``:
the tree stage's channel stray move took it to the mouth at x = 834 um,
though two of its three pins were in lane 1's channel. The run was stopped
when its repair round ended; the edits' first version, with
``repair_design``, was known to hurt by then.

On a copy of ``rc5``'s repaired database, the edits of commit 07446ca
(``ecoR5``) buffered 77 SRAM pins and sized 9 drivers up, but found no
larger ``nor2`` for the ``hit_ready`` path, and read -1.927 ns in the
estimate: sizing cannot mend a wire that the placement doubled back.

``rc6`` (a clean clone of commit 07446ca) was stopped in its global routing
stage: its files up to the repair are ``rc5``'s, so its routed layout would
have been ``rc5``'s.

The channel stray move now leaves a cell in its channel when it has as many
pins there as elsewhere (commit e427a99). On ``rc5``'s placed database it
moves 119 cells where the old rule moved 492.

Fourth candidate
----------------

``rc7``: a clean clone of commit e427a99 (the channel stray rule above, the
edits in two passes keeping the better, without the ``sg13g2_buf_8``
fallback of commit 791c616), ``make signoff SIGNOFF_ARGS=--record`` at 8
threads, sharing the machine at first with ``rc6``, ``rc8`` and the
``ecoR5`` trial. The tree stage ended at -0.313 ns (TNS -0.9 ns); the global
routing stage at -1.914 ns, TNS -80.8 ns, against ``rc5``'s -0.838 and
-6.0 ns. Routed and extracted before the repair: -1.889 ns, TNS -79.0 ns,
the worst on lane 3's logic behind ``u_lane_3.entry_high[31]``, whose
``sg13g2_sdfrbpq_1`` drove 0.555 pF (2.46 ns): with 265 cross-lane cells
now kept in lane 1's channel (the read-back selection among them), every
lane's entry registers reached across the stack. The repair round took it
to -0.112 ns (TNS -0.22 ns, ``u_merge.skid_first[7]``), hold +0.025 ns.

The edits' first pass buffered 70 SRAM pins and 3 antenna pins and sized
40 drivers; it found no larger cell for three lane 3 entry registers
(0.51 to 0.54 pF against the ``sg13g2_sdfrbpq_2``'s 0.6 pF, short of the
quarter in hand) and a hold delay cell, and ended at -0.021 ns setup,
+0.038 ns hold, 4 electrical pins. The second pass buffered 2 SRAM pins
that the first pass's routes had put back over, sized 2 drivers, and ended
at +0.073 ns setup, +0.030 ns hold, one pin over its capacitance limit
(``hold21055/X``, a ``sg13g2_dlygate4sd3_1``, 0.31 against 0.30 pF) and no
antenna net; the stage kept the second pass. The repair stage took 68.2
minutes.

Its sign-off (tool lines in ``stage_closure_rc7_signoff.txt``, recorded
figures in ``stage_closure_rc7_signoff.csv``; ``runs/signoff.csv`` keeps
release 1.0's) ended ``SIGNOFF FAIL hsr (not signed off): 25 passed; failed:
antenna, slack; open: clocks, electrical, goals``. The antenna and slack
checks failed only on their pending rows, which no longer matched a
failure (``nothing fails under the pending row ... remove the row``): setup
passed at +0.0727 ns in ``func`` at the slow corner and no net broke an
antenna rule. Left open by the locked limits: one pin over the capacitance
limit (``hold21055/X``, 305.9 against 300 fF) and one register clock pin over
the clock slew limit at the typical corner (``u_lane_3.input_close/CLK``,
151.97 against 150 ps, a port register that the late move put on a larger
net). The goals read setup +0.0727 ns (target +0.075), hold +0.0297 ns (fast;
target +0.050), port skew 0.444 ns (target 0.40; the limit of 0.5 ns passes),
clock slew 151.97 ps, power 80.59 mW (target 80.2). DRC, LVS, IR, equivalence,
benches, gate-level simulation, faults and mutants passed. The project's own
checks on its final layout: ``check-floorplan`` passed (1,028 ports within
200 um, worst 124.8 um; 62,951 placed cells against 63,500); ``clock-report``
failed lane 0's SRAM advance, 0.382 ns against the 0.40 ns target (lanes 1 to
3 at 0.495, 0.551 and 0.540 ns). Routed picture: ``stage_closure_rc7.png``.

Stage times of ``rc7`` (minutes, 8 flow threads; the machine was shared
with other runs through the tree and global routing stages): synthesis to
placement 4.3, tree 18.2, global route 16.7, detailed route 18.4, repair
with the edits 68.2, GDS 3.1.

``rc8`` (a clean clone of commit 791c616 at 6 threads) was stopped in its
global routing stage to give its cores to ``rc9``: its files up to the
repair are ``rc7``'s.

Read-back selection held in its lanes
-------------------------------------

``rc9``: a clone of commit 8763ce3 (``flow/read_back_cells.tcl``: each
lane's 64 read-back ``nand2`` held at its channel's east end and the 64
merge ``nand4`` in a band east of the stack at y = 1273 um during global
placement), ``make grt`` at 6 threads. The channel stray move then kept 115
cross-lane cells in their channels (``rc7``: 465) and moved 94. The read-back
capture branch came to +0.317 ns from the mean (target +0.339 ns); 65 late
port registers moved up the tree. The tree stage ended at -0.374 ns (TNS
-2.6 ns), the global routing stage at -0.784 ns, TNS -1.7 ns, hold
+0.038 ns, against ``rc5``'s -0.838 and -6.0 ns and ``rc7``'s -1.914 and
-80.8 ns. Its congestion map is ``stage_closure_rc9_congestion.png``
(``rc7``'s is ``stage_closure_rc7_congestion.png``): the lane channels
are cooler than ``rc2``'s, and the hot spots stay at lane 0 and 1's mouths
and over the crossbar and FIFO band. Continued with ``make repair`` at 6
threads, it routed to -0.428 ns, TNS -1.3 ns, hold -0.022 ns, extracted
before the repair (``rc7``: -1.889 ns, TNS -79.0 ns). Its repair round ended
at +0.052 ns setup and +0.033 ns hold on the flow's extraction; the edits
(commit 8763ce3, with the ``sg13g2_buf_8`` fallback) read +0.066 / +0.013 ns
after their first pass and +0.0821 / +0.0474 ns after the second, with no
pin over its electrical limits, no antenna net and no router violation, and
the stage kept the second pass. A ``make gds`` at another thread count was
started by mistake and stopped in synthesis, which took the synthesis stage
stamp with it; the final stage was then run through the platform's own
targets (``do-finish do-gds``) on the repaired database, outside the stage
stamps, and ``signoff run`` on that build (not ``make signoff``, no
record, no own checks). Its first lines: setup, antenna and electrical
passed (each check failing only on a pending row that no longer matched:
the clone's pending list was still ``rc2``'s), and one register clock pin
broke the clock slew limit at the typical corner,
``u_lane_1.hit_ready/CLK`` at 162.4 ps, another port register that the late
move had put on a larger net. It ended ``SIGNOFF FAIL hsr (not signed off):
25 passed; failed: antenna, slack, electrical, record; open: clocks,
goals``; ``record`` compared its figures with release 1.0's in
``runs/signoff.csv``. Its figures: setup +0.0821 ns, hold +0.0474 ns (fast),
port skew 0.490 ns (limit 0.5 met, target 0.40 missed), clock slew 162.4 ps,
power 80.09 mW (target 80.2 met), 62,391 placed cells, IR drop 0.170%, 0 DRC
violations, LVS clean. Against the locked limits only the clock slew pin
stands; the slew check of commit 4ade617 is aimed at that class and has not
been run in a flow.

Worst paths of ``rc7`` and ``rc9`` in ``func`` from the sign-off's timing
reports (ns; ``shift`` read +6.04 setup and the same hold figures at each
corner in both runs):

.. list-table::
   :header-rows: 1

   * - Run, corner, check
     - Slack
     - Path
   * - ``rc7`` slow setup
     - +0.0727
     - ``u_lane_0.entry_high[30]`` to ``u_lane_0.token_word[31]``
   * - ``rc7`` slow hold
     - +0.2262
     - ``u_lane_1.g_queue[2].word[28]`` to ``u_lane_1.token_word[28]``
   * - ``rc7`` typical setup / hold
     - +1.698 / +0.125
     - not read
   * - ``rc7`` fast setup
     - +2.517
     - ``u_merge.terminate_event[0]`` to ``sector0_terminate_event[0]``
   * - ``rc7`` fast hold
     - +0.0297
     - ``u_lane_0.token_word[27]`` to ``u_crossbar.g_transport[0].skid[27]``
   * - ``rc9`` slow setup
     - +0.0821
     - ``u_status.increment[37]`` to ``u_status.g_counter[1].count[4]``
   * - ``rc9`` slow hold
     - +0.2272
     - ``u_lane_3.g_queue[2].word[1]`` to ``u_lane_3.g_queue[0].word[0]``
   * - ``rc9`` typical setup / hold
     - +1.702 / +0.131
     - not read
   * - ``rc9`` fast setup
     - +2.452
     - ``u_merge.terminate_event[0]`` to ``sector0_terminate_event[0]``
   * - ``rc9`` fast hold
     - +0.0474
     - ``u_fifo_14.superstrip[3]`` to ``u_fifo_14.g_entry[0].word[15]``

Pictures: ``stage_closure_rc7.png`` and ``stage_closure_rc9.png`` (routed),
``stage_closure_rc7_units.png`` and ``stage_closure_rc9_units.png`` (placement
by unit, from each run's ``3_place.odb`` with ``flow/unit_picture.tcl``),
``stage_closure_rc7_congestion.png`` and ``stage_closure_rc9_congestion.png``,
and ``stage_closure_rc5.png`` (``rc5``'s database after its repair round,
without fill or GDS). ``rc9``'s sign-off lines are in
``stage_closure_rc9_signoff.txt``. ``rc5`` and the ``eco`` trials have no
unit picture or worst-path table beyond the figures above.

Late port register move and clock slew
--------------------------------------

The late move now leaves a register where it is when the move would put
its clock pin over 0.40 ns of slew in the tree stage's estimate (commit
4ade617). Calibration is thin: on ``rc7``'s tree database the one
register that broke the routed clock slew limit, ``u_lane_3.input_close``,
read 0.492 ns in this estimate, and the next highest moved register,
0.343 ns, routed within the limit. Run outside the flow on ``rc2``'s tree
database it made 41 moves and left 6 of lane 3's registers in place, 0.270
to 0.280 ns after the mean. It has had no flow run.

What is open
------------

The table read-back no longer decides setup: ``rc7`` passed setup at
+0.0727 ns after the edits, and ``rc9``'s held read-back selection took the
global routing stage's TNS from ``rc7``'s -80.8 ns to -1.7 ns, though it has
not been routed and signed off. Two pins keep ``rc7`` from a pass: a hold
delay cell over its capacitance limit, which the edits of commit 791c616 put
behind a ``sg13g2_buf_8``, and one port register's clock pin 2 ps over the
clock slew limit after the late port register move, which checks no slew
when it moves a register. Neither has had a full run with its fix. The goals
of setup, hold, port skew, clock slew and power and lane 0's SRAM advance
are open with ``rc7``'s figures in ``signoff/pending``.
