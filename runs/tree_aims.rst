SRAM clock aim and read-back target at the tree stage
=====================================================

Run rc10 passed the sign-off command, but read on the slow corner's
extraction, scaled as the sign-off scales its own, lane 2's SRAM clock
advance was 0.657 ns, over the specification's 0.35 to 0.65 ns. The tree
stage had chosen the taps for 0.5 ns on its Metal4 estimate, which read the
four lanes at 0.517 to 0.547 ns, and routing added 0.056 to 0.130 ns. The
same run also needed a clock edit stage after the repair that took two delay
cells out of the table read-back capture branch: the tree stage had aimed
that branch at the latest lane's ``table_read_done`` launch (0.638 ns after
the mean), and the routed read-back registers arrived 0.545 ns after the
port registers' mean, over the port skew bound, with 1.113 ns of setup slack.

The changes
-----------

* ``flow/sram_clock.tcl`` aims each lane's SRAM clock tap at 0.41 ns on the
  estimate, and a tap whose advance is more than 0.04 ns long now gets trim
  buffers ahead of the SRAM clock driver, as a short one did before.
* ``flow/port_clock.tcl`` stops the read-back branch's target at 0.25 ns
  after the mean, the late bound of the port register move.
* ``flow/clock_eco.tcl`` keeps only its clock slew part, as a guard: a
  register clock pin over 0.16 ns at the slow corner on the repair's
  extraction gets a ``sg13g2_buf_8`` beside it, and with no pin over the
  bound the repaired database passes through unedited. The removal of
  read-back delay cells is gone.

A first tree stage of run rc12 also gave each late port register that the
tree stage moves onto a net that drives other clock cells a ``sg13g2_buf_8``
beside it. Every leaf net drives its stray buffers, so every move counted,
and the buffers gained 0.001 to 0.015 ns in the estimate, which reads slew
at the end of long clock wires at up to 0.55 ns:

::

   port_clock: u_lane_1.accept$_SDFF_PN0_ 0.479 ns after the mean, moved from clock_stray_net17118 to trunk net clknet_leaf_49_clk_regs with a buffer beside it, now 0.478 ns
   port_clock: u_lane_0.hit_ready$_DFF_PN0_ 0.303 ns after the mean, moved from clknet_leaf_58_clk_regs to trunk net clknet_6_23_0_clk_regs with a buffer beside it, now 0.288 ns

Eight moves kept a buffer and eight were undone, and the stage ended at
-0.827 ns (TNS -137.5 ns, hold -0.261 ns) against -0.226 ns without them.
That stage was stopped during global routing and the buffers taken out, so
the move stands as it was and the guard judges it after routing. The cause
of the timing loss was not looked into.

The run
-------

Run rc11, a clean clone of commit 14435de built at the flow's 8 threads,
gave floorplan, placement and tree databases identical byte for byte to run
rc10's, and its synthesized netlist differed only in the source paths of its
attributes. It was stopped after the tree stage, since the tree stage was
about to change.

Run rc12 was built in a copy of run rc10's build folder, at the same
checkout path, with the changes above. The stage stamps of synthesis to
placement matched, because their inputs had not changed, so ``make gds``
began at the tree stage. Then ``make signoff SIGNOFF_ARGS=--record`` ran on
the result. Each stage's figures, at the slow corner on the flow's own
parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Run rc10 (WNS / TNS / hold)
   * - Clock tree, estimate
     - 9.7
     - -0.226
     - -0.7
     - -0.126
     - -0.226 / -0.5 / -0.136
   * - Global route, after its repair and antennas
     - 8.5
     - -0.163
     - -0.5
     - -0.089
     - -0.384 / -2.7 / -0.121
   * - Detailed route (0 violations), extracted
     - 15.3
     - -0.187
     - -0.187
     - +0.002
     - -0.334 / -2.113 / -0.058
   * - Repair round
     - 54.1 with the edit passes
     - +0.039
     - 0
     - +0.029
     - +0.036 / 0 / +0.035
   * - Edit passes (pass 1 kept; both read the same)
     -
     - +0.1448
     - 0
     - +0.0417
     - +0.1082 / 0 / +0.0556
   * - Clock slew guard, extracted
     - 7.3
     - +0.140
     - 0
     - +0.042
     - clock edit stage
   * - Final stage and GDS
     - 2.7
     - n/a
     - n/a
     - n/a
     - 2.5

