cell_growth: cells that layout adds
===================================

From synthesis to the routed layout the partition grows from 23,116 to
27,654 placed cells (+19.6%) and the top from 19,291 to 28,870 (+49.7%).
This record splits that growth by class for the layouts of ``tower_route``
and ``top_readout`` (commit f2c251a) and names the step that caused each
class. The last section gives the same classes for the layouts of the
correlated flow (commit 8b09026). You repeat it
on a build folder that holds both levels' synthesized netlists, stage DEFs,
final databases and sign-off runs:

.. code-block:: text

   make -f scripts/cell_classes.mk BUILD=<build folder> cell-classes-tower cell-classes-top

Each target writes a report of tables and a list of every added, removed,
resized and swapped instance to ``cell_classes/tpg_tower.txt`` and ``.tsv``
(``hcal_tpg`` for the top) below the build folder. ``CELL_CLASSES_DIR`` puts
them elsewhere, which you need when the build folder is read-only.

Method
------

The script reads the final database in the place-and-route tool and
compares it with the synthesized netlist by instance name. A cell in both is
a synthesized cell, possibly on another master, a cell in the netlist alone
was removed, and a cell in the database alone was added. Added cells are
classed by the names and masters that the flow gives them (``clkbuf_*`` and
``clk_ro_delay*`` for the clock trees, ``hold*`` for hold repair,
``input*``, ``output*`` and ``rst_*_buffer*`` for port buffers, the repair
names ``fanout*``, ``load_slew*``, ``max_cap*``, ``max_length*``,
``rebuffer*`` and ``remap*``, ``ANTENNA*`` and ``partition_diode_*`` for
diodes, and the tie masters). An added cell that no rule takes is listed,
and the script fails. The stage DEFs give the stage at which each added
cell first appears. Placed cells are counted as sign-off counts them,
without fill, decap, taps and macros, and the script fails where its count
or area differs from the sign-off report of the same level.

Each hold cell is traced forward through any logic to the endpoints that
sign-off times, and takes the kind and the hold slack of its tightest
endpoint. The slack is the worst of the functional and shift modes at
sign-off's fast corner. The kinds are scan, SRAM input, partition input,
reset removal, output port, input port, clock crossing (launch and capture
clocks differ) and register, in that order of precedence.

Partition
---------

=============================  =======  ==========  ===========  ===========================================
Class                          Cells    Area (um2)  Stage        Cause
=============================  =======  ==========  ===========  ===========================================
Synthesized                    23,116   294,392     synthesis
Removed                        -1,295   -10,424     6_place,     702 buffers and inverters in placement,
                                                    9_cts        185 buffers and inverters and 400 gates
                                                                 in setup repair
Resized (not added)            (552)    +1,493      \-           Design, setup and hold repair
Scan swap (not added)          (1,793)  +26,026     3_scan       Every flop swapped for its scan twin
Clock tree                     +375     +7,013      9_cts        1,793 clock pins, at most 8 per leaf
Repeaters and timing repair    +3,222   +24,603     6_place,     2,181 ``rebuffer*`` in placement, 461
                                                    7_resize,    ``remap*`` and 319 ``rebuffer*`` in the
                                                    9_cts        tree stage, 261 from design repair
Hold repair                    +1,365   +12,142     9_cts,       1,287 cells on 152 SRAM inputs
                                                    10_route
Port buffers                   +253     +1,843      9_cts        90 inputs, 163 outputs
Antenna diodes                 +1       +5          10_route     Antenna repair
Tie cells                      +617     +4,478      7_resize     The SRAMs' BIST and bit-mask pins
Placed                         27,654   361,572                  Equal to sign-off's figures
Fill (apart)                   50,866   532,184     10_route
Taps (apart)                   0        0                        IHP needs none
=============================  =======  ==========  ===========  ===========================================

The largest class comes from global placement. Its timing-driven mode keeps
the buffers and inverters that its repair inserts, 2,181 ``rebuffer*``
cells, and takes out 702 synthesized buffers and inverters. The placement
log gives only the area that this adds (+18,024 um2, +5.7%) and a positive
worst slack, so the reports show no path that needed these cells. The top's
placement runs with ``-keep_resize_below_overflow 0`` and adds none. The tree
stage's setup repair then found no failing path, yet it removed 585
buffers, inserted 345, resized 1,499 cells and rebuilt 323 cones of logic,
which left the 461 ``remap*`` gates in place of 400 synthesized ones.

