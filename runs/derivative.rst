derivative: the 16-channel derivative, plan and outcome
=======================================================

The derivative ``hcal_tpg_d4`` is the same RTL with four depth channels per
tower, 16 coefficient SRAMs and 2 history SRAMs. Its outline was derived from
its own synthesis with the method of release 1.x (specification, Derivative
with four depth channels), reviewed, and frozen. Every "outcome" figure below
comes from ``make signoff-d4`` on a clean checkout of commit 8dea57d (run
``rel12d4b``), which passed all 26 steps with SIGNOFF PASS at both levels.
The 12-channel figures come from ``make signoff`` on the same commit (run
``rel12b``), whose netlists and DEFs equal release 1.1's byte for byte. The
trials before were made in the working tree on eight threads and read with
the flow's own reports.

Plan against outcome
--------------------

===============================  ================  ================  ================
Figure                           12-channel        Derivative, plan  Derivative
===============================  ================  ================  ================
Synthesized cells, partition     22,811            30,452            30,452
Placed cells, partition          25,773            about 34,400      34,718
Synthesized cells, top           19,358            20,250            20,250
Placed cells, top                24,870            about 25,900      25,025
Cell area, partition (um2)       348,552           463,782           462,933
Partition utilization            52.3%             53%               52.8%
Cell area, top (um2)             379,952           n/a               403,189
Die (um)                         3893.28 x         4352.16 x         4352.16 x
                                 1939.14           2165.94           2165.94
Setup, partition / top (ns)      +0.621 / +0.238   n/a               +0.340 / +0.924
Hold, partition / top (ns)       +0.054 / +0.060   n/a               +0.066 / +0.063
Core to readout balance (ps)     -75 / -96         within 100        +75 / -78
Static drop, top / partition     0.41% / 0.05%     about 0.51%       0.39% / 0.04%
Block power (mW)                 83.38             n/a               106.25
===============================  ================  ================  ================

The partition grew by 19.8% in cell area from synthesis to layout, against
the 20% that the outline allows, and lands at 52.8%. Its cells by class, from
``cell-classes-tower``:

==============================  ===========  ===========
Added class (cells)             12-channel   Derivative
==============================  ===========  ===========
Clock tree                      358          454
Repeaters and timing repair     2,900        4,801
Hold repair                     320          439
Port buffers                    252          285
Tie cells                       81           108
Antenna diodes                  1            1
==============================  ===========  ===========

Power by class, block, in mW from ``power-classes`` (``4 x`` partition plus
the top's own cells):

=======================  ===========  ===========
Class                    12-channel   Derivative
=======================  ===========  ===========
Registers                23.78        28.55
Clock tree and gates     13.58        16.63
SRAMs                    28.36        36.84
Logic                    10.31        18.82
Port buffers and repair  7.34         5.41
Sum                      83.38        106.25
=======================  ===========  ===========

The SRAMs and the registers grow with the channels. The top's logic grows
from 0.48 to 5.97 mW, mainly in the tower sums and the reciprocals, which see
four amplitudes a tower. The top's repair power falls from 3.99 to 0.43 mW,
because its bus segments are driven by one buffer each instead of strings of
small ones.

Top cells
---------

The first layout of the derivative's top placed 26,282 cells, over the limit
of 26,000. The cell classes by name showed where they went: 1,923
``load_slew`` buffers, of which 604 traced back to the raw-data bus, besides
742 ``max_length`` and 547 ``max_cap`` buffers, most of them on the bus too.
Each bus bit carried about seven small buffers, because its three segments
are 1.45 mm long in the wider die (1.30 mm in the 12-channel die) and repair
strings ``sg13g2_buf_1`` and ``buf_2`` along them.

Three runs of the top followed, each from the raw-data bus stage on:

==========================================  ===========  ==================================
Trial                                       Top cells    Result
==========================================  ===========  ==================================
one ``buf_8`` per segment, placed freely    n/a          global route failed (GRT-0116)
one ``buf_8`` per segment, fixed in the     27,072       repair strung ``max_length``
channel rows                                             buffers along the driven segments
the same, driven segments kept from repair  25,024       met, 976 cells below the limit
==========================================  ===========  ==================================

Placed freely, the drivers went to the margins and to the channel mouths,
and 285 nets had to cross the edge of channel 0, where the router counted 236
tracks::

   [WARNING GRT-1285] 285 nets must cross the edge of the area from (43.2, 518.4) to (3304.8, 576.0) um, ...

Fixed beside their registers, the drivers met repair's wire-length rule,
which found 1,018 long wires and put ``max_length`` buffers about every
360 um. The raw-data bus stage now marks each driven segment as not to be
touched, and sign-off's slew, capacitance and timing checks pass on it. Only
the derivative's top does this (``plan(bus_driver)`` in the top's settings),
so the 12-channel layout stays as released. The release layout holds 25,025
cells, one more than the trial for its antenna diode.

