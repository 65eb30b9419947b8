HCAL trigger primitive generator: integration
=============================================

``hcal_tpg`` is placed in the chip as one hard block of 3893.28 x 1939.14 um,
with its long side east-west. Its four ``tpg_tower`` partitions, its two
history SRAMs and its own logic are inside it and need nothing from you. You
connect its signal pins on the west, south and east edges, feed its supply at
the west and east ends of its TopMetal2 straps, and bring it three clocks,
three resets and the scan controls. The functions of the ports are given in
the interface description.

Figures come from ``make signoff`` on a clean checkout of commit 2712def,
the release 2.0 run, unless a figure names another run. That run builds both
levels from the RTL to GDS and signs them off. The outline, pins and feed
points are those of release 1.0, and the run's pin-out check found its pins
equal to the committed listing. The drop analysis of the run record
``power_feed`` was made on the layouts of commit f2c251a with the same grid,
and the release run's own drop figures are given beside it.

Outline and layers
------------------

The outline is a rectangle from (0, 0) to (3893.28, 1939.14) um. The block
uses every metal layer from Metal1 to TopMetal2 over the whole outline. Its
signals use every layer up to TopMetal2, and its supply grid runs TopMetal2
straps over the whole die on top of TopMetal1 straps, Metal5 straps and
Metal1 rails. No chip wire can therefore pass over the block, and the LEF
abstract blocks each of these layers over the whole outline. The block needs
no keep-out beyond its outline. Its pins and the ends of its TopMetal2 straps
lie on the die edge, where you connect to them.

The partitions stand from ``u_tower0`` in the south to ``u_tower3`` in the
north, with 40 um margins to the north, south and west edges and three
channels of 39.90 um between them. The top's own logic and the history SRAMs
fill an east region of about 1 mm. The specification (Floorplan) derives
these sizes.

Pins
----

The block has 723 signal pins and the two supply pins ``VDD`` and ``VSS``.
Each signal pin is a 0.20 x 0.72 um rectangle at the die edge, and pins stand
at least 0.84 um apart. The north edge has no pins. Counts and positions below
were read from the final DEF of the release run. Positions are pin centres.

=====================  ===============================  =====  ======  ================  ==================================
Interface              Ports                            Pins   Edge    Layer             Position (um)
=====================  ===============================  =====  ======  ================  ==================================
Samples                ``smp_code``, ``smp_capid``      120    west    Metal3            y 176.82 to 1768.62, 30 level
                                                                                         with each partition's sample pins
Frame strobe           ``smp_valid``                    1      west    Metal3            y 950.04, at the middle channel
Raw-data bus in        ``raw_in``                       192    west    Metal3 and        y 481.74 to 507.78, 956.34 to
                                                                       Metal5            982.38 and 1430.94 to 1456.98
Raw-data bus out       ``raw_out``                      192    east    Metal3 and        same heights as ``raw_in``
                                                                       Metal5
Primitives             ``prim_data``, ``prim_valid``    65     east    Metal3            y 815.64 to 869.40
Readout                ``ro_l1a``, ``ro_data``,         35     east    Metal3            y 994.56 to 1023.12
                       ``ro_valid``, ``ro_first``
Clocks, resets, scan   ``clk_*``, ``rst_*``,            28     south   Metal4            x 2870.40 to 3199.68
                       ``scan_*``
Configuration          ``ahb_*``                        90     south   Metal4            x 3200.64 to 3286.08
=====================  ===============================  =====  ======  ================  ==================================

By edge and layer, the west edge has 217 pins on Metal3 and 96 on Metal5, the
east edge 196 on Metal3 and 96 on Metal5, and the south edge 118 on Metal4.

The raw-data bus crosses the block in the three channels, 64 bits in each
from bit 0 in the south. The even bit of each pair is on Metal3 and the odd
bit on Metal5 at the same height, and ``raw_out[i]`` leaves the east edge at
the height at which ``raw_in[i]`` enters the west edge, so the bus of the
neighbour continues straight on.

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal2 straps, 5 um wide, which run
from the west edge to the east edge with one strap of each net every 50 um:

