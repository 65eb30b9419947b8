recovery: cells and power recovered after release 1.0
======================================================

Release 1.0 placed 137,909 cells (27,601 at the top and 4 x 27,577 in the
partitions) and used 113.95 mW at sign-off's workload. A review of it found
cells that serve no function of the block and power spent in idle cycles:
hold repair built chains of buffers, every tied pin had a tie cell of its
own, the top put a diode at every partition pin, and most registers were
clocked at every core edge although each stage works for a crossing in one
cycle of three. Release 1.1 mends each at its cause. The block's function,
ports, latency (25), outline, pins and feed points are those of release 1.0.

Every "after" figure below comes from ``make signoff`` on a clean checkout of
commit d871b59 (the build inputs of release 1.1, run ``rel11``), and every
"before" figure from the release run of release 1.0 (commit 8b09026). The
trials were made on release 1.0's sources with the flow changes in the
working tree (``8f67bcf + tree``), on eight threads, and read with the flow's
own reports on the extracted routed layout.

Hold cells
----------

The kit's don't-use pattern ``sg13g2_dl*`` covers the delay cells as well as
the latches, so hold repair could take only buffers. It put 1,263 of the
partition's 1,302 hold cells on 162 SRAM inputs, about eight each. Hold
repair now frees the three ``sg13g2_dlygate4sd*_1`` cells for its own steps
alone (``repair_hold`` in ``flow/common/repair.tcl``). Repair also resizes a
few buffers of earlier steps into delay cells, which the cell classes count
as hold repair.

The margin was tried at two values on the partition:

==================  ==========  =============  ==============  ==============
Trial               Hold cells  Global routes  Routed, flow    Setup, flow
==================  ==========  =============  ==============  ==============
buffers, 0.1 ns     1,302       n/a            +0.059 ns       +0.593 ns
delay cells, 0.1    311         +0.101 ns      +0.059 ns       +0.612 ns
delay cells, 0.07   301         +0.075 ns      +0.054 ns       +0.595 ns
==================  ==========  =============  ==============  ==============

The margin moves few cells, since most SRAM inputs miss by far more than it.
Extraction read the SRAM inputs 0.021 to 0.042 ns worse than the global-route
estimates, and the flow reads within 17 ps of sign-off, so 0.07 ns is kept.
On the release 1.1 layout sign-off reads +0.054 ns (+0.059 in release 1.0).
At the top, a trial that repaired hold on the global routes only where it
missed still added 105 cells there and 194 in the ECO stage. The route stage
now leaves hold to the ECO stage, which repairs on the extracted wires to
0.03 ns, and that added 227 cells in all, 72 fewer.

Tie cells
---------

One tie serves at most 8 pins, within 200 um of wire for ``RESET_B`` pins
and 13 um per pin along an SRAM edge (the specification derives both). The
router's ``share_tie_cells`` shared the top's register ties (1,767 of 2,464
``sg13g2_tiehi``) but left every tie of a macro input alone. A merge of the
partition's SRAM ties by script after placement was undone by the next
repair::

   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 522, moved 0, removed 0 buffers behind them.

and one at the start of the route stage by its hold repair (added 537). The
flow therefore shares macro-input ties after the last repair, inside an
incremental global route: after antenna repair in the partition and after
the ECO's hold repair at the top::

   ties: sg13g2_tiehi serves 195 macro inputs with 27 cells
   ties: sg13g2_tielo serves 423 macro inputs with 54 cells

The top's ties are shared before they are moved beside their loads, so the
fixed raw-data bus registers share theirs too (384 ties before). Register
ties that are kept stand beside their first load.

Antenna diodes
--------------

The route stage put a diode beside each partition input and each gate that a
partition drives, 996 in all, because the partition's abstract was held to
carry no antenna values. It carries them (``ANTENNAGATEAREA`` and the others
on every input), and the top's antenna check reads them. On the routed top
of release 1.0, ``check_antennas -verbose`` on the net into
``u_tower0/smp_code[0]`` lists the partition pin as a gate::

   Pin:   u_tower0/smp_code[0] (tpg_tower)
     Layer: Metal3
       Partial area ratio:   44.45
       Cumulative area ratio:   45.98

