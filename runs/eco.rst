Metal-only ECO of release 1.4
=============================

Release 1.4 moves the test enable of every clock gate from ``scan_mode`` to
``scan_en`` (review finding G1), in metal and vias alone on release 1.3's
layouts of all four levels. The figures below come from the release runs:
``make signoff`` and ``make signoff-d4``, each on a clean checkout of commit
64390cf with an empty build folder. Release 1.3's figures come from its runs
on c51ab43.

The base
--------

Both runs rebuilt release 1.3's final layouts from the unchanged RTL,
constraints and flow scripts, and every rebuilt final DEF had the SHA-256
of release 1.3's views manifest before the ECO started (``make
eco-base-check``, steps ``base-tower`` and ``base-top``):

.. code-block:: text

   eco_base: release  5266d4e2...e082675  32976908 bytes
   eco_base: rebuilt  5266d4e2...e082675  32976908 bytes  build/tpg_tower/11_finish.def
   eco_base: PASS tpg_tower: the rebuilt DEF is the release's

The check was seen to fail on a copy of the partition's DEF with one
character changed (``2233440`` to ``1233440``):

.. code-block:: text

   eco_base: FAIL tpg_tower: the rebuilt DEF is not the release's, so no ECO can start from it

What the ECO changed
--------------------

Each partition's ``scan_mode`` tree hangs from one input buffer, so the ECO
moved that buffer's input from the ``scan_mode`` pin's net to the
``scan_en`` pin's net and left the rest of the tree as it was. At each top
the ECO moved the inputs of five buffers that drive nothing but test-enable
pins, and the test-enable pins that sit on nets with other loads, onto the
nearest net of the ``scan_en`` tree whose driver stays within the fanout
limit of 8. The ``scan_en`` port's own net takes no new load. Every moved
input found such a net within 73 um, so no spare cell was used at any level.

================  =================  =============  ============  ==============  ==============  ===========
Level             Inputs moved       Nets rewired   Other nets    Wire added      Spares used     Cells
                  (buffers + pins)                  re-routed     (um)                            changed
================  =================  =============  ============  ==============  ==============  ===========
tpg_tower         1 + 0              2              0             +196.6            0               0
hcal_tpg          5 + 16             24             0             -655.5            0               0
tpg_tower_d4      1 + 0              2              0             +225.4            0               0
hcal_tpg_d4       5 + 20             27 + 1         7             -1,383.0            0               0
                                     widened
================  =================  =============  ============  ==============  ==============  ===========

Wire added is the routed length of the changed nets after the ECO less
before it (``make eco-nets``). At the tops the moved inputs join closer
nets than the ones they left, so the rewired nets lose wire. In the
derivative's top the widened clock net now crosses the channel on
TopMetal2 and is 1,660 um long, 3 um shorter than before. The router laid
seven neighbouring nets again where the new wires needed room: the clock
leaf ``clknet_leaf_6__01028_`` (``u_result3.time_capture``, 1 um longer),
four first-stage nets of the raw-data bus, ``raw_bus_segment321`` and
``net41311``. The clock-slew and flat-timing checks judge these wires on the
ECO layout. Sign-off's frozen comparison found no cell added, removed,
resized or moved and no change to the clock trees' cells, the fill, the pins
or the outlines at any level.

The pictures show each level's changed nets over its layout:
`tpg_tower <tpg_tower_12_metal_eco_nets.png>`_, `hcal_tpg
<hcal_tpg_12_metal_eco_nets.png>`_, `tpg_tower_d4
<tpg_tower_d4_12_metal_eco_nets.png>`_ and `hcal_tpg_d4
<hcal_tpg_d4_12_metal_eco_nets.png>`_ (``make images-eco``).

Buffers left driving partition pins
-----------------------------------

The partitions' ``scan_mode`` pins have no load inside from release 1.4,
but the tops keep driving them, so that no partition input floats and the
frozen pin-out stays. After the ECO these buffers of the tops' ``scan_mode``
trees drive nothing but those pins:

===========  =============================================================================
Top          Buffers
===========  =============================================================================
hcal_tpg     ``load_slew58107``, ``58108``, ``58109``, ``58111``, ``58114``, ``58116``,
             ``58119``, ``58121``, ``58124``