=====  ======================  ==============================  ==========================
Net    Straps to both edges    Centre lines (y, um)            Shorter straps, not fed
=====  ======================  ==============================  ==========================
VDD    38                      38.78 to 1888.78                3 (y 26, 978 and 1926)
VSS    39                      13.78 to 1913.78                2 (y 502 and 1454)
=====  ======================  ==============================  ==========================

The shorter straps lie in the margins and channels and stop short of the die
edge, so you cannot and need not connect them.

Sign-off's drop analysis feeds the block at both ends of every strap that
reaches the die edge, on the strap's centre line 2.5 um inside the die (x =
2.50 and 3890.78 um). That gives 76 feed points on VDD and 78 on VSS, which
the top's sign-off configuration lists, and each point is held at an ideal
supply. Your grid must therefore join both ends of every one of those straps
on TopMetal2. If it feeds fewer of them, the block's drop is higher than the
figures below, and the analysis has to be run again with your points.

The 3% static drop budget holds per rail for the block and the chip together.
The drops of the block add up from its two levels, and the chip keeps what is
left. Percentages are of the 1.2 V supply.

=================================  ===================  ===================
Static drop                        VDD                  VSS
=================================  ===================  ===================
Top level, from its feed points    0.437% (5.25 mV)     0.284% (3.41 mV)
Partition, from its feed points    0.028% (0.33 mV)     0.025% (0.30 mV)
Whole block                        0.465% (5.58 mV)     0.309% (3.71 mV)
Budget                             3% (36 mV)           3% (36 mV)
Left to the chip                   2.535% (30.4 mV)     2.691% (32.3 mV)
=================================  ===================  ===================

The block's figures come from sign-off's drop analysis on the layouts of
commit f2c251a, with the feed points above (run record ``power_feed``). The
partition's figures are the higher of its two patterns of feed points. The
release 2.0 run read 0.435% (5.23 mV) at the top and 0.033% (0.40 mV) in the
partition, on the worse rail of each (``VDD`` at both levels), 0.469% in
sum. Hold your own static drop at every feed point
to 2.5% of the supply on both rails, which keeps 3% with either run's
figures. The drops are static, at the workload's average power.

Clocks
------

=============  ===========  ==========  ======================  ===================================
Clock          Frequency    SDC period  Uncertainty, setup /    Relation
                                        hold (ps)
=============  ===========  ==========  ======================  ===================================
``clk_core``   120.24 MHz   8.316 ns    250 / 50                master
``clk_ro``     80.16 MHz    12.474 ns   375 / 50                same source as ``clk_core``
``clk_ahb``    50 MHz       20.0 ns     600 / 50                asynchronous to both
=============  ===========  ==========  ======================  ===================================

In scan shift all three clocks run at 25 MHz (40 ns).

``clk_core`` and ``clk_ro`` must come from one source, with their rising
edges aligned once in every frame of 24.948 ns, which is three core cycles
and two readout cycles. Their other closest edges are then 4.158 ns apart.
The block times the two as synchronous, so any offset between them at its
pins goes in full into the paths between them.

Balance of the core and readout clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Clock trees) holds the arrival of ``clk_core`` less that of
``clk_ro`` within 100 ps either way at the registers of every path between
them, at every corner. That difference is the block's own, from its pins to
those registers, plus the offset at which you deliver the two clocks to the
pins (``clk_core`` less ``clk_ro``). The block's own difference, from the
layout on sign-off's parasitics without derates, and what is left to you
are:

======================================  ==================  ==================
Clock difference at the 67 crossing     Slow corner         Fast corner
paths, ``clk_core`` less ``clk_ro``
======================================  ==================  ==================
Bound                                   -100 to +100 ps     -100 to +100 ps
Block, from its pins                    -53 to +24 ps       -64 to -30 ps
Offset at the pins left to the chip     -47 to +76 ps       -36 to +130 ps
======================================  ==================  ==================

The block's figures are the flat timing of the release 2.0 run, which
passed at both corners. So ``clk_core`` may reach its pin up to 36 ps before
``clk_ro`` or up to 76 ps after it, the tighter of the two corners. Flat
timing checks the block's own figure at both corners in every ``make
signoff``.

