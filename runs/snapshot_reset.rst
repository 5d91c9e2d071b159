Snapshot crossing under a core reset
====================================

The status snapshot crosses from the core to the ring under a four-phase
handshake with held data. The core side of that handshake took the core
reset. A core reset that fell after the ring's acknowledge synchronizer had
sampled the acknowledge cleared it, while the ring side kept its request up
until its capture two ``ring_clk`` edges later. After the release the core saw
the request still up, took a second snapshot, and loaded the hold registers
with the cleared counts close to the edge at which the ring node captured
them. In the RTL the value read then flipped between the old and the cleared
counts as the reset moved by a nanosecond or two. In silicon the capture flops
would sample bits in motion.

The mend
--------

``u_handshake_reset`` releases the ring reset on ``clk``. The request
synchronizer, the take and the acknowledge of the snapshot's core side take
it in place of the core reset, so a core reset never clears an acknowledge
that the ring side has sampled, and the hold registers load once for each
request. The take is held back by the lane reset, which asserts on a ``clk``
edge, so a snapshot that is not yet taken when the lane reset asserts waits
for the release. The status counters take the lane reset too, so the edge that
loads the hold registers sees either the counts or zero, never a counter
being cleared between edges. The table handshake was read for the same
fault. Its core side still takes the lane reset, because it drives the table
SRAMs, and an access that the core had acknowledged just before a core reset
is performed once more. The ring holds the command while its request is up,
so the repeated read loads the same entry and no bit of the read hold
changes while the ring node captures it. The configuration staging is loaded
only while the request and the synchronized acknowledge are both low, so a
core reset cannot reload it during a capture.

The bench
---------

The ``core_reset`` run ends with 20 snapshots, each met by a core reset of
two ``clk`` cycles (15.1 ns) that falls 0 to 38 ns, in steps of 2 ns, after
the first ring edge that samples the acknowledge. Before each, the lanes send
two hit words outside any event, so that ``DISCARD_WORDS`` is not zero. Every
counter read after the snapshot must equal the counts read just before it.
Built with Verilator from the RTL of commit 739bc4b (the fault) and of commit
0200923 (the mend), with the same bench:

::

   739bc4b: snapshot under core reset: 20 reset moments, 17 counter reads changed
            BENCH FAIL: 17 errors in run core_reset
   0200923: snapshot under core reset: 20 reset moments, 0 counter reads changed
            BENCH PASS

On the faulty RTL the resets that fell 0 to 18 ns after that edge (10 of the
20) read cleared counts, and the later ones read the held counts, because the
second load then came after the capture. The message of commit 0200923 says
that every moment failed. That was read from a run that the bench's watchdog
stopped after ten moments, and is wrong.

The layout, run rc10
--------------------

Run rc10 is a clean clone of commit 0200923, built with ``make gds
pictures-routed`` at the flow's 8 threads into an empty ``build/``. Each
stage's figures, at the slow corner on the flow's own parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Synthesis to placement
     - 4.5
     - n/a
     - n/a
     - n/a
   * - Clock tree
     - 13.0
     - n/a
     - n/a
     - n/a
   * - Global route, after its repair and antennas
     - 10.1
     - -0.384
     - -2.7
     - -0.121
   * - Detailed route (0 violations), extracted
     - 16.4
     - -0.334
     - -2.113
     - -0.058
   * - Repair round, extracted
     - 34.9 (with the extraction)
     - +0.036
     - 0
     - +0.035
   * - Edit passes (pass 1 kept; both read the same)
     - 19.2
     - +0.1082
     - 0
     - +0.0556
   * - Final stage and GDS
     - 2.5
     - n/a
     - n/a
     - n/a

The tree stage's late port register move made 13 moves and undid 7 of them
for the slew of the moved clock pin in its estimate. The edit passes left no
pin over its slew or capacitance limit, no antenna and no router violation.
The repair stage took 55 minutes, against 68 on run rc7.

.. image:: snapshot_reset_rc10.png
   :alt: Routed layout of run rc10 after the clock edit stage

.. image:: snapshot_reset_rc10_units.png
   :alt: Placement of run rc10 by unit, on the final database of the first sign-off