hcal_tpg_d4  ``load_slew38199``, ``38200``, ``38201``, ``38204``, ``38205``, ``38206``,
             ``38207``, ``38209``
===========  =============================================================================

Removing them needs the base layers, so it waits for the next release that
opens them.

Clock net of the derivative's top (review K2)
---------------------------------------------

The top's ECO gives every clock net whose slew at the slow corner reads more
than 0.240 ns a rule of twice the trunk's width on Metal4 and Metal5, and
routes it again. Only ``clknet_8_20__f_clk_ro`` qualified. It runs from
``clkbuf_8_20__f_clk_ro`` in the channel above ``u_tower1`` to
``clkbuf_leaf_78_clk_ro`` in the channel below it, and in release 1.3 it went
round the partition through the east region on Metal4 to TopMetal1 (1,667 um).
Routed again, it crosses on TopMetal2:

==================================================  ===========  ===========
``clkbuf_leaf_78_clk_ro/A``, slow corner            Release 1.3  Release 1.4
==================================================  ===========  ===========
Slew (ns), the flow's extraction                    0.249        0.132
Arrival (ns), the flow's extraction                 1.973        1.912
Worst clock slew of the top, ``clock-slew`` (ns)    0.249        0.222
Core-to-readout skew at the crossings, slow (ns)    +0.083       +0.083
Core-to-readout skew at the crossings, fast (ns)    -0.046       -0.046
==================================================  ===========  ===========

The leaf's registers are not crossing registers, so the crossing balance
stays as it was. The split of a long single-load trunk that the partition's
route stage makes needs a new cell, so it is listed for the next release that
opens the base layers.

Timing and power before and after
---------------------------------

Sign-off's worst slacks, in ns, at the slow and fast corners in each mode
(setup counts the output budgets and recovery too), and its power at the
workload. Release 1.3's come from its sign-off of the
same base layouts.

============  =====  ======  ==========  ==========  ==========  ==========  ===================
Level         Mode   Corner  Setup,      Setup,      Hold,       Hold,       Power (mW),
                             1.3         1.4         1.3         1.4         1.3 / 1.4
============  =====  ======  ==========  ==========  ==========  ==========  ===================
tpg_tower     func   slow    +0.6257     +0.6257     +0.1978     +0.1978     17.422 / 17.422
tpg_tower     func   fast    +3.4412     +3.4412     +0.0735     +0.0735
tpg_tower     shift  slow    +28.6210    +28.6207    +0.1978     +0.1978
tpg_tower     shift  fast    +29.3316    +29.3315    +0.0735     +0.0735
hcal_tpg      func   slow    +0.9421     +0.9421     +0.2268     +0.2271     83.650 / 83.649
hcal_tpg      func   fast    +3.0154     +3.0154     +0.0664     +0.0665
hcal_tpg      shift  slow    +2.4537     +2.4538     +0.2268     +0.2271
hcal_tpg      shift  fast    +6.1058     +6.1058     +0.0664     +0.0665
tpg_tower_d4  func   slow    +0.6838     +0.6838     +0.2428     +0.2428     22.665 / 22.665
tpg_tower_d4  func   fast    +3.1883     +3.1883     +0.0949     +0.0949
tpg_tower_d4  shift  slow    +27.2740    +27.2740    +0.2428     +0.2428
tpg_tower_d4  shift  fast    +28.8723    +28.8723    +0.0950     +0.0950
hcal_tpg_d4   func   slow    +1.0381     +1.0365     +0.2130     +0.2119     105.387 / 105.382
hcal_tpg_d4   func   fast    +3.1801     +3.1800     +0.0557     +0.0556
hcal_tpg_d4   shift  slow    +3.1668     +3.1674     +0.2130     +0.2119
hcal_tpg_d4   shift  fast    +6.3831     +6.3833     +0.0557     +0.0556
============  =====  ======  ==========  ==========  ==========  ==========  ===================

The tops' power is the block's, with the partitions from their own runs.

The changes lie within 2 ps at every level. The rewired nets are scan
controls, which are constants in both modes, so only their loads and
coupling reach the timed paths.