Insertion delays
~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of each clock at the top's
registers, from the block's clock pin. Your tree must balance the chip's
registers that talk to the block against these delays. The table gives the
mean in ns at the port registers from sign-off's report of the release 2.0
run, the same in both modes:

=============  ====================  ======================  ====================
Clock          Slow (1.08 V, 125 C)  Typical (1.20 V, 25 C)  Fast (1.32 V, -40 C)
=============  ====================  ======================  ====================
``clk_core``   2.195                 1.370                   0.905
``clk_ro``     2.207                 1.407                   0.961
``clk_ahb``    0.793                 0.495                   0.326
=============  ====================  ======================  ====================

The clock trees are new in release 2.0, so these delays differ from release
1.5's (``clk_core`` 2.447, ``clk_ro`` 2.508 and ``clk_ahb`` 0.684 ns at the
slow corner). Balance your tree against the new figures. The partitions'
registers are not in them. The samples go straight from the pins to
registers inside the partitions, which see ``clk_core`` at 2.037 to
2.176 ns at the slow corner in flat timing, and their budget counts from the
same mean arrival as above.

Clock slew
~~~~~~~~~~

The constraints limit the slew on every clock path in the block to 0.25 ns,
which binds at the slow corner. The block's trees were built for a
``sg13g2_buf_4`` driving each clock pin, as every input is timed. Drive each
clock pin at least as sharply, and check the limit with your own driver and
wire. In the release 2.0 run the clock-tree slew check read at most
0.203 ns at the top (``clkbuf_5_6_0_clk_ro/A``) and 0.205 ns in the
partition (``clkbuf_leaf_2_clk_core/A``), both at the slow corner.

Resets
------

Each reset is active low and asserted asynchronously. Its release passes
through a two-flop synchronizer in its own domain, and the domain leaves reset
two cycles of its own clock after the pin rises, so that clock must run. The
interface description (Resets) gives the minimum lengths, which let the other
domains' synchronizers and the handshake see each reset:

===============  ==========  =========================  ==========================================
Reset            Domain      Minimum length             Resets
===============  ==========  =========================  ==========================================
``rst_core_n``   core        80 ns (4 AHB cycles)       the top's core logic and all four
                                                        partitions
``rst_ro_n``     readout     50 ns (4 readout cycles)   the readout
``rst_ahb_n``    AHB         80 ns (4 AHB cycles)       the AHB slave
===============  ==========  =========================  ==========================================

No order between the three is required. Each can be asserted alone or with
the others, and the testbench runs both cases (the verification plan,
Runs). The
synchronized core reset reaches the four partitions as a timed path, so all
towers leave reset in the same core cycle. While the core is in reset, every
AHB access except ``ID`` gets ERROR and the readout refuses accepts.

Scan
----

The top has 10 chains and each partition 8. Core chain k runs from
``scan_in[k]`` through chain k of ``u_tower0``, ``u_tower1``, ``u_tower2``
and ``u_tower3`` and then through the top's ``clk_core`` registers to
``scan_out[k]``. The top's ``clk_ro`` and ``clk_ahb`` registers have one chain
each, and no chain mixes clock domains. Lengths were read from the scan shift
test of the release 2.0 run, and are those of release 1.5:

=======  ============  ==========================================  ==============
Chain    Clock         Registers                                   Flops
=======  ============  ==========================================  ==============
0 to 7   ``clk_core``  4 partition chains of 225 (226 in chains    1139, 1144 in
                       3 and 7), then 239 of the top's (240 in     chains 3 and 7
                       chains 3 and 7)
8        ``clk_ro``    the top's ``clk_ro`` registers              717
9        ``clk_ahb``   the top's ``clk_ahb`` registers             90
=======  ============  ==========================================  ==============

