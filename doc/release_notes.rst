HCAL trigger primitive generator: release notes
===============================================

Checks after release 2.0
------------------------

Commit 40d5436 adds a case to the bench's ``fit`` run and changes no RTL,
constraint or layout. For each of the 256 antilog entries of the reciprocal,
one tower window's time field changes if the entry is one lower and
another's if it is one higher, and the bench fails unless every entry is
shown from both sides. Antilog entry 155 one lower had passed every run
before. One-off faults in the logarithm and slope tables are still not
targeted, and three of them pass every run (verification plan, Not checked).

``make signoff`` and ``make signoff-d4`` on clean checkouts of 40d5436
passed 39 of 39 and 39 of 40 steps in 110 and 148 minutes, side by side on 8
cores each and beside CI, with SIGNOFF PASS at all four levels. They built
the same layouts and views as the runs on cbf5d57, and every sign-off figure,
the coverage and the percentages of mutants caught are unchanged. CI on a clean clone of
40d5436 passed 35 of 35 steps in 74 minutes beside those runs (run record
``antilog_entries``).

Commit cbf5d57 changes the checks and documents of release 2.0, and no RTL,
constraint or layout. A pending row of an own step now names the level, the
item and the largest figure that it keeps open, and the summary of ``make
signoff`` fails any other miss of that step, a step that could not run and a
row under which nothing failed. ``correlation`` compares both levels before
it reports. CI runs the derivative partition's early sign-off on its
placement and its placed netlist against the RTL, and the derivative top's
early sign-off on its synthesized netlist. The ECO patches, stages, checks
and sign-off configurations of releases 1.4 and 1.5 stand in the tree again,
outside the build, and run on commit 0dbfc2e. The interface description and
the specification say what the RTL does in fourteen places where a reader
had to guess, and correct two of their statements.

``make signoff`` and ``make signoff-d4`` on clean checkouts of cbf5d57
passed 39 of 39 and 39 of 40 steps in 56 and 75 minutes, side by side on 8
cores each, with SIGNOFF PASS at all four levels. Both built release 2.0's
layouts and views byte for byte, and every sign-off figure is release
2.0's. ``correlation`` keeps open only the derivative partition's
``scan_out[5]`` (66 ps), and the derivative top, compared for the first time,
agrees within 12 ps. CI on a clean clone of cbf5d57 passed 35 of 35 steps in 24 minutes (run
record ``signoff_scope``).

Release 2.0
-----------

Release 2.0 is a full mask set of all four levels. The RTL now holds both
metal-only ECOs, and the layouts are built from it anew, which lets the
layout fix at their cause the findings that releases 1.4 and 1.5 had to leave
to new base layers. The function, the pin-out, the outline, the macro places,
the partition floorplan and the power grid are release 1.5's.

``make signoff`` and ``make signoff-d4``, each on a clean checkout of
commit 2712def with an empty build folder, passed 39 of 39 and 39 of 40
steps in 46 and 64 minutes, side by side on 8 cores each. The derivative's
``correlation`` step stayed open (see Open). All four verdicts
(``tpg_tower``, ``hcal_tpg``, ``tpg_tower_d4``, ``hcal_tpg_d4``) are
SIGNOFF PASS. The table gives release 1.5's figures in brackets.

=================================  =====================  =====================
Figure                             12-channel             Derivative
=================================  =====================  =====================
Setup, partition, func (ns)        +0.634 (+0.626)        +0.603 (+0.684)
Hold, partition (ns)               +0.050 (+0.082)        +0.068 (+0.095)
Setup, top, func (ns)              +1.203 (+0.942)        +0.980 (+1.036)
Hold, top (ns)                     +0.032 (+0.067)        +0.026 (+0.056)
Placed cells, partition            26,509 (26,255)        35,145 (35,021)
Placed cells, top                  24,772 (25,316)        25,288 (25,628)
Hold and delay cells, partition    351, 239 (355, 255)    407, 355 (453, 364)
Hold and delay cells, top          117, 97 (326, 97)      149, 118 (455, 121)
Power, block (mW)                  82.77 (83.66)          106.08 (105.39)
Least ``scan_mode`` margin (ns)    48.48 (49.19)          48.57 (49.02)
=================================  =====================  =====================

The tops' hold is thinner than in release 1.5 because the ECO stage no
longer pads ends that already meet its margin. The 12-channel top's setup
margin is above release 1.0's +1.086 ns again, and its worst path now lies
inside the towers' result units. The derivative's top lost 56 ps of setup
margin against release 1.5.

What changed
~~~~~~~~~~~~

RTL:

* Every clock gate (``tpg_clock_gate``) takes its test enable from
  ``scan_en``, as release 1.4's ECO made it in metal.
* The coefficient SRAM wrapper and the history SRAM wrapper hold ``A_WEN``
  low while ``scan_mode`` is high, as release 1.5's ECO made it in metal.
  ``A_REN`` of the coefficient SRAM stays on the ungated write. The sky130
  wrappers do the same, and the sky130 history SRAM's port 0 reads in scan
  mode.
