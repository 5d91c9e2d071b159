Hit steering and road collection block: specification
=====================================================

The block ``hsr`` sits beside the sixteen full-custom pattern banks of a
track-trigger associative-memory chip. It takes four lanes of detector hits,
looks each hit up in its lane's superstrip table, drops hits outside the
regions that the level-1 accept names, and copies the rest into sixteen sector
FIFOs that feed the pattern banks. On the way back it collects the roads that
the banks return and merges them onto one road output. A daisy-chained register
ring, on its own 25 MHz clock, loads the tables and the configuration and reads
the status. Every chip of a board serves one sector group of the tracker. The
division of the tracker into overlapping sectors, each served by its own
engine, follows *Fast Tracker for Hadron Collider Experiments*, section II.B
(System Segmentation and Scalability), and the chip's role beside the pattern
banks follows *Innovative Multi-chip system for multi-purpose PAttern
Recognition Tasks (IMPART)*, section "The architecture of AM chip".

The ports, words, registers and the outcome of every conflict are given in
:doc:`interface`. This page gives the structure, the clocking, the floorplan
and the budgets behind them.

Release 1.0 is commit 85f7b3b: its release run, from a clean checkout,
passed the sign-off and its release bars (see the record of release 1.0).
This page describes the flow that follows it, in which each stage closes what
it causes, with a clock slew guard after the repair. That flow, with the
mended snapshot crossing, is signed off at commit 1ad4f89 with run rc12 (see
the record of the SRAM clock aim and read-back target at the tree stage).

The block is one flat level, with top module ``hsr``, in IHP SG13G2 with the
kit's standard cells and eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros.
About 31,000 cells and eight macros place and route flat in one run. A
partition would put a boundary budget on the lookup path, whose latency is
fixed.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``hsr_lane``
     - 4
     - input skid, header and trailer parse, bank select, SRAM read and write
       control, mux register, region filter, superstrip add, post-lookup queue
   * - ``hsr_table_ram``
     - 8
     - wrapper of the 256x64 macro: BIST pins tied off, ``A_BM`` all ones,
       ``A_DLY`` tied to 1
   * - ``hsr_crossbar``
     - 1
     - per-lane transport registers, header and trailer barriers, enable
       mask snapshot, all-or-nothing grant of each hit's copies against FIFO
       space, end-of-event insertion
   * - ``hsr_sector_fifo``
     - 16
     - four write ports, one read, ``SECTOR_FIFO_DEPTH`` entries, sector bus
       output register
   * - ``hsr_road_buffer``
     - 16
     - road input register, buffer of ``ROAD_CREDITS`` = 6 entries, credit
       return
   * - ``hsr_road_merge``
     - 1
     - two-level round-robin, road limit, terminate, trailer, tag FIFO of
       three open events
   * - ``hsr_ring_node``
     - 1
     - ring packet receive and forward, register file, table and snapshot
       staging
   * - ``hsr_cdc``
     - 1
     - four-phase handshakes between the domains for configuration, table
       access and status snapshots
   * - ``hsr_status``
     - 1
     - eleven event, hit, drop, stall, road and termination counters with
       their snapshot
   * - ``hsr_clock_gate``, ``hsr_sync``, ``hsr_reset_sync``
     - many
     - wrappers of the clock gate cell, the two-flop synchronizer and the
       reset synchronizer, whose assertion is asynchronous or, with
       ``SYNC_ASSERT``, clocked

Each lane's table is 512 entries of 64 bits. The memory release withdraws the
single-port 512x64 macro, so each table is banked as two 256x64 macros,
selected by the module's most significant bit. Only the selected bank is
enabled for a lookup.

Lane pipeline and latency
-------------------------

E0 is the edge at which ``hit<L>_valid`` and ``hit<L>_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - E0
     - lane input register
     - skid buffer output
   * - E1
     - SRAM address and enables (macro clock)
     - word type decode, bank select from ``module[8]``
   * - E2
     - mux register
     - SRAM access (up to 5.3 ns at the slow corner), bank select mux
   * - E3
     - filter register
     - shift, 16-bit add with overflow, sector mask AND region mask
   * - E4
     - crossbar transport register
     - post-lookup queue bypass, transport to the FIFOs
   * - E5
     - FIFO entry
     - grant against FIFO space with the enable mask snapshot
   * - E6
     - sector output register
     - FIFO read