To shift, set ``scan_mode`` and ``scan_en`` high, hold the three resets high
and run all three clocks at 25 MHz. Each domain shifts its own chains, and the
longest chain takes 1144 cycles (45.76 us). ``scan_mode`` gives the reset
pins direct control of the registers, which is why the resets must stay high.
To capture, lower ``scan_en`` for one edge of each clock with ``scan_mode``
still high. Pulse ``clk_ahb`` in a capture cycle of its own, apart from
``clk_core`` and ``clk_ro``, because hold between ``clk_ahb`` and
``clk_core`` is not timed and the configuration core would take the AHB
slave's new held address and data. ``clk_core`` and ``clk_ro`` may capture
together. In functional operation hold both controls low.

The clock gates take their test enable from ``scan_en``, so in capture they
follow their functional enables and a register whose gate stays closed holds
its value. Both edges of ``scan_en`` around a capture edge reach the clock
gates. The fall closes the gates whose enables are low, and the rise opens
them again for the first shift edge after the capture. Drive both edges to
the pin within the 10 ns shift budget of the scan chains, counted from the
mean arrival of ``clk_core`` as every input budget is (Port timing). The
specification (Clocks, resets and modes) gives the bound behind that budget
and its margin.

Sign-off times shift and functional operation alone, as the modes ``func``
and ``shift``, with ``scan_mode`` and ``scan_en`` as constants. A capture
cycle in scan mode and a change of either control while the clocks run are
not timed by sign-off.

The SRAMs' enables come from scan registers and their clocks are not gated.
While ``scan_mode`` is high the RTL holds the write enable of every
coefficient SRAM and of each history SRAM's write port low at the macro, so a
scan test leaves every SRAM word as it was. What a scan test leaves in the
SRAMs depends on the release:

=======  ==========================================  ==========================================
Release  SRAMs in shift and capture                  After the test
=======  ==========================================  ==========================================
1.3      written at random                           load every coefficient of both banks again
1.4      written at random                           load every coefficient of both banks again
1.5      every write held off by a metal-only ECO,   every word kept
         reads live
2.0      every write held off by the RTL, reads      every word kept
         live
=======  ==========================================  ==========================================

The history needs nothing in any release, because the readout sends no
history word written before the core reset.

Entering and leaving a scan test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Your test controller must change ``scan_mode`` only while the three clocks
are stopped. Enter a scan test in this order, the mirror of the exit:

#. Stop the three clocks, with ``scan_mode`` and ``scan_en`` low and the
   resets high.
#. Raise ``scan_mode``, keeping ``scan_en`` low and the resets high.
#. Wait at least 80 ns.
#. Raise ``scan_en``, and start the clocks with the first shift.

The wait lets ``scan_mode`` reach every SRAM gate and reset bypass before any
edge can write. It equals the minimum length of ``rst_core_n`` and two shift
cycles. ``make scan-mode-arrival`` times both edges of ``scan_mode`` on the
final layouts against these waits (the specification, Entry to a scan test).
In the release 2.0 run the least margin was 48.48 ns, at the fall of
``scan_mode`` at the bypass of ``rst_ro_n``, whose wait is 50 ns.

Leaving scan with the clocks running could let a chain register left by the
last pattern start an SRAM write before a reset clears it. End every scan
test in the order that the interface description gives (Scan controls,
Leaving a scan test):

#. Stop the three clocks after the last shift.
#. Assert ``rst_core_n``, ``rst_ro_n`` and ``rst_ahb_n`` while ``scan_mode``
   is still high, so that the reset bypass clears every register at once.
#. Lower ``scan_mode`` and ``scan_en``, with the clocks stopped.
#. Hold the resets for at least 80 ns (``rst_core_n``, ``rst_ahb_n``) and
   50 ns (``rst_ro_n``) after ``scan_mode`` falls, and release them. The
   partitions' ``rst_n`` follows ``rst_core_n`` through the top's
   synchronizer.
#. Start the clocks.

Only the SRAM words outlast the exit. The configuration registers and the
select of the live coefficient bank are chain registers, so they come back
at their reset values, with bank 0 live. Your test program must therefore:

* read ``BANK`` before the scan test, to know which bank was live,
* write the top's and the towers' configuration registers again after the
  exit, as after power-up, and
* write 1 to ``BANK`` where bank 1 was live, which swaps it back in.

It must not load any coefficient, because both banks keep their words. A
tester that cannot stop the clocks before ``scan_mode`` changes does not
meet the entry or the exit, and the SRAM words are then not assured.

