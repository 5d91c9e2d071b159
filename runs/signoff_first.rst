First full sign-off
===================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` was run on the GDS of
commit 0b802b4 (RTL of commit c2ed024), routed as described in
:doc:`route_final`. It ran every check of ``signoff run signoff/hsr.toml``
in both modes at the slow, typical and fast corners with parasitics
extracted from the layout, then the project's own scripts. The run took
about 25 minutes, most of it in DRC and LVS. Its figures are in
``runs/signoff.csv``.

The layout is the one pictured in :doc:`route_final`:

.. image:: route_final.png

Verdict
-------

Every check passed except the six below, which the run left open and which
stand in ``signoff/pending`` with their figures. The run itself ended with
``SIGNOFF FAIL`` only because 14 rows of the earlier pending list no longer
failed. Those rows were removed, and a second full run on the same layout
(``signoff run signoff/hsr.toml -j 12``, without the own scripts) ended::

   SIGNOFF OPEN hsr (not signed off): 24 passed; open: routing, antenna, drc,
   lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

with the goals (the die area among them) and the record within their bounds.
The open checks of both runs were::

   OPEN  routing      4 of 15 items passed
   OPEN  antenna      0 of 1 items passed
   OPEN  drc          3 of 11 items passed
   OPEN  lvs          9 of 10 items passed
   OPEN  slack        29 of 36 items passed
   OPEN  electrical   11 of 19 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - -1.701 / +1.675 / +2.451
   * - Setup slack, shift, slow (ns)
     - +5.412
   * - Hold slack, func, slow / typical / fast (ns)
     - -0.174 / -0.106 / -0.114
   * - Worst setup path
     - ``u_merge.pop[11]`` to ``u_merge.skid_first[10]``, 107 endpoints
       miss, -20.9 ns in all
   * - Clock latency and skew, ``clk`` at the slow corner (ns)
     - 3.085 and 0.687
   * - Port skew (ns)
     - 0.422
   * - Power on the workload (mW)
     - 73.5 (clock tree 34.4, macros 8.2)
   * - Static IR drop
     - 1.6 mV, 0.13%, against 3%
   * - Router violations, DRC violations
     - 3,269 and 642
   * - LVS
     - 24 shorts, from the routing shorts
   * - Antenna
     - 22 nets, worst ratio 435 on Metal4 against 200
   * - Cells, registers
     - 35,961 logic cells (43,077 with ABC's buffers), 10,222 registers
   * - Coverage, mutants
     - 100% of lines, 99.6% of branches; 90% of mutants, 100% in control
       logic

Worst paths by mode and corner, from the run's timing reports (slack in ns;
the hold path of the ``shift`` mode at the slow and typical corners is the
same as in ``func``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, slow
     - -1.701
     - ``u_merge.pop[11]`` to ``u_merge.skid_first[10]``
     - -0.174
     - ``u_cdc.ring_table_rdata[53]`` to ``u_lane_2.stage1_table`` (scan
       data pin)
   * - func, typical
     - +1.675
     - ``u_merge.terminate_event[1]`` to ``sector11_terminate_event[1]``
     - -0.106
     - as at the slow corner
   * - func, fast
     - +2.451
     - as at the typical corner
     - -0.114
     - ``u_lane_1.input_word[25]`` to ``A_ADDR[5]`` of
       ``u_lane_1.u_bank_1.u_macro``
   * - shift, slow
     - +5.412
     - ``u_cdc.ring_table_rdata[3]`` to ``u_ring.read_back[3]`` (+5.524 in
       its group)
     - -0.174
     - as in ``func``
   * - shift, typical
     - +6.314
     - as at the slow corner
     - -0.106
     - as in ``func``
   * - shift, fast
     - +6.792
     - ``u_cdc.ring_table_rdata[2]`` to ``u_ring.read_back[2]``
     - -0.114
     - as in ``func``

Setup at the slow corner was +0.003 ns after repair at global routing. The
detailed route left detours and shorts around the violations over the SRAM
stack, and the flow has no repair after it, so the extracted paths come out
1.7 ns worse. The hold misses are on table read-back data and on one SRAM
address, both paths that cross the SRAM stack.

Own scripts
-----------

The project's own checks ran on the same layout:

* Utilization over the notched core is 55.6% against 50% +- 5% (listed as
  ``utilization`` in ``signoff/pending``).
* The SRAM clocks of lanes 1 to 3 are 0.24 to 0.28 ns ahead of their lane
  registers at the slow corner, against the planned 0.35 to 0.65 ns, and
  lane 0 is 0.49 ns ahead (listed as ``sram_clock_offset``). At the fast
  corner the advance is 0.13 to 0.24 ns.
* Skew at the port registers of ``clk`` is 0.11 to 0.19 ns within each
  interface at the fast corner, and 0.27 ns for the sector registers at the
  slow corner.
* The withdrawn-macro check found no view of the 512x64 SRAM in 152 files.

The scan shift and reset simulations of the final netlist are reported in
:doc:`../doc/verification`.