The latency from E0 to the sector bus is therefore 6 cycles against the limit
of 8. The two spare cycles may be used for transport only after the plan is
reviewed again. ``hit<L>_ready`` comes from a register. A lane issues an SRAM
read only when its post-lookup queue has room for every read in flight, so a
stall never loses read data. No combinational path runs from FIFO state back
to a port.

Credit loop
-----------

A road word returns one credit when the merge takes it from the buffer. The
credit then passes the credit output register (1 cycle), the bank (1 cycle),
the road input register (1 cycle) and the buffer write (1 cycle). The merge
decides a take one cycle later, and the pop to the buffer is registered,
because it runs to all sixteen road buffers, so a credit comes back every 6
cycles. One sector alone sustains one word per cycle only with at least 6
credits outstanding, and ``ROAD_CREDITS`` is 6. The buffer shows its second
entry to the merge while a pop is in flight, and holds exactly the credits,
so it never overflows.

Open events
-----------

An event is open from its admission at the header barrier until its trailer
leaves the road output. At most three events are open. The hit side waits at
the header barrier rather than open a fourth, so the terminate event number,
modulo 4, always names one event without doubt.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - core
     - ``clk``
     - 7.5 ns (133.3 MHz)
     - lanes, crossbar, FIFOs, road path, status, SRAMs
   * - ring
     - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ring node, register file, ring side of the handshakes

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage reset synchronizer in that domain. In ``test_mode`` the
synchronizers are bypassed so that the tester controls the resets.

The logic that drives the table SRAMs is the exception. A macro whose enable,
write enable or address changes between clock edges can disturb a stored row
or write to a wrong address, and the tables are not reloaded after a core
reset. The table SRAM inputs therefore change only at rising ``clk`` edges,
also while the core reset is asserted. The lanes take the core reset
from a second synchronizer (``u_lane_reset``, with ``SYNC_ASSERT``) whose
first stage samples ``rst_n`` as data. Its assertion passes both stages, and
the lane registers behind the SRAM inputs (the input valid and close flags,
the table cycle and the credit count) take it as a synchronous clear, so
they clear at the third or fourth ``clk`` edge after ``rst_n`` falls and the
SRAM inputs change only on paths that timing analysis checks. Its release
takes the same two stages as the core reset synchronizer. An asynchronous
clear from the same synchronizer was tried first. It reaches the SRAM pins
through the reset buffer tree and the flops' clear-to-output arcs, which
static timing does not follow by default, and with those arcs enabled the
clock-tree database showed the SRAM inputs changing between 7.2 and 12.3 ns
after the launching edge, across the next SRAM edge at 10.3 ns. A core reset at
any moment, also during a table write or a lookup, leaves every table entry as
it was. ``rst_n`` must stay low for at least 2 ``clk`` cycles, with the clock
running, so that the lane synchronizer is sure to see it.

The lane reset also clears every register that feeds the lane registers
directly, so that none of them sees an input change between edges. These are
the crossbar, whose ``token_ready`` feeds the credit count, and the core side
of the configuration and table handshakes, whose ``cfg_loaded`` and table
request feed the lane's ready and table cycle. ``hit<L>_ready`` keeps its
asynchronous clear, so that the port closes as soon as ``rst_n`` falls, and
each lane follows its own copy of the ready, which clears with the lane
reset. A word that this copy takes after ``rst_n`` falls is cleared with the
lane and never reaches a sector bus. The crossbar still reads the FIFOs and the
merge, which clear asynchronously. A crossbar register that samples such a
change can go metastable, but it has a whole ``clk`` cycle to settle before a
lane register reads it. The other lane registers, the crossbar and the handshakes take the lane
reset as an asynchronous clear, a path timed on ``clk`` with recovery and
removal checks. In ``test_mode`` it is bypassed like the other
synchronizers. The status counters take the lane reset too, so that the
edge at which a snapshot loads the hold registers never meets a counter
being cleared between edges. A fourth synchronizer (``u_handshake_reset``)
releases the ring reset on ``clk`` for the core side of the snapshot
handshake, which the core reset does not clear (see Crossings).

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 40 ns. Scan is full, with nine chains
of one clock domain each (``scan_in[8:0]``, ``scan_out[8:0]``). Chains 0 to 7
are on ``clk`` and chain 8 on ``ring_clk``. No chain ends on the first stage of
a synchronizer. The design has 10,222 flops, so the eight ``clk`` chains hold
1,196 or 1,197 flops each and the ``ring_clk`` chain 648. A shift of the
longest chain takes 1,197 cycles of 40 ns, about 48 us.

