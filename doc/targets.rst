HCAL trigger primitive generator: layout targets
================================================

Sign-off does not hold the layout to some targets of the statement of work.
It reports the partition's utilization without a bound, and it leaves out the
die shape, the channels between the partitions and the current density of
the supply grid. ``make targets`` checks these on the final layouts of both
levels. The checks read the final database of each level with the
place-and-route tool (``$(PNR)``) and the current files that sign-off's drop
analysis writes, and they print one line for every target with the measured
figure and its bound.

Running the checks
------------------

Run from the project root:

.. code-block:: sh

   make targets
   make targets-tower
   make targets-top

Each line of a target starts with ``pass`` or ``FAIL``, and the last line is
``targets: N passed, N failed``. The command fails when a target fails or a
check did not finish. A check that stops before its closing line (a missing
database, a crash) counts as one failure, and so does a missing or unreadable
current file. Logs and the extracted supply shapes are written to
``build/targets/tpg_tower/`` and ``build/targets/hcal_tpg/``.

The inputs are make variables:

==========================  =======================================  ===========================================
Variable                    Default                                  Meaning
==========================  =======================================  ===========================================
``TARGETS_TOWER_DB``        ``build/tpg_tower/11_finish.odb``        final partition, or an edited DEF copy
``TARGETS_TOP_DB``          ``build/hcal_tpg/11_finish.odb``         final top, or an edited DEF copy
``TARGETS_TOWER_CURRENTS``  ``build/signoff/tpg_tower/ir``           folder with ``VDD.current.csv`` and
                                                                     ``VSS.current.csv`` of the partition
``TARGETS_TOP_CURRENTS``    ``build/signoff/hcal_tpg/ir``            the same for the top
``UTILIZATION_TOLERANCE``   ``1.0``                                  points of utilization either side of 53%
``ASPECT_MIN``              ``1.9``                                  lowest width over height of the die
``ASPECT_MAX``              ``2.1``                                  highest width over height of the die
==========================  =======================================  ===========================================

The defaults point at the final layouts and at the folders that a plain
``signoff run`` of each level writes, and ``make signoff`` runs the checks
once both levels are signed off.

Both levels together take under half a minute on four threads. Most of it is the
current density check of the top, which matches 220,000 segments of each net
to the layout's shapes.

Targets and bounds
------------------

=============================  =========  ===================================  ==========================================
Target                         Level      Bound                                Source of the bound
=============================  =========  ===================================  ==========================================
Partition utilization          tpg_tower  52% to 54%                           specification, Floorplan (53%), and the
                                                                               tolerance below
Die                            hcal_tpg   rectangle, wider than high,          specification, Floorplan ("about 2:1")
                                          aspect 1.9 to 2.1
Partition order                hcal_tpg   ``u_tower0`` to ``u_tower3`` from    specification, Levels
                                          south to north
Channels between partitions    hcal_tpg   at most 40 um each                   statement of work, specification,
                                                                               Floorplan
South and north margins        hcal_tpg   40 um, below 40.42 um                specification, Floorplan
West margin                    hcal_tpg   40 um, below 40.48 um                specification, Floorplan
Current density of each        both       ratio to the LEF limit at most 1.0   technology LEF, ``DCCURRENTDENSITY``
supply wire and via array
Supply segments found          both       every segment of the current file    a check that can't run fails
                                          on a shape of the layout
Current on the feed layer      both       more than zero on each net           the feed points below
=============================  =========  ===================================  ==========================================

Partition utilization
~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of every instance except fill over the area of the
partition's core, on the final database. Standard cells, antenna diodes, tap
and decap cells and the three coefficient SRAMs all count. The fill cells
are the ones the flow places after routing (``sg13g2_fill_1`` to
``sg13g2_fill_8``). Decap cells share their LEF class, so the check picks fill
by name and not by class. The flow places no tap or decap cells at present.

The specification asks for 53% on the final layout and gives no tolerance.
The floorplan check of the placed partition uses 53% only as a ceiling,
because the clock tree, repair and hold buffers still add cells after
placement. The final figure is therefore held to 53% within one point either
way. The core is rounded up to whole rows and sites, so an exact 53% can't be
reached.

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

The die must be a rectangle (four corners), wider than high, with an aspect
of 1.9 to 2.1. The specification says "about 2:1" without a tolerance, and
the top's floorplan check of the placed top uses the same band.

