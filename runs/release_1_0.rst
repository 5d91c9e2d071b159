Release 1.0
===========

Release 1.0 of the block is commit 85f7b3b, on the RTL of commit c2ed024.
Its layout is the final layout of :doc:`closure_eco`, and its sign-off
passes with nothing in ``signoff/pending``.

The 1.0 flow
------------

The flow lays the routing tracks on the cells' grid and holds the ring,
status and CDC registers at the north (:doc:`route_grid`). Cells that join
two lane channels are moved just out of their channel's mouth
(:doc:`route_mouths`), and after the tree the far clock gates and leaf clock
buffers are moved to their loads. The reset trees are sized for delay. The
design is routed to zero router violations, and the routed database is
repaired in two rounds.

Release 1.0 then closes with two closure rounds after the repair stage
(``make eco``). Each round mends every item that the repair left with a
direct edit, judged on the extracted timing:

- SRAM clock taps moved up the tree.
- Clock buffers ahead of early port registers.
- Copies of the buffer above the leaf for late port registers. Each copy is
  placed beside the buffer that it copies, so that the tree net above reads
  the new pin on its own wires.
- Copies of a clock net's driver for slow clock pins.
- Buffers at output pins driven from afar, at macro pins and drivers near
  their limits, and at slow edges on near-critical paths.
- Delay cells at hold misses, read at the fast corner alone.

The causes, the trials and the figures of each round are in
:doc:`closure_eco`.

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone,
at 8 flow threads. The release bars were then applied to the same build
(``signoff run signoff/hsr.toml -D flow=build/flow --release``)::

   SIGNOFF PASS hsr: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS hsr: 30 passed; not applicable: lock, frozen, rebuilt, levels

The first run's ``record`` wrote ``runs/signoff.csv``, and the second
compared its figures against it. ``lock`` is not applicable in the clone,
which has no locked limits beside it, and it passes in the working checkout
(``signoff run signoff/hsr.toml --only lock``, 2 of 2 items). The per-check
lines of both runs are in ``release_1_0_signoff.txt``.

The clone was brought forward between stages, and a stage whose inputs had
not changed was kept:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
   * - Synthesis through detailed routing
     - 3e42e78
   * - Repair stage, run again after its steps shared with the closure
       rounds moved into ``flow/routed_eco.tcl``; it rebuilt the earlier
       repaired database bit for bit
     - 0374f9b
   * - Closure rounds, final stage, GDS, sign-off and the project's own
       checks
     - a4b652e, which differs from 85f7b3b only in the emptied
       ``signoff/pending``

Later commits change documents, correct a figure in a comment of
``flow/closure_eco.tcl`` and add the proofs of the surviving mutants
(``make room-proofs``, ``make reset-proofs``). The changed comment is an
input of the closure stage, so a build at a later commit runs the closure
rounds again. From commit 4aa497f on, the sector row trials sit behind
``HSR_SECTOR_ROW`` (:doc:`sector_row`). Its default ``none`` keeps the
release placement. The ``grant`` trial is better than the release placement
at global route and has not been taken further.

Release run of commit 398ae8d
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 398ae8d on
a new machine rebuilt every stage and ended in
``SIGNOFF PASS hsr: 29 passed``. It wrote ``runs/signoff.csv`` again without
a change to any figure. Its placed and final databases are bit for bit those
of release 1.0 (SHA-1 ``8980149`` of ``3_place.odb``, ``8384693`` of
``6_final.odb``), so its layout picture is release 1.0's. The ``--release``
run was not repeated there. The tool lines are in
``release_398ae8d_signoff.txt``.

Rebuilding release 1.0
----------------------

Check out the release and run the full sign-off with an empty build folder::

   git checkout 85f7b3b
   make signoff

It takes about three hours at 8 flow threads, 146 minutes of that to the
GDS. These times come from the release run of commit 184d9f0, which ended in
``SIGNOFF PASS hsr: 30 passed`` with the locked limits beside the checkout
and rebuilt ``6_final.odb`` bit for bit (SHA-1 ``8384693``).

Targets and results
-------------------