Every register group that has an enable is clock gated through
``hsr_clock_gate``, a wrapper of ``sg13g2_slgcp_1`` whose test enable is
``scan_en``, so every gate is open during shift.

Crossings
---------

The configuration (enable mask and road limit) is written in the ring domain
and copied into core shadow registers by a four-phase handshake that runs
while ``CONFIGURED`` (register ``CONTROL``) is set. Its request rises only
while ``CONFIGURED`` is 1, and the staging register is loaded at that edge.
A request that is up completes in any case. The shadow registers have no
reset, so a core reset alone reloads them only once ``CONFIGURED`` is set. A
ring reset clears ``CONFIGURED``, so the core keeps its configuration and
traffic continues. The reset values of the registers reach the staging only
when software sets ``CONFIGURED`` again without writing them.

A core flag, cleared by the lane reset, keeps ``hit<L>_ready`` low after a
core reset. The first transfer that the core completes after the release
only arms the flag, because its request may have risen, and its staging been
loaded, before the release and before a ring write made during the reset. The
second transfer loads the shadow registers and sets the flag. A request rises
at most 4 ``ring_clk`` cycles after the reset clears the core's acknowledge,
and one full handshake takes 6 ring cycles, or 8 when the ring side's two
synchronizers each take a late sample. The core side answers each edge of the
request within 4 core cycles (30 ns), inside one ring cycle. With the capture
and the ready register this gives at most 14 ring cycles from the release to
``hit<L>_ready``, the bound in :doc:`interface`. From the packet that sets
``CONFIGURED``, the commit and the first request take 2 ring cycles, so that
case stays within 12.

Table access and status snapshots use their own four-phase handshakes with
held data. Staging and hold registers have no reset, so a reset of the other
domain never changes data that a handshake is reading. The core side of the
snapshot handshake takes the ring reset, released on ``clk``
(``u_handshake_reset``), and not the core reset. A core reset therefore never
clears an acknowledge that the ring side has already sampled, and the hold
registers load once for each request. The lane reset, which asserts on a
``clk`` edge, holds back a snapshot that is not yet taken when it asserts and
also clears the counters, so the edge that loads the hold registers sees
either the counts or zero. A snapshot that a core reset meets may therefore
complete while the reset is asserted, with the counts from before the reset
or with zero. The core side of the table handshake takes the lane reset, because it
drives the table SRAMs. An access that the core acknowledged just before a
core reset is performed again after the release for the same request, and
the read hold then loads the same entry, so none of its bits changes while
the ring node captures it.
Every crossing is a two-flop synchronizer or held data whose capture enable
follows from such a synchronizer. The lane reset synchronizer is the one
crossing that takes a reset port as data.

In the constraints each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period, with its hold check removed.

SRAM read path and hold
-----------------------

At the slow corner the macro's clock-to-output is 5.15 to 5.29 ns. Its
address setup is negative (the address may settle up to 0.2 to 0.7 ns after
the edge), but its address hold is 0.85 ns and its data hold about 1.05 ns at
sharp edges. The read path from the macro
clock to the mux register has

* 7.50 ns period, less 0.225 ns uncertainty,
* less 5.29 ns access with 5% derate (5.55 ns),
* less about 0.3 ns of wire and the 2:1 bank mux, and 0.15 ns setup,

which leaves about 1.3 ns. The macro clock pins are planned 0.5 ns ahead of
the lane registers, which adds 0.5 ns to this path and to the address hold,
and costs 0.5 ns on the address path, which has about 5 ns to spare. With the
advance, the address and data hold at the slow corner needs at most one delay
cell per pin.

Size
----

The plan counted about 7,300 flops (scan flops with reset, 63.5 um2 each) and
24,000 other cells, about 0.70 mm2, with 15 to 20% more for the clock tree
and repair. The first synthesis (see the run record of the first synthesis)
gave 33,425 cells without the buffers that ABC leaves, 9,911 of them flops,
and 0.851 mm2 of placed cells once the flops are scan flops. The FIFOs and
road buffers hold most of the extra flops.

At ``SECTOR_FIFO_DEPTH`` 8 the design measures 35,961 logic cells (buffers
and ties aside) and 10,222 flops in sign-off's count of the synthesized
netlist, and that is the planned size from here on. The design is neither
padded nor cut to meet the first estimate of 31,000 cells.

``SECTOR_FIFO_DEPTH`` is the legal depth (6 to 12) that comes nearest 31,000
cells. The sector FIFO holds exactly its depth in entries. A depth that is not
a multiple of 4 needs a write mux per entry, so depth 6 comes out about 200
cells larger than depth 8, and the depth stays at 8.

