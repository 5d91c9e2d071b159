Integration notes
=================

``hsr`` is one flat hard macro with a notched outline, eight SRAMs inside,
two clocks, two resets and nine scan chains. You place it beside the sixteen
pattern banks, with its sector pins facing them along its south edge, and
the track fitter in its northeast notch. These notes give what you need to
place, route, time and power it. The ports and their protocols are specified
in :doc:`interface`, and the structure and floorplan in :doc:`plan`.

These views come from the signed-off layout of commit 1ad4f89 (run rc12).
Every figure below that
depends on the layout is in a table that ``make views`` writes into
``doc/integration_figures.inc``, and each such table names the layout that it
was measured on. The other
figures come from the constraints and the sign-off limits, and do not change
with the layout.

Views
-----

``make views`` builds the layout with ``make gds`` if needed, and writes every
view into ``build/views/`` from the final database and the installed kit
alone. ``make write-views`` writes them from the database as it stands, and
then ``VIEWS_SOURCE`` must name the run that made the database, since the
tables quote it. ``make check-views`` reads the views back (see
`Read-back check`_).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hsr.gds``
     - the final layout, SRAM cells included
   * - ``hsr.lef``
     - abstract: pins, supply straps, obstructions and antenna figures
   * - ``hsr_slow.lib``, ``hsr_fast.lib``
     - timing models of the extracted layout, one corner each
   * - ``hsr.v``
     - gate netlist, with the antenna diodes and without fill
   * - ``hsr_slow.spef``, ``hsr_fast.spef``
     - extracted parasitics of each corner
   * - ``hsr_func.sdc``, ``hsr_shift.sdc``
     - the block's constraints of each mode, written out so that they stand
       alone
   * - ``hsr_pin_order.cfg``
     - the pin order, a copy of ``flow/pin_order.cfg``

The parasitics are extracted with the kit's rules and scaled to the corners,
with 12% more capacitance at the slow corner and 12% less at the fast one, and
the resistance unchanged. The block's sign-off timing reads its corners the
same way, so the views reproduce its slack.

Each timing model is written in an OpenROAD session with only its own corner
loaded, because with both corners loaded the fast model takes the slow
corner's clock-to-output. The models are written from the functional
constraints without the port drivers and without the outside load on the
outputs, so that the chip's own drivers and loads are counted once, and with
the source latency of the clocks set to zero. The withdrawn 512x64 SRAM is
looked for in the GDS and the netlist each time, and is absent.

Outline and keep-outs
---------------------

The die is a rectangle with its northeast corner notched for the track
fitter. Nothing of the block lies in the notch, and the abstract leaves it free
on every layer, so you can place the track fitter there.

.. include:: integration_figures.inc
   :start-after: .. figures outline
   :end-before: .. figures pins

The abstract gives the outline as an ``OVERLAP`` polygon. Metal1 to TopMetal1
are obstructed over the whole outline, less one spacing around each pin and
each supply strap, so you route nothing of the chip across the block below
TopMetal2. TopVia2 and TopMetal2 are left free for the chip's grid. The SRAMs
are inside the block, so they need no keep-out of yours.

Pins
----

Every signal pin sits on the edge that its interface needs, in the order of
``flow/pin_order.cfg``. Pins on the south and north edges are on Metal2,
0.2 um wide and 0.72 um deep at a 1.92 um pitch. Pins on the west edge and on
the notch's inner vertical edge are on Metal3, 0.2 um by 0.72 um at a
2.52 um pitch. The west and notch edges run from south to north, and the south
and north edges from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups
     - Pins
   * - west
     - ``lane3`` to ``lane0``, each at the west end of its lane's SRAM channel
     - ``hit<L>_ready``, ``hit<L>_valid``, ``hit<L>_data[0:31]``
   * - south
     - ``sector0`` to ``sector15``, in the pattern banks' order, 51 pins each
     - ``sector<S>_superstrip[0:15]``, ``_layer[0:2]``, ``_valid``, ``_end``,
       ``_terminate``, ``_terminate_event[0:1]``, ``_road_credit``,
       ``_road[0:23]``, ``_road_valid``, ``_road_last``
   * - notch, inner vertical edge
     - ``road``
     - ``road_data[0:31]``, ``road_valid``, ``road_ready``
   * - north
     - ``scan_in``, ``scan_out``, ``core``, ``ring``
     - ``scan_in[0:8]``, ``scan_en``, ``test_mode``, ``scan_out[0:8]``,
       ``rst_n``, ``clk``, ``ring_rst_n``, ``ring_clk``,
       ``ring_in_data[0:7]``, ``ring_in_frame``, ``ring_out_data[0:7]``,
       ``ring_out_frame``