* Each partition's ``scan_mode`` pin drives the coefficient SRAMs' gates as
  ordinary logic. The tops' buffers that drove only unloaded partition pins
  (L7) and the partition's spare-buffer chain of release 1.5 are gone.
* The channel's two pipeline assertions rest while ``scan_mode`` is high,
  because scan can load any state. They are not synthesized.

Layout:

* The ECO stage of every level repairs hold on the extracted wires only at
  ends below its 0.03 ns margin and keeps nothing in hand at the others (K5,
  Q1). The tree stage keeps its 0.05 ns margin and its delay cells on the
  history SRAMs' data paths, whose macros ask for 0.28 to 0.38 ns of hold at
  the fast corner.
* The top's tree and ECO stages compare each history SRAM port's clock with
  the earliest register that launches into it, at both corners, and move a
  late port's branch one level nearer the root. Launching registers are
  never delayed. The 12-channel top needed no move, and the derivative's
  moved one branch on the routed layout. Every port's clock then arrives
  at least 10 ps (12-channel) and 5 ps (derivative) before its earliest
  launching register at both corners, in the flow's timing.
* The top's ECO stage pulls the raw bus's first stage toward the ``clk_ro``
  register from which the ``raw_in`` budget counts. It moves the leaf tree
  cell of each late register one level nearer the root, gives the new
  driver the largest size, takes out a cell left without a load, and then
  upsizes, a round at a time, the tree cells that drive first-stage
  registers alone. The history SRAM and raw-bus moves come before the
  balance of the core and readout trees, so the balance sees the trees as
  they end. A development run that made them after it had left the
  derivative's crossing skew at -110 ps at the fast corner, and the release
  run reads -86 to +84 ps.
* The top's ECO stage mends clock slew as the partition's route stage does,
  and splits a slow trunk that drives a single tree cell with a repeater at
  its middle (K2). Neither top needed a change.
* The top's placement leaves the 1,027 gates between the towers' result
  registers and ``u_primitive`` unguided, so the placer lays them along the
  data flow instead of in a result column (F1).
* The partition floorplan fails only where the netlist with 20% growth would
  fill the frozen core above 54%, the top of the 52% to 54% band. The
  derivative's partition projects 53.01%.
* The derivative's partition and top take their committed pin-outs as
  frozen, as the 12-channel block does, because the new netlist had moved
  the partition's pins.
* Every level carries its full set of spares by release 1.3's rules, with
  new listings in ``signoff/spares``.

Checks:

* ``rtl-proof`` proves the release 2.0 RTL equal to release 1.5's
  twice-patched RTL, rebuilt from commit 0dbfc2e at every run, with both scan
  controls free. The equivalence checker takes no RTL as its candidate, so a
  fresh synthesis of the release 2.0 RTL is proved against each of the two.
  A direct proof of the two RTL versions, register by register, stands
  beside it. ``rtl-proof-mutant`` must see both proofs refuse two copies of
  ``rtl/``, one with a coefficient SRAM gate and one with a test enable
  reverted.
* ``scan-mode-arrival`` times both edges of ``scan_mode`` at every SRAM gate
  and reset bypass against the waits of the scan entry and exit.
* ``hold-cells`` counts each level's hold buffers and delay cells.
* ``cell-classes-top`` counts a delay buffer at the root of the core tree as
  clock tree, as it does the readout tree's. The derivative's top has two
  (``clk_core_delay41367`` and ``clk_core_delay41369``).
* ``equiv-capture-tower`` and ``equiv-capture-top`` prove the placed
  netlists equal to ``rtl/`` in capture. The scan shift, capture, retention,
  scan exit and ``scan_en`` checks read every level's ``11_finish`` layout.
* The top's bench has a scan run, which enters a scan test with the clocks
  stopped, takes one capture cycle and asserts that a register behind a
  closed gate holds (Q3, Q4, U2). It takes the place of the raw-bus run among
  the top's twelve runs. It also reaches the reset synchronizers' scan
  bypass, so the top's branch coverage reads 100% (99.6% in release 1.5).

Build:

* The ECO patches, the ECO stages ``12_metal_eco`` and ``13_metal_eco2``,
  their make includes and the ECO sign-off configurations are out of the
  build. The tree keeps them again, as they stand at 0dbfc2e, where they
  run. The final stage of every level is ``11_finish``, signed off by
  ``signoff/tpg_tower.toml``, ``hcal_tpg.toml``, ``tpg_tower_d4.toml`` and
  ``hcal_tpg_d4.toml``. The eight ``*_eco*.limits.toml`` files stay as
  locked copies for release 1.5's commit.
* One set of hand-off views is built, into ``build/views`` and
  ``build/d4/views``.
* The sky130 reference of the port map and the stream comparison is
  synthesized from ``rtl/`` (``make synth-ref``).
* Giving ``ECO`` to ``make`` stops with an error that points to commit
  0dbfc2e, from which releases 1.3 to 1.5 still build and sign off.

What a chip team sees differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every mask is new, as are the views, the GDS and the netlists. The pins, the
outline and the feed points are release 1.5's, so the chip's floorplan and
grid need no change, but every timing view must be read again. A scan test
now starts with its own entry. With the clocks stopped, raise ``scan_mode``
and wait at least 80 ns before ``scan_en`` rises (the interface
description, Running a scan test). The exit and the restore are those of
release 1.5, and no coefficient is loaded again after a scan test.