Channels and margins are measured between the placed partition instances,
whose outlines are the partition's LEF abstract. A channel is the gap
between one partition's north edge and the next one's south edge. The
specification gives 40 um margins to the north, south and west edges. The
flow rounds each margin up to its placement grid (0.42 um north-south and
one site, 0.48 um, east-west), so a margin passes from 40 um up to, but not
including, 40 um plus one grid step. The width of the east region is given
only as "about 1 mm" and is not checked.

Current density
~~~~~~~~~~~~~~~

The drop analysis of sign-off writes one current file per supply net. Each
row is a segment of its resistor network, with both ends (layer, x, y in um)
and the current in amperes. The check compares every segment with the
``DCCURRENTDENSITY AVERAGE`` value of its layer in the platform's technology
LEF:

=============================  ===================  ========================
Layer                          Limit                Unit
=============================  ===================  ========================
Metal1                         1                    mA per um of width
Metal2 to Metal5               2                    mA per um of width
TopMetal1                      15                   mA per um of width
TopMetal2                      16                   mA per um of width
Via1 to Via4                   0.4                  mA per cut
TopVia1                        1.4                  mA per cut
TopVia2                        10                   mA per cut
=============================  ===================  ========================

The cut layers' values are those of the SG13G2 Process Specification
(section 2.15, Maximum Current Densities), which gives them in mA per via, so
the check reads them per cut and not per um2 of cut area. That section gives
every limit for 11 years of operation at 105 C with less than 0.01% failures
(note A.v). The slow timing corner runs at 125 C, and the check does not
derate the limits for it. A design that must run at 125 C for its whole life
needs lower limits, which you can compare with the ratios below. For narrow
lines the process specification also gives a total current (0.36 mA for
Metal1 up to 0.36 um, 0.6 mA for Metal2 to Metal5 up to 0.3 um). At those
widths the value per um of width is never the higher one, so it is the only
one checked.

The width of a segment on one layer comes from the final database. The
shapes are the special wires of the net (Metal1 rails, straps on Metal5,
TopMetal1 and TopMetal2), the metal of its vias, the level's supply pins and
the supply pins of the cells, SRAMs and partitions, because the analysis
runs current through all of them. A segment takes the widest shape that
holds both its ends, measured across its longer extent as the analysis does.
A segment that crosses from one shape into an overlapping one takes the
narrower of the two. A segment that lies on no shape fails the net.

A segment between two layers is a via. The analysis merges nodes that lie
within half its node pitch of each other (10 um, or ten routing pitches where
that is less), so a via's nodes can sit up to 5 um from its cuts. Each such
segment is therefore charged to the nearest via array between the same two
layers within 5 um (the one with fewer cuts on a tie), and the current of an
array is the sum of its segments' currents over its number of cuts. Where the
analysis merged the nodes of two neighbouring arrays into one segment, the
whole current is charged to one of them, which overstates its density. A via
segment with no array in reach fails the net.

For each net the check prints the worst wire segment of every metal layer
and the worst array of every cut layer, with its current, width or cut count,
place and ratio.

The layer that holds the level's feed points (TopMetal1 in the partition,
TopMetal2 in the top) must carry current on each net. An analysis that feeds
a net over all its pins holds that whole layer at the supply, so the layer
carries none and its density tells nothing. The check then fails, which
shows a configuration that has lost its feed points.

Feed points
-----------

Sign-off holds each supply net at its voltage only at the feed points of the
level's configuration. ``signoff/hcal_tpg.toml`` and ``signoff/tpg_tower.toml``
include them from ``signoff/hcal_tpg.feeds.toml`` and
``signoff/tpg_tower.feeds.toml``, which ``scripts/feed_points.py`` writes from
the routed top. Both lists follow the top's layout, so you must write them
again after a new layout of either level and must not edit them by hand.

The top is fed at the die edge, where the grid of a wire-bonded chip meets
the block. Its TopMetal2 straps run from the west to the east edge of the die,
5 um wide, with one strap of each net every 50 um (38 of VDD and 39 of VSS).
Each strap end at the die edge gets one feed point on the strap's centre
line, 2.5 um inside the die. The analysis widens a point to a square of the
strap's width, so the feed covers the last 5 um of the strap. Five shorter
TopMetal2 straps in the margins and channels (three of VDD, two of VSS) stop
short of the die edge and are not fed.