Figures are from the release run of 85f7b3b, extracted, unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Status
     - Run or check
   * - Core clock, setup, slow corner
     - 7.5 ns
     - WNS +0.031 ns in ``func`` (``u_crossbar.g_transport[2].word[22]`` to
       the transport 0 skid clock gate's enable), TNS 0; recovery +1.262 ns;
       typical +1.786 ns, fast +2.472 ns; ``shift`` +5.903 ns
     - met
     - :doc:`closure_eco`
   * - Hold, every corner
     - no violation
     - +0.224 ns slow, +0.114 ns typical, +0.061 ns fast
       (``u_fifo_4.g_entry[3].word[18]`` to ``u_fifo_4.layer[2]``)
     - met
     - :doc:`closure_eco`
   * - Ring clock, setup, slow corner
     - 40 ns
     - met
     - met
     - :doc:`closure_eco`
   * - Slew and capacitance
     - Liberty and SDC limits
     - no pin over (worst slew ``u_lane_3.u_bank_1.u_macro/A_REN`` 0.527 ns
       against 0.595 ns); clock slew at the typical corner 105.6 ps against
       150 ps
     - met
     - :doc:`closure_eco`
   * - Port skew, slow corner
     - 0.5 ns from the mean register arrival
     - 0.426 ns (``u_lane_3.input_word[4]`` at 3.106 ns against a mean of
       3.532 ns), none of 1,027 port registers over; typical 0.261 ns, fast
       0.178 ns; ``ring_clk`` 0.057 ns against 1.2 ns
     - met
     - :doc:`closure_eco`
   * - Hit-to-sector latency
     - at most 8 cycles
     - 6 cycles
     - met
     - bench ``test=latency``
   * - Sustained hit rate
     - 4 per cycle
     - 4.0
     - met
     - bench ``test=workload``
   * - Road output rate, every sector or one alone
     - 1 per cycle
     - 1.0 and 1.0
     - met
     - bench ``test=workload``, ``test=one_sector``
   * - Cells
     - about 31,000 (sign-off size bar 93,000)
     - 35,961 logic cells, 10,222 registers, 62,238 placed cells with the
       tree, repair, diodes and taps
     - within the size bar, above the estimate
     - :doc:`closure_eco`
   * - Die area
     - 4.560 to 4.606 mm2 (the 50% outline)
     - 4.606 mm2 (2707.68 by 1701.00 um)
     - met
     - :doc:`closure_eco`
   * - Utilization over the notched core
     - 50% +- 5%
     - 51.5% (1,249,771 um2 of cells and 745,444 um2 of SRAMs over
       3,877,511 um2)
     - met
     - :doc:`closure_eco`
   * - SRAM clock advance over the lane registers, slow corner
     - 0.35 to 0.65 ns
     - 0.388, 0.465, 0.446 and 0.412 ns for lanes 0 to 3 (``func``)
     - met
     - ``make clock-report``
   * - Static IR drop per rail
     - 3%
     - 0.206% (2.47 mV, VSS) and 0.161% (VDD), on the workload (80.2 mW)
     - met
     - :doc:`closure_eco`
   * - Routing, antenna
     - clean
     - 0 router violations after the routing stage, both repair rounds and
       both closure rounds; no net over the antenna ratio
     - met
     - :doc:`closure_eco`
   * - Signal nets over the SRAMs, each with a reason
     - every one
     - 101 nets cross, each with its reason
       (``release_1_0_macro_crossings.tsv``)
     - met
     - :doc:`closure_eco`
   * - DRC and LVS
     - clean
     - 0 DRC violations, LVS clean (SRAMs as black boxes; the kit's extra
       rules and the density rules were not run, as the sign-off notes for a
       design of this size)
     - met
     - :doc:`closure_eco`
   * - Equivalence, crossings, gate-level bench, faults
     - pass
     - pass
     - met
     - :doc:`closure_eco`
   * - Scan shift and reset simulations
     - pass
     - pass on the routed netlist (9 chains, 10,222 flops; no control output
       unknown after reset) and on the placed netlist
     - met
     - :doc:`closure_eco`, CI (``make ci``)
   * - Reset paths into the SRAMs (``make reset-paths``)
     - no SRAM input behind a clear; reset into clock gate enables met
     - no SRAM input reached; the lane reset reaches the table capture
       gate's enable with 2.249 ns of setup slack at the slow corner
     - met
     - :doc:`closure_eco`
   * - Hand-off views read back (``make check-views``)
     - LEF, Liberty within 20 ps, SDC
     - pass (outputs within 2.2 ps at both corners; each mode's SDC on the
       views within 1.4 ps of the block's worst slack)
     - met
     - :doc:`closure_eco`
   * - Bench, coverage and mutants through signoff
     - pass
     - 100% of lines, 99.6% of branches, 90% of mutants (27 of 30). Later
       commits prove in Yosys that the three survivors (32, 5 and 27) change
       no port, 27 under the interface's minimum core reset of 2 cycles
     - met
     - :doc:`closure_eco`; proofs ``make room-proofs``, ``make reset-proofs``
