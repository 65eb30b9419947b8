HCAL trigger primitive generator: hand-off views
================================================

Chip integration receives both levels of the design as views of their final
routed layouts: the partition ``tpg_tower`` and the top ``hcal_tpg``, which
places four partitions and the two history SRAMs. Each level gets a folder of
its own under ``build/views``, written from its final database
(``11_finish.odb``) with nothing taken from the sign-off installation.
Release 2.0 lays out every mask again, so its layouts, netlists, timing
models and parasitics are new, while the pin-out and the outline are
release 1.5's. The views of releases
1.3 to 1.5 are built from commit 0dbfc2e with that commit's ``ECO`` make
variable, each release into a folder of its own (``views_base``,
``views_eco`` and ``views_eco2``).

The 16-channel derivative is handed off the same way. Its levels are named
``tpg_tower_d4`` and ``hcal_tpg_d4`` in every view, so that one integration
library can hold both configurations, and ``make CONFIG=d4 views`` writes
them from the layouts in ``build/d4`` to ``build/d4/views``.

Views
-----

Each level's folder holds these files, where ``LEVEL`` is ``tpg_tower`` or
``hcal_tpg``:

===========================  ==========================================================================
File                         Contents
===========================  ==========================================================================
``LEVEL.def``                final layout, the base of any later metal-only ECO
``LEVEL.gds``                layout, with the SRAMs' and, at the top, the partitions' layouts merged in
``LEVEL.lef``                abstract with signal and supply pins, blocked on every layer the level owns
``LEVEL_CORNER.lib``         timing model at the slow, typical and fast corner
``LEVEL.v``                  netlist
``LEVEL_pg.v``               netlist with supply pins, for LVS at chip level
``LEVEL_CORNER.spef``        parasitics at the slow, typical and fast corner
``LEVEL_MODE.sdc``           constraints of the functional (``func``) and scan-shift (``shift``) mode
===========================  ==========================================================================

The DEF is the final database's own, and the GDS is the one that the flow
streams from it. The partition's abstract blocks Metal1 to TopMetal1 over its whole outline, so
the top routes over it on TopMetal2 alone. The top's abstract blocks Metal1 to
TopMetal2, and writing it fails when one of them is left open.

Each timing model is written in a session that reads only its own corner's
libraries, because with several corners loaded every model would get the slow
corner's clock-to-output delays. The session reads the level's constraints in
the layout flow's mode, which leaves the scan controls free, so the model
keeps the shift arcs beside the functional ones. The constraints lose their
``set_driving_cell`` lines first, since the model would count the port driver
into every arc. The partition's models come from the flow's own timing-view
script. The top's are written the same way, with each partition read as a
macro by the partition's hand-off model of the same corner.

The parasitics come from one extraction of the final database, made as
sign-off makes it: OpenROAD's extractor on a DEF of the layout, the kit's
rules and the via resistances of the technology LEF. The three corner files
differ only in their capacitance unit, which carries sign-off's scale (1.12 at
the slow corner, 1.00 at the typical and 0.88 at the fast). The top's
extraction reads the partition's hand-off abstract and stops at its pins. On
the layouts of ``make signoff`` on 2712def every file of both levels
matched sign-off's own parasitics line for line, apart from the ``*DATE``
line, and so did those of the derivative in ``make signoff-d4`` on
2712def.
Sign-off writes the typical corner's unit as ``1 PF`` where these files have
``1.00 PF``.

Constraints
-----------

The constraints of both levels source a helper of the sign-off command, which
places every port budget against the register nearest the mean clock arrival.
A chip team can't read that helper, so each hand-off SDC is written by the
timer itself. The session loads all three corners and each corner's
parasitics, marks the clock tree as built, applies the level's constraints in
the given mode and writes them back with ``write_sdc``. Every delay is then a
number, and every port budget names its reference register by
``-reference_pin``. Because all three corners are loaded, that register is the
one nearest the mean arrival at every corner, so one file serves each corner.
Sign-off picks the register at each corner on its own, and the check below
shows what that difference costs.