Open
~~~~

* The derivative partition's flow reads the setup of ``scan_out[5]`` at
  +0.784 ns against sign-off's +0.850 ns. The two lie 66 ps apart where
  ``correlation`` allows 50 ps, because the flow counts an output port's
  budget from the early arrival at the constraints' reference register and
  sign-off from the mean arrival. Every register endpoint of the 50 agrees
  within 5 ps, and the derivative top within 12 ps (runs on cbf5d57).
  ``signoff/pending`` lists this endpoint, its figure and its reason.
* The 12-channel top clocks the raw bus's first stage 41 ps after the
  ``clk_ro`` reference at the fast corner, while it meets the reference at
  the slow corner. The lateness lies in the wire of the trunk into the west
  channels. Moving leaves without upsizing their new driver made them later,
  and moving the highest branch that holds only first-stage registers would
  have taken out a whole buffer of about 0.25 ns. Sign-off reads ``raw_in``
  hold at the fast corner at +0.186 ns or more.
* Scan is simulated at zero delay, so the separate ``clk_ahb`` capture (L1)
  is not timed by a simulation.
* The AHB slave's acknowledge synchronizer and the ``core_ready``
  synchronizers have no reset by design.
* The direct proof of a routed partition against its RTL stays undecided,
  and the proofs through the placed partition stand in. While ``rtl/``
  equals release 1.5's patched copy, the proofs between the two guard only
  later edits. ``rtl-proof-mutant`` does not revert the history SRAM's gate.
* One top mutant and seven partition mutants survive in each configuration,
  each with its reason in the verification plan. One of them holds a
  partition clock gate's test enable at 1, which the partition's bench cannot
  show because only the top's bench has a scan run.
* Still open from earlier releases are the ideal feed points of the drop
  analysis and the glitch power that sign-off leaves out.

Release 1.5
-----------

Release 1.5 is the second metal-only ECO. While ``scan_mode`` is high, the
write enable (``A_WEN``) of every coefficient SRAM and of every history
SRAM's write port is held low at the macro, so that scan shift and capture
leave the SRAM words as they were (review finding L9). Reads stay live, and
with ``scan_mode`` low the function is release 1.4's. The change is made on
release 1.4's layouts of all four levels in metal and vias alone, and it is
the first use of the spare cells of release 1.3: no cell is added, removed,
moved or resized.

``make signoff`` and ``make signoff-d4``, each on a clean checkout of commit
d0f4dfe with an empty build folder, passed all 50 and 51 steps in 45 and 66
minutes, side by side on 15 cores. They rebuilt releases 1.3 and 1.4, found
every final DEF equal to its release's, ran the second ECO and signed off
its four levels. All four verdicts are SIGNOFF PASS. An earlier run on
e6624ec failed the partition's sign-off equivalence on a fresh synthesis of
the twice-patched RTL (run record ``eco2``).

=================================  ===========  ===========
Figure                             12-channel   Derivative
=================================  ===========  ===========
Cells added, removed, moved,       0            0
resized (every level)
SRAM write enables gated,          3 / 2        4 / 2
partition / top
Spares used, partition             3 mux2,      4 mux2,
                                   3 buf_4      4 buf_4
Spares used, top                   2 mux2       2 mux2
Wire added, partition / top (um)   2,806 /      4,078 /
                                   1,786        1,753
Layers changed against release     6 / 8        8 / 8
1.4, partition / top
Layers changed below Metal1        0            0
Power, block (mW)                  83.66        105.39
Setup, top, func (ns)              +0.942       +1.036
Setup, partition, func (ns)        +0.626       +0.684
Hold, top (ns)                     +0.067       +0.056
Hold, partition (ns)               +0.082       +0.095
=================================  ===========  ===========

The 12-channel partition's worst hold was the ``A_WEN`` pin that the mux now
delays, so it moved from +0.074 ns to another path. Every other worst slack
moved by 1.2 ps at most (run record ``eco2``).

What changed
~~~~~~~~~~~~

* ``eco/sram_write_hold.patch``, applied after ``eco/test_enable.patch`` to
  a fresh copy of the RTL, makes the SRAM wrappers take ``scan_mode`` and
  gate the write enable in both kits. The twice-patched copy is the
  reference of the ECO's proofs and simulations and of the sky130 reference.
  Release 1.3's and 1.4's RTL, patch and layout scripts are unchanged.
* Stage ``13_metal_eco2`` runs on the rebuilt ``12_metal_eco`` database once
  it equals release 1.4's checksum. Each ``A_WEN`` is driven by the nearest
  spare mux that keeps its setup margin. In a partition ``scan_mode`` comes
  from its pin, which is read again, through a chain of spare buffers on
  Metal3 and Metal4. At a top the select pins join the ``scan_mode`` tree.
