power_feed: feed points of the drop analysis
============================================

Sign-off's drop analysis fed each level over the whole of its top-layer
supply pins, the top over every TopMetal2 strap and the partition over every
TopMetal1 strap. Every node of those layers was then held at the supply, so
the static drop read 0.059% in the top and 0.028% in the partition, and the
current density check read zero on TopMetal2 and on the partition's
TopMetal1. No chip feeds a block along all its straps, so neither figure said
much about the grid.

Both configurations now include a list of feed points that
``scripts/feed_points.py`` writes from the routed top (``make feeds``). The top
is fed at both ends of each TopMetal2 strap that reaches the die edge, 2.5 um
inside the die, which gives 76 points on VDD and 78 on VSS. The partition is
fed at the TopVia2 arrays where the top's TopMetal2 straps cross its TopMetal1
pins, in its own coordinates. The four instances are fed at four different
sets of heights, because they stand 474.6 um apart on a 50 um strap pitch.
VDD takes the 592 crossings of ``u_tower0`` and VSS the 600 of ``u_tower1``,
the fewest of each net. ``doc/targets.rst`` gives the model and its limits.

The layouts are the final ones of ``make signoff`` on a clean checkout of
commit f2c251a. Sign-off's ir check was run alone on them with the new
lists, and ``make targets`` on its current files:

.. code-block:: sh

   signoff run -j 4 signoff/tpg_tower.toml --only ir --out build/power/tower_feeds
   signoff run -j 4 signoff/hcal_tpg.toml --only ir --out build/power/top_feeds
   make targets TARGETS_DIR=build/power/targets \
     TARGETS_TOWER_CURRENTS=build/power/tower_feeds/ir TARGETS_TOP_CURRENTS=build/power/top_feeds/ir

.. code-block:: text

   PASS  ir           2 of 2 items passed, 224 s
           note: static, with ideal supplies: VDD at the 592 points of power.sources; VSS at the 600 points of power.sources
   PASS  ir           2 of 2 items passed, 141 s
           note: static, with ideal supplies: VDD at the 76 points of power.sources; VSS at the 78 points of power.sources
   drop/VDD 0.43742 % (at most 1.5), 5.25 mV at u_raw_bus.first_stage[86]$_DFF_P_ (1219.25, 967.188)
   drop/VSS 0.28392 % (at most 1.5), 3.41 mV at u_raw_bus.first_stage[13]$_DFF_P_ (1334.34, 487.317)
   pass VDD TopMetal2: 0.5408 mA/um, 2.7040 mA on 5.00 um at (24.60, 738.78), ratio 0.034 (limit 16 mA/um)
   pass VSS TopMetal2: 0.5586 mA/um, 2.7930 mA on 5.00 um at (13.84, 1213.78), ratio 0.035 (limit 16 mA/um)
   targets: 57 passed, 0 failed

The top's worst drop lies in the channels, about a third of the way along
the straps from the west edge. The partition's drop did not move, because it
is set by the Metal1 rails between the via stacks under TopMetal1 (worst at
(5.73, 143.47) um, 37 um from the first stack), not by the 50 um between its
feed points. A second run with the other pattern of crossings (VDD of
``u_tower1``, VSS of ``u_tower0``) read 0.333 mV and 0.302 mV.

======================  ==================  ==================
Drop                    Over all pins       At feed points
======================  ==================  ==================
tpg_tower VDD           0.028% (0.332 mV)   0.028% (0.333 mV)
tpg_tower VSS           0.025% (0.300 mV)   0.025% (0.302 mV)
hcal_tpg VDD            0.035% (0.422 mV)   0.437% (5.25 mV)
hcal_tpg VSS            0.059% (0.703 mV)   0.284% (3.41 mV)
Sum of VDD              0.063%              0.465%
Sum of VSS              0.084%              0.309%
======================  ==================  ==================

Each level stays within its 1.5% and each sum within 3%. The partition's
figures at the feed points are the higher of the two patterns.

The worst ratio of each layer to its DC current density limit, over both
nets, was:

==========  ===============  ===============  ===============  ===============
Layer       tpg_tower        tpg_tower        hcal_tpg         hcal_tpg
            over all pins    at feed points   over all pins    at feed points
==========  ===============  ===============  ===============  ===============
Metal1      0.090            0.090            0.119            0.387
Via1 to 3   0.008            0.008            0.009            0.043
Metal4      0.003            0.003            below 0.001      0.040
Via4        0.008            0.008            0.009            0.043
Metal5      0.003            0.003            below 0.001      0.033
TopVia1     0.008            0.008            0.006            0.030
TopMetal1   0.000            0.001            0.004            0.043
TopVia2                                       0.003            0.036
TopMetal2                                     0.000            0.035
==========  ===============  ===============  ===============  ===============

The partition's ratios are those of the committed list. The other pattern
gave the same ratios to three places. The highest ratio, 0.387, is a VDD rail of the top at (24.60, 982.80) um, in
the west margin beside the channel between ``u_tower1`` and ``u_tower2``. The
rails there run parallel to the TopMetal2 straps and take a share of the
current near the west feed points. Every segment of both levels is within its
limit, so the grid needs no change.

The current density check now also fails where the layer of the feed points
carries no current. On the partition's current files of the f2c251a run,
which were fed over the pins, it printed:

.. code-block:: text

   FAIL VDD feed: TopMetal1 carries no current, so the analysis did not feed the net at its feed points
   targets: 21 passed, 2 failed

Only the ir check of sign-off was run, with the feed lists. The full
sign-off, ``make signoff`` and the CI steps were not run on them. The chip's
grid outside the die, the bond wires and the pads are not modelled, and
every feed point is an ideal supply. The drops are static and at the
workload's average power, and the current limits are not derated for 125 C.