Spare cells
-----------

The base layers of every level hold spare cells, so that a late logic fix can
be made in metal and vias alone. They stand in clusters, each with one cell
of twelve kinds and four ``sg13g2_tielo`` cells that hold their inputs low:

=============  =========  ==========================================================
Level          Clusters   Where
=============  =========  ==========================================================
``tpg_tower``  27         a 9 by 3 grid over the logic band below the SRAM row
``hcal_tpg``   28         a 3 by 4 grid over the east region, four along each
                          channel, and one in the west margin beside each partition
=============  =========  ==========================================================

The derivative's partition has 33 clusters (11 by 3) and its top 28, placed
the same way. A partition's cluster holds ``sg13g2_inv_1``, ``inv_4``,
``buf_1``, ``buf_4``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``mux2_1``, ``xnor2_1``, ``dlygate4sd3_1`` and the design's scan flop
``sdfrbpq_1``. The top's clusters take stronger cells (``inv_2``, ``inv_8``,
``buf_2``, ``buf_8``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``mux2_2`` and
``sdfrbpq_2``, the others as in the partition). Every spare is named
``spare_KIND_CLUSTER`` and fixed in place, its outputs are open, and its
clock and reset pins, where it has them, are tied low. The spares are in the
netlists and the GDS of the views and draw leakage alone. Release 2.0 uses
none of them, so every level carries its full set again. They stand in no
scan chain and on no clock net. ``signoff/spares`` lists every spare and tie
of each level with its place and tie nets, and the specification (Spare
cells) gives their plan. A metal-only ECO starts from the released DEF of the
views (``tpg_tower.def``, ``hcal_tpg.def``), whose checksum the views'
manifest holds.

Masks
-----

Release 2.0 is a full mask set. Every level was synthesized, placed and
routed anew, so its layers from the wells up to Metal5 are new, and a wafer
whose base layers were made for release 1.3, 1.4 or 1.5 cannot take it. The
views, the GDS and the netlists are new as well. The outline, the pins, the
supply straps and the feed points are release 1.5's, so your floorplan, your
grid and your pin connections need no change. Read the new timing views and
insertion delays, because the clock trees are new.

Port timing
-----------

Every input was timed with a ``sg13g2_buf_4`` driving the pin and every
output with a 10 fF load. Each budget counts from the clock edge at the mean
arrival of its clock at the block's registers (see Insertion delays). An
input budget is the latest time after that edge at which data may reach the
pin. An output budget is the time that your path from the pin to its register
may take, setup included. Every minimum delay is zero, so data launched on an
edge may reach an input at once, and the block's outputs may change right
after the edge.

=======================  ==========================================  ============  ===========  ===========  ===========
Interface                Ports                                       Clock         Input, func  Output,      Both, shift
                                                                                   (ns)         func (ns)    (ns)
=======================  ==========================================  ============  ===========  ===========  ===========
Samples                  ``smp_code``, ``smp_capid``, ``smp_valid``  ``clk_core``  3.3                       10.0
Primitives               ``prim_data``, ``prim_valid``               ``clk_core``               3.75         10.0
Readout                  ``ro_l1a`` (in), ``ro_data``,               ``clk_ro``    5.0          5.0          10.0
                         ``ro_valid``, ``ro_first`` (out)
Raw-data bus             ``raw_in``, ``raw_out``                     ``clk_ro``    5.6          5.6          10.0
Configuration            ``ahb_*``                                   ``clk_ahb``   10.0         10.0         10.0
Scan chains 0 to 7       ``scan_in[7:0]``, ``scan_out[7:0]``         ``clk_core``  4.0          4.0          10.0
Scan chain 8             ``scan_in[8]``, ``scan_out[8]``             ``clk_ro``    4.0          4.0          10.0
Scan chain 9             ``scan_in[9]``, ``scan_out[9]``             ``clk_ahb``   4.0          4.0          10.0
=======================  ==========================================  ============  ===========  ===========  ===========

