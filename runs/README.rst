Layout runs
===========

This folder records the layout runs of ``tpg_tower`` and ``hcal_tpg`` that
decided a step of the flow. Each run has a note of its own, and the pictures
beside the notes are named after their runs.

Timing is read at the slow corner on the placed database, with ideal clocks,
estimated wires, the scan flops and clock gates of the netlist, the 5% derates
and the clock uncertainty of the constraints. WNS and TNS are setup slack of
the functional mode (func) in ns. Hold is the worst hold slack at the same
point, before the clock tree and before any hold repair, so it is no verdict
yet. Cell area counts the standard cells and leaves out the SRAMs and the
partitions. Utilization is the area of cells and macros over the core, as the
floorplan check reports it for the partition and the legalizer for the top. Overflow is the global router's, and the DRC count waits for
detailed routing. A source of ``bff2092 + tree`` is the working tree on top of
that commit.

You can repeat a run of the flow with ``make place-tower`` and ``make
top-place``. Each writes ``7_resize_func.log`` and ``7_resize_shift.log``
beside its database, and ``make groute-tower`` then routes the partition
globally. Runs marked as a trial were made on c60e2e3 from a copy
of a stage script with one change, and their scripts are not kept. The
pictures come from ``make images-tower``, ``make images-groute-tower`` and
``make top-images``, reduced to 32 colours with pngquant.

=========================  ========  =============  =======  =========  =======  ========  ====  ==========  ===========  ================
Run                        Level     Stage          WNS      TNS        Hold     Overflow  DRC   Cell area   Utilization  Source
                                                                                                 (um2)