Flat timing reads the 12-channel block's hold at the fast corner at +0.044
ns, against +0.062 ns in release 1.3, on a path that the top's sign-off
reads at +0.153 ns in both releases. The output budgets of the ``scan_out``
ports count from the register nearest the mean ``clk_core`` arrival, and the
flat session takes that mean over the partitions' registers too. The ECO
moved the mean by 0.01 ps, which made a register in ``u_tower3`` the
reference in place of one in the top. Both see the clock at 1.0848 ns, but
the new one shares only the top's first two clock buffers with the launch
register, so the session removes 49 ps less pessimism:

.. code-block:: text

   release 1.3: mean clk_core arrival 1.0331360 ns, pessimism removed 0.0686 ns, required 1.0662 ns, scan_out[3] slack +0.0926 ns
   release 1.4: mean clk_core arrival 1.0331248 ns, pessimism removed 0.0198 ns, required 1.1150 ns, scan_out[3] slack +0.0437 ns

The derivative's flat hold stays at +0.015 ns (review K3). The flat-timing
page explains that path.

Capture checks on release 1.3
-----------------------------

The capture equivalence and the capture cycle tell the two wirings apart.
Both were run on release 1.3's final netlists, and both failed:

=========================  ===================================================  ==========================================
Level                      Capture equivalence with the patched RTL             Capture cycle in the scan simulation
=========================  ===================================================  ==========================================
tpg_tower                  differs at the input of all 63 clock gates           453 of 910 registers behind a closed gate
                                                                                took their next state
hcal_tpg                   differs at the input of all 46 clock gates           2,142 of 4,328
tpg_tower_d4               differs at the input of all 81 clock gates           623 of 1,304
hcal_tpg_d4                differs at the input of all 46 clock gates           2,620 of 5,311
=========================  ===================================================  ==========================================

The equivalence tool named the ``scan_mode`` input buffer (``input4343``,
``input6158``) as the one net whose change mends every differing point of a
partition. On the ECO netlists both checks pass:

================  ==================================  ==================================  ====================================
Level             Capture equivalence                 Equivalence with the base           Capture cycle, registers
                  (points)                            in functional mode (points)         (closed gate / all)
================  ==================================  ==================================  ====================================
tpg_tower         pass, through the placed copy       pass, 10,343                        910 / 1,802, none failed
                  (10,343 against the copy)
hcal_tpg          pass                                pass, 15,210                        4,328 / 9,929, none failed
tpg_tower_d4      pass, through the placed copy       pass, 13,449                        1,304 / 2,342, none failed
                  (13,449 against the copy)
hcal_tpg_d4       pass                                pass, 16,050                        5,311 / 12,249, none failed
================  ==================================  ==================================  ====================================

The capture cycle's counts at a top include the partitions' registers,
since the top's chains run through them.

The direct proof of a partition's ECO netlist against the patched RTL in
capture ran out its 1,800 s budget undecided on 157 (12-channel) and 265
(derivative) points, each a cone of about 6,800 gates, as the functional
proof of the routed partition does. The check therefore goes through
release 1.3's placed partition: a copy of it with every test enable on
``scan_en`` is proved equal to the patched RTL, and the ECO netlist equal to
that copy, both in capture (``make equiv-capture-chain-tower``).

Masks
-----

The mask check compares each level's ECO GDS with its base GDS layer by
layer (``make eco-masks``). No layer below Metal1 changed at any level:

================  ==========================================================================  ===========
Level             Layers that differ                                                          Below
                                                                                              Metal1
================  ==========================================================================  ===========
tpg_tower         Metal2, Via2, Metal3, Via3, Metal4                                          none
hcal_tpg          Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1  none
tpg_tower_d4      Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5                            none
hcal_tpg_d4       Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1,            none
                  TopMetal1, TopVia2, TopMetal2
================  ==========================================================================  ===========

Metal1 changed nowhere, so the first metal mask and everything under it are
release 1.3's. TopVia2 and TopMetal2 change only in the derivative's top,
where the widened clock net crosses on TopMetal2.

The top's lists include the partitions' own changes, since the top's GDS
holds the partitions. The check was seen to fail on a copy of the
partition's GDS with one ``sg13g2_nand2_1`` moved by 3 um:

.. code-block:: text

   Result: FAIL, 5 faults, 7 layers differ
   Activ.drawing (1/0) lies below Metal1 and differs, over (1408.620, 242.520) to (1412.940, 245.110)
   GatPoly.drawing (5/0) lies below Metal1 and differs, over (1408.650, 242.340) to (1412.880, 245.290)
   Cont.drawing (6/0) lies below Metal1 and differs, over (1408.690, 241.840) to (1413.080, 245.780)
   pSD.drawing (14/0) lies below Metal1 and differs, over (1408.390, 242.100) to (1410.170, 243.940)
   NWell.drawing (31/0) lies below Metal1 and differs, over (1408.560, 242.310) to (1410.000, 243.950)

Edges of ``scan_en``
--------------------

``make scan-enable-arrival`` measures the latest arrival of either edge of
``scan_en`` at every scan-enable and test-enable pin at the slow corner, with
the launch at 0 ns, and the margin against the 40 ns shift period after the
10 ns budget and the pin's setup. At a top a partition's pins count as the
top's arrival at the partition's pin plus the partition's own worst arrival
behind it.

================  ============  =========  ==================  ===============  ==================  ===============
Level             Pins          Worst      Worst scan flop     Margin           Worst clock gate    Margin
                  (flops +      margin     arrival + setup     (ns)             arrival + setup     (ns)
                  gates)        (ns)       (ns)                                 (ns)