Hold repair is the next class. 1,287 of its 1,365 buffers sit on 152 SRAM
inputs, about eight each, and 1,188 of all hold cells are on nets driven from
``u_config``. For sharp edges the SRAM's hold time at the fast corner is
0.28 to 0.34 ns at its address pins and 0.36 to 0.41 ns at its data pins,
and the flow asks 0.2 ns more at its inputs (0.1 ns of margin and 0.1 ns of
uncertainty at the SRAM clock pins). The 617 tie cells hold the SRAMs'
BIST and bit-mask pins, one cell each, because design repair in
``7_resize`` split the synthesized ties that held too many pins.

Top
---

=============================  =======  ==========  ===========  ===========================================
Class                          Cells    Area (um2)  Stage        Cause
=============================  =======  ==========  ===========  ===========================================
Synthesized                    19,291   289,435     synthesis
Removed                        -351     -2,878      6_place,     339 buffers in the tree stage, 10 buffers
                                                    9_cts        and the 2 synthesized ties in placement
Resized (not added)            (455)    +434        \-           Design, setup and hold repair
Scan swap (not added)          (2,721)  +39,521     1_floorplan  Every flop swapped for its scan twin
Clock tree                     +620     +9,812      9_cts        402 ``clk_core`` (1,914 pins), 187
                                                                 ``clk_ro`` (717) including 6 delay buffers,
                                                                 31 ``clk_ahb`` (90)
Repeaters and timing repair    +3,885   +28,321     7_resize,    1,156 on wires over 1.5 mm, 1,096 for slew,
                                                    9_cts        438 for fanout, 368 for load, 827 in setup
                                                                 repair
Hold repair                    +1,035   +7,775      9_cts,       532 on 99 SRAM inputs, 460 on 35 crossing
                                                    10_route     endpoints
Port buffers                   +524     +3,808      9_cts        186 inputs, 335 outputs, 3 resets
Antenna diodes                 +1,006   +5,476      10_route     996 at the partitions' edges, 10 repairs
Tie cells                      +2,860   +20,757     6_place      2,319 on ``RESET_B`` of flops without reset
Placed                         28,870   402,461                  Equal to sign-off's figures
Fill (apart)                   133,574  1,693,187   10_route
Taps (apart)                   0        0                        IHP needs none
=============================  =======  ==========  ===========  ===========================================

Tie cells are the top's second-largest class. Synthesis maps each flop
without reset onto ``sg13g2_dfrbpq_1`` with ``RESET_B`` held high, and the
placement stage gives every tied pin a tie cell of its own, 2,319 of them
on these flops and most of the rest on the history SRAMs' BIST and bit-mask
pins. In the synthesized netlist one tie cell held 2,329 ``RESET_B`` pins.

Design repair in ``7_resize`` adds 3,056 buffers. Of all 3,885 repeaters
and timing repair cells, 1,367 sit on nets from ports and 693 on nets from
``u_raw_bus``, whose channels cross the die. The 996 partition diodes are
the route stage's own, because the partition's abstract carries no antenna
values.

The top's hold cells fall into two groups. 532 sit on the history SRAMs'
inputs, for the same reason as in the partition. 460 sit on 35 endpoints
where ``clk_core`` launches into ``clk_ro`` registers of ``u_readout``
(``window``, ``pointer``, ``offset``, ``count`` and the ``u_core_ready``
synchronizer), about ten per endpoint. 367 of them come from the route
stage's hold repair on the global routes, where the flow read the core tree
0.45 ns earlier than the readout tree at these registers. After detailed
routing the flow's own reading moved to the opposite sign:

.. code-block:: text

   hcal_tpg: clk_core less clk_ro at 67 crossing paths: worst -0.486 ns, mean -0.446 ns, -0.486 to -0.383 ns
   hcal_tpg: clk_core less clk_ro at 67 crossing paths: worst +0.117 ns, mean +0.073 ns, +0.026 to +0.117 ns

Sign-off reads 0.13 to 0.59 ns of hold slack on these endpoints, 0.55 ns
at the median, so most of that delay was bought beyond need.

Hold cells against sign-off's slack
-----------------------------------

The table counts hold cells by the kind of their tightest endpoint, with the
cells whose endpoint keeps more than 0.1 ns and more than 0.2 ns of hold
slack at sign-off.