=========================  ========  =============  =======  =========  =======  ========  ====  ==========  ===========  ================
`tower_place`_             tower     6_place        -0.538   -1.072     -0.706   n/a       n/a   327,249     51.3%        c60e2e3
`tower_resize`_            tower     7_resize       +0.528   0          -0.707   20,032    n/a   333,352     51.8%        bff2092 + tree
`tower_groute`_            tower     8_groute       +0.369   0          -0.707   0         n/a   341,125     51.7%        6ad2ea5 + tree
`tower_route`_ (tree)      tower     9_cts          +0.860   0          +0.100   n/a       n/a   361,022     53.4%        daeba8f + tree
`tower_route`_ (first)     tower     11_finish      +0.430   0          -0.011   0         0     358,380     53.2%        daeba8f + tree
`tower_route`_ (second)    tower     11_finish      +0.761   0          +0.011   0         0     359,307     53.2%        daeba8f + tree
`tower_route`_             tower     11_finish      +0.479   0          +0.064   0         0     361,572     53.4%        daeba8f + tree
`top_place`_               top       6_place        -9.994   -1,940.1   +0.060   n/a       n/a   306,637     74.1%        c60e2e3
`top_guides`_              top       7_resize       -13.205  -106.7     -0.335   n/a       n/a   364,181     74.8%        trial
`top_cone`_                top       7_resize       -0.696   -7.725     -0.405   n/a       n/a   335,947     74.5%        trial
`top_cone`_ (density)      top       7_resize       -0.902   -7.918     -0.469   n/a       n/a   335,992     74.5%        trial
`top_timed`_ (buffers)     top       7_resize       -1.652   -1.762     -0.569   n/a       n/a   434,420     75.8%        trial
`top_timed`_ (flow mode)   top       7_resize       -0.426   -1.778     -0.464   n/a       n/a   336,148     74.5%        trial
`top_resize`_              top       7_resize       +0.447   0          -0.537   0         n/a   335,958     74.5%        bff2092 + tree
`top_route`_ (tree)        top       9_cts          +1.442   0          +0.055   n/a       n/a   389,457     75.2%        daeba8f + tree
`top_route`_ (first)       top       11_finish      -0.125   -0.125     +0.044   n/a       0     406,540     75.5%        daeba8f + tree
`top_route`_               top       11_finish      +1.248   0          +0.043   0         0     396,205     75.3%        daeba8f + tree
`top_readout`_ (placed)    top       7_resize       -0.181   -0.385     -0.444   n/a       n/a   n/a         74%          24960c1
`top_readout`_ (tree)      top       9_cts          +0.686   0          +0.057   n/a       n/a   n/a         75%          24960c1
`top_readout`_             top       11_finish      +0.090   0          +0.071   0         0     402,460     75%          24960c1
`correlation`_             tower     11_finish      +0.593   0          +0.059   0         0     360,421     53.3%        7b901da
`cell_growth`_ (trial)     tower     11_finish      +0.502   0          +0.067   0         0     n/a         53%          trial
`clock_plan`_ (first)      top       11_finish      +1.010   0          +0.067   0         0     n/a         75%          7b901da
`correlation`_             top       11_finish      +1.011   0          +0.067   0         0     396,096     74.6%        732ad20
`recovery`_ (delay cells)  tower     11_finish      +0.612   0          +0.059   0         0     n/a         n/a          trial
`recovery`_ (0.07 ns)      tower     11_finish      +0.595   0          +0.054   0         0     n/a         n/a          trial
`recovery`_ (first)        tower     11_finish      +0.353   0          +0.041   0         0     348,403     52%          d871b59
`recovery`_ (first)        top       11_finish      +1.086   0          +0.057   0         0     384,275     75%          d871b59
`recovery`_                tower     11_finish      +0.621   0          +0.054   0         0     348,552     52.3%        9168a7f
`recovery`_                top       11_finish      +0.238   0          +0.060   0         0     379,952     75%          9168a7f
`derivative`_ (first)      tower     11_finish      +0.341   0          +0.055   0         0     462,933     52.8%        1ec7291 + tree
`derivative`_ (first)      top       11_finish      +0.751   0          +0.035   0         0     n/a         n/a          1ec7291 + tree
`derivative`_ (free)       top       10_route       -0.180   n/a        +0.003   GRT-0116  n/a   n/a         n/a          1ec7291 + tree
`derivative`_ (fixed)      top       11_finish      +0.621   0          +0.055   0         0     n/a         n/a          1ec7291 + tree
`derivative`_ (kept)       top       11_finish      +0.924   0          +0.065   0         0     n/a         n/a          1ec7291 + tree
`derivative`_ (release)    top       11_finish      +0.924   0          +0.063   0         0     403,183     76.2%        0a91a4c
`derivative`_              tower     11_finish      +0.340   0          +0.066   0         0     462,933     52.8%        8dea57d
`derivative`_              top       11_finish      +0.924   0          +0.063   0         0     403,189     76.2%        8dea57d
`spares`_ (first)          tower     11_finish      +0.626   0          +0.074   0         0     354,780     52.8%        6757af4
`spares`_ (second)         top       11_finish      +0.944   0          +0.066   0         0     386,897     74%          8a97680
`spares`_ (second)         tower d4  11_finish      +0.684   0          +0.055   0         0     468,090     53.16%       c2a3e34
`spares`_                  tower     11_finish      +0.626   0          +0.074   0         0     354,808     52.85%       c51ab43
`spares`_                  top       11_finish      +0.942   0          +0.066   0         0     387,255     74%          c51ab43
`spares`_                  tower d4  11_finish      +0.684   0          +0.095   0         0     468,380     53.18%       c51ab43
`spares`_                  top d4    11_finish      +1.038   0          +0.056   0         0     411,553     76%          c51ab43
`eco`_                     tower     12_metal_eco   +0.626   0          +0.074   0         0     354,808     52.85%       64390cf
`eco`_                     top       12_metal_eco   +0.942   0          +0.067   0         0     387,255     74%          64390cf
`eco`_                     tower d4  12_metal_eco   +0.684   0          +0.095   0         0     468,380     53.18%       64390cf
`eco`_                     top d4    12_metal_eco   +1.036   0          +0.056   0         0     411,553     76%          64390cf
`eco2`_ (first)            tower     13_metal_eco2  +0.626   0          +0.082   0         0     354,808     52.85%       e6624ec
`eco2`_                    tower     13_metal_eco2  +0.626   0          +0.082   0         0     354,808     52.85%       d0f4dfe
`eco2`_                    top       13_metal_eco2  +0.942   0          +0.067   0         0     387,255     74%          d0f4dfe
`eco2`_                    tower d4  13_metal_eco2  +0.684   0          +0.095   0         0     468,380     53.18%       d0f4dfe
`eco2`_                    top d4    13_metal_eco2  +1.036   0          +0.056   0         0     411,553     76%          d0f4dfe
`release2`_                tower     11_finish      +0.634   0          +0.050   0         0     355,392     52.90%       2712def
`release2`_                top       11_finish      +1.203   0          +0.032   0         0     385,103     74%          2712def
`release2`_                tower d4  11_finish      +0.603   0          +0.068   0         0     469,374     53.24%       2712def
`release2`_                top d4    11_finish      +0.980   0          +0.026   0         0     411,324     76%          2712def
`signoff_scope`_           tower     11_finish      +0.634   0          +0.050   0         0     355,392     52.90%       cbf5d57
`signoff_scope`_           top       11_finish      +1.203   0          +0.032   0         0     385,103     74%          cbf5d57
`signoff_scope`_           tower d4  11_finish      +0.603   0          +0.068   0         0     469,374     53.24%       cbf5d57
`signoff_scope`_           top d4    11_finish      +0.980   0          +0.026   0         0     411,324     76%          cbf5d57
`antilog_entries`_         tower     11_finish      +0.634   0          +0.050   0         0     355,392     52.90%       40d5436
`antilog_entries`_         top       11_finish      +1.203   0          +0.032   0         0     385,103     74%          40d5436
`antilog_entries`_         tower d4  11_finish      +0.603   0          +0.068   0         0     469,374     53.24%       40d5436
`antilog_entries`_         top d4    11_finish      +0.980   0          +0.026   0         0     411,324     76%          40d5436
=========================  ========  =============  =======  =========  =======  ========  ====  ==========  ===========  ================