Clock balance
-------------

In the first layout one readout register, ``u_readout.dropped_windows[15]``,
saw ``clk_ro`` 0.11 ns ahead of the other crossing registers, so the
core-to-readout skew at the slow corner ranged from -0.060 to +0.148 ns. A
whole buffer at a tree's root moves every crossing by about 93 ps, so the
root delays could not bring that range within 100 ps. The ECO stage now
puts an ``sg13g2_buf_1`` in front of the clock pin of each crossing register
whose clock arrives more than 0.07 ns ahead of the middle of its clock's
crossing registers, then balances the roots as before. In the release layout
it delayed three readout registers (``pointer[6:8]``), and flat timing reads
+75 ps at the slow corner and -78 ps at the fast one. The 12-channel top's
registers lie within the rule, so its ECO changes nothing.

Antennas
--------

The first release run of the derivative (commit 0a91a4c) failed sign-off's
antenna check at the top::

   fail nets: 1 nets break an antenna rule: net38771 on Metal4 at u_tower1/frame_sample (ratio 383.80, at most 200.00)

The place-and-route tool's own check had passed the net: it credits the net
with its driver's diffusion even though the driver joins the net only above
Metal4, and reported a required ratio of 14,136 on Metal5. OpenROAD's
checker, which sign-off runs, failed it on the same DEF. The derivative's
top therefore gains a stage after its ECO, ``10_antenna``, which runs
OpenROAD's checker on the ECO's DEF, puts an ``sg13g2_antennanp`` beside each
listed gate pin, routes it, and runs the check again, which must pass. On
that layout it placed one diode at (3321.72, 760.20) um, and the second
check found no pin in breach. Every other check of that run passed, except
the cell classes, which did not know the bus drivers and the clock delays
by name and now count them as repair and clock tree.

The path of review finding F1
-----------------------------

On the 12-channel top the path from ``u_result0.result_product[24]`` to
``u_primitive.prim_data[15]`` lost 1.467 ns between the layouts of 2a2252a
(+1.705 ns) and 9168a7f (+0.238 ns), timed with sign-off's slow extraction:

=======================================  ========  ========
Item                                     2a2252a   9168a7f
=======================================  ========  ========
Launch / capture clock latency (ns)      2.393 /   2.093 /
                                         2.182     1.891
First hop, length and load               233 um,   339 um,
                                         44 fF     84 fF
Repeater (added by repair)               buf_2,    buf_1,
                                         0.609 ns  0.957 ns
Last hop into the register's D pin       104 um,   133 um,
                                         15 fF     33 fF
Slack (ns)                               +1.705    +0.238
=======================================  ========  ========

No cell on the path moved, changed size or was routed again after the clock
tree stage in either run, and neither run has a hold cell on it, so moving
hold repair to the ECO cost nothing. The frozen pins took the slack: they
moved 221 top pins and 233 partition pins, the top's global placement came
out different, and every hop got longer and more coupled (about 1.04 ns).
The tree stage's repair then saw 0.73 ns on the estimates and sized the path
for area, turning the repeater into ``buf_1`` and an inverter into ``inv_2``
(about 0.39 ns). Extraction read 0.49 ns worse than those estimates, mostly
from coupling, which the estimates do not see. The clocks account for
0.03 ns. A setup repair on the extracted wires in the ECO stage would give
most of it back (about +0.99 ns by resizing alone on 9168a7f's wires), but it
moves the layout, so it is left for the 12-channel block's next release.

In the derivative, whose pins are not frozen to another outline, the same
path has +1.451 ns at sign-off's slow corner (launch 2.456 ns, one
``load_slew`` ``buf_2`` and one ``rebuffer`` ``buf_8`` on it), the worst path
into ``prim_data[15]`` +1.283 ns and every ``prim_data`` register +1.108 ns
or more. The derivative's worst setup path, +0.924 ns, runs inside a
reciprocal (``u_result3.energy[5]`` to ``u_result3.u_reciprocal.log_slope[1]``).

Not checked
-----------

The derivative's bench runs took 41 s together in the release run and 46 s
under a heavier load, above the 40 s that sign-off's bench rules ask. The
drop is static and fed at ideal points, as for the 12-channel block.