Floorplan
---------

The die is a 1.6:1 rectangle with its northeast corner notched for the track
fitter, 35% of the width by 40% of the height. Utilization is 50%, counted as
standard-cell and macro area over the notched core. With about 0.83 mm2 of
cells and 0.745 mm2 of macros, the notched core is about 3.15 mm2. A full
rectangle of width W and height W/1.6 less the notch (0.35 W by 0.4 W/1.6)
has 0.86 W\ :sup:`2`/1.6 of area, so the core is about 2.42 mm by 1.51 mm and
the notch about 0.85 mm by 0.60 mm.

The outline is fixed from the first synthesis by ``flow/floorplan.py``. The
placed cells with scan flops take 0.851 mm2, and with 17.5% for the tree and
repair 1.000 mm2, so the notched core is 3.489 mm2. The core is 2548.3 um by
1591.4 um with a notch of 891.8 um by 635.0 um, and the die, with a 10 um
margin, is 2568.5 um by 1614.1 um.

The first routed layout (see the run record of the final routing) held
1,195,804 um2 of standard cells without fill and taps, 19.6% more than the
1.000 mm2 that the outline allowed for after the tree and repair, so
utilization over the notched core was 55.6%. The outline was then taken again
from the same generator with that routed area (``make outline``, which gives
``--cell-area 1017705``, the routed area less the 17.5% allowance). The core
is 2687.5 um by 1678.3 um with a notch of 940.8 um by 672.8 um, and the die is
2707.7 um by 1701.0 um, 3.878 mm2 of notched core. The die area is frozen
with the outline (4.560 to 4.606 mm2 of bounding box in the sign-off limits).

Each lane is a sandwich on the west edge. Bank 0 is placed R0 with its pin
edge facing down, and bank 1 is placed MX below it with its pin edge facing
up, so both banks' ``A_DOUT[i]`` pins sit at the same x and face each other
across the channel between them. The four sandwiches fill the west edge from
the core's top to its bottom, 9.7 um apart, and the channels take the height
that the macros leave, 172.3 um each (``flow/macro_place.tcl`` derives it
from the core). Both pin edges have 10 um keep-outs. The first outline had
110 um channels and a blocked strip of 170 um under lane 3, and the channel
could not take the whole lane, so cells that did not fit were placed in other
lanes' channels or piled up at the channel mouth (see the run record of the
lane logic held or placed freely). A sandwich is 784 um by 410 um. Each
lane's hit pins sit at the west end of its own channel.

Global placement pulls the outer lanes toward the die centre, into the next
lane's channel, because it does not know that no wire may cross an SRAM.
After the first global placement, ``flow/lane_registers.tcl`` therefore
spreads each lane's 355 registers and clock gates over its own channel, in
ten columns about 77 um apart, in the order of x and y that the first
placement gave them, and holds them there while the second global placement
places the rest. The lane's logic then gathers around its registers in the
channel. The registers are released for legalization afterwards. Moving the
lane's cells after global placement was tried first and packed the channel
mouths to full rows, where global routing did not converge (see the run
record of closure placement). The placement density is 0.42, below the 0.55
of the first layout, which packed the south-east at the placer's density and
left more of the core empty.

The SRAMs have a halo of 2.4 um (five sites) on their east edge. A cell's
n-well reaches 0.24 um past its outline, the SRAM's n-well fills its own, and
the kit's rule NW.b1 keeps n-wells on different nets 1.8 um apart. The other
pin-less edges lie on the core edge or on the blocked gaps between
sandwiches.

Signal routing over the SRAMs is limited to nets that join two lanes'
channels. The macros obstruct Metal1 to Metal3 and most of Metal4, and the
flow adds routing obstructions on Metal4 and Metal5 over each macro for global
and detailed routing, so a lane reaches its SRAM pins through its channel's
east mouth. Nets that join cells in two channels cross on TopMetal1 alone,
between the straps, each of which is kept one spacing (1.64 um) clear of
signal wires. These are the table write data, which one register drives into
all eight SRAMs, and scan links between the lanes' registers. The
obstructions are taken out before the final database is written.