The resets have no budget, because they assert asynchronously, and
``scan_en`` and ``scan_mode`` are constant in both modes (see Scan for the
edges of ``scan_en`` around a capture edge). The slave never reads
``ahb_htrans[0]``, so it has no path.

Views
-----

``make views`` writes the hand-off views of each level from its
``11_finish`` layout into ``build/views/LEVEL/``, and
``build/views/MANIFEST.tsv`` lists every file with its size and SHA-256
(the views page, Building). The views of ``hcal_tpg`` are:

=====================================  ==========================================================
File                                   Contents
=====================================  ==========================================================
``hcal_tpg.def``                       final layout, the base of a later metal-only ECO
``hcal_tpg.gds``                       layout with the partitions and SRAMs merged in
``hcal_tpg.lef``                       abstract with pins, supply pins and blockages from Metal1
                                       to TopMetal2
``hcal_tpg_slow.lib``,                 timing model of the block at each corner, with the
``hcal_tpg_typ.lib``,                  functional and shift arcs
``hcal_tpg_fast.lib``
``hcal_tpg.v``                         netlist
``hcal_tpg_pg.v``                      netlist with supply pins
``hcal_tpg_slow.spef``,                parasitics of the top's wires at each corner, up to the
``hcal_tpg_typ.spef``,                 partitions' pins
``hcal_tpg_fast.spef``
``hcal_tpg_func.sdc``,                 constraints of each mode, as the timer wrote them on the
``hcal_tpg_shift.sdc``                 final layout
=====================================  ==========================================================

The ``tpg_tower/`` folder beside it holds the same files of the partition,
which the top's netlist instantiates four times. Use the views as follows:

======================  ==================================================================
Step                    Views
======================  ==================================================================
Placement and routing   ``hcal_tpg.lef``, and ``hcal_tpg.gds`` for the stream
Chip timing             ``hcal_tpg_CORNER.lib``, or ``hcal_tpg.v`` with
                        ``hcal_tpg_CORNER.spef`` and ``hcal_tpg_MODE.sdc``, the
                        partition's ``tpg_tower_CORNER.lib`` and the kit's SRAM Liberty
LVS                     ``hcal_tpg_pg.v`` with ``tpg_tower_pg.v`` and ``hcal_tpg.gds``
======================  ==================================================================

The 16-channel derivative's views are built the same way, into
``build/d4/views/``. Every cell, macro, module and library in
them carries the derivative's names (``hcal_tpg_d4``, ``tpg_tower_d4``, ``hcal_tpg_d4_slow``
and so on). Apart from the kit's cells and the layout's generated vias, which
are the same in both, no name appears in both configurations, so you can keep
the views of both in one library.

The timing models were written without port drivers, so their delays
follow the input slew and output load of your design. They keep the
functional and shift arcs, so apply your own case analysis on ``scan_mode``
and ``scan_en``. For timing through the partitions on their own wires, read
``tpg_tower.v`` with ``tpg_tower_CORNER.spef`` for each instance, as the
project's flat timing does.

Both abstracts carry antenna values on their signal pins. The router derives
them from the routed layout when it writes the abstract, so they describe the
level's own wires and cells behind each pin:

==================================  ==========  ===========================================================
Statement                           Pins        Meaning
==================================  ==========  ===========================================================
``ANTENNAPARTIALMETALAREA``,        all         area and side area of the level's own metal on the pin's
``ANTENNAPARTIALMETALSIDEAREA``                 net, by layer
``ANTENNAPARTIALCUTAREA``           some        area of the level's own vias on the pin's net
``ANTENNAMODEL OXIDE1``,            inputs      gate area that the pin reaches inside the level
``ANTENNAGATEAREA``
``ANTENNAMAXAREACAR``,              inputs      the largest cumulative ratios of metal, side and via area to
``ANTENNAMAXSIDEAREACAR``,                      gate area on the pin's net inside the level
``ANTENNAMAXCUTCAR``
``ANTENNADIFFAREA``                 outputs     diffusion area of the driver, which discharges the net
==================================  ==========  ===========================================================