.. image:: snapshot_reset_rc10_congestion.png
   :alt: Global route congestion of run rc10

The first sign-off
------------------

The clone was then brought to commit 9d74030, which changes no input of a
flow stage (documents, the pending list, the sign-off configuration and the
clock report's bound), and ``make signoff SIGNOFF_ARGS=--record`` found every
stage up to date and ran the sign-off on the same build:

::

   FAIL  clocks       13 of 16 items passed, 412 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.54503 ns (at most 0.5), u_cdc.ring_table_rdata[39]$_DFF_P_/CLK at 4.181, mean 3.636; 4 of 1027 port registers over
           fail slew/func/typ_1p20V_25C: 173.51 ps (at most 150), u_lane_0.hit_ready$_DFF_PN0_/CLK; 2 of 10224 pins over
           fail slew/shift/typ_1p20V_25C: 173.51 ps (at most 150), u_lane_0.hit_ready$_DFF_PN0_/CLK; 2 of 10224 pins over
   SIGNOFF FAIL hsr (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record

Every other check passed: setup +0.1082 ns and hold +0.0556 ns (fast
corner), power 78.47 mW on the workload, static IR drop 0.155%, 0 DRC, LVS
clean, 62,364 placed cells. The two clock pins over the slew limit were
``u_lane_0.hit_ready`` (173.5 ps) and ``u_lane_2.in_event`` (162.3 ps), both
late port registers that the tree stage had moved up onto a
``sg13g2_buf_16`` net 400 to 550 um long. The port skew came from the table
read-back capture registers: all 64 arrived within 8 ps of each other, 4.32
ns in the flow's extraction, behind seven ``sg13g2_buf_2`` delay cells that
the tree stage puts ahead of their clock gate, while their worst setup slack
was +1.113 ns. The project's own checks passed (SRAM clock advance 0.556,
0.592, 0.634 and 0.625 ns on lanes 0 to 3, within the 0.35 to 0.65 ns bound,
with lanes 2 and 3 over the release 1.1 target of 0.60 ns).

Both classes come from the tree stage. A new run from the tree stage would
not have finished inside the session, so they are mended by the clock edit
stage of commit 4e0f494 (``flow/clock_eco.tcl``) on the repaired database.

The clock edits and the second sign-off
---------------------------------------

The clone was brought to commit 4e0f494 and ``make signoff
SIGNOFF_ARGS=--record`` ran again on the same build. It found every stage up
to the repair up to date, ran the clock edit stage (7.3 minutes) and the
final stage (2.8 minutes), and signed off. The stage read the repair's kept
pass (``5_4_eco``) and its extraction:

::

   clock_eco: u_lane_0.hit_ready$_DFF_PN0_/CLK at 0.233 ns gets a sg13g2_buf_8 beside it
   clock_eco: u_lane_1.accept$_SDFF_PN0_/CLK at 0.180 ns gets a sg13g2_buf_8 beside it
   clock_eco: u_lane_1.count_discard_word$_SDFF_PN0_/CLK at 0.198 ns gets a sg13g2_buf_8 beside it
   clock_eco: u_lane_2.in_event$_SDFFE_PN0P_/CLK at 0.206 ns gets a sg13g2_buf_8 beside it
   clock_eco: port_clock_delay17264, port_clock_delay17263 taken out ahead of u_cdc.u_table_rdata_gate
   clock_eco: no router violations after 0 antenna rounds
   clock_eco: u_lane_0.hit_ready$_DFF_PN0_/CLK now 0.035 ns
   clock_eco: read-back gate clock at 3.509 ns

::

   PASS  clocks       16 of 16 items passed, 455 s
   SIGNOFF PASS hsr: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (9d74030)
     - Second sign-off (4e0f494)
   * - Setup, slow, ``func``
     - +0.1082 ns
     - +0.1083 ns
   * - Hold, fast
     - +0.0556 ns
     - +0.0556 ns
   * - Port skew, slow
     - 0.545 ns (4 of 1,027 over 0.5 ns)
     - 0.474 ns
   * - Clock slew, typical
     - 173.5 ps (2 of 10,224 over 150 ps)
     - 94.8 ps
   * - Power on the workload
     - 78.47 mW
     - 78.47 mW
   * - Placed cells
     - 62,364
     - 62,366

The worst paths of the second sign-off, by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - ``func``, slow
     - +0.1083 ns, ``u_crossbar.g_transport[3].u_head_gate`` enable from
       ``u_crossbar.g_transport[1].word[34]``
     - +0.1827 ns, ``u_lane_1.g_queue[0].word[17]`` scan input from
       ``u_lane_1.region_mask[14]``
   * - ``func``, typical
     - +1.7106 ns, output ``sector2_terminate_event[1]``
     - +0.1312 ns, as at the slow corner
   * - ``func``, fast
     - +2.4264 ns, output ``sector0_terminate_event[1]``
     - +0.0556 ns, ``u_fifo_3.g_entry[6].word[7]`` scan input from
       ``u_fifo_3.superstrip[7]``
   * - ``shift``, slow, typical, fast
     - +6.1677, +6.7213, +7.0262 ns, ``u_cdc.table_wdata[1]`` from
       ``u_ring.table_data_low[1]``
     - +0.1829, +0.1311, +0.0556 ns, as in ``func``

The project's own checks passed on the final layout: the floorplan check,
the withdrawn SRAM check, the nets over the SRAMs, the clock report (SRAM
clock advance 0.554, 0.592, 0.635 and 0.625 ns on lanes 0 to 3, hit lane
port registers within 0.393 ns of the clock's mean in its own reading), the
reset paths into the SRAMs, the scan shift and reset simulations on the
final netlist, and the hand-off views read back.

On the same build, brought to commit a89ed51 (documents and ``make
targets`` only), ``signoff run signoff/hsr.toml --release`` passed the
release bars, its record check comparing the run with ``runs/signoff.csv``:

::

   SIGNOFF PASS hsr: 31 passed; not applicable: frozen, rebuilt, levels

What stays open
---------------

* The clock edit stage does the tree stage's work after routing. The
  read-back branch's target and the SRAM clock aim moved into the tree stage
  with run rc12 (see the record of the SRAM clock aim and read-back target
  at the tree stage), where a clock slew guard replaces this stage.
* The release 1.1 targets are not met for the port skew (0.474 ns against
  0.40 ns), the SRAM clock advance of lanes 2 and 3 (0.635 and 0.625 ns
  against 0.60 ns) and the clock edits after routing.
* Lane 2's SRAM clock advance misses the specification. The clock report of
  the second sign-off read the flow's ``6_final.spef``, which the final
  report extracts with the kit's nominal rules and no corner scaling, so it
  read the slow corner 0.02 to 0.03 ns short. On the views' extraction,
  scaled to the slow corner as the sign-off scales its own, and on the
  sign-off's own slow parasitics, the same layout reads:

  ::

     ok   SRAM clock offset: u_lane_0.u_bank_0.u_macro clocked at 2.637 ns, 0.585 ns ahead of the lane's 345 registers (mean 3.223 ns)
     ok   SRAM clock offset: u_lane_1.u_bank_0.u_macro clocked at 2.634 ns, 0.616 ns ahead of the lane's 345 registers (mean 3.249 ns)
     FAIL SRAM clock offset: u_lane_2.u_bank_0.u_macro clocked at 2.844 ns, 0.657 ns ahead of the lane's 345 registers (mean 3.501 ns), expected 0.35 to 0.65 ns
     ok   SRAM clock offset: u_lane_3.u_bank_0.u_macro clocked at 2.897 ns, 0.647 ns ahead of the lane's 345 registers (mean 3.545 ns)

  ``make signoff`` now runs the clock report and the reset path check on
  the views' per-corner extraction. The reset path check passes on it
  (setup slack of the lane reset into the table capture gate 1.050 ns at
  the slow corner, against 1.367 ns on the nominal file).
* The mend of the snapshot crossing was not reviewed by anyone with no part
  in it. The table handshake keeps its repeated access after a core reset,
  which the bench shows to give the same entry, and which no run checks for
  a change of the read hold between acknowledge and capture.