* Sign-off configurations ``tpg_tower_eco2``, ``hcal_tpg_eco2``,
  ``tpg_tower_d4_eco2`` and ``hcal_tpg_d4_eco2`` hold the locked limits and a
  ``[frozen]`` comparison against release 1.3's base. The partitions'
  ``unread_input`` allowance of ``scan_mode`` is gone, and the tops read the
  partitions' views, GDS and reports of the second ECO alone (N4). The
  partitions' configurations take release 1.4's synthesized partition with
  the write enables held as their synthesis, which sign-off proves equal to
  the twice-patched RTL and to the layout.
* New own checks: the base against release 1.4's checksums, the capture and
  functional proofs against the twice-patched RTL and the proof against
  release 1.4 in the functional mode, the retention simulation of every
  level, the scan exit check of the registers that can start a write (N1),
  the masks against releases 1.4 and 1.3, the spares used against the ECO's
  record and the changed nets. Release 1.4's capture cycle, ``scan_en``
  edges and scan shift run on the new layouts.
* Views are built into a folder for each release (``views_base``,
  ``views_eco``, ``views_eco2``), each from its own stage (M2), and the
  manifest compares a GDS by a digest of each cell's shapes and instances
  (M3). Release 1.5's manifests give release 1.3's, release 1.4's and their
  own DEF checksums. The derivative run's 12-channel views equal the
  12-channel run's, GDS included, by ``manifest.py --compare --gds``.
* The README is cut to its opening, targets, a short closed and open list
  and the commands, and the history moved here and to the verification and
  views pages (M1).

What a chip team sees differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan test no longer changes any SRAM word. It must end as the interface
page gives: all three resets asserted while ``scan_mode`` is still high,
the scan controls lowered with the clocks stopped, the resets held for
their minimum length. Afterwards you write the configuration registers
again and select the live coefficient bank again by a swap; no coefficient
is loaded again. With releases 1.3 and 1.4 every coefficient must be
loaded again after a scan test. Pins, timing views and the frozen pin-out
are unchanged apart from the partition's ``scan_mode`` pin, which now
drives a spare buffer.