=====  ==============  =====  =========  ==============  ======  ========  ========
Level  Endpoint        Cells  Endpoints  Slack (ns)      Median  > 0.1 ns  > 0.2 ns
=====  ==============  =====  =========  ==============  ======  ========  ========
tower  SRAM input      1,287  152        0.104 to 0.305  0.178   1,287     93
tower  input port      33     22         0.093 to 0.194  0.136   31        0
tower  register        27     5          0.175 to 0.305  0.205   27        17
tower  scan            18     10         0.134 to 0.175  0.152   18        0
top    SRAM input      532    99         0.097 to 0.334  0.164   529       69
top    clock crossing  460    35         0.130 to 0.590  0.551   460       444
top    output port     26     4          0.189 to 0.206  0.205   26        18
top    register        10     9          0.149 to 0.219  0.208   10        6
top    scan            4      3          0.071 to 0.188  0.186   3         0
top    input port      3      1          0.138 to 0.138  0.138   3         0
=====  ==============  =====  =========  ==============  ======  ========  ========

The 0.1 ns mark takes in nearly every hold cell (1,363 of 1,365 in the
partition and 1,031 of 1,035 at the top), because the flow repairs to 0.1 ns
in the partition and to 0.05 ns plus the SRAM uncertainty at the top. A
cell counts as surplus only if its whole chain could go, so the 0.2 ns mark
is the more useful one: 110 cells in the partition and 537 at the top, 444
of them on the readout crossings.

No hold repair uses a delay cell. The flow's library set-up marks
``sg13g2_dlygate*`` as don't-use at every stage, so hold repair uses
buffers alone, about eight on an SRAM input and ten on a readout crossing.

After the correlated flow
-------------------------

``make signoff`` on commit 8b09026 runs both targets on its final layouts.

=============================  =================  =================  =================  =================
Class                          Partition, before  Partition, after   Top, before        Top, after
=============================  =================  =================  =================  =================
Clock tree                     +375               +303               +620               +463
Repeaters and timing repair    +3,222             +2,797             +3,885             +3,956
Hold repair                    +1,365             +1,302             +1,035             +407
Port buffers                   +253               +253               +524               +524
Antenna diodes                 +1                 +0                 +1,006             +1,012
Tie cells                      +617               +618               +2,860             +2,860
Placed                         27,654             27,577             28,870             27,601
Standard-cell area (um2)       361,572            360,421            402,461            396,096
=============================  =================  =================  =================  =================

The top's hold cells fell from 1,035 to 407, and those on the readout
crossings from 460 to 7, because the core and readout trees are now balanced
on the global routes and again on the extracted layout, so hold repair no
longer pads against a skew that routing takes back. Of the 407, 380 sit on
89 history SRAM inputs, 81 of them added by the ECO stage on extracted
wires. The partition's 1,302 hold cells are still almost all on SRAM inputs
(1,263 on 162 inputs), where its 0.1 ns repair margin leaves the tightest
input at +0.059 ns at sign-off. The clock trees are smaller because the
trees use drive 4 to 16 alone.

The partition's 2,293 ``rebuffer*`` cells of timing-driven placement were
tried against a placement that keeps none of them
(``-keep_resize_below_overflow 0``, as at the top). The later repair stages
then added about as many buffers of their own: the layout came out with
27,582 placed cells against 27,580 and 639,691 um2 against 639,963 um2 of
design area, and with +0.502 ns of setup slack against +0.593 ns. The cells
have a cause, the design's fanout and wire length, and the placement kept
its setting. The top's tie cells are one per tied pin, placed beside their
loads. Sharing them would save cells but not area that any target bounds,
and was not tried.

Not measured
------------

The slack is taken at the tightest endpoint of each hold cell, from the
worst path that sign-off reports there. No cell's own delay was measured, so
how many cells of a chain could go is not known. Hold cells that reach
endpoints of several kinds (36 in the partition and 47 at the top) are
counted once, under the tightest. The slow and typical corners were not
read. A cell that reuses the name of an earlier cell that layout removed would be
given the earlier cell's stage.

The script was seen to fail on bad inputs. Without the synthesized netlist
it stops at once. On a copy of the partition's final database with one
extra buffer named ``spare_buffer_0``, it listed that cell as unclassified,
counted 27,655 placed cells against sign-off's 27,654 and exited with an
error. That trial also showed that a rule of ``*_buffer*`` took in such a
name, so the reset buffers' rule is now ``rst_*_buffer*``.