The table read-back selection is placed by rule. During global placement
each lane's 64 ``sg13g2_nand2_1``, which gate its table entry with its
``table_read_done`` register, are held at the east end of the lane's own
channel, and the 64 ``sg13g2_nand4_1`` that merge the four lanes for the CDC's
capture registers are held in a band just east of the stack, between lane 0's
and lane 1's mouths (``flow/read_back_cells.tcl``). They are freed for
legalization with the other held cells. Left to the placer, lane 3's gates
went into lane 1's channel on the second candidate, and the read-back missed
setup by 1.997 ns after a later move took one of them 535 um east.

After the clock tree, ``flow/channel_strays.tcl`` moves a combinational cell
out of its channel only when its nets reach another lane's channel, it has
more pins on its nets outside its channel than in it, and its setup slack
covers the detour (0.5 ns a millimetre and 0.3 ns in hand). It goes just out
of its channel's east mouth, at its own height, in a band a tenth as wide as
the channel. A cell with as many pins in its own channel stays: moved, a nor2
of lane 1's ``hit_ready`` logic with two of its three pins in the channel had
the slack for the detour, drove a wire back 384 um, and the routed path missed
setup by 2.890 ns after repair on the third candidate. An earlier version
moved such cells to the mirror of their place east of the stack, which put
read-back gates up to 1,500 um from the channel pins that they join (see the
run record of the tracks on the cells' grid).
The first layout let 404 nets cross the stack on Metal4, Metal5 and
TopMetal1, where the router could not clear the spacing to the SRAM grid, and
95% of its violations sat there (see the run record of closure placement).

The routing tracks are laid on the cells' grid (``flow/make_tracks.tcl``):
Metal1 to Metal5 at 0.48 um in x and 0.42 um in y from the origin, the
technology LEF's pitches, so that a vertical track runs on each site's pin
column and a horizontal one on each pin row, and TopMetal1 at 3.28 um, its
width plus spacing. The platform's tracks (0.42 um across the vertical
layers, 0.48 um across the horizontal ones, 2.28 um on TopMetal1) missed both;
with them the same flow's global route ended with 192 overflowed edges, and
with these with none, and detailed routing took five to seven passes and
about 20 minutes where it had taken fifteen and 107 (see the run record of
the tracks on the cells' grid).

East of the sandwiches, each sector's FIFO and road buffer lie in a slice
about 117 um wide under the sector's own pins, in bank order along the south
edge (816 pins in about 1.62 mm, a 2 um pitch, sector 0 at the west end). The
road buffers form a tier along the edge up to y = 300 um and the FIFOs a tier
above it up to y = 760 um. After the first placement, ``flow/sector_row.tcl``
deals each unit's registers out over its slot and holds them while the rest is
placed (``HSR_SECTOR_ROW = grant``, the default). The crossbar's grant
registers (the sixteen FIFO write enables, the end flags and the room
registers, 144 in all) are held together above the row where the first
placement put them, and each of the four write groups keeps its data
registers above its own four slots. The one-cycle decision from the lane
heads and the room registers to the write enables so stays compact, and the
long wire to a far FIFO lies after the write enable register, in the cycle
that the FIFO has for its write. Two rows without the grant hold were worse
at global route than the block of release 1.0 (see the run record of the
sector row trials), because they stretched that decision over the row's
1.85 mm. Release 1.0 placed the FIFOs in a block around the crossbar and
used no row; ``HSR_SECTOR_ROW = none`` gives that placement.

Every signal port has a ``sg13g2_buf_1`` at the legal site nearest its pin,
and each register whose data input an input buffer drives stands 12 um further
in (``flow/port_cells.tcl``, before the second global placement). Both are
held while the rest is placed and released for legalization. The input words
of the hit lanes so sit at the west end of their channels and the road buffer
input registers under their pins. Output registers stay with their unit, in
the sector's slice or with the merge, and the buffer at the pin takes the
wire. Held at the south edge, the FIFO output registers put their entry
selection 300 to 700 um away, and a trial missed setup by 3.9 ns on
``u_fifo_0.valid`` after routing. A register reached from a port only through logic, such as the
lanes' valid inputs into the input clock gates or ``road_ready`` into the
merge, stays where placement puts it. ``test_mode`` is buffered as well,
although case analysis holds it, because ``buffer_ports`` leaves such inputs
out. The placement check holds every output's driver and every input's first
cell to 200 um from its pin. In release 1.0 the placer had pulled the port
buffers toward their logic, and 400 of the 455 outputs were driven from over
200 um away, which the closure rounds then mended with buffers after routing.

The ring node, register file, status counters and CDC lie at the north,
west of the notch and beside the ring pins: after the first placement,
``flow/unit_registers.tcl`` deals their 1,603 registers and clock gates out
over a box 640 um by 570 um there, in the order that the first placement gave
them, and holds them while the rest is placed. Held there in an earlier flow,
the table read-back from the SRAMs of all four channels reached the CDC
registers 2.79 ns late after the tree (see the run record of the lane
channel mouths), through gates that the stray move had mirrored far east;
with the move to the channel mouths it was 0.55 ns late after the tree and
was repaired. Left to the placer, those registers had gone into lane 2's
channel, which brought its mouth to about 790 crossing nets. The clock pins
are on the north edge, and a ``sg13g2_buf_16`` at each pin drives the wire to
its tree's root near the die centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - hit lanes, each at the west end of its lane's channel
   * - south
     - sector buses and road returns, sector 0 at the west end
   * - notch, inner vertical edge
     - road output
   * - north, east of the SRAM stack
     - ring in and out, clocks, resets, test and scan

Power grid
----------

Signals and supplies use Metal1 to TopMetal1. TopMetal2 belongs to the chip
grid. The grid has Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um
pitch, which the chip's TopMetal2 grid feeds where they cross, and Metal5
stripes over the SRAMs. The static drop is at most 3% on each rail, a share of
the chip's budget, since the drops of the levels add.

The SRAMs bring their supplies up only on Metal4: 68 ``VSS!`` pins and four
``VDD!`` pins over the macro's full height, 64 ``VDD!`` pins over the
38.8 um of the periphery, and 64 ``VDDARRAY!`` pins over the 73.3 um of the
array. Horizontal Metal5 stripes cross them and meet the TopMetal1 straps. The
stripes' pitch is set by the pins, not by the drop. A whole 2.2 um stripe
must cross the periphery band in either orientation, so the pitch is at most
38.8 - 2.2 = 36.6 um, and 30.24 um (eight rows) is taken. That puts four
stripes across each macro, 7% of Metal5 over it, where the first grid used
15.12 um and 15%.

The drop in this grid is small. The eight SRAMs drew 8.2 mW together on the
workload at the typical corner (see the run record of the first full
sign-off), about 0.86 mA each at 1.2 V. A 2.2 um Metal5 stripe (0.103 ohm per
square) fed from TopMetal1 straps 75.6 um apart has 0.103 x 37.8 / 2.2 / 2 =
0.9 ohm from the strap to its middle. Even if one stripe carried a whole
macro's current, it would drop 0.8 mV, 0.06% of the supply and 2% of the 3%
budget. With four stripes and the straps feeding both ends, the grid's share
is far smaller, so the pitch is left to the pin geometry.

Antennas
--------

The SRAM's LEF gives every signal input an antenna gate area (0.20 um2 on
Metal2) and the outputs a diffusion area, so the router's antenna check sees
the nets into the macros, and the flow's antenna repair protects them like any
cell input. The block's own inputs are another matter. The chip's nets reach
them from outside on any layer, and an abstract carries no antenna figures, so
an ``sg13g2_antennanp`` diode is placed beside every input port ahead of
global routing (``flow/port_diodes.tcl``). The cells' antennas are repaired on
the global routes, with jumpers, diodes and a fifth of the ratio in hand, at
the end of the global routing stage (``flow/post_global_route.tcl``), and what
remains after detailed routing is repaired in the repair stage
(``flow/post_route_repair.tcl``) with diodes and the router's incremental
pass, as the platform flow does after detailed routing. On the clock-fix
layout the global routing stage inserted 591 jumpers and 77 diodes and ended
with no antenna violation on the global routes (see the run record of repair
before and after detailed routing).