The tree stage chose these taps (estimate):

::

   sram_clock: lane 0 u_lane_0.u_bank_0.u_macro/A_CLK at 3.113 ns, 0.380 ns ahead of the lane's registers (mean 3.493 ns), tapped on clknet_2_1_1_clk_regs, 9 levels above a lane register, 0 trim buffers
   sram_clock: lane 1 u_lane_1.u_bank_0.u_macro/A_CLK at 3.103 ns, 0.384 ns ahead of the lane's registers (mean 3.487 ns), tapped on clknet_2_1_1_clk_regs, 10 levels above a lane register, 0 trim buffers
   sram_clock: lane 2 u_lane_2.u_bank_0.u_macro/A_CLK at 3.228 ns, 0.416 ns ahead of the lane's registers (mean 3.645 ns), tapped on clknet_2_1_2_clk_regs, 8 levels above a lane register, 0 trim buffers
   sram_clock: lane 3 u_lane_3.u_bank_0.u_macro/A_CLK at 3.373 ns, 0.333 ns ahead of the lane's registers (mean 3.705 ns), tapped on clknet_3_0_0_clk_regs, 7 levels above a lane register, 1 trim buffers
   port_clock: u_cdc.u_table_rdata_gate.u_cell, 64 registers -0.105 ns from the clock's mean (3.889 ns), target 0.250 ns, 3 buffers ahead of its clock pin, now 0.202 ns

The late port register move made 12 moves and undid 3 for their estimated
slew. The guard found the same four registers as run rc10's clock edit
stage, all moved onto upper tree nets, and buffered them:

::

   clock_eco: u_lane_0.hit_ready$_DFF_PN0_/CLK at 0.208 ns gets a sg13g2_buf_8 beside it
   clock_eco: u_lane_1.accept$_SDFF_PN0_/CLK at 0.182 ns gets a sg13g2_buf_8 beside it
   clock_eco: u_lane_1.count_discard_word$_SDFF_PN0_/CLK at 0.191 ns gets a sg13g2_buf_8 beside it
   clock_eco: u_lane_2.in_event$_SDFFE_PN0P_/CLK at 0.252 ns gets a sg13g2_buf_8 beside it
   clock_eco: u_lane_0.hit_ready$_DFF_PN0_/CLK now 0.035 ns

.. image:: tree_aims_rc12.png
   :alt: Routed layout of run rc12

.. image:: tree_aims_rc12_units.png
   :alt: Placement of run rc12 by unit, on the final database

.. image:: tree_aims_rc12_congestion.png
   :alt: Global route congestion of run rc12

The sign-off
------------

::

   SIGNOFF PASS hsr: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run rc10, second sign-off
     - Run rc12
   * - Setup, slow, ``func``
     - +0.1083 ns
     - +0.1449 ns
   * - Hold, worst corner (fast)
     - +0.0556 ns
     - +0.0417 ns
   * - Port skew, slow
     - 0.474 ns (``u_lane_0.entry_low[11]``)
     - 0.470 ns (``u_lane_0.entry_low[11]``)
   * - Clock slew, typical
     - 94.8 ps
     - 95.3 ps
   * - SRAM clock advance, slow, scaled extraction, lanes 0 to 3
     - 0.585, 0.616, 0.657, 0.647 ns
     - 0.391, 0.420, 0.511, 0.397 ns
   * - Power on the workload
     - 78.47 mW
     - 78.21 mW
   * - Static IR drop
     - 0.155%
     - 0.155%
   * - Placed cells, cell area
     - 62,366, 1,252,201 um2
     - 61,975, 1,246,228 um2

The port skew is set by the chain end ``u_lane_0.entry_low[11]``, which
drives ``scan_out`` and sits 0.470 ns ahead of the port registers' mean with
the rest of lane 0's registers; the read-back registers no longer set it.
The SRAM clock advance came out 0.011 to 0.095 ns above the estimate (0.056
to 0.130 ns on run rc10), so lanes 0 and 3 are within the specification but
under the 0.40 ns of the release 1.1 target. Hold lost 0.014 ns, and stays
under that target's 0.050 ns.