Sign-off runs of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` and ``make signoff-d4`` judged release 1.5 on empty build
folders (above). ``make signoff ECO=1`` then judged release 1.4 in the
12-channel release folder, which already held release 1.5's views. It
passed 41 of 41 steps in 44 minutes, with SIGNOFF PASS for ``tpg_tower_eco``
and ``hcal_tpg_eco`` and the ``record`` check equal to release 1.4's
figures. It built release 1.4's views in ``views_eco`` from the
``12_metal_eco`` layouts and checked them there, and ``manifest.py
--compare`` found them equal to release 1.4's committed manifest (26 files,
the two GDS not compared for want of a digest in that manifest). Every run writes its step summary to
``build/signoff_all``, so release 1.5's summary was copied aside before that
run, and is the one in ``runs/``. Release 1.3's sign-off (``ECO=0``) and the
derivative's ``ECO=1`` were not run for this release.

Open
~~~~

* The 12-channel top's setup margin stays under release 1.0's (F1), and the
  tops' hold padding and trunk split (K2, K5) and the late SRAM and raw-bus
  clocks wait for a release that opens the base layers. The buffers that
  release 1.4 left driving unloaded partition pins (L7) drive the
  partitions' new ``scan_mode`` repeaters from this release.
* The scan simulations run at zero delay, so the separate ``clk_ahb``
  capture (L1) and the arrival of ``scan_mode`` at the SRAMs against the
  clocks are not timed. Reads during scan and ``A_MEN`` and ``A_REN`` are
  not checked.
* No bench run raises ``scan_mode``, so the RTL's gate is tested on the
  netlists alone.
* The AHB slave's acknowledge synchronizer and the ``core_ready``
  synchronizers have no reset by design; the first is listed apart by the
  scan exit check, the others are outside its set.
* The direct proof of a routed partition against its RTL stays undecided,
  and the proofs through release 1.3's placed partition stand in.
* Still open from earlier releases: surviving mutants, each with its reason;
  ideal feed points; glitch power; the uncovered reset-sync scan branch; the
  power-class count of the crossing delay buffers; the derivative's bench
  runs above the 40 s guide.

Release 1.4
-----------

Release 1.4 is the first metal-only ECO. Every clock gate takes its test
enable from ``scan_en`` instead of ``scan_mode`` (review finding G1), so the
gates are open while shifting and follow their functional enables in a
capture cycle. The change is made on release 1.3's layouts of all four
levels in metal and vias alone: no cell is added, removed, moved or resized,
and the fill, the pins and the outlines are release 1.3's. Functional
operation and scan shift are unchanged.

``make signoff`` and ``make signoff-d4``, each on a clean checkout of commit
64390cf with an empty build folder, passed all 41 and 42 steps in
47 and 70 minutes, side by side on 15 cores. They rebuilt release 1.3's
layouts, found every final DEF equal to release 1.3's, ran the ECO and
signed off the four ECO levels. All four verdicts are SIGNOFF PASS.

=================================  ===========  ===========
Figure                             12-channel   Derivative
=================================  ===========  ===========
Cells added, removed, moved,       0            0
resized (every level)
Inputs moved, partition            1            1
Inputs moved, top                  21           25
Nets rewired, partition / top      2 / 24       2 / 27
Spares used                        0            0
Layers changed, partition / top    5 / 10       7 / 12
Layers changed below Metal1        0            0
Power, block (mW)                  83.65        105.38
Setup, top, func (ns)              +0.942       +1.036
Setup, partition, func (ns)        +0.626       +0.684
Hold, top (ns)                     +0.067       +0.056
Hold, partition (ns)               +0.074       +0.095
Worst clock slew, top (ns)         0.234        0.222
=================================  ===========  ===========

Timing moved by 2 ps at most at any level (run record ``eco``).

What changed
~~~~~~~~~~~~

* ``eco/test_enable.patch`` moves the test enables in a copy of the RTL,
  which is the reference of the ECO's equivalence checks and simulations and
  of the sky130 reference. Release 1.3's RTL, constraints and flow scripts
  are unchanged.
* Stage ``12_metal_eco`` of each level runs on the rebuilt ``11_finish``
  database. In a partition it moves the ``scan_mode`` tree at its root onto
  ``scan_en``. At a top it moves the five buffers that drive only
  test-enable pins, and the test-enable pins on mixed nets, onto nearby nets
  of the ``scan_en`` tree. No spare was needed. The derivative's top also
  routes ``clknet_8_20__f_clk_ro`` again at twice the trunk's width, which
  takes the top's worst clock slew from 0.249 to 0.222 ns (K2).
* Each ECO level has its own sign-off configuration (``tpg_tower_eco``,
  ``hcal_tpg_eco``, ``tpg_tower_d4_eco``, ``hcal_tpg_d4_eco``) with the
  level's locked limits and a ``[frozen]`` comparison against the rebuilt
  base.
* New own checks: the base against release 1.3's checksums, the capture
  equivalence with the patched RTL, the equivalence with the base netlist,
  the capture cycle in the scan simulation, the mask list, the spares used,
  the nets changed and the arrival of ``scan_en``'s edges. The views
  manifest gives the base's and the ECO's DEF checksums, and compares SPEF
  files without their date line (K4).
* Flat timing prints the worst path of every group (K3). The run record
  ``eco`` names the ends that the tops' hold repair padded and their cause
  (K5).

What a chip team sees differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* In a capture cycle (``scan_mode`` high, ``scan_en`` low) a register
  behind a clock gate whose enable is low holds its value. Capture
  ``clk_ahb`` in a cycle apart from ``clk_core`` and ``clk_ro``.
* The partitions' ``scan_mode`` pin has no load inside. The top still
  drives it.
* The masks that change are metal and via layers alone (the integration
  notes list them per level). The base masks are release 1.3's.

Runs
~~~~

The README's targets table of release 1.4 gives the figures of these two
runs, on the ECO's layouts. Its locked limits hold the derivative at 38,000
placed cells per partition and 26,000 at the top, twice the requirements'
estimates, which were made for four depth channels. The drop analysis feeds
the top at both ends of each TopMetal2 strap at the die edge and each
partition where the top's straps land on its TopMetal1 pins (the
specification, Power). The specification's section on size gives the cells of
each RTL unit in both configurations, and the run records ``cell_growth``,
``recovery`` and ``derivative`` give the cells that layout adds.

CI ran on a clean clone of commit bf7c204, whose checks are those of
64390cf, with empty home and build folders. It passed all 32 steps in 20
minutes: 27 of the 12-channel block, ending with the partition's ECO (its base
against release 1.3's checksum, the ECO layout, the capture equivalence
through the placed partition, the equivalence with the base, the capture
cycle and the edges of ``scan_en``), and 5 of the derivative beside them on
four cores of their own. The CI steps then left to the sign-off targets the
routed tops, the whole sign-off of every level, and every own check on the
tops' ECO layouts.

``make signoff ECO=0``, run on a copy of the 12-channel release build of
64390cf, passed all 27 steps of release 1.3 with SIGNOFF PASS for
``tpg_tower`` and ``hcal_tpg``, whose figures equalled release 1.3's record.
That copy already held the ECO's hand-off views, which are newer than the base
databases, so its view steps checked those and did not build release 1.3's
(review finding M2). The derivative's ``ECO=0`` run was not repeated.

What release 1.4 closed
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 closed the review of the ECO's plan (E1 to E4), the findings of
the review of release 1.3 (K1 to K5), the review of the ECO's specification
text (L1 to L9) and G1, which the ECO fixes. With it the ECO's patch, the
bench with coverage and mutants on the patched RTL, the metal-only ECO on the
rebuilt base of every level with its own sign-off configuration and frozen
comparison, the whole sign-off of all four ECO levels and the ECO's own checks
were in place, beside the RTL, constraints, flows, spare cells, flat timing,
clock-tree slew, power and cells by class, reset distribution, scan shift,
four-state test, memory and clock-cell map, stream comparison, layout
targets, equivalence chains, hand-off views with their reload check, manifest
and pin-out check, the view name check and the integration notes of release
1.3. The clock-tree slew of the derivative's top kept 28 ps under the limit.
Nothing stood in ``signoff/pending`` or ``tb/pending``.

Still open
~~~~~~~~~~

These weaknesses stood open at release 1.4:

* The 12-channel top's setup slack was +0.942 ns, 0.14 ns under the
  +1.086 ns of release 1.0's first layouts (review finding F1). Its worst
  path is 6.2 ns of logic inside a tower's time product, which sizing cannot
  shorten, and buffering the top's paths took more cells than its ceiling
  leaves (run record ``spares``).
* The derivative's flat hold was +0.015 ns at the fast corner, on a path of
  the top alone to ``scan_out[1]``, and its top kept 372 cells under the
  ceiling of 26,000. Flat timing reads port hold paths 48 ps (12-channel) and
  154 ps (derivative) stricter than each level's sign-off, because the output
  budgets count from the register nearest the mean clock arrival over both
  levels (flat-timing page). The same rule moved the 12-channel block's flat
  hold from +0.062 to +0.044 ns with the ECO, because a shift of 0.01 ps in
  the mean arrival picked a reference register that shares less of the clock
  tree with the launch register, with no path faster or slower (run record
  ``eco``).
* The ECO needed no spare cell, so wiring a spare in, with its ties cut, was
  still untried on a real layout. The ``spares-eco`` check was seen to pass
  and fail on a scratch layout only. Release 1.5 is the first to use spares.
* Items that need the base layers and wait for the next release that opens
  them: the tops' hold repair pads 177 and 283 ends beyond need (236 and 372
  buffers, review K5, run record ``eco``), the tops' route stages do not
  split a long single-load trunk (K2), the history SRAMs and the raw bus's
  first stage are clocked after their sources (K5), 9 and 8 buffers of the
  tops drive nothing but the partitions' unloaded ``scan_mode`` pins (L7),
  and the SRAMs' enables are not gated in scan (L9, which release 1.5 closes
  in metal).
* Scan writes the coefficient and history SRAMs at random in releases 1.3
  and 1.4, so the coefficients must be loaded again after scan (L9). A
  capture cycle must pulse ``clk_ahb`` apart from ``clk_core`` and
  ``clk_ro`` (L1). No simulation covers that race, since the capture cycle
  runs at zero delay.
* The partitions' ``scan_en`` pin carries 51.6 fF (10.2 fF in release 1.3),
  and the tops drive it with a slew of up to 0.605 ns, under the view's limit
  of 2.50 ns. Sign-off holds ``scan_en`` constant, so only the project's
  ``scan-enable-arrival`` check reads that slew.
* The power-by-class check counts the ECO's crossing delay buffers
  (``clk_*_sink_delay*``) as logic, where sign-off counts them as clock
  power. Its sums stay within tolerance (0.067% of the 12-channel top's power
  against 0.1%).
* The drop analysis holds each feed point at an ideal supply. The chip's
  grid, bond wires and pads are not modelled, and the integration notes give
  the drop that the chip must hold at the feed points.
* The reset synchronizer's scan bypass is the one branch that the bench does
  not cover, because only ``scan_mode`` reaches it. The R19 case has not been
  seen to fail on the RTL, because no faulty RTL was at hand.
* In each configuration one top mutant (``!window_stale`` stuck at 1) and
  seven partition mutants survive on the patched RTL, as on release 1.3's.
  No input sequence at the ports can show any of them, and the verification
  plan gives the reason for each. Two of the reasons rest on the proof
  ``frame-proof`` (the crossing of a four-cycle frame is never valid).
* Sign-off's power comes from an activity run without cell delays, so glitch
  power is left out.
* The stream comparison runs the cells without delays, so it checks function
  and latency, not timing. The project's own equivalence check of the routed
  partition directly against its RTL ends undecided, in functional mode and
  in capture, so the chains through the placed netlist stand in for both.
* The macro inputs' tie cells are shared by the flow's own script, since the
  router parts them again at each repair (run record ``recovery``).

Release 1.3
-----------

Release 1.3 puts spare cells into the base layers of all four levels, so
that a late logic fix can be made in metal and vias alone, and gives the
12-channel top back most of the setup margin that it lost at release 1.1.
The RTL, the constraints, the outlines, the frozen pins and the synthesized
netlists of all four levels are those of release 1.2.

``make signoff`` and ``make signoff-d4``, each on a clean checkout of commit
c51ab43 with an empty build folder, passed all 27 and 28 steps in
40 and 68 minutes, side by side on 15 cores. All four verdicts are
SIGNOFF PASS.

=============================  ===========  ===========
Figure                         12-channel   Derivative
=============================  ===========  ===========
Placed cells, top              25,316       25,628
Placed cells, partition        26,255       35,021
Spare cells, top               448          448
Spare cells, partition         432          528
Power, block (mW)              83.65        105.39
Power, partition (mW)          17.42        22.67
Setup, top, func (ns)          +0.942       +1.038
Setup, partition, func (ns)    +0.626       +0.684
Hold, top (ns)                 +0.066       +0.056
Hold, partition (ns)           +0.074       +0.095
=============================  ===========  ===========

What changed
~~~~~~~~~~~~

* Stage ``6_spares`` of every level adds clusters of twelve spare kinds with
  their tie cells after global placement (specification, Spare cells),
  writes the level's listing, and ``spares`` holds every later layout to the
  committed listing in ``signoff/spares``. Cell and power classes count the
  spares apart. The plan was reviewed before the layouts (S1 to S6).
* The ECO stage of every level repairs setup on the extracted wires, the
  partition by sizes and buffers and the top by sizes alone, then hold, and
  legalizes only the changed cells. The partition has an ECO stage of its
  own (``10_eco``), and both tops run OpenROAD's antenna check after the ECO.
* The partition's route stage checks the clock slew again after each
  upsizing and splits a long single-load trunk, from the largest tree cell
  or from a clock gate, by a repeater. The top's ECO delays the early
  register of each crossing path whose skew lies beyond 85 ps at the slow or
  fast corner.
* The views include the final DEFs, and the manifest says how a rebuild is
  compared with each file. ``reset-tree`` reports the partition's reset
  distribution (review finding J2).
* The testbench's bus task waits on each change of its completion count,
  which brought the derivative's runs from 41 to 46 s to about 14 s with the
  same checks (J4).

The 12-channel top's setup slack rose from +0.238 to +0.942 ns. Its worst
path is now logic inside a tower's time product, 0.14 ns short of release
1.0's first layouts (F1, run record ``spares``).

Release 1.2
-----------

Release 1.2 adds the 16-channel derivative ``hcal_tpg_d4``, which serves four
towers of four depth channels with 18 SRAMs, as the sky130 part does. It is
the same RTL with ``DEPTHS`` = 4, set with its own module names by the
derivative's design files, and its own outline, derived from its synthesis
and reviewed before it was frozen. The 12-channel block stays as released:
its synthesized netlists and final DEFs are byte for byte those of release
1.1, and its GDS holds the same cells and shapes.

``make signoff`` on a clean checkout of commit 8dea57d passed all 25 steps
in 41 minutes, and ``make signoff-d4`` on a clean checkout of commit
8dea57d all 26 in 63, side by side on 15 cores. All four verdicts are
SIGNOFF PASS.

=============================  ===========  ===========
Figure                         12-channel   Derivative
=============================  ===========  ===========
Placed cells, top              24,870       25,025
Placed cells, partition        25,773       34,718
Power, block (mW)              83.38        106.25
Power, partition (mW)          17.37        22.73
Setup, top, func (ns)          +0.238       +0.924 ns
Setup, partition, func (ns)    +0.621       +0.340 ns
Hold, top (ns)                 +0.060       +0.063 ns
Hold, partition (ns)           +0.054       +0.066 ns
Die (um)                       3893.28 x    4352.16 x
                               1939.14      2165.94
=============================  ===========  ===========

What changed
~~~~~~~~~~~~

* ``DEPTHS`` and the module names come from the design files' defines, with
  the released values as defaults. ``make CONFIG=d4`` builds the derivative
  in ``build/d4``, and ``make signoff-d4`` signs it off.
* The derivative's top drives each raw-data bus segment with one strong
  buffer (review finding D4), delays single early crossing registers on its
  routed layout, and repairs antennas with OpenROAD's checker after its ECO.
* The testbench runs in both configurations. Its ``frame`` run starts its
  held writes at a set place in the frame (review finding B1).
* ``view-names`` checks that the two configurations' views define no common
  cell, ``frame-proof`` proves the fact that two mutant survivors rest on,
  and the sign-off runs can record their own figures
  (``SIGNOFF_RECORD=--record``, review finding F2).
* The derivative's pin-out is committed, and later builds are compared with
  it.

Left for the next release of the 12-channel block: a setup repair on the
extracted wires of its top, which would give back the margin lost with the
frozen pins (review finding F1), and the antenna stage with OpenROAD's
checker. Both would move its layout.

Release 1.1
-----------

Release 1.1 recovers the cells and power that release 1.0 spent on no
function. What the block does, its ports, its latency of 25 core cycles, its
outline, its pins and its supply feed points are those of release 1.0, so
chip integration can take the 1.1 views in place of 1.0's. Its build inputs
are those of commit 9168a7f. Release 1.0 stays buildable from its commit.

``make signoff`` on a clean checkout of commit 9168a7f, with an empty build
folder, rebuilt both levels from the RTL to GDS and passed all 25 steps in
44 minutes on 15 cores. Both verdicts are SIGNOFF PASS.

=============================  ===========  ===========  ===========
Figure                         Release 1.0  Release 1.1  Target
=============================  ===========  ===========  ===========
Placed cells, block            137,909      127,962      128,000
Placed cells, top              27,601       24,870
Placed cells, partition        27,577       25,773
Power, block (mW)              113.95       83.38        102.5
Power, partition (mW)          22.35        17.37
Cell area, top (um2)           396,096      379,952      396,096
Cell area, partition (um2)     360,421      348,552      360,421
Setup, top, func (ns)          +1.011       +0.238
Setup, partition, func (ns)    +0.593       +0.621
Hold, top (ns)                 +0.067       +0.060
Hold, partition (ns)           +0.059       +0.054
=============================  ===========  ===========  ===========

What changed
~~~~~~~~~~~~

* Each pipeline register loads only at the edge before its use, behind a
  clock gate (specification, Register loading). This took the block's
  register power from 46.9 to 23.8 mW. The change was reviewed on its own
  (design review A6 and G1).
* Hold repair uses the kit's delay cells, and the partition repairs to
  0.07 ns. Its hold cells fell from 1,302 to 320.
* One tie cell serves up to eight pins, at both levels.
* The top no longer puts a diode at every partition pin, because its antenna
  check reads the antenna values of the partition's abstract.
* The pins of both levels are frozen at release 1.0, and ``make signoff``
  compares each abstract's pin-out with that release's.
* The partition upsizes slow clock-tree cells after routing, and the top
  repairs hold only on its extracted routed layout.
* New checks in ``make signoff``: power by class, the pin-out against release
  1.0, and the top's equivalence chain (placed against RTL, routed against
  placed). The specification gives the cells and area of each RTL unit.

The run record ``recovery`` gives the figures by class, before and after.

Open items
~~~~~~~~~~

Nothing stands in ``signoff/pending``. The README lists the known weaknesses:
the ideal feed points of the drop analysis, the one uncovered branch, the
eight surviving mutants (the bench is locked in this release), the scan-mode
capture behaviour, the glitch power that sign-off leaves out, and the
undecided direct equivalence of the routed partition with its RTL.

Release 1.0
-----------

Release 1.0 hands ``hcal_tpg`` to chip integration: the signed-off top and
partition, their constraints, the hand-off views of both levels, the memory
and clock-cell map and the stream comparison with the sky130 reference. Its
build inputs (RTL, constraints, flow, sign-off configuration and own checks)
are those of commit 8b09026. The commits after it change documents and run
records only.

``make signoff`` on a clean checkout of commit 8b09026, with an empty build
folder, rebuilt both levels from the RTL to GDS and passed all 21 steps in
48 minutes on 15 cores:

======================  ======================================================
Step                    Result
======================  ======================================================
``tpg_tower``           SIGNOFF PASS, 30 checks, the outline goal included
``hcal_tpg``            SIGNOFF PASS, 31 checks, the outline goals, the levels
                        and the record included
Flat timing             setup +0.593 ns, hold +0.060 ns across the hierarchy
Clock-tree slew         0.220 ns at most against 0.25 ns, every pin, corner
                        and mode
Correlation             the flow within 17 ps of sign-off on the 50 worst
                        setup and hold endpoints of each level
Layout targets          57 passed
Scan shift              8 partition chains and 10 top chains
Four-state test         9 passed
Memory and clock-cell   9 rows pass, no sky130 cell left
map
Stream comparison       12 runs equal bit for bit and edge for edge, latency 25
Routed partition        equivalent to the placed one, 10,052 compare points
Hand-off views          built and reloaded, sign-off's slack within 4.2 ps
======================  ======================================================

The summary and excerpts of that run are in ``runs/`` (``signoff_summary.txt``,
``signoff_tpg_tower.txt``, ``signoff_hcal_tpg.txt``), and the README's table
gives its figures against the targets.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes one folder per level under ``build/views/``. The views
page describes each file.

================  ============================================================
View              Files of each level (``tpg_tower``, ``hcal_tpg``)
================  ============================================================
Layout            ``LEVEL.gds``, merged with the SRAMs' and, at the top, the
                  partitions' layouts
Abstract          ``LEVEL.lef``
Timing models     ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
Netlists          ``LEVEL.v``, and ``LEVEL_pg.v`` with supply pins
Parasitics        ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
Constraints       ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, written by the
                  timer with every delay as a number
Manifest          ``MANIFEST.tsv``: size and SHA-256 of every file, and the
                  commit
================  ============================================================

The integration notes give the outline, pins, feed points, clocks, resets,
scan and port budgets, and which view serves which step.

Changes since the first signed-off layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flow estimates and extracts per corner as sign-off does. The top's
  worst setup path went from +0.090 to +1.011 ns with no RTL change (run
  record ``correlation``).
* The outline is frozen in the settings and in the limits.
* The drop analysis feeds both levels at stated points (run record
  ``power_feed``).
* The clock trees follow a written plan, with a clock-path slew limit and a
  check of every clock pin, and the core and readout trees now track over the
  corners (run record ``clock_plan``).
* The top balances its trees and repairs hold on its extracted routed layout
  in an ECO stage. Its hold cells fell from 1,035 to 407 (run record
  ``cell_growth``).
* The bench reaches the case of review finding R21 and saturates the readout's
  dropped counters, in a twelfth run.
* The hand-off views, their reload check and the integration notes are new.

Open items
~~~~~~~~~~

Nothing stands in ``signoff/pending``. The README lists the known weaknesses:
the ideal feed points of the drop analysis, the one uncovered branch (the
reset synchronizer's scan bypass), the surviving mutants that no port can
show, the undecided direct equivalence of the routed partition with its RTL,
and the unshared tie cells.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools that the README names::

   make signoff
   make views

``make signoff`` writes its summary to ``build/signoff_all/summary.txt``, and
``make views`` writes the views and their manifest. ``make ci`` is the test
command of every landing.