Each exception keeps its reason as a comment right above it. While the
constraints are applied, every ``set_case_analysis``, ``set_false_path``,
``set_max_delay``, ``set_min_delay``, ``set_multicycle_path``,
``set_disable_timing`` and ``set_clock_groups`` call is recorded with the file
and line it came from. ``scripts/handoff_sdc.py`` then matches each exception
of the written file to the calls that set it, and copies the comment block
right above each call. It fails where an exception matches no call, where a
call has no comment above it, or where a call is missing from the written
file.

With several corners loaded the timer names the first corner's library in
every ``set_driving_cell``. The script drops that library name, because a
session at another corner doesn't have it.

Building
--------

Build the views, the manifest and the path check with:

.. code-block:: sh

   make views

===================  ==========================  ===========================================
Variable             Default                     Contents
===================  ==========================  ===========================================
``VIEWS_BUILD``      ``build``                   build folder that holds both final layouts
``VIEWS_DIR``        ``$(BUILD)/views``          output, one folder per level
``MANIFEST_PYTHON``  ``PYTHON_EXE``, else        Python with KLayout's module, which reads
                     ``python3``                 the GDS for its digest
===================  ==========================  ===========================================

Make writes each view once its inputs change, and keeps its logs in
``VIEWS_DIR/logs`` and its scratch files in ``VIEWS_DIR/work``. Every tool
session runs on four threads. In ``make signoff`` on 2712def the
whole set, with the manifest, took 47 s.

Every view rule depends on the final database, and on a stamp in
``VIEWS_DIR/source`` named after the stage and the build folder. Views that
another stage or build folder left in ``VIEWS_DIR`` are therefore all
written again, and the folder holds the stamp of one source alone. ``make
check-views`` fails where the folder holds no views of that stage and build
(``holds no views of stage 11_finish in BUILD; run make views first``), so a
sign-off never checks views of another layout (review finding M2). The
top's sign-off configuration reads the partition's abstract and timing views
from ``build/views/tpg_tower`` (the derivative's from
``build/d4/views/tpg_tower_d4``), and ``make signoff`` writes them right
after the partition's layout.

``make manifest``, which ``make views`` runs last, writes
``VIEWS_DIR/MANIFEST.tsv``. It lists every hand-off file with its size, its
SHA-256 and the way a rebuild is compared with it, under the commit that
built it and a note of whether the working tree differed from that commit.
The last column gives the rule of each row:

================================  =======================================================  ==========================================
Rows                              Rule                                                     A rebuild passes when
================================  =======================================================  ==========================================
DEF, LEF, Liberty, netlists, SDC  ``bytes``                                                it has the same size and SHA-256
SPEF                              ``bytes but the *DATE line (the extractor stamps the     its SHA-256 over every line but ``*DATE``
                                  date)``                                                  is the same
GDS                               ``cells and shapes: SHA-256 over each cell's instances   it holds the same cells, instances and
                                  and shapes by layer (the GDS writer stamps dates)``      shapes
================================  =======================================================  ==========================================

The SPEF rule follows review finding K4. Each parasitics file carries the
date of its extraction, so a checksum over the whole file never matched a
rebuild. The GDS writer stamps the date of the run into every file as well.
A GDS row therefore holds a digest of the layout rather than of the file
(review finding M3). The manifest reads the GDS with KLayout and takes a
SHA-256 over every cell in name order: its instances with their
transformations, arrays and properties, and its shapes on each layer and
datatype in sorted order. A GDS written again with the same cells and shapes
gets the same digest.

The manifests of the release runs are kept as ``runs/views_manifest.tsv``
and ``runs/views_manifest_d4.tsv``. The manifests of releases 1.4 and 1.5 also
held rows for the DEFs from which their ECOs started (rules ``base of the
metal-only ECO, bytes`` and ``base of the second metal-only ECO, bytes``),
which that commit's base checks held the rebuilt layouts to. Release 2.0's
manifests have no such rows. Before it lists anything, the manifest fails where a file is missing or empty, or
where an SDC, Liberty, LEF, SPEF or netlist names a folder of the build
machine (an absolute path that begins with ``opt``, ``var``, ``work`` or
``root``). The GDS is not scanned.

Compare two manifests, for example those of two builds of the same commit,
with:

.. code-block:: sh

   python3 scripts/manifest.py --compare A.tsv B.tsv