Place the pattern banks in the same sector order along the south edge, so
that each bank's 51 pins face its own.

.. include:: integration_figures.inc
   :start-after: .. figures pins
   :end-before: .. figures clocks

Clocks
------

``clk`` (7.5 ns) clocks the core, the SRAMs and every port except the ring
ports. ``ring_clk`` (40 ns) is asynchronous to it and clocks the ring node and
the ring ports. Both pins are on the north edge. The block has its own clock
tree behind each pin, and the models carry its insertion delay as their clock
tree path, so you balance your tree to the pin with that delay.

.. include:: integration_figures.inc
   :start-after: .. figures clocks
   :end-before: .. figures sram

Each lane's two SRAMs are clocked ahead of the lane's registers, to add to
the SRAM read path and to the SRAM address and data hold (see the plan's
SRAM read path and hold). The plan asks for 0.35 to 0.65 ns at the slow
corner. The table reads the views' own extraction, scaled to each corner as
the sign-off scales its own, on which every lane is within it. The sign-off's
timing, which
includes the SRAM read path and hold, passes on its own extraction. The
advance is inside the block and follows from the block's own
tree, so you keep it as long as you drive ``clk`` as the sign-off did, with a
driver at least as strong as ``sg13g2_buf_4``, and never clock the block's
SRAMs or registers from anything but ``clk``.

.. include:: integration_figures.inc
   :start-after: .. figures sram
   :end-before: .. figures model

Port budgets
------------

Each port budget counts from the mean clock arrival at the block's registers,
so the block's insertion delay lies inside it. A budget is the time outside
the block: an input delay of 3.0 ns lets your path take 3.0 ns from the clock
edge at the block's registers to the pin. The least delay outside is 0 ns on
every port, which sets the hold checks. The uncertainty is 0.225 ns for setup and 0.05 ns for hold, with 5%
on-chip variation at both corners.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - func (ns)
     - shift (ns)
   * - hit lanes
     - ``hit<L>_*``
     - west
     - ``clk``
     - 3.0
     - 10.0
   * - sector buses and road returns
     - ``sector<S>_*``
     - south
     - ``clk``
     - 3.75
     - 10.0
   * - road output
     - ``road_*``
     - notch
     - ``clk``
     - 2.7
     - 10.0
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 18.0
     - 18.0
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - north
     - ``clk``
     - 1.875
     - held at 1
   * - test and scan, chains 0 to 7
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - ``clk``
     - 1.875
     - 10.0
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - north
     - ``ring_clk``
     - 10.0
     - 10.0

In ``shift`` both clocks run at 40 ns, and every budget that is not the ring's
is a quarter of that period. The resets are asynchronous, so their path is
bounded to 7.5 ns by ``set_max_delay`` and has no hold check. The two clock
domains exchange data only through the block's own synchronizers. The
constraints drive every input with ``sg13g2_buf_4`` and load every output with
20 fF.

The timing models give the arcs below at the clock pins. A setup or hold
margin is one value for each port and edge. A clock-to-output is a table of
the total load on the pin, which is the pin's own capacitance in the model
plus yours.

.. include:: integration_figures.inc
   :start-after: .. figures model
   :end-before: .. figures antenna

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its domain. No port accepts a transfer
while the logic behind it is in reset.

A core reset alone (``rst_n`` low while the ring runs) closes
``hit<L>_ready``, every sector output, the road credits and ``road_valid`` at
once, and clears the lanes, FIFOs, road buffers and merge. The tables and the
ring keep their contents. ``rst_n`` must stay low for at least 2 ``clk``
cycles with ``clk`` running. After the release the lanes stay closed until a
configuration transfer has completed, which takes at most 14 ``ring_clk``
cycles while ``CONFIGURED`` is set. The
pattern banks must be reset with the same ``rst_n``.

A ring reset alone (``ring_rst_n`` low while the core runs) clears the ring
outputs at the next ``ring_clk`` edge and returns the registers to their reset
values. Hit and road traffic continue, and the core keeps its enable mask and
road limit.

The full rules, with the cases where a request meets a reset, are in
:doc:`interface` (Resets).

Test mode and scan
------------------

``test_mode`` is 0 in functional use. In scan shift, ``test_mode`` and
``scan_en`` are 1, both clocks run at 40 ns, and both resets are held at 1.
``test_mode`` bypasses the reset synchronizers, so the tester controls the
resets directly, and ``scan_en`` opens every clock gate. Scan is full, with
nine chains of one clock domain each. Chains 0 to 7 are on ``clk`` and chain 8
on ``ring_clk``.