Repair after routing
--------------------

Slew, capacitance, setup and hold are repaired three times: after the clock
tree on placement parasitics, on a first global route inside the global
routing stage (``flow/grt_repair.tcl``), and on the routed layout's extracted
parasitics by engineering change (``flow/post_route_repair.tcl``). The last
repair keeps every wire that it did not touch and routes only the nets of new,
resized or moved cells and the nets whose pins changed; the cells that it did
not touch stay locked while it legalizes. Extraction runs in a session of its
own (``flow/post_route_extract.tcl``), since the detailed router reads some of
the wires that extraction orders back as diagonal segments (DRT-1010), and the
repaired database is written before the last extraction, which drops the
router's patches.

The kit's extraction rules are nominal only. The repair reads a file for each
corner, with the capacitance scaled by 1.12 at the slow corner and by 0.88 at
the fast one, as the sign-off reads its corners, so that it aims at the
sign-off's figures: unscaled, the routed layout of commit b01c4e0 read 0.8 ns
better at the slow corner than the sign-off did. The earlier repairs' estimates
scale each corner's capacitance the same way (``flow/corner_rc.tcl``), and give
TopMetal1, to which the platform's values give no resistance or capacitance,
the technology LEF's. The nets that the repair makes or changes get a
placement estimate, on which it can also buffer; the global routes' estimate
cannot serve on a routed database (RSZ-0074). The repair's setup pass sizes
and buffers but swaps no pins, clones no gates and removes no buffers: those
moves reconnect routed nets, and a pin swap stopped the stage with GRT-0703.