================  ============  =========  ==================  ===============  ==================  ===============
tpg_tower         1,802 + 63    27.443     2.183 + 0.374       27.443           1.754 + 0.178       28.068
hcal_tpg          2,721 + 46,   21.873     7.714 + 0.414       21.873 (own),    4.238 + 0.209       25.553 (own),
                  and the                                      23.447 (in a                         24.072 (in a
                  partitions'                                  partition)                           partition)
tpg_tower_d4      2,342 + 81    27.614     2.028 + 0.357       27.614           1.880 + 0.322       27.798
hcal_tpg_d4       2,881 + 46,   21.838     7.749 + 0.413       21.838 (own),    3.829 + 0.220       25.950 (own),
                  and the                                      23.134 (in a                         23.317 (in a
                  partitions'                                  partition)                           partition)
================  ============  =========  ==================  ===============  ==================  ===============

The worst pins at both tops are the raw-data bus's first-stage registers in
the channels, at the far end of the ``scan_en`` tree. The terms that the
check leaves out (the reference clock's mean arrival against the earliest
clock at a gate or flop, under 2.5 ns, and the setup uncertainty, 0.6 ns at
most) stay far below these margins. The partitions' ``scan_en`` pin now
carries the ECO's wire to the root buffer: its capacitance in the slow
timing view rose from 10.2 to 51.6 fF, and the top drives it with a slew of
up to 0.605 ns at the slow corner, against the view's limit of 2.50 ns.
Sign-off holds ``scan_en`` constant in both modes, so only this check reads
that slew.

Run time
--------

The ECO stage itself took 23 s on a partition and about 30 s on a top in
the trial runs, of which detailed routing took under a second. With its
timing in both modes and the GDS, the steps ``eco-tower`` and ``eco-top``
took 44 and 53 s in the 12-channel release run and 56 and 76 s in the
derivative's. The base check took a second a level, and the mask check 299
and 343 s per configuration.

Not checked
-----------

* The capture simulation pulses all three clocks together at zero delay,
  so it does not see the race between ``clk_ahb`` and ``clk_core`` that the
  capture rule of the specification avoids (review L1).
* Only the gates whose functional enable is low at the capture edge test
  their wiring in the capture cycle: with the bench's seed 44 of 63 in the
  12-channel partition and 194 of 298 at its top. The capture equivalence
  covers every gate.
* The direct capture proof of a routed partition is undecided, as above.

Runs that decided something
---------------------------

* Trial layouts of the ECO, before the review of its text, joined two of the
  12-channel top's test-enable pins to the ``scan_en`` port's own net, which
  changed the block's pin load. The port's net is now left out of the
  targets (review L6).
* The first trial sign-off of the 12-channel top's ECO counted none of the
  partitions' power (13.96 mW for the block), because it found no
  partition run under the ECO's name. The top's configuration now names the
  partition's ECO report, as the derivative's did.
* The first release runs, on d9242e0, passed every step but the routed
  equivalence chains of both levels in both configurations:

  .. code-block:: text

     equiv: differences 16

  The chain compares the routed netlist with the placed one with the scan
  controls free, and the placed netlist still has the test enables on
  ``scan_mode``. The chain now compares the routed netlist with a copy of
  the placed one whose test enables are on ``scan_en`` (64390cf), which
  passes with the same 1,892 and 2,795 paired registers. The release runs
  were then made again on 64390cf, and their layouts equal the first runs'
  byte for byte.

Hold repair of the tops' ECO stage
----------------------------------

The tops' ECO stage (``10_eco``) repairs hold last, on extracted wires, at the
slow and fast corners, to a margin of 0.03 ns. It runs with the scan controls
free, so that functional and shift paths are repaired together. Its log counts
14 ends below the margin in the 12-channel top and 50 in the derivative's, and
236 and 372 hold buffers, with 40 and 89 cells resized. The buffers went to
177 and 283 ends, not to 14 and 50. Just before the repair the stage reported:

.. code-block:: text

   12-channel top                derivative top
   worst slack min -0.010        worst slack min -0.033
   tns min -0.015                tns min -0.170

To see the ends, the stage was run again from release 1.3's ``10_route``
databases (commit c51ab43) in a scratch folder and stopped before its hold
repair. The rerun repeated the stage's clock steps and delayed registers line
for line, and its repair then gave the log's counts exactly (14 and 50 ends,
236 and 372 buffers, 40 and 89 resized cells, 177 and 283 ends with buffers).
At that point every end was timed at both corners with the scan controls held
at 0 (``func``) and at 1 (``shift``). The two modes agree to 0.1 ps at every
end, and with the controls free as well, so one column stands for both below.
The buffers were traced from the new cells of ``10_eco`` to the ends that they
feed. The same ends were also timed on ``10_route`` and on the tree stage
(``9_cts``), to separate the stage's own steps from the routing.

Most of the buffers sit on ends that already met the margin. The router's hold
repair pads ends that meet hold narrowly, unless it is told to keep nothing in
hand there, and the stage does not tell it. In the 12-channel top the 14 ends
below the margin took 12 buffers, and 10 of the 14 were mended by making
earlier delay cells slower, while 172 ends at +0.030 to +0.238 ns took the
other 224 buffers. In the derivative the 50 ends took 43 buffers, 28 of the 50
were mended by slower delay cells, and 259 ends at +0.030 to +0.394 ns took
the other 329 buffers. Nearly all of the buffers are ``sg13g2_buf_1`` (229 and
359). The same repair on the same state, keeping nothing in hand, added 7 and
30 buffers, resized 9 and 25 cells, and left +0.033 and +0.031 ns at the fast
corner.

============================================  ===============  ===============
Reading                                       12-channel top   Derivative top
============================================  ===============  ===============
Ends below 0.03 ns before repair (below 0)    14 (2)           50 (9)
Worst hold before repair, fast / slow (ns)    -0.010 / +0.007  -0.033 / +0.044
Ends that got hold buffers                    177              283
Hold buffers, as run                          236              372
Cells resized, as run                         40               89
Worst hold after the stage, fast (ns)         +0.066           +0.056
Hold buffers, repair keeping nothing in hand  7                30
Cells resized, same repair                    9                25
Worst hold after it, fast / slow (ns)         +0.033 / +0.176  +0.031 / +0.169
============================================  ===============  ===============

The ends that did miss are the inputs of the history SRAMs (all 14 in the
12-channel top, 30 in the derivative) and 20 of the derivative's raw-bus
first-stage registers, which take ``raw_in``. Their clocks are against them.
Each SRAM clock pin captures about 40 to 110 ps after the registers that
launch into it (``u_primitive.prim_data``, ``u_history.write_pointer``,
``u_readout.read_address``), and the SRAM asks for 0.28 to 0.38 ns of hold at
the fast corner. The raw-bus registers are clocked 103 to 155 ps after the
``clk_ro`` register that the ``raw_in`` budget counts from. The tree stage
pads these paths with delay cells on placement estimates, and it read the ends
at +0.050 ns or more. Extraction reads their data delay 0.02 to 0.15 ns
shorter at the SRAMs and 0.14 to 0.20 ns shorter at the raw bus, while the
clocks at both ends move together within 50 ps, mostly with the capture side
earlier, which helps hold. The routed layout therefore reads them at -0.035 to
+0.030 ns.

The other suspects did not make an end miss. The crossing delay cells moved
hold at the 22 ``dropped_*`` ends of the 12-channel top by 7 ps at most (all
above +0.116 ns). The stage's tree steps moved port and crossing ends by tens
of picoseconds. The 12-channel top's added ``clk_ro`` root delay took up to 43
ps from its 28 ``u_readout`` crossing ends (+0.041 ns at least). In the
derivative the ``clk_core`` port reference arrives 51 ps earlier after the
tree steps, whose only change on ``clk_core`` was to upsize
``clkbuf_3_0_0_clk_core``. That took the 108 partition input ends from +0.09
to +0.13 ns down to +0.040 to +0.081 ns, while the raw bus gained 35 ps. The
scan paths read the same in shift as in ``func``, and the scan ends
(``u_tower0/scan_in``, two ``SCD`` pins) kept +0.05 ns or more. All of these
ends were only padded.

In the tables below, hold is given before the repair at the fast corner, and
the slow corner's least value, in ns. The launch clock is the early arrival at
the launching register, at the port's reference register for a port, or at the
partition's clock pin for a partition output. The capture clock is the late
arrival at the end's clock pin. Both are at the fast corner with the derates.
A buffer that serves ends of two groups counts in each. "Resized" counts the
ends behind a cell that the repair resized.

12-channel top:

============================================  =====  =============  =======  =======  ================  ===========  ==============  ==============  ===========
Ends                                          Count  Below 0.03 ns  Buffers  Resized  Fast (ns)         Slow, least  Launch clock    Capture clock   After, fast
============================================  =====  =============  =======  =======  ================  ===========  ==============  ==============  ===========
``u_result*`` captures, from the partitions   87     0              87       0        +0.191 to +0.238  +0.410       0.315 to 0.318  1.030 to 1.069  +0.240
``u_readout`` registers, from ``clk_core``    28     0              62       0        +0.041 to +0.147  +0.333       0.948 to 0.983  1.122 to 1.129  +0.149
``u_history_high`` A_DIN                      17     5              29       3        -0.004 to +0.098  +0.090       0.968 to 0.980  1.053           +0.092
``u_config_core.dropped_*``, from ``clk_ro``  22     0              22       0        +0.116 to +0.138  +0.221       1.015 to 1.026  1.079 to 1.090  +0.153
``u_history_high`` B_ADDR                     8      3              12       5        +0.019 to +0.054  +0.133       1.012 to 1.025  1.119           +0.108
``u_history_low`` A_DIN                       10     4              8        5        -0.010 to +0.083  +0.007       0.968 to 0.980  1.019           +0.105
``u_history_low`` A_ADDR                      4      0              6        2        +0.038 to +0.086  +0.191       0.968 to 0.971  1.019           +0.121
``u_history_high`` A_ADDR                     2      1              3        0        +0.030 to +0.066  +0.243       0.971           1.053           +0.111
``u_history_low`` B_ADDR                      3      1              3        2        +0.025 to +0.052  +0.158       1.012 to 1.020  1.111           +0.122
partition inputs (``smp_*``, ``scan_in``)     3      0              3        0        +0.086 to +0.089  +0.570       0.957           0.349 to 0.351  +0.124
``u_history_low`` enables                     2      0              2        0        +0.046 to +0.049  +0.227       0.937           1.019           +0.081
Total                                         186    14             236      17
============================================  =====  =============  =======  =======  ================  ===========  ==============  ==============  ===========

Derivative top:

============================================  =====  =============  =======  =======  ================  ===========  ==============  ==============  ===========
Ends                                          Count  Below 0.03 ns  Buffers  Resized  Fast (ns)         Slow, least  Launch clock    Capture clock   After, fast
============================================  =====  =============  =======  =======  ================  ===========  ==============  ==============  ===========
``u_raw_bus.first_stage``, from ``raw_in``    124    20             195      0        +0.000 to +0.118  +0.247       0.826 to 0.834  0.937 to 0.981  +0.093
partition inputs (``smp_*``, ``scan_in``)     108    0              115      0        +0.040 to +0.081  +0.446       0.814 to 0.815  0.280 to 0.285  +0.080
``u_history_high`` A_DIN                      21     14             17       14       -0.026 to +0.098  +0.044       0.814 to 0.820  0.870           +0.087
``u_history_low`` A_DIN                       16     8              17       9        -0.033 to +0.106  +0.065       0.799 to 0.821  0.869           +0.125
``u_history_high`` B_ADDR                     9      4              10       4        +0.014 to +0.088  +0.170       0.796 to 0.812  0.872           +0.089
``u_history_low`` A_ADDR                      7      2              7        3        +0.023 to +0.097  +0.264       0.802 to 0.804  0.869           +0.115
``u_config_core.dropped_*``, from ``clk_ro``  5      0              5        0        +0.112 to +0.119  +0.297       0.794 to 0.811  0.882 to 0.892  +0.152
``u_history_high`` enables                    3      0              2        1        +0.061 to +0.098  +0.298       0.793 to 0.799  0.870 to 0.872  +0.132
scan inputs (``SCD``)                         2      0              2        0        +0.059 to +0.094  +0.256       0.780 to 0.822  0.882 to 0.902  +0.074
``u_readout`` registers                       2      0              2        0        +0.097 to +0.256  +0.377       0.804 to 0.812  0.894 to 0.898  +0.134
``u_history.write_pointer``                   9      0              1        0        +0.237 to +0.394  +0.651       0.802 to 0.804  0.887 to 0.889  +0.237
``u_history_high`` A_ADDR                     1      0              1        0        +0.052 to +0.052  +0.241       0.804           0.870           +0.092
``u_history_low`` B_ADDR                      2      2              1        2        +0.007 to +0.013  +0.141       0.811 to 0.812  0.868           +0.127
Total                                         309    50             372      33
============================================  =====  =============  =======  =======  ================  ===========  ==============  ==============  ===========

The ends below the margin are:

=================================  ==================  ==========================================================================
Ends                               12-channel top      Derivative top
=================================  ==================  ==========================================================================
``u_history_high.u_macro/A_DIN``   12, 15, 18, 24, 30  7, 11 to 15, 17, 19, 21, 22, 24, 27, 28, 30
``u_history_low.u_macro/A_DIN``    17, 18, 20, 24      11, 21 to 23, 26 to 29
``u_history_high.u_macro/A_ADDR``  6                   none
``u_history_low.u_macro/A_ADDR``   none                3, 5
``u_history_high.u_macro/B_ADDR``  4 to 6              0, 1, 4, 5
``u_history_low.u_macro/B_ADDR``   1                   6, 8
``u_raw_bus.first_stage``          none                2, 27, 30, 45, 48, 51, 56, 62, 96, 114 to 117, 119 to 121, 124 to 126, 185
=================================  ==================  ==========================================================================

Fix
~~~

Both parts change the base layers, so they wait for the next release that
opens them. Release 1.4's metal-only ECO keeps release 1.3's buffers, which
hold every end at +0.056 ns or more at the fast corner.

* The ECO stage's hold repair should keep nothing in hand at ends that meet
  the margin. The router's option for that belongs with the stage's other
  repair options in the tool settings (see ``tools/``). On the states above it
  adds 7 and 30 buffers instead of 236 and 372. The 0.03 ns margin already
  covers the 17 ps between the flow and sign-off.
* The tree should clock the history SRAMs and the raw bus's first stage no
  later than their sources: the SRAM clock pins from a branch that arrives
  with ``u_primitive``, ``u_history`` and ``u_readout``, and the raw-bus
  first-stage registers at the ``clk_ro`` mean. That gives these ends 40 to
  155 ps, more than the worst miss here (-0.035 ns on the routed layout), so
  the tree stage's delay cells cover them even where the placement estimates
  read their paths slow.

Not checked
~~~~~~~~~~~

The repair without padding was run on the state before the repair alone. Its
layout was neither routed nor signed off, and its functional setup was not
timed. The rerun of the stage used 4 router threads where the stage uses 6,
although it gave the stage's counts exactly. Every figure here is on the
flow's extraction, not sign-off's.
