Final routing
=============

The RTL of commit c2ed024 (the clocked lane reset, ``CONTROL`` and the
synchronous clear behind the SRAM inputs) was taken from a clean flow folder
to GDS with ``make gds`` at 8 threads, with the lane logic placed freely
(:doc:`route_second`). After the tree and repair, setup was -0.043 ns, TNS
-0.3 ns and hold +0.022 ns at the slow corner in the flow's mode, and the
standard cells took 1,187,155 um2 (55.4% of the notched core with the
macros).

Global routing reserves
-----------------------

Each row is a global route of the same clock-tree database. The reserve is
the share of each layer's tracks that global routing leaves to the detailed
router.

.. list-table::
   :header-rows: 1

   * - Reserves, Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1
     - Result
   * - 0.5 / 0.1 / 0.1 / 0 / 0 (commit 5064fb4)
     - no overflow after two extra passes, 19.8% of the tracks; on the
       trial database detailed routing stalled at about 12,000 violations
       (:doc:`route_second`)
   * - 0.65 / 0.5 / 0.15 / 0.15 / 0.15 everywhere
     - 364 overflowed edges after 20 extra passes, horizontal, at the
       channel mouths of lanes 1 and 2; stopped
   * - 0.5 / 0.1 / 0.1 / 0 / 0, and the higher reserves in a region east of
       the SRAM stack to the die edges
     - about 40 overflowed edges left after 40 extra passes, all vertical
       in the bottom gcell row under the sector pins; stopped
   * - the same with the region 30 um short of the south and north edges
     - 2,839 overflowed edges after 10 extra passes, along the region's
       west and south edges; stopped. The region reductions misreported the
       derated resources (-689% on Metal2), so they were not pursued
   * - 0.65 / 0.3 / 0.15 / 0 / 0 (commit fdbc3a1)
     - no overflow after two extra passes, 22.5% of the derated tracks;
       kept

Detailed routing
----------------

Detailed routing ran four passes (``ROUTE_LAST_PASS`` = 3, counted from 0)
in 46 minutes at 8 threads and stopped with violations left, as the
flow now allows:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, final database
     - Violations, trial database with the smaller reserves
   * - 0
     - 20,996
     - 31,886
   * - 1
     - 6,585
     - 12,279
   * - 2
     - 5,907
     - 11,906
   * - 3
     - 3,103
     - stopped

Of the 3,103 violations left, 2,938 lie over the SRAM stack (x below
800 um), on Metal4 (1,546), TopMetal1 (961) and Metal5 (363). Most of them
involve the supply nets (the SRAM grid and the TopMetal1 straps) and signal
nets that cross the stack from north to south on TopMetal1 and drop through
Metal5 and Metal4 over the macros. The scan inputs are among the worst:
``scan_in[3]``, ``scan_in[4]``, ``scan_in[5]`` and ``scan_in[7]`` appear in
322 violations. Their pins sit on the north edge at x = 215 to 230 um, right
above the stack, so every scan input crosses all four sandwiches to reach
its first flop. East of the stack only 165 violations remain, nearly all
Metal2 spacing::

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
   Metal Spacing      163      1    297    187      0    590
   Short               55      6   1250    176      7    371

The causes for the next run are clear from this. The north pins that have
no reason to sit above the stack (scan, test and the first ring pins) move
east of it, and signal routing over the macros is kept off the TopMetal1
strap columns, or lane logic that serves one sandwich is kept from
spreading into the next, so that fewer nets cross the stack. Antenna repair
after detailed routing was skipped to bound the run, and 22 nets break an
antenna rule on Metal4 over the SRAMs (see the sign-off below).

The final report of the flow stopped on the notch's reserved obstructions
(ODB-1111) before writing the DEF and the netlist, and a hook now skips them
(commit 0b802b4). The picture shows the routed block without the supply grid
(made by ``flow/routed_picture.tcl`` and reduced with ``make runs-pictures``),
and the second shows the global routing congestion.

.. image:: route_final.png

.. image:: route_final_congestion.png