The clock tree stage is responsible for the clock arrivals that the sign-off
judges after routing: the port skew, the SRAM clock advance and the clock pin
slew. After routing, only the clock slew guard may edit the tree (see below).
After the tree builder, in this
order (``flow/post_cts.tcl``):

#. Clock wires are estimated with Metal4's resistance and capacitance. On the
   routed grant layout, extraction matched this estimate within 0.09 ns on
   each lane's register mean arrival and within 0.06 ns on each lane's SRAM
   clock advance, while the Metal3 estimate of earlier flows read the lane
   registers 0.30 to 0.50 ns late, so that an advance chosen at 0.45 ns came
   out at 0.16 to 0.44 ns.
#. Clock gates more than 100 um from the centroid of their loads and leaf
   buffers more than 150 um from that of their registers move to it
   (``flow/clock_pull.tcl``). The placer puts a gate by its enable logic, and
   the tree builder left leaf buffers of gated clocks at the lane channels'
   east mouths, up to 1,000 um from their registers. Moved, the wire lies
   ahead of the gate or leaf, where a tree buffer drives it.
#. Every group of register clock pins more than 250 um from its net's driver
   gets a ``sg13g2_buf_8`` at its centroid (``flow/clock_strays.tcl``). The
   tree builder hangs a few registers on branch nets that run the length of a
   lane channel. On the routed grant layout without this step, 15 clock pins
   were over 150 ps at the typical corner, the worst at 241 ps, 700 um from a
   branch buffer.
#. A ``sg13g2_buf_16`` at each clock pin drives the wire to the root buffer,
   and each clock gate whose port registers arrive on average more than
   0.10 ns ahead of the core clock's mean gets ``sg13g2_buf_2`` cells ahead of
   its clock pin until they do not (``flow/port_clock.tcl``). A gated branch
   has fewer levels than the ungated tree, and the lanes' input word
   registers behind the input clock gates came out 0.21 to 0.61 ns early.
   Port registers more than 0.25 ns after the mean go the other way, at the
   end of the stage (``flow/port_clock_late.tcl``): the latest first, each
   moves its clock pin up the tree onto the input net of its leaf buffer, a
   level at a time and up to three, where that net has room under the
   fanout limit, and only while the moved clock pin reads at most 0.40 ns
   of slew in the estimate. The lanes' ungated control registers on port
   paths hang on the deepest leaves, and one candidate routed them 0.547 ns
   after the mean. The estimate cannot judge the slew of a move onto an
   upper tree net. On run rc10 two of the four registers moved onto such
   nets routed 162 and 174 ps of clock slew at the typical corner, 400 to
   550 um from their drivers, and the other two 0.180 and 0.198 ns at the
   slow corner, while the nine moved onto leaf nets stayed well within
   the limit. In a first tree stage of run rc12, a buffer beside each register
   moved onto a net that also drives clock buffers gained only 0.001 to
   0.015 ns in the estimate, which reads slew at the end of long clock wires
   up to 0.55 ns, against about 0.2 ns when routed. So the clock slew guard
   after the repair judges these moves on the extracted wires.
   The table read-back registers of the CDC get delay buffers too, and their
   target is the latest of the four lanes' ``table_read_done`` registers,
   which launch into them, but at most 0.25 ns after the mean. Their data
   comes from the SRAMs through the lanes' read-back selection, and with
   their branch 0.72 ns ahead of that launch the routed read-back missed
   setup by 1.85 ns in a trial, before the read-back selection was held in
   its lanes. The sign-off counts them as port registers, and on run rc10,
   aimed at 0.638 ns, they routed 0.545 ns after the port registers' mean
   with 1.113 ns of setup slack. Their own data goes to the ring clock
   under a maximum delay that ignores clock latency, so the later capture
   costs no path out of them.
