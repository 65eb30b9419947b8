Spare cells and setup repair on the extracted wires
===================================================

Release 1.3 adds spare cells to the base layers of all four levels (stage
``6_spares``) and a setup repair on the extracted wires to every ECO stage.
The figures below come from the release runs: ``make signoff`` on a clean
checkout of commit c51ab43 and ``make signoff-d4`` on a clean checkout of the
same commit. Release
1.2's figures come from its runs on 8dea57d.

Plan against outcome
--------------------

The plan (specification, Spare cells) was made on release 1.2's final
layouts. The outcome is the ``spares`` check on the final layouts of the
release runs. Shares count the spares and their ties against the other
standard cells, without fill. Distances are from a logic cell's centre to
the nearest spare of a kind, the largest over all kinds.

============  ========  ======  ==========  =============  ==========  ==============  ===========  =========
Level         Clusters  Cells   Area (um2)  Share, plan    Share,      Distance, plan  Distance     Bound
                                                           outcome     (um)            (um)         (um)
============  ========  ======  ==========  =============  ==========  ==============  ===========  =========
tpg_tower     27        432     5,731.7     1.64%          1.64%       about 235       203.0        270
hcal_tpg      28        448     6,960.0     1.83%          1.83%       about 450       361.2        500
tpg_tower_d4  33        528     7,005.4     1.51%          1.52%       about 235       175.9        270
hcal_tpg_d4   28        448     6,960.0     1.73%          1.72%       about 450       418.0        500
============  ========  ======  ==========  =============  ==========  ==============  ===========  =========

Every cluster holds one cell of each of the twelve kinds and four tie-low
cells, so each kind has as many spares as the level has clusters. The
farthest logic cells are those between the SRAMs at the partition's north
edge, and at the tops repair buffers in the east region and the raw-data bus
drivers of the derivative's channels. The partitions end at 52.85% (12
channels) and 53.16% (derivative) utilization, within the 52% to 54% band
(``targets``).

What the spares cost
--------------------

================================  ============  ============  ============  ============
Figure                            tpg_tower     hcal_tpg      tpg_tower_d4  hcal_tpg_d4
================================  ============  ============  ============  ============
Placed cells, 1.2                 25,773        24,870        34,718        25,025
Placed cells, 1.3                 26,255        25,316        35,021        25,628
Cells left under the ceiling      11,745        684           2,979         372
Cell area (um2), 1.2              348,552       379,952       462,933       403,189
Cell area (um2), 1.3              354,808       387,255       468,380       411,553
Power (mW), 1.2                   17.37         83.38         22.73         106.25
Power (mW), 1.3                   17.42         83.65         22.67         105.39
Spares' own power (mW)            0.0001        0.0004        0.0001        0.0005
Setup, routed before ECO, flow    +0.620 /      +0.232 /      +0.341 /      +0.924 /
(1.2 / 1.3, ns)                   +0.625        +0.447        +0.193        +0.988
Setup, sign-off, 1.2 / 1.3 (ns)   +0.621 /      +0.238 /      +0.340 /      +0.924 /
                                  +0.626        +0.942        +0.684        +1.038
Hold, sign-off, 1.2 / 1.3 (ns)    +0.054 /      +0.060 /      +0.066 /      +0.063 /
                                  +0.074        +0.066        +0.095        +0.056
================================  ============  ============  ============  ============

The block's power counts the four partitions. The spares draw leakage alone
(``power-classes``, class ``spare``), about 0.1 uW a level. Their cost is in
placement: a fixed cluster moves the logic round it, and the routed
timing before the ECO moved by up to 0.22 ns either way (the derivative's
partition lost 0.15 ns on its read-back path, the 12-channel top gained
0.22 ns). The setup repair on the extracted wires then took every level
above its release 1.2 figure. The derivative's top keeps 372 cells under its
ceiling, against the 200 that the plan asks. Its ECO added 372 hold buffers,
most of them padding for narrow hold margins that the router tool adds on
its own (``RSZ-9495``).

Setup repair on the extracted wires
-----------------------------------

The ECO stage of each level now repairs setup on the extracted wires,
legalizes only the cells that changed with every other cell locked, and
routes their nets again. The partition repairs by sizes and buffers up to
0.6 ns of slack, the top by sizes alone up to 1.1 ns. On a trial layout of
the 12-channel top, sizing took the worst slack from +0.722 to +0.865 ns in
the flow's reading, and buffering then took it to +1.141 ns with 2,424
buffers, more than the 738 cells that the ceiling leaves. So the top sizes
alone (``repair(eco_setup_options)``).

================================  ============  ============  ============  ============
Cells changed by the ECO          tpg_tower     hcal_tpg      tpg_tower_d4  hcal_tpg_d4
================================  ============  ============  ============  ============
Added, resized or moved           69            412           48            439
================================  ============  ============  ============  ============

The path of finding F1, from ``u_result0.result_product[24]`` to
``u_primitive.prim_data[15]``, had +0.238 ns at sign-off in release 1.2. In
release 1.3 the flow reads it at +0.932 ns on the routed layout and
+1.178 ns after the ECO: the spares moved the top's placement, and the
path's hops came out shorter. The 12-channel top's worst setup path is now
inside a tower's time product, at +0.944 ns at sign-off's slow corner in the
second runs (shown) and +0.942 ns in the release runs:

.. code-block:: text

   Startpoint: u_result3.u_reciprocal.reciprocal[1]$_DFF_P_
   Endpoint: u_result3.result_product[24]$_DFF_P_
        2.5845 ^ u_result3.u_reciprocal.reciprocal[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3.0319 v u_result3.u_reciprocal.reciprocal[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        ...    33 gates, no load above 45 fF, no slew above 0.33 ns
        9.2753 v u_result3.result_product[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       10.2192   data required time
        0.9438   slack (MET)

The path is 6.24 ns of logic with short wires, so sizing cannot shorten it,
and buffering does not help a path whose loads are small. The +1.086 ns of
release 1.0's first layouts came from a different worst path. The
12-channel top therefore ends 0.14 ns short of that margin, with +0.942 ns.

Review finding J1 (H1 of the review of release 1.2): the derivative
partition's read-back path into ``u_config.cfg_rdata[7]`` had +0.360 ns in
the flow's reading on the routed layout of this release and +0.843 ns after
the ECO, which resized 11 cells on the read-back paths. It is no longer the
partition's worst path: sign-off's worst is a fit product into
``g_channel[2].u_channel.u_fit.amp_weighted[14]``, at +0.684 ns in the
second runs and +0.684 ns again in the release runs. The
partition's worst path at sign-off is a recovery check of ``rst_n`` into
``u_config.g_channel[0].u_staging`` at +1.50 ns through 18 buffers (see
the specification, Clocks, resets and modes).

Runs that decided something
---------------------------

The first release runs, on 6757af4, gave SIGNOFF PASS at all four levels,
but the 12-channel run's ``clock-slew`` failed: 0.2596 ns at
``clkbuf_1_0__f_clk_core/A`` in the partition, on the root net. The route
stage had upsized that net's load from ``sg13g2_buf_8`` to ``buf_16`` after
measuring the root net, and it never resized a cell that is already the
largest. The stage now checks again after every change, and splits a
single-load trunk whose driver is the largest cell by a repeater at its
middle (``clkbuf_trunk_0``). The partition's worst clock slew fell to
0.199 ns. The repeater adds the same delay to the whole tree, but the top's
placement, which times the partition through its views, moved, so the
12-channel top's spare listing was written again (8a97680).

The second runs, on 8a97680 (12 channels) and c2a3e34 (derivative), gave
SIGNOFF PASS at all four levels again, with two own checks failing:

* ``flat-timing`` of the 12-channel block at the fast corner: ``clk_core
  and clk_ro differ by -0.116 ns at a crossing, over 0.100 ns``, while the
  slow corner read -0.092 to +0.003 ns. The top's ECO balanced the two trees
  at the slow corner alone, in whole root-delay steps of about 0.095 ns, and
  the crossing range was itself 0.095 ns wide at the slow corner and about
  0.03 ns lower at the fast one, so no step brought both corners within
  100 ps. A lower limit for delaying single early registers (0.04 ns against
  their clock's middle), tried on the same layout, found none to delay.
* ``clock-slew`` of the derivative's partition at the slow corner:
  0.2538 ns at ``clkbuf_0__00317_/A``, on a long net from the clock gate
  ``u_config.g_channel[3].u_nominal_phase.u_gate``, which the route stage
  did not size or split, since it handled tree buffers alone.

The fixes (c51ab43) act on the paths themselves. After the root steps, the
top's ECO delays the early register of every crossing path whose skew lies
beyond 85 ps at either corner, with one ``sg13g2_buf_1`` in front of its
clock pin. In the 12-channel top that took 30 registers and left -0.066 to
+0.076 ns at the slow corner and -0.084 to -0.039 ns at the fast one, in the
flow's extraction, which had read the second runs' crossing skew exactly as
sign-off did. The derivative's top took 4. The partition's route stage now
also splits a clock gate's single-load net by an ``sg13g2_buf_8`` repeater,
which it did for two gates of the derivative's partition. The 12-channel
partition did not change, and the derivative top's spare listing was written
again, since the partition's new views moved its placement.

The release runs on c51ab43 passed every step: 27 of 27 in 40 minutes and
28 of 28 in 68, side by side, with SIGNOFF PASS at all four levels. The
12-channel block's crossing skew read -0.068 to +0.074 ns at the slow corner
and -0.083 to -0.040 ns at the fast one, the derivative's -0.019 to
+0.083 ns and -0.046 to +0.017 ns. The derivative's worst clock slew is
0.249 ns at its top (``clkbuf_leaf_78_clk_ro/A``), 1 ps under the limit, and
0.226 ns in its partition (``clkbuf_2_0__f_clk_core/A``), both at the slow
corner.

Not checked
-----------

The metal-only use of the spares (cutting a tie and wiring a spare in) was
not tried in this release. The flow's readings before the ECO come from the route stage's logs of the
release runs, at the slow corner on the flow's own extraction.