The overflow of ``tower_resize`` comes from a global route of the placed
partition outside the flow, without layer adjustments and before the grid
change of ``tower_groute``. The timing of an ``8_groute`` row is read on the
wires of the global route.

From ``9_cts`` on the clocks are propagated through the built tree. The
``9_cts`` row is the flow's own reading on placed wires, and its hold is the
worst over both corners after hold repair. The ``11_finish`` rows are the
sign-off's figures on the routed DEF: setup at the slow corner, hold the worst
over all corners, DRC the router's violations, and cell area without fill.
The ``12_metal_eco`` rows are the same for the metal-only ECO of release 1.4,
whose cells are those of the ``11_finish`` layouts, and the
``13_metal_eco2`` rows for the second metal-only ECO of release 1.5. The
first ``13_metal_eco2`` run signed off nothing: its partition failed
sign-off's ``equiv`` on a fresh synthesis (run record ``eco2``).
``make finish-tower`` repeats these runs, and ``make top-finish`` those of
the top.
The derivative's trial rows (first, free, fixed and kept) are the flow's own
readings on its extraction, since they were not signed off, and its release
rows are sign-off's. ``make CONFIG=d4 finish-tower top-finish`` repeats its
runs.

.. _tower_place: tower_place.rst
.. _tower_resize: tower_resize.rst
.. _tower_groute: tower_groute.rst
.. _tower_route: tower_route.rst
.. _top_place: top_place.rst
.. _top_guides: top_guides.rst
.. _top_cone: top_cone.rst
.. _top_timed: top_timed.rst
.. _top_resize: top_resize.rst
.. _top_route: top_route.rst
.. _top_readout: top_readout.rst
.. _correlation: correlation.rst
.. _clock_plan: clock_plan.rst
.. _cell_growth: cell_growth.rst
.. _recovery: recovery.rst
.. _derivative: derivative.rst
.. _spares: spares.rst
.. _eco: eco.rst
.. _eco2: eco2.rst
.. _release2: release2.rst
.. _signoff_scope: signoff_scope.rst
.. _antilog_entries: antilog_entries.rst

Sign-off
--------

``signoff_tpg_tower.txt`` and ``signoff_hcal_tpg.txt`` are short excerpts of
the whole sign-off run of each level of release 2.0's 12-channel block, from
``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
40d5436, both ending in SIGNOFF PASS. That commit builds the layouts of
release 2.0 (2712def) byte for byte. ``signoff_summary.txt`` holds that
run's summary of every step, with the flat timing and clock-tree slew
tables, and ``views_manifest.tsv`` is the manifest of its hand-off views,
written by ``scripts/manifest.py``. The files with ``_d4`` are the same for
the derivative, from ``make signoff-d4 SIGNOFF_RECORD=--record`` on a clean
checkout of the same commit. ``signoff.csv`` holds the main figures of
release 2.0's four levels, which the ``record`` check of later runs compares
with, and those of release 1.4's and 1.5's ECO levels (``_eco``, ``_eco2``)
as their runs wrote them. Each level's rows were written by ``signoff run
--record`` in that level's release run on 2712def, and were taken from the
clones into one file. The runs on cbf5d57 and 40d5436 wrote the same rows. The pictures ``tpg_tower_11_finish.png``,
``hcal_tpg_11_finish.png``, ``tpg_tower_d4_11_finish.png`` and
``hcal_tpg_d4_11_finish.png`` come from ``make images-tower
TOWER_PLACED=11_finish`` and ``make top-images-routed`` on release 2.0's
layouts of each configuration, reduced to 32 colours with pngquant, and
``tpg_tower_7_resize_spares.png`` and ``tpg_tower_d4_7_resize_spares.png``
from ``make images-spares`` on release 1.3's placed partitions, with every
spare cluster framed in red. The four ``*_12_metal_eco_nets.png`` come from
``make images-eco`` on release 1.4's layouts of its release runs, and the
four ``*_13_metal_eco2_nets.png`` from ``make images-eco2`` on release
1.5's, with the spares used framed in green; both targets are those of
release 1.5's commit 0dbfc2e. Earlier releases' excerpts stand in their
commits.

The run record ``power_feed`` is no layout run. It ran sign-off's drop
analysis alone on the layouts of f2c251a with the new feed points, and the
release run repeats it on the final layouts. The layouts of 7b901da and
732ad20 differ only in the top's ECO stage, and 732ad20 and 8b09026 give the
same layouts, byte for byte.