It pairs the rows by file name and holds each pair to its rule. A file
listed in only one manifest, or under another rule in each, differs, and so
does a GDS whose cells and shapes differ. The manifests of releases 1.3 and
1.4 hold only the GDS file's own SHA-256, under the rule ``same cells and
shapes (the GDS writer stamps dates)``, which no rebuild matches. A GDS row
of such a manifest is named and not compared:

.. code-block:: text

   manifest: tpg_tower/tpg_tower.gds: NOT COMPARED, A.tsv gives the GDS file's own SHA-256 and no digest of its cells and shapes

This passes, and the last line counts the GDS files not compared. Add
``--gds`` where every GDS must be compared, and such a row then fails the
command. The last line is ``manifest: PASS`` or ``manifest: FAIL`` with the
counts, and the command fails on any difference or on a manifest that does
not parse.

To find where two GDS files differ, list the digest of each cell and layer
of both and compare the lists:

.. code-block:: sh

   python3 scripts/manifest.py --cells A.gds > a.tsv
   python3 scripts/manifest.py --cells B.gds > b.tsv
   diff a.tsv b.tsv

Each line gives a cell, a layer and datatype (or ``instances``), the count
of its shapes or instances and their digest. The last line gives the number
of cell layers and the digest of the whole file, which is the one that the
manifest holds. A GDS written again with the same layout gave the same
digest and ``--compare`` passed. With one Metal2 shape moved by 5 nm it
failed with ``tpg_tower.gds: DIFFERS``.

Reload check
------------

``make check-views`` proves that the hand-off files alone reproduce
sign-off's timing. For each level, mode (``func``, ``shift``) and corner
(slow, fast) it starts a fresh OpenSTA session that reads the cells' and
SRAMs' Liberty of that corner from the kit, at the top the partition's
hand-off model, and then the level's netlist, parasitics and SDC from
``VIEWS_DIR``. Nothing comes from the build folder or the sign-off
installation. The session compares the worst setup and hold slack with the
figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in
sign-off's report of the level (``build/signoff/NAME/report.json``, where
``NAME`` is the level's sign-off configuration, such as ``hcal_tpg``, make
variable ``CHECK_SIGNOFF`` for the folder, corners ``slow_1p08V_125C`` and
``fast_1p32V_m40C``).

A session fails when a file or a figure is missing, or when a slack differs
from sign-off's by more than 10 ps. The target fails when any session fails
or when fewer than 16 figures were compared. It writes the figures to
``VIEWS_DIR/check_views.tsv`` and each session's log to ``VIEWS_DIR/logs``.
``CHECK_TOWER_LIBS`` points the top's sessions at other partition models,
with ``%`` for the corner.

The check runs in OpenSTA, the timer that sign-off uses. The place-and-route
tool counts an output budget from the early arrival at its reference
register, and in that tool the partition's shift-mode setup at the slow
corner read 92 ps below sign-off.

Names of both configurations
----------------------------

``make view-names`` checks that no two configurations define the same cell,
module or macro in their hand-off views, so that a chip team can put the
views of ``hcal_tpg`` and ``hcal_tpg_d4`` into one library. It reads the GDS,
LEF, Liberty, netlist and SPEF files of every configuration and collects the
names that each defines: every GDS cell, every LEF macro, via and site, every
Liberty cell and library, every netlist module and the design name of every
SPEF. Both sign-off targets run it.

The kit's cells and SRAM macros are in the views of both configurations and
are left out. Their names come from every GDS, LEF, Liberty and Verilog file
below the flow platform's folder and the PDK's ``libs.ref`` folder (make
variable ``VIEW_NAMES_KIT``). The GDS merge gives a second, differing copy of
a kit cell a ``$N`` suffix, and such a copy counts as the kit's as well. The
layout's generated vias (``VIA_via1_2_2800_440_1_7_410_410``) are named by
their geometry, so both configurations have many of the same name. A GDS cell
that no other view defines passes where its shapes and placements are the same
in both configurations.

The configuration that you give make reads its views from ``VIEWS_DIR``.
The others' files come from make with their own ``CONFIG``, so their
default folders are read, ``build/views`` and ``build/d4/views``. ``VIEWS_DIR_d3``
and ``VIEWS_DIR_d4`` point a configuration at other views. The check fails
where any file is missing or empty, where a file defines nothing that it can
read, and where any name other than the kit's is defined by two
configurations. The log is ``VIEWS_DIR/logs/view_names.log``, and its last
line is ``view-names: PASS`` or ``view-names: FAIL``.