.. include:: integration_figures.inc
   :start-after: .. figures chains
   :end-before: .. figures power

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, 2.2 um
wide and 75.6 um apart for each net, running north to south. The block uses
nothing above TopMetal1. Your TopMetal2 grid feeds the straps where it crosses
them. The drop analysis of the block's sign-off took that grid as horizontal
TopMetal2 straps, ``VDD`` and ``VSS`` alternating, each net at a 100 um pitch
with ``VDD`` on y = 50 um + k x 100 um and ``VSS`` halfway between, and fed each
strap at every crossing (``signoff/hsr_power.toml``, written by
``scripts/power_sources.tcl``). If your grid is coarser, the block's drop
grows, so keep at least that density over the block.

The block's share of the static drop budget is 3% of the supply on each rail.
The drops of the block and of your grid add, so your grid must keep its own
drop at the block's straps within the rest of the chip's budget.

.. include:: integration_figures.inc
   :start-after: .. figures power
   :end-before: .. figures end

Antenna diodes
--------------

OpenROAD's own abstract carries no antenna figures, so the block's abstract is
written by ``scripts/write_abstract.tcl``. Each input pin has the gate area
that it drives inside the block as ``ANTENNAGATEAREA``, from the kit's LEF.
An input that has an ``sg13g2_antennanp`` diode in the database also has the
diode's diffusion area (2.0154 um2 each, from the kit's LEF) as
``ANTENNADIFFAREA``. An input without a diode has none, so your antenna check
sees that pin unprotected and your flow must protect it. Each output has the
diffusion area of its driver.

.. include:: integration_figures.inc
   :start-after: .. figures antenna
   :end-before: .. figures chains

What the views leave out
------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Left out or estimated
   * - ``hsr.lef``
     - Routing inside the block: the layers are obstructed whole. No partial
       metal areas of the pins, so your antenna check counts only your own
       wires to them.
   * - ``hsr_slow.lib``, ``hsr_fast.lib``
     - The 5% on-chip variation: ``write_timing_model`` times the paths
       without the derates, so each setup and hold margin lacks the 5% that
       the derates add to the data path and take off the clock path, about
       0.15 ns for each 3 ns of insertion delay. Each setup and hold margin is one value, taken at a sharp input edge.
       Hold uses the same clock-to-output table as setup. The resets carry
       only a setup arc, without recovery and removal. ``test_mode`` and
       ``scan_en`` have no arcs, since the models are of the ``func`` mode.
       There is no model of ``shift`` and no power data, and ``VDD`` and
       ``VSS`` appear as plain pins without arcs rather than as supply pins.
   * - ``hsr_slow.spef``, ``hsr_fast.spef``
     - The corners are estimates: the kit's nominal rules with the
       capacitance scaled by 1.12 and 0.88. The kit's own corner rules also
       move the resistance by about 20%, which these leave at nominal.
   * - ``hsr.v``
     - Fill and decap cells, and the supply connections.
   * - ``hsr_func.sdc``, ``hsr_shift.sdc``
     - The comments and reasons of ``constraints/hsr.sdc``. The port budgets
       are tied to one register's clock pin by ``-reference_pin``, so these
       files apply to the block's own netlist only, and are not read at the
       chip.

For sign-off at the chip, time the block flat from ``hsr.v`` and the SPEF of
the corner, and use the timing models for implementation.

Read-back check
---------------

``make check-views`` reads the views back with the tools alone.

* The abstract loads in OpenROAD. Every pin lies on the edge that
  ``flow/pin_order.cfg`` gives it, in the file's order, the supplies are
  TopMetal1 straps, Metal1 to TopMetal1 are obstructed and TopMetal2 and the
  notch are not, and every input has a gate area.
* Each timing model is timed in OpenSTA against the flat netlist with the
  same corner's SPEF, with every port at zero delay from an ideal clock edge.
  Every port's setup and hold slack must agree within 2 ps at inputs and
  20 ps at outputs, where the model interpolates a table of seven loads. The
  clocks and resets are left out, because the resets are bounded only by
  ``set_max_delay``.
* Each mode's SDC, read with the netlist and SPEF in OpenSTA, must give the
  worst setup and hold slack of the block within 5 ps at both corners. The
  block's slack is timed on the final database with ``constraints/hsr.sdc``
  in the same mode. The written SDC ties each budget to one register for both
  corners, where the block's constraints pick one at each corner.

``make check-views-selftest`` moves ``hit0_data[0]`` to the north edge,
scales one clock-to-output of the slow model by 1.5 and slows the core clock
of the ``func`` SDC to 8 ns, and expects each to fail.
