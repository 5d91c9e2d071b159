Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in the flow's constraint mode, with scan flops, clock gates,
5% OCV and 225 ps setup uncertainty. Area is standard-cell area without fill.
Each run has its record beside this page.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`synth_first`
     - 884988f
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 764,102 (40,450 cells)
   * - :doc:`place_first` (placed)
     - 884988f
     - detailed placement
     - -9.05
     - -8,132
     - not run
     - 189
     - not run
     - 969,624
   * - :doc:`place_first` (tree)
     - 884988f
     - clock tree with repair
     - -0.57
     - -856
     - +0.041
     - not run
     - not run
     - 1,160,556
   * - :doc:`place_second` (placed)
     - 14af93e
     - detailed placement
     - -5.31
     - -458
     - not run
     - not run
     - not run
     - 1,007,872
   * - :doc:`place_second` (tree)
     - 14af93e
     - clock tree with repair
     - -0.010
     - about 0
     - not read
     - not run
     - not run
     - not read
   * - :doc:`route_first` (committed flow)
     - b54a405
     - global route, stopped
     - not read
     - not read
     - not read
     - did not converge
     - not run
     - not read
   * - :doc:`route_first` (tree database)
     - RTL edits between b54a405 and 70b8a55
     - global route
     - not read
     - not read
     - not read
     - 158
     - not run
     - not read
   * - :doc:`route_second` (held in channels)
     - 5064fb4
     - global route, stopped
     - -1.423
     - -100.3
     - +0.027
     - 2,581 at the tenth extra pass
     - not run
     - not read
   * - :doc:`route_second` (placed freely)
     - 5064fb4
     - detailed route, stopped in the fourth pass
     - -0.051 at global route
     - -5.5 at global route
     - +0.011 at global route
     - 0
     - 11,906 router violations after three passes
     - not read
   * - :doc:`route_final`
     - c2ed024
     - GDS
     - +0.003 at global route
     - 0.0 at global route
     - -0.007 at global route
     - 0
     - 3,103 router violations after four passes
     - 1,195,804
   * - :doc:`signoff_first` (extracted, both modes, three corners)
     - c2ed024 (flow 0b802b4)
     - full sign-off
     - -1.701
     - -20.9
     - -0.174
     - 0
     - 642 DRC, 24 LVS shorts
     - 1,195,804

   * - :doc:`closure_placement` (lane cells moved, 50% outline)
     - c2ed024 (flow 0ef8bad)
     - global route, stopped
     - -0.821 after the tree
     - -2.3 after the tree
     - +0.025 after the tree
     - not converged in 50 extra passes
     - not run
     - not read
   * - :doc:`closure_placement` (lane registers held)
     - c2ed024 (flow b255daf, 5fa8ec0)
     - global route of three passes
     - -0.436 after the tree
     - -1.3 after the tree
     - +0.027 after the tree
     - 9,713, then 274 with TopMetal1 open
     - not run
     - not read
   * - :doc:`closure_placement` (cells that reach another channel moved)
     - c2ed024 (flow c43306d)
     - global route of three passes
     - -0.100 after the tree
     - -0.3 after the tree
     - +0.027 after the tree
     - 136
     - not run
     - not read
   * - :doc:`route_closure`
     - c2ed024 (flow 25427b6)
     - global route and antenna repair
     - -0.100 after the tree
     - -0.3 after the tree
     - +0.027 after the tree
     - 67, passed on
     - not reached
     - 1,204,863 after the tree
   * - :doc:`repair_trial`
     - c2ed024 (flow 0b802b4, stage 8697676)
     - repair after detailed routing, stopped in its detailed route
     - -1.015 before, +0.017 after repair (estimated)
     - not read
     - -0.172 before, +0.050 after repair
     - not run
     - stopped on 56 DRT-1010 errors
     - not read
   * - :doc:`route_mouths`
     - c2ed024 (flow of this record's commit)
     - global route; five placement attempts to the tree or global route
     - -0.100 after the tree (attempts -0.697 to -2.790)
     - -0.3 after the tree
     - +0.027 after the tree
     - 31, passed on (attempts 243 and 1,288)
     - not reached
     - 1,204,863 after the tree
   * - :doc:`route_outline`
     - c2ed024 (flow d2676ae)
     - detailed routing; repair stopped on DRT-1010; sign-off without repair
     - -1.553 (signoff, routed, no repair)
     - -191.2
     - -0.099 slow, -0.056 fast
     - 31 passed on; 0 router violations after nine passes
     - 0 DRC, LVS clean
     - 1,207,982
   * - :doc:`signoff_release`
     - c2ed024 (flow cc3a40c, clean checkout)
     - repair stage's detailed route, stopped after six passes
     - -0.999 before repair (flow extraction)
     - -36.2 before repair
     - -0.071 before repair
     - 31 passed on; 8,160 router violations when stopped (7,237 on TopMetal1)
     - not reached
     - not read
   * - :doc:`route_repair`
     - c2ed024 (flow 691365e to b01c4e0)
     - detailed routing; repair stage stopped on DRT-0352; sign-off without repair
     - -1.985 (signoff, routed, no repair); -0.522 in the repair stage's estimate
     - -43.7
     - -0.511 slow, -0.175 fast; +0.050 in the repair stage's estimate
     - 45 passed on; 0 router violations after fifteen passes
     - 0 DRC, LVS clean (without repair)
     - 1,228,182 (without repair)
   * - :doc:`route_grid` (``flowY``, and the release run of commit 748db85, which repeated it)
     - c2ed024 (flow 748db85)
     - full sign-off
     - -0.677 (signoff); -0.772 at global route
     - -10.0 (flow's extraction); -2.1 (signoff)
     - +0.006 (fast)
     - 0; 0 router violations after five passes
     - 0 DRC, LVS clean; 1 antenna net
     - 1,236,466
   * - :doc:`route_grid` (``flowC``, two repair rounds, the final layout)
     - c2ed024 (flow 856b5ef)
     - full sign-off
     - -0.330 (signoff)
     - -6.5 (signoff)
     - -0.049 (fast, 2 endpoints)
     - 0; 0 router violations after seven passes
     - 0 DRC, LVS clean; no antenna net
     - 1,237,116
   * - :doc:`closure_eco` (trials ``flowD`` to ``flowI``)
     - c2ed024 (flow c9d3de4 to 6a68efa, trials)
     - closure round on ``flowC``'s repaired database; sign-off
     - -0.243 (``flowD``), -0.144 (``flowE``), -0.594 (``flowH``), -0.059 (``flowI``, second round)
     - -0.75 (``flowD``), -0.14 (``flowE``), -0.06 (``flowI``)
     - -0.014 (``flowD``), -0.010 (``flowE``), met (``flowI``)
     - 0; 0 router violations in every round
     - ``flowH``: 399 loops at the output buffers (fixed); others clean
     - 1,238,362 (``flowD``), 1,239,985 (``flowE``)
   * - :doc:`closure_eco` (release run of commit 80890eb, one round)
     - c2ed024 (flow 80890eb)
     - full sign-off, recorded
     - -0.056 (signoff)
     - -0.09 (signoff)
     - +0.006 (fast)
     - 0; 0 router violations after two antenna rounds
     - 0 DRC, LVS clean; no antenna net
     - 1,246,901
   * - :doc:`closure_eco` (release run of commit 6a68efa, two rounds)
     - c2ed024 (flow 6a68efa)
     - full sign-off, recorded
     - +0.058 (signoff)
     - 0.0 (signoff)
     - +0.039 (fast)
     - 0; 0 router violations after two antenna rounds in each round
     - 0 DRC, LVS clean; no antenna net
     - 1,249,897
   * - :doc:`closure_eco` (trial ``flowJ``, late port copies beside the copied buffer)
     - c2ed024 (flow a4b652e)
     - two closure rounds on ``flowC``'s repaired database; sign-off
     - +0.031 (signoff)
     - 0.0 (signoff)
     - +0.061 (fast)
     - 0; 0 router violations after the antenna rounds of each round
     - 0 DRC, LVS clean; no antenna net
     - 1,249,771
   * - :doc:`closure_eco` (release run of commit 85f7b3b, release 1.0, the final layout)
     - c2ed024 (flow a4b652e)
     - full sign-off, recorded: SIGNOFF PASS, and PASS with ``--release``
     - +0.031 (signoff)
     - 0.0 (signoff)
     - +0.061 (fast)
     - 0; 0 router violations after the antenna rounds of each round
     - 0 DRC, LVS clean; no antenna net
     - 1,249,771
   * - :doc:`sector_row` (trial ``flowK``, ``side``: FIFO and road buffer side by side under their pins, merge above)
     - c2ed024 (flow 4aa497f, ``HSR_SECTOR_ROW=side``)
     - global route; not routed further
     - -2.779 (flow estimate)
     - -562.9
     - -0.218
     - 0
     - n/a
     - 1,265,758
   * - :doc:`sector_row` (trial ``flowL``, ``tiers``: road buffers along the edge, FIFOs above)
     - c2ed024 (flow 4aa497f, ``HSR_SECTOR_ROW=tiers``)
     - global route; not routed further
     - -1.345 (flow estimate)
     - -44.0
     - -0.133
     - 0
     - n/a
     - 1,241,060
   * - :doc:`sector_row` (trial ``flowN``, ``grant``: tiers, crossbar grant registers above the row)
     - c2ed024 (``HSR_SECTOR_ROW=grant``, flow of the commit that adds it)
     - global route; not routed further
     - -0.379 (flow estimate)
     - -0.9
     - -0.035
     - 0
     - n/a
     - not read
   * - :doc:`closure_eco` (release run of commit 398ae8d, clean clone on a new machine)
     - c2ed024 (flow 398ae8d)
     - full sign-off, recorded: SIGNOFF PASS; ``runs/signoff.csv`` written again unchanged
     - +0.031 (signoff)
     - 0.0 (signoff)
     - +0.061 (fast)
     - 0; 0 router violations after the antenna rounds of each round
     - 0 DRC, LVS clean; no antenna net
     - 1,249,771
   * - :doc:`release_1_0` (release 1.0, commit 85f7b3b; rebuilt bit for bit by the release runs of commits 398ae8d and 184d9f0)
     - c2ed024 (flow a4b652e)
     - full sign-off, recorded: SIGNOFF PASS, and PASS with ``--release``
     - +0.031 (signoff)
     - 0.0 (signoff)
     - +0.061 (fast)
     - 0; 0 router violations after the antenna rounds of each round
     - 0 DRC, LVS clean; no antenna net
     - 1,249,771
   * - :doc:`stage_closure` (``flowA``, grant placement, flow of 184d9f0 without the closure rounds)
     - c2ed024
     - repair stage
     - -1.394 (extracted before the second repair round)
     - not read
     - +0.023 (extracted)
     - 0
     - not run
     - not read
   * - :doc:`stage_closure` (``rc1``, commit 7817cca)
     - c2ed024
     - detailed route; stopped in the repair stage
     - -3.898 (extracted before repair)
     - not read
     - -0.029 (extracted)
     - 0
     - not run
     - not read
   * - :doc:`stage_closure` (``rc2``, commit 82dd0d5)
     - c2ed024
     - full sign-off, recorded: SIGNOFF FAIL
     - -1.997 (flow's extraction after repair)
     - -17.7
     - +0.040
     - 0
     - see the record
     - see the record
   * - :doc:`stage_closure` (``rc4``, files of a768a4b)
     - c2ed024
     - global route
     - -0.664 (estimate)
     - -4.4
     - -0.063
     - 0
     - not run
     - not read
   * - :doc:`stage_closure` (``ecoT`` to ``ecoT3``, edits after the repair on copies of ``rc2``'s database)
     - c2ed024
     - edits after the repair, routed and extracted
     - -1.958, -1.658, -0.004, -0.158 (flow's extraction)
     - see the record
     - -0.001 to +0.046
     - 0
     - 0 router violations
     - not read
   * - :doc:`stage_closure` (``rc5``, commit b8ddbc3)
     - c2ed024
     - repair round; stopped before its edits
     - -2.890 (flow's extraction after the repair round)
     - -7.1
     - +0.041
     - 0
     - not run
     - not read
   * - :doc:`stage_closure` (``rc6``, commit 07446ca)
     - c2ed024
     - stopped in global routing (files up to the repair as ``rc5``'s)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - :doc:`stage_closure` (``rc7``, commit e427a99)
     - c2ed024
     - full sign-off, recorded: SIGNOFF FAIL (one capacitance pin, one clock slew pin, stale pending rows)
     - +0.0727 (sign-off)
     - 0
     - +0.0297 (fast)
     - 0
     - 0 (sign-off DRC passed)
     - not read (the sign-off records cell_area_um2 1.26554e+06)
   * - :doc:`stage_closure` (``rc8``, commit 791c616, 6 threads)
     - c2ed024
     - stopped in global routing (files up to the repair as ``rc7``'s)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - :doc:`stage_closure` (``rc9``, commit 8763ce3, 6 threads)
     - c2ed024
     - sign-off without record or own checks: SIGNOFF FAIL (one clock slew pin, stale pending rows)
     - +0.0821 (sign-off)
     - 0
     - +0.0474 (fast)
     - 0
     - 0
     - not read
   * - :doc:`snapshot_reset` (``rc10``, commit 0200923, 8 threads)
     - 0200923
     - first sign-off at 9d74030: SIGNOFF FAIL (clocks: port skew 0.545 ns, clock slew 173.5 ps)
     - +0.1082 (sign-off)
     - 0
     - +0.0556 (fast)
     - 0
     - 0
     - 1,252,125 (sign-off, 62,364 placed cells)
   * - :doc:`snapshot_reset` (``rc10`` with the clock edit stage of commit 4e0f494)
     - 0200923
     - second sign-off at 4e0f494: SIGNOFF PASS; the own clock report passed on the nominal extraction, and on the corner-scaled one (commit addd225) lane 2's SRAM clock advance fails at 0.657 ns
     - +0.1083 (sign-off)
     - 0
     - +0.0556 (fast)
     - 0
     - 0
     - 1,252,201 (sign-off, 62,366 placed cells)
   * - :doc:`tree_aims` (``rc11``, clean clone of commit 14435de, 8 threads)
     - 0200923
     - tree stage, stopped; floorplan, placement and tree databases identical to rc10's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
   * - :doc:`tree_aims` (``rc12``, first tree stage, buffers beside moved port registers)
     - 0200923
     - tree stage, stopped during global route
     - -0.827 (estimate)
     - -137.5
     - -0.261
     - n/a
     - n/a
     - not read
   * - :doc:`tree_aims` (``rc12``, from rc10's placement, 8 threads)
     - 0200923
     - make signoff at 1ad4f89: SIGNOFF PASS, every own check passed (the first make signoff lacked one net's reason over an SRAM)
     - +0.1449 (sign-off)
     - 0
     - +0.0417 (fast)
     - 0
     - 0
     - 1,246,228 (sign-off, 61,975 placed cells)
   * - :doc:`tree_aims` (``rc13``, clean clone of commit 97893db, 8 threads)
     - 0200923
     - GDS in 106 min; 6_final.odb identical to rc12's, GDS differs only in dates
     - as rc12
     - as rc12
     - as rc12
     - 0
     - 0
     - as rc12