For example, ``smp_code[0]`` of ``hcal_tpg`` reaches 0.1807 um2 of gate
behind 1.629 um2 of Metal3, and ``prim_data[0]`` is driven with 0.7086 um2
of diffusion. Your antenna check then counts the wires that you add to a pin
together with the block's own. The top uses the partition's values in the
same way, so its antenna repair places diodes only where a rule needs them.

Rebuilding the views
--------------------

Every view can be rebuilt from a clean checkout. CI runs its steps through
``.ci/run``. The views of the release come from:

.. code-block:: sh

   make signoff
   make views
   make check-views

``make signoff`` builds both levels from the RTL to GDS, signs them off and
runs the project's own checks, the views and their reload included (the
release notes give the run time). ``make views`` writes the views from the final layouts. ``make
check-views`` reloads the netlist, parasitics and constraints of each level in
a fresh timer session, with the partition's timing views at the top, and
compares the worst setup and hold slack in both modes at the slow and fast
corners with sign-off's. It fails where any of the 16 figures differs from
sign-off's by more than 10 ps, and ends with ``check-views: PASS``.

The port to IHP SG13G2 has two deliverables of its own. The memory and
clock-cell map holds both kits' netlists to the tables of the port map
(Memories, Clock cells), and the stream comparison runs the testbench on the
sky130 reference and on the routed netlists (the notes on the tests, Stream
comparison).
In the release 2.0 runs, ``make signoff`` and ``make signoff-d4`` on
2712def, the port map passed all 17 rows in each configuration and the
stream comparison found all 12 streams equal in each, with a
synthesis of ``rtl/`` as the sky130 reference. The README (Targets
and results) gives the figures of both runs.

Derivative with four depth channels
-----------------------------------

``hcal_tpg_d4`` serves 16 channels, four towers of four depth channels, with
four ``tpg_tower_d4`` partitions of four coefficient SRAMs each and the same
two history SRAMs. Its function, clocks, resets, scan controls, port budgets
and layers are those of ``hcal_tpg``, and everything above holds for it
except the figures of this section. Its views carry the names
``hcal_tpg_d4`` and ``tpg_tower_d4``, so that one library can hold both
configurations: no cell, module or macro is defined by both (``make
signoff-d4`` checks this with ``view-names``). ``make CONFIG=d4 views``
writes its views to ``build/d4/views``.

Figures come from ``make signoff-d4`` on a clean checkout of
2712def, the derivative's release 2.0 run.

Outline
   A rectangle from (0, 0) to (4352.16, 2165.94) um, 2.009:1, with the long
   side east-west. The partitions are 3278.40 x 491.40 um, stacked from the
   south 40.32 um from the west and south edges, with channels of 39.90 um.

Pins
   The block has 763 signal pins and the two supply pins, 0.20 x 0.72 um as
   in ``hcal_tpg``.

   =====  ================================================  ==================
   Edge   Ports                                             Pins by layer
   =====  ================================================  ==================
   west   ``smp_code[127:0]``, ``smp_capid[31:0]``,         257 Metal3,
          ``smp_valid``, ``raw_in[191:0]``                  96 Metal5
   east   ``prim_data``, ``prim_valid``, ``ro_*``,          196 Metal3,
          ``raw_out[191:0]``                                96 Metal5
   south  ``clk_*``, ``rst_*``, ``scan_*``, ``ahb_*``       118 Metal4
   =====  ================================================  ==================

   The sample pins stand beside each partition's logic band, 40 for each
   partition, and ``smp_valid`` at the middle channel. The raw-data bus
   enters and leaves at the mouths of the three channels, 64 bits in each,
   in the order of ``hcal_tpg``. The derivative's pins follow its own
   listing in ``signoff/pinout``, not those of ``hcal_tpg``, and
   ``pinout-check`` compares each new abstract with that listing. The
   derivative's layout takes that listing as frozen.

Supply
   The block is fed at both ends of each TopMetal2 strap that reaches the
   east or west edge, 2.5 um inside the die: 86 points on ``VDD`` and 86 on
   ``VSS`` (``signoff/hcal_tpg_d4.feeds.toml``). Each partition is fed where
   the top's TopMetal2 straps land on its TopMetal1 pins. Sign-off read a
   static drop of 0.396% (4.75 mV, ``VSS``) at the top and 0.048%
   (0.58 mV, ``VDD``) in the partition on the worse rail, 0.444% in sum,
   which leaves 2.556% of the 3% budget to the chip. The top's straps are
   12% longer than in ``hcal_tpg``, so hold your own drop at the feed points
   to 2.5% of the supply on both rails as above.