The project's own checks then ran. Every one passed but the nets over the
SRAMs:

::

   FAIL macro crossings: 1 nets cross an SRAM with no reason given (_14940_)

That net joins lane 0's read-back ``nand2`` at its channel's east end to a
merge ``nand4`` just east of bank 1, and the router took it down bank 1's
east edge on TopMetal1 for 51 um, up to 3.3 um inside the macro's outline,
2 um being the pin access margin. No rule of the check explains a net that
follows an SRAM's edge, so its reason is now written in
``flow/macro_crossing_reasons.tsv``, and the check also fails on a listed
net that crosses no SRAM, so that the reason goes with this layout. On the
same layout the check then passed. The clock report on the views' scaled
extraction passed on all four lanes, and the reset path check passed with
the lane reset into the snapshot hold registers at +1.746 / +3.186 ns (setup
/ hold) at the slow corner and +5.229 / +1.056 ns at the fast one.

The sign-off at commit 1ad4f89
------------------------------

Commit 1ad4f89 holds the flow that run rc12 ran, the reasons file and the
records. On run rc12's build, checked out at that commit, every stage stamp
matched, and ``make signoff SIGNOFF_ARGS=--record`` ran the sign-off and the
own checks again on the same layout:

::

   SIGNOFF PASS hsr: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS macro crossings: every net over an SRAM has its reason
   check_reset_paths: PASS
   PASS scan: 9 chains traced and shifted
   PASS reset: no control output unknown after reset

The clock report passed in both modes at both corners, the views read back
with no failure, and ``runs/signoff.csv`` came out unchanged.

On the same build and commit, ``signoff run signoff/hsr.toml -D
flow=build/flow --release`` passed the release bars, its record check
comparing the run with ``runs/signoff.csv``:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hsr: 31 passed; not applicable: frozen, rebuilt, levels

The clean checkout, run rc13
----------------------------

Run rc13 is a clean clone of commit 97893db, whose flow is that of
1ad4f89, built with ``make gds`` at the flow's 8 threads into an empty
``build/``. Synthesis to placement took 4.4 minutes, the tree stage 12.1,
global route 10.4, detailed route 17.5, the repair 51.4, the clock slew
guard 7.0 and the final stage 2.7, 106 minutes in all. Every database that
was compared is identical byte for byte to run rc12's: the floorplan,
placement, tree, global and detailed route, the kept repair pass, the
routed database and ``6_final.odb``, and the final netlist too. The two GDS
files differ only in dates:

::

   7934725 records, 203 differ in BGNLIB/BGNSTR dates, 0 differ otherwise

So the sign-off of run rc12 holds for the layout that a clean checkout
builds. The sign-off command was not run on run rc13's build.

What stays open
---------------

* The clock slew guard still edits the clock tree after routing, on the
  same four registers as run rc10, because the tree stage's estimate cannot
  judge the slew of a move onto an upper tree net.
* The estimate-to-extraction offset of the SRAM clock advance varied
  between the two runs (0.011 to 0.095 ns here, 0.056 to 0.130 ns on rc10),
  so the aim rests on two runs. Lane 0 is 0.041 ns above the
  specification's lower bound.
* The release 1.1 targets missed: port skew 0.470 ns against 0.40 ns, the
  SRAM clock advance of lanes 0 and 3 under 0.40 ns, hold 0.0417 ns against
  0.050 ns, and the clock slew guard's edits against none. On the same build
  at commit 1ad4f89, ``make targets`` ended in ``SIGNOFF FAIL hsr_targets``
  with ``fail hold_slack_ns: 0.041721 (at least 0.05)`` and ``fail
  port_skew_ns: 0.46972 (at most 0.4)``, and passed its other eight goals.
* The net over bank 1 is explained, not removed. The read-back merge band
  stands next to the stack's east edge, where a route can slip inside the
  outline on TopMetal1.
* Run rc12 did not start from an empty build folder: synthesis to placement
  were taken from run rc10's build, whose inputs had not changed and which
  run rc11 reproduced byte for byte from a clean checkout up to the tree
  stage. Run rc13 then rebuilt the same layout from a clean checkout.