The blanket diodes are dropped. Antenna repair found 148 nets over the
margin on the global routes of the first trial and added 19 diodes, and the
check after detailed routing found none. The release 1.1 layouts hold 21
diodes at the top and one in the partition. Sign-off's antenna check passes on
the merged GDS. The kit's antenna deck, made stricter so that a driver
joined only through a higher metal is not counted (the change that sign-off's
notes give), found no violation on the merged GDS of a trial and of the release 1.1 run
(about 18 minutes each).

Register loading
----------------

In the synthesized partition 1,464 of 1,793 registers had no load enable,
so they were clocked at every core edge. Each pipeline register now loads only
at the edge before its use, behind a clock gate per group (specification,
Register loading). The partition went from 26 to 63 clock gates and the top
from 9 to 46, and the registers on the free clock fell from 1,421 to 143 in
the partition and from 1,790 to 158 at the top. The load-enable multiplexers
of 264 partition registers went away with their enables.

First release run
-----------------

The first ``make signoff`` of the 1.1 inputs (commit d871b59) passed sign-off
at both levels but failed two of the project's own steps:

.. code-block:: text

   clock_slew: tpg_tower_func_slow: slew 0.2842 ns at clkbuf_2_0__f_clk_core/A on clk_core, over the limit of 0.2500 ns
   pinout: FAIL hcal_tpg differs from signoff/pinout/hcal_tpg.pins in 221 lines left out and 221 lines new

The four slow clock pins of the partition hung on one ``sg13g2_buf_8`` that
drove three ``sg13g2_buf_16`` and a ``sg13g2_buf_8`` across 1.5 mm of the
partition. The gated registers had changed the tree, and the partition,
unlike the top, had no step that upsizes a tree cell after routing. Its
route stage now has one, with the top's aim of 0.225 ns on the extracted
wires. It upsized that cell, and the slowest clock pin fell to 0.227 ns.

The pin placer had put the pins anew for the changed netlists, within the
same edges and layers. The pin stages of both levels now put every signal
pin where the listing of release 1.0 has it. The top then placed 152 more
cells, which left the block a few dozen cells over its target, and taking hold repair
off the global routes (above) brought it back under.

Results
-------

Cells by class, partition and top, from the cell classes of both runs:

==================================  ===============  ===============
Class                               Release 1.0      Release 1.1
==================================  ===============  ===============
synthesized cells                   23,116 / 19,291  22,811 / 19,358
removed by layout                   -812 / -912      -950 / -345
clock tree                          303 / 463        358 / 560
repeaters and timing repair         2,797 / 3,956    2,900 / 3,784
hold repair                         1,302 / 407      320 / 332
port buffers                        253 / 524        252 / 524
antenna diodes                      0 / 1,012        1 / 21
tie cells                           618 / 2,860      81 / 636
placed cells                        27,577 / 27,601  25,773 / 24,870
block (top + 4 x partition)         137,909          127,962
cell area (um2)                     360,421 /        348,552 /
                                    396,096          379,952
==================================  ===============  ===============

Power of the block by class, in mW, at sign-off's workload (``make
power-classes``):

========================  ===========  ===========  =============
Class                     Release 1.0  Release 1.1  Change
========================  ===========  ===========  =============
registers                 46.86        23.78        -23.08
clock tree and gates      17.18        13.58        -3.60
SRAMs                     28.40        28.36        -0.04
logic                     13.17        10.31        -2.86
port buffers and repair   8.35         7.34         -1.01
partition (each)          22.35        17.37        -4.98
top's own cells           24.55        13.89        -10.66
block                     113.95       83.38        -30.57 (-26.8%)
========================  ===========  ===========  =============

The top's repeaters fell less than its other classes, because about half of
them carry the raw-data bus (1,250 on its 576 wire segments) and ``scan_en``
(512), counted back to their drivers on the release 1.1 layout. The gated
registers made the clock trees larger by 55 cells in the partition and 97 at
the top. Sign-off reads setup +0.621 ns in the partition and +0.238 ns at the
top (+0.593 and +1.011 ns in release 1.0), hold +0.054 and +0.060 ns, and
flat timing +0.237 and +0.030 ns.

Unchecked
---------

Sign-off's activity comes from a run without cell delays, so glitch power is
left out, before and after. The bench is locked in this release, so the
seven surviving partition mutants got no new test (the verification plan
gives their reasons).