Insertion delays
   The mean arrival at the top's port registers, in ns, from sign-off's
   report, the same in both modes:

   =============  ====================  ======================  ====================
   Clock          Slow (1.08 V, 125 C)  Typical (1.20 V, 25 C)  Fast (1.32 V, -40 C)
   =============  ====================  ======================  ====================
   ``clk_core``   2.405                 1.517                   1.006
   ``clk_ro``     2.296                 1.498                   1.035
   ``clk_ahb``    0.783                 0.490                   0.323
   =============  ====================  ======================  ====================

   The partitions' registers see ``clk_core`` at 2.277 to 2.396 ns at the
   slow corner in flat timing. At the 67 crossing paths ``clk_core`` less
   ``clk_ro`` reads -18 to +84 ps at the slow corner and -86 to -38 ps at
   the fast one, and flat timing passed at both. That leaves an offset at
   the pins of -82 to +16 ps at the slow corner and -14 to +138 ps at the
   fast one, so ``clk_core`` may reach its pin up to 14 ps before
   ``clk_ro`` or up to 16 ps after it. The rules of slew apply to your
   clocks at the pins as above.

Clock slew
   The clock-tree slew check passed at both levels. The partition read at
   most 0.233 ns (``clkbuf_leaf_0_clk_core/A``) and the top 0.200 ns
   (``clkbuf_7_0_0_clk_ro/A``), both at the slow corner. Drive each clock
   pin at least as sharply as the ``sg13g2_buf_4`` that the block was timed
   with.

Scan
   The partitions' chains hold 292 or 293 flops, and the top's core chains
   1427 to 1432 (259 or 260 of the top's own). Chain 8 holds 717 and chain 9
   90, as in ``hcal_tpg``. The longest chain takes 1432 cycles (57.28 us).

Antenna values
   Both abstracts carry antenna values on their signal pins, derived as for
   ``hcal_tpg`` (Views). The top's flow puts an antenna diode where OpenROAD's
   checker, which sign-off runs, finds a rule broken after the ECO stage, so
   a wire that you lay to a pin must meet the rules with the pin's gate area.

Power
   Sign-off's power at the workload and typical corner is 106.08 mW for the
   block (105.39 mW in release 1.5), of which the four partitions take
   4 x 22.61 mW and the top's own cells and SRAMs the rest.

Earlier releases
----------------

Releases 1.3 to 1.5 share release 2.0's pins, outline, feed points and scan
chains. Release 1.3 was the last full mask set before release 2.0. Release
1.4 moved the clock gates' test enables from ``scan_mode`` to ``scan_en`` in
metal and vias alone on release 1.3's base layers, and release 1.5 held the
SRAM write enables low in scan in the same way on release 1.4's layouts. A
wafer whose base layers were made for release 1.3 could take either with new
masks from Metal1 up. Their mask lists are in the release notes and the run
records ``eco`` and ``eco2``.

Every earlier release still builds and signs off from release 1.5's commit,
whose ``ECO`` variable selects the release. ``git checkout 0dbfc2e``, then
``make signoff`` builds release 1.5, ``make signoff ECO=1`` release 1.4 and
``make signoff ECO=0`` release 1.3. ``make signoff-d4`` takes the same
variable for the derivative.

Limits
------

The drop figures are static and feed the block at ideal points. The chip's
grid, the bond wires and the pads are not modelled, and the limits of current
density are not derated for 125 C (the layout targets, Not checked). The
balance of the two synchronous clocks is not read at the typical corner. The
hand-off parasitics stop at the partitions' pins, so the capacitance between
a top wire over a partition and the partition's own wires is in neither
level's file (the flat timing notes, Limits). ``make check-views`` compares the
netlist, parasitics and constraints with sign-off, not the Liberty models.
