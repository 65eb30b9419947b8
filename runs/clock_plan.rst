clock_plan: cells, wires and slew of the clock trees
====================================================

Both trees were built with the tree builder's own choices beyond the cluster
size and the skew bound. It took every buffer from drive 1 to 16 and, at the
top, inverters of drive 1 to 16 as well. Only the root levels got its own
routing rule (double spacing at the default width), on whatever layers the
router chose, and the constraints set no clock-path slew limit. On the
layouts of commit f2c251a the core and readout trees met at the crossing
registers within -97 to -9 ps at the slow corner but within -168 to -125 ps
at the fast one: the readout tree, which runs into the three channels,
carried more of its delay in wire, and its wire delay shrinks less than the
cells' from the slow to the fast corner.

The plan is now written into the flow and the specification (Clock trees):

* Cells: ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone, the
  root on ``sg13g2_buf_16``, no inverters. Rise and fall match, and the core
  and readout trees scale alike over the corners.
* Trunk nets (those that reach no register, clock gate or macro) run on
  Metal4 and above, with a rule of twice the width and spacing on Metal4 and
  Metal5. Leaf nets keep the default rule for pin access. 71 trunk nets take
  the rule in the partition and 111 at the top.
* Slew: ``set_max_transition -clock_path 0.25`` on every clock in both SDCs,
  which the tree builder aims at. At the top the ECO stage upsizes a tree cell
  that drives a clock pin slower than 0.225 ns on the extracted wires.
* Skew: 0.15 ns within a tree. The top's core tree allows for each
  partition's insertion delay from its timing view, and the core and readout
  trees are balanced at the crossing registers by buffers at the earlier
  tree's root, after the tree, on the global routes and on the extracted
  routed layout.

The first top layout of the plan (commit 7b901da) read 0.253 ns at
``clkbuf_2_0_0_clk_ro/A`` at the slow corner, a 990 um trunk driven by an
``sg13g2_buf_8``, over the new limit. The clock-tree slew check found it,
and the ECO stage's upsizing was added for it (commit 732ad20).

Results
-------

==========================  =====================  =====================
Figure                      Layout of f2c251a      Layout of 8b09026
==========================  =====================  =====================
Partition tree cells        375, drive 1 to 16     303, drive 4 to 16
Top tree cells              620, with inverters    463, drive 4 to 16
Slowest clock pin, slow     0.174 ns (partition),  0.159 ns (partition),
                            0.192 ns (top)         0.220 ns (top)
Crossing balance, slow      -97 to -9 ps           -62 to +18 ps
Crossing balance, fast      -168 to -125 ps        -42 to -8 ps
==========================  =====================  =====================

The slews were read by the clock-tree slew check on sign-off's parasitics,
at every pin of the trees, in ``make signoff`` for the new layouts and by the
same script on the layouts of f2c251a. The top's slowest pin is now
``clkbuf_3_0_0_clk_ro/A``, after the ECO upsized two cells. The crossing balance is the core tree's arrival
less the readout tree's at the 67 crossing paths, without derates. The
middle of the range moved by 20 ps between the corners, where it had moved
by 93 ps, so the specification's 100 ps bound now holds at both corners, and
flat timing holds it at both.

Not checked: the typical corner's crossing balance, and the clock nets'
current density, which no limit of the specification covers.