#. The SRAM clock taps are chosen (``flow/sram_clock.tcl``) for an advance of
   0.41 ns on the estimate, so that the routed advance comes out near the
   planned 0.5 ns. On run rc10, taps chosen for 0.5 ns read 0.517 to
   0.547 ns here and 0.585 to 0.657 ns on the slow corner's extraction,
   scaled as the sign-off scales it, lane 2 over the 0.65 ns bound. Where the
   best tap falls short by more than 0.04 ns, the next tap up is taken, and
   a tap whose advance is more than 0.04 ns long gets ``sg13g2_buf_2`` cells
   ahead of the lane's SRAM clock driver until it is no longer long. One
   such cell takes about 0.1 ns off, so the trim can end below the aim: on
   run rc12 lane 3 came to 0.333 ns with one. The extraction read the
   advance 0.056 to 0.130 ns above this estimate on run rc10 and 0.011 to
   0.095 ns above it on run rc12, where the four lanes routed 0.391 to
   0.511 ns.
#. The reset trees are sized, the cells that join two lane channels move
   out of their channel's mouth as the placement section states, and
   ``repair_design`` and ``repair_timing`` repair slew, capacitance, setup
   and hold at both corners.

The taps are chosen before the reset trees, the channel strays and the
repair, and are not read again. A check that set them again at the end of
the stage, on the same Metal4 estimate, read the advance 0.07 to 0.18 ns
lower than extraction after routing did, and was left out (see the run
record of closure at the stage that causes it).

The repair stage after routing (``make repair``) sizes and buffers for slew,
capacitance, setup and hold on the extracted parasitics, routes the touched
nets incrementally and repairs the antennas, once. A second round, from the
first round's finished database, took the second release candidate's setup
from -0.234 to -1.997 ns, when its incremental routes laid two table
read-back nets at twice their capacitance, and mended none of the 73 SRAM
write-data pins over their slew limit; it is no longer run. The repair
places its buffers on the placement estimate, which draws a net straight
over the SRAM stack, while the detailed router takes nets between two lane
channels round the stack's east side: lane 2's write data bit 34 was
estimated at about 320 um from a buffer in lane 1's channel and routed at
0.309 pF through both channel mouths. So the stage ends with edits on the
repair's extracted wires (``flow/post_repair_eco.tcl``), one for each
measured cause and none to the clock tree: a buffer beside each SRAM input
pin over nine tenths of its slew limit, a ``sg13g2_buf_8`` beside each gate
pin over the antenna ratio (3.2 times a register D pin's gate area), a size
up for each driver over its capacitance limit on the extracted wires (which
the repair's estimate cannot see), or a ``sg13g2_buf_8`` beside it that
takes its load where the library has no larger cell, setup repair by sizing alone, and hold
repair; the touched nets are routed again, the antennas get the diode
rounds, and the result is extracted at both corners. A second pass reads
the first pass's extraction and edits what its routes left, and the stage
keeps the better of the two passes (fewer failures, then the larger margin
to the release's setup and hold targets), since a pass's routes can come out
longer than the estimate it edited on. ``repair_design``
does not run there: in a trial it split a fanout of nine on a crossbar path
with a ``sg13g2_buf_1``, and the path missed by 1.658 ns. The figures that show it did its work are the sign-off's
electrical and antenna checks. Release 1.0 also ran two closure rounds after
the repair stage, which moved SRAM clock taps, copied clock buffers, and put
buffers at output pins and delay cells at hold endpoints on the routed
database (see the record of release 1.0). They are no longer part of the
flow.

A clock slew guard follows the repair (``make clock-eco``,
``flow/clock_eco.tcl``). On the repair's extracted wires, any register clock
pin over 0.16 ns of slew at the slow corner gets a ``sg13g2_buf_8`` beside it
on its own short net, and the touched nets are routed again. Typical slew was
0.67 to 0.79 of the slow figure on such pins, so the bound selects every pin
that could reach 130 ps at the typical corner. With no pin over the bound the
repaired database passes through unedited. The stage starts from the repair
stage's database, kept as ``5_5_repaired.odb``, so that it gives the same
result when it runs again.

Antennas that the detailed routes break are repaired with diodes after the
repair's detailed route; the global router's incremental route of the diodes'
nets must be allowed to pass congestion on, or the detailed router refuses
the congested guides (DRT-0352).

Technology change
-----------------

The kit set-up script builds the run-time platform outside the checkout, from
the installed kit, without any view of ``RM_IHPSG13_1P_512x64_c2_bm_bist``. A
project script fails when that name appears in the netlist, the DEF or the
GDS.