The check was seen to fail on a scratch copy of the release views whose
partition abstract names its macro ``tpg_tower_d4``, checked against a copy
of the release views with every level renamed to the derivative's names. The
scratch folders are written here as in the command:

.. code-block:: sh

   make view-names VIEWS_DIR_d3=BAD_COPY VIEWS_DIR_d4=RENAMED_COPY

::

   view-names: FAIL d3 and d4 both define tpg_tower_d4 (GDS cell, LEF macro, Liberty cell, SPEF design, Verilog module): BAD_COPY/tpg_tower/tpg_tower.lef and RENAMED_COPY/tpg_tower_d4/tpg_tower_d4.gds
   view-names: FAIL, 1 name defined twice (8.4 s)

With the release views themselves in place of the bad copy it passed. It
also failed, as it must, while the derivative had no views yet
(``build/d4/views/tpg_tower_d4/tpg_tower_d4.gds is missing or empty``).

Results on the release layouts
------------------------------

``make signoff`` on 2712def built the 12-channel views from the final
layouts and checked them against the sign-off reports of ``tpg_tower`` and
``hcal_tpg``. Slacks are in ns.

================  ======  ======  =====  ========  ========  ==========
Level             Mode    Corner  Check  Sign-off  Reload    Difference
================  ======  ======  =====  ========  ========  ==========
``tpg_tower``     func    slow    setup    0.6343    0.6343     +0.0000
``tpg_tower``     func    slow    hold     0.1762    0.1762     +0.0000
``tpg_tower``     func    fast    setup    3.4123    3.4125     +0.0002
``tpg_tower``     func    fast    hold     0.0495    0.0497     +0.0002
``tpg_tower``     shift   slow    setup   28.0544   28.0550     +0.0006
``tpg_tower``     shift   slow    hold     0.1769    0.1774     +0.0005
``tpg_tower``     shift   fast    setup   29.0963   29.0965     +0.0002
``tpg_tower``     shift   fast    hold     0.0495    0.0497     +0.0002
``hcal_tpg``      func    slow    setup    1.2026    1.2026     +0.0000
``hcal_tpg``      func    slow    hold     0.1799    0.1799     +0.0000
``hcal_tpg``      func    fast    setup    3.1586    3.1586     -0.0000
``hcal_tpg``      func    fast    hold     0.0316    0.0316     +0.0000
``hcal_tpg``      shift   slow    setup    4.0847    4.0847     +0.0000
``hcal_tpg``      shift   slow    hold     0.1799    0.1799     -0.0000
``hcal_tpg``      shift   fast    setup    6.7064    6.7064     -0.0000
``hcal_tpg``      shift   fast    hold     0.0348    0.0348     -0.0000
================  ======  ======  =====  ========  ========  ==========

All 16 figures agree within 0.6 ps, and ``check-views`` passed. The
partition's figures differ by a few tenths of a ps because one hand-off SDC
serves all three corners and picks each port budget's reference register at
every corner together, where sign-off picks it at each corner alone. In
release 1.4 (``make signoff`` on commit 64390cf, on the ECO layouts) the
12-channel figures agreed within 0.8 ps. In ``make signoff-d4`` on
2712def the derivative's 16 figures agreed within 0.8 ps (the
partition's shift-mode setup at the slow corner), where release 1.4 had
agreed within 4.7 ps, and ``check-views`` passed.

Each manifest of these runs lists 26 files under the run's commit, with the
tree marked ``modified (1 paths differ from the commit or are untracked)``.
That path is ``runs/signoff.csv``, which the sign-off runs of the same
target had already written with ``SIGNOFF_RECORD=--record``. Release 1.4 held its manifests to those of a second
build of the same commit with ``manifest.py --compare``, and a later build
of release 2.0 can be held to these in the same way.

An earlier try on the layouts of commit f2c251a failed the top's two
shift-mode setup figures by 98 and 74 ps. That sign-off had read the
partition through its older single-model timing views, whose setup time at
``rst_n`` differed from the per-corner views by that much. Since release 1.0
every sign-off reads the per-corner views, and the figures agree.
