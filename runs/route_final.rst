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