The partition is fed where the top feeds it, at the TopVia2 arrays through
which the top's TopMetal2 straps land on the partition's TopMetal1 supply
pins. The script places the pins of the partition's abstract as each
instance is placed and oriented in the top's DEF, keeps every crossing with
a strap of the same net that holds a TopVia2 array, and writes the centre of
the crossing in the partition's own coordinates. A crossing without an array
is not a feed. The instances stand 474.6 um apart, which is not a multiple of
the 50 um strap pitch, so no two of them are fed at the same places:

=========  ==========  =================  ==========  =================
Instance   VDD points  Lowest VDD row     VSS points  Lowest VSS row
=========  ==========  =================  ==========  =================
u_tower0   592         48.46 um           675         23.46 um
u_tower1   666         23.86 um           600         48.86 um
u_tower2   592         49.26 um           675         24.26 um
u_tower3   666         24.66 um           600         49.66 um
=========  ==========  =================  ==========  =================

The columns are the same in all four (74 pins of VDD and 75 of VSS). Each net
takes the instance with the fewest crossings, whose pins have the longest
unfed ends: VDD takes ``u_tower0`` and VSS takes ``u_tower1``. A union of the
four would feed the pins every 25 um, twice as often as any instance is fed.

Write the lists with:

.. code-block:: sh

   make feeds
   make feeds-check

``make feeds-check`` writes nothing and fails where a committed list differs
from what the layout gives, or where the script can't run (a missing file,
no strap at the die edge, no crossing with a TopVia2 array). The inputs are
make variables:

====================  ========================================  ==========================
Variable              Default                                   Meaning
====================  ========================================  ==========================
``FEEDS_TOP_DEF``     ``build/hcal_tpg/11_finish.def``          routed top
``FEEDS_TOWER_LEF``   ``build/tpg_tower/views/tpg_tower.lef``   abstract of the partition
``FEEDS_TOP_LIST``    ``signoff/hcal_tpg.feeds.toml``           feed list of the top
``FEEDS_TOWER_LIST``  ``signoff/tpg_tower.feeds.toml``          feed list of the partition
====================  ========================================  ==========================

Results
-------

These figures come from ``make signoff`` on 2712def, which ran ``make
targets`` on the final layouts of both levels and on the current files of
their sign-off runs, which analyse the drop with the feed points above. It
ended with ``targets: 57 passed, 0 failed``. The release 1.4 run (``make
signoff`` on commit 64390cf, on the ECO layouts) stands beside each figure
that changed:

============================  ====================================  ==================  ==========================
Target                        Measured                              Bound               Release 1.4
============================  ====================================  ==================  ==========================
Partition utilization         52.90% (634,934 of 1,200,229 um2,     52% to 54%          52.85% (634,349 um2)
                              51,167 fill cells left out)
Die                           3893.28 x 1939.14 um, aspect 2.008    1.9 to 2.1          the same
Partition order               ``u_tower0`` to ``u_tower3``          south to north      the same
Channels                      39.90 um, all three                   at most 40 um       the same
South, north, west margins    40.32 um each                         40 um, below one    the same
                                                                    grid step more
============================  ====================================  ==================  ==========================

The drop at each level, from the sign-off runs of the same commit, was:

=========  ==================  ==================  ==========  ==========================
Level      VDD                 VSS                 Bound       Release 1.4, VDD and VSS
=========  ==================  ==================  ==========  ==========================
tpg_tower  0.033% (0.40 mV)    0.026% (0.31 mV)    1.5%        0.027%, 0.021%
hcal_tpg   0.435% (5.23 mV)    0.293% (3.52 mV)    1.5%        0.422%, 0.287%
Sum        0.469%              0.319%              3%          0.449%, 0.308%
=========  ==================  ==================  ==========  ==========================

The worst current density ratios, as a share of each layer's limit, were:

==========  ===============  ===============  ===============  ===============
Layer       tpg_tower VDD    tpg_tower VSS    hcal_tpg VDD     hcal_tpg VSS
==========  ===============  ===============  ===============  ===============
Metal1      0.085            0.083            0.392            0.130
Via1        0.008            0.008            0.043            0.010
Via2        0.008            0.008            0.043            0.010
Via3        0.008            0.008            0.043            0.010
Metal4      0.003            0.003            0.015            0.026
Via4        0.008            0.008            0.043            0.010
Metal5      0.003            0.002            0.018            0.021
TopVia1     0.008            0.008            0.031            0.013
TopMetal1   0.001            0.001            0.030            0.031
TopVia2                                       0.031            0.025
TopMetal2                                     0.024            0.025
==========  ===============  ===============  ===============  ===============

Every segment was found on a shape (148,800 and 146,436 in the partition,
224,719 and 219,322 in the top). In the partition the worst Metal1 segments
lie on 0.44 um cell rails, and its TopMetal1 pins, fed every 50 um, carry at
most 0.032 mA. In the top the worst segment is a VDD rail in the west margin
beside the channel between ``u_tower1`` and ``u_tower2``, at (24.60, 982.80)
um. It carries 0.172 mA on 0.44 um, because the rails of the margins and
channels run parallel to the TopMetal2 straps and take a share of the current
near the feed points. The top's TopMetal2 straps carry up to 1.99 mA next to
a feed point (VSS at (13.84, 1213.78) um).

Failures on bad inputs
----------------------

Each check was run once on a bad input kept outside the checkout, here called
``$BAD``. The lines below are what the checks printed.

The utilization check fails with a tighter tolerance:

.. code-block:: sh

   make targets-tower UTILIZATION_TOLERANCE=0.2 TARGETS_TOWER_CURRENTS=build/signoff/tpg_tower.full/ir

.. code-block:: text

   FAIL utilization: 53.42% (52.8 to 53.2%)
   targets: 20 passed, 1 failed

The floorplan checks fail on an edited DEF copy of the top, in which the die
is 201.6 um higher and ``u_tower1`` is moved 10.08 um to the north:

.. code-block:: sh

   make targets-top TARGETS_TOP_DB=$BAD/hcal_tpg_edited.def TARGETS_TOP_CURRENTS=build/signoff/hcal_tpg.record/ir

.. code-block:: text

   FAIL die: 3893.28 x 2140.74 um, 4 corners, aspect 1.819 (rectangle, wider than high, 1.90 to 2.10)
   FAIL channel u_tower0 to u_tower1: 49.98 um (at most 40.00 um)
   pass channel u_tower1 to u_tower2: 29.82 um (at most 40.00 um)
   FAIL north margin: 241.92 um (40.00 um, below 40.42 um)
   targets: 29 passed, 3 failed

The current density checks fail on a copy of the partition's current files.
In ``VDD.current.csv`` the first Metal1 segment was raised from 2.975 uA to
2.975 mA and the TopVia1 segment at (42.42, 7.56) um to 10 mA. In
``VSS.current.csv`` the first segment was moved to y = 1 um, where no shape
lies:

.. code-block:: sh

   make targets-tower TARGETS_TOWER_CURRENTS=$BAD/tower_ir

.. code-block:: text

   FAIL VDD Metal1: 2.6802 mA/um, 2.9750 mA on 1.11 um at (5.57, 136.08), ratio 2.680 (limit 1 mA/um)
   FAIL VDD TopVia1: 5.0000 mA per cut, 10.0000 mA over 2 cuts at (42.42, 7.56), ratio 3.571 (limit 1.4 mA per cut)
   FAIL VSS shapes: 1 of 149269 segments on no supply shape, first Metal1 (5.57, 1.00) to (5.82, 1.00)
   targets: 18 passed, 3 failed

The raised Metal1 segment crosses a 1.11 um high pin finger of a cell on the
rail, which is why its width is not the rail's 0.44 um.

A missing current file fails. The default folder ``build/signoff/tpg_tower/ir``
did not exist when ``make targets-tower`` was run:

.. code-block:: text

   FAIL VDD current density: [Errno 2] No such file or directory: 'build/signoff/tpg_tower/ir/VDD.current.csv'
   FAIL VSS current density: [Errno 2] No such file or directory: 'build/signoff/tpg_tower/ir/VSS.current.csv'
   targets: 1 passed, 2 failed

Edited copies in ``$BAD`` of a current file with an unreadable row, of one
with its header alone, and of the technology LEF with Metal1's limit as a
width table each failed as well, run through ``scripts/current_density.py``
directly:

.. code-block:: text

   FAIL VDD current density: $BAD/garbled/VDD.current.csv:2: can't read 'Metal1,abc,1,Metal1,2,1,1e-6'
   FAIL VDD shapes: $BAD/empty/VDD.current.csv holds no segments
   FAIL current density: $BAD/table.lef:96: can't read 'DCCURRENTDENSITY AVERAGE'

A missing database stops the layout check before its closing line, and the
current density check then finds no shapes:

.. code-block:: sh

   make targets-tower TARGETS_TOWER_DB=$BAD/missing.odb TARGETS_TOWER_CURRENTS=build/signoff/tpg_tower.full/ir

.. code-block:: text

   FAIL current density: [Errno 2] No such file or directory: 'build/targets/tpg_tower/supply_shapes.txt'
   FAIL build/targets/tpg_tower/layout.log: the check did not finish
   targets: 0 passed, 2 failed

The runs above were made before the feed layer check, on current files of an
analysis that fed each level over its pins. Those files now fail that check
too. The partition's current files of the sign-off run of commit f2c251a,
which were written before the feed lists existed, fail it as follows:

.. code-block:: text

   FAIL VDD feed: TopMetal1 carries no current, so the analysis did not feed the net at its feed points
   FAIL VSS feed: TopMetal1 carries no current, so the analysis did not feed the net at its feed points
   targets: 21 passed, 2 failed

``make feeds-check`` failed on a copy of the top's list in which one feed
point was moved by 2 um, and on a missing list of the partition
(``FEEDS_TOP_LIST=$BAD/edited.feeds.toml FEEDS_TOWER_LIST=$BAD/missing.toml``):

.. code-block:: text

   -  ["TopMetal2", 2.500, 40.780],
   +  ["TopMetal2", 2.500, 38.780],
   FAIL feed_points: $BAD/edited.feeds.toml differs from what the layout gives (11 diff lines)
   FAIL feed_points: [Errno 2] No such file or directory: '$BAD/missing.toml'

``scripts/feed_points.py`` failed on a copy of the top's DEF in which every
TopMetal2 strap stops 1 um short of both die edges, and on a copy of the
partition's abstract with its VDD pins moved 20 um to the east, off the top's
vias:

.. code-block:: text

   FAIL feed_points: no TopMetal2 strap of VDD reaches the die edge
   FAIL feed_points: u_tower0: no TopMetal2 strap of VDD crosses a TopMetal1 pin through a via (592 crossings without one)

Derivative
----------

``make CONFIG=d4 targets`` runs the same checks on the derivative's final
layouts, with its partition named ``tpg_tower_d4`` and its top
``hcal_tpg_d4``. The script takes the level's kind (partition or top) apart
from its name, so the fed layers and bounds follow the kind. ``make
signoff-d4`` on 2712def ended with ``targets: 57 passed, 0
failed``: partition 53.24% (842,097 of 1,581,576 um2), die 4352.16 x 2165.94
um (2.009), channels and margins as in ``hcal_tpg``, and current density at
most 0.224 of the limit (a VDD rail of the top's west margin, at (38.84,
1617.84) um). Release 1.4 (``make signoff-d4`` on commit
64390cf, on the ECO layouts) read 53.18% (841,102 of 1,581,576 um2) and
0.214 (a VDD rail of the top's west margin). The argument checks were seen
to fail on bad inputs: the top's kind with the 12-channel settings stopped
with ``the top's settings are for hcal_tpg, not hcal_tpg_d4``, an unknown kind
with ``unknown kind of level``, and a partition name that the database does
not hold with ``holds no tpg_tower_d4 block``.

Not checked
-----------

The checks hold only the average current of the supply nets. Peak and RMS
currents and the signal nets are not checked, and the limits are not derated
for temperature. The currents are those of sign-off's static analysis, with an
ideal supply at each feed point. The chip's grid outside the die, the bond
wires and the pads are not modelled. The partition's analysis holds its feed
points at the supply and leaves the top's grid to the top's own analysis,
which is why the two drops are added. The partition's list holds the crossings
of one instance for each net. The other pattern of crossings read up to 0.001
mV more (0.333 mV against 0.332 mV on VDD), and the sum of the drops takes the
higher figure. The east region of the top is not checked. The checks were run
on the layouts and current files named above only, and neither ``make
targets`` nor ``make feeds-check`` is one of the CI steps.
