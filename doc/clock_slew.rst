HCAL trigger primitive generator: clock tree slew
=================================================

Each level's constraints limit the slew on its clock paths with
``set_max_transition -clock_path``. The clock tree slew check measures that
slew on the final layout of each level, ``tpg_tower`` and ``hcal_tpg``, at
every corner and in every mode. It follows each clock from its source through
the tree and reads the slew at every pin that the clock reaches: the inputs
and outputs of buffers, inverters, clock gates and muxes, and the clock pins
of registers, SRAMs and partitions. A pin whose slew is over the limit fails
the check.

The slews are largest at the slow corner, which sets the margin to the
limit.

Running the check
-----------------

Run both levels with:

.. code-block:: sh

   make clock-slew

``make clock-slew-tower`` and ``make clock-slew-top`` run one level alone.
Each level is checked in the functional (``func``) and scan-shift (``shift``)
modes at the slow, typical and fast corners, six sessions a level. Sessions
run one at a time on four threads and take about a second each. While they
run, the target prints each session's limits and the worst pin of each
clock. Each session writes its report to
``build/clock_slew/LEVEL_MODE_CORNER.log`` and one row to the summary in
``build/clock_slew/summary.txt``. The target fails if any session fails,
ends with an error or leaves no row.

The targets don't remake the layouts. They read what the build folder holds,
so run them after both levels are finished and signed off.

These variables select the inputs:

=========================  ================================  ===============================================
Variable                   Default                           Contents
=========================  ================================  ===============================================
``BUILD``                  ``build``                         build folder with the layouts and sign-off runs
``CLOCK_SLEW_DIR``         ``$(BUILD)/clock_slew``           folder of the logs and the summary
``CLOCK_SLEW_TOWER_SDC``   ``constraints/tpg_tower.sdc``     partition constraints
``CLOCK_SLEW_TOP_SDC``     ``constraints/hcal_tpg.sdc``      top constraints
``CLOCK_SLEW_MODES``       ``func shift``                    modes
``CLOCK_SLEW_CORNERS``     ``slow typ fast``                 corners
``CLOCK_SLEW_TIME_LIMIT``  ``600``                           seconds before a session is stopped
=========================  ================================  ===============================================

What a session reads
--------------------

A session runs in the router's timer and reads these files of its level and
corner alone, since delays mix when several corners are loaded:

=====================  ==========================================================================
Input                  File
=====================  ==========================================================================
Cell and SRAM Liberty  the kit's files of the corner (the SRAMs' fast view is at -55 C)
Partition views        ``build/views/tpg_tower/tpg_tower_CORNER.lib``, at the top only
Layout                 ``build/LEVEL/11_finish.odb``
Parasitics             ``build/signoff/NAME/parasitics/CORNER.spef``, as sign-off extracted them
                       (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
Constraints            the level's SDC, in the session's mode, with the clock tree marked as built
=====================  ==========================================================================

``NAME`` is the level's sign-off configuration, ``tpg_tower`` or
``hcal_tpg``.

At the top the partitions are macros, and their clock pins are the ends of
the top's ``clk_core`` tree. The partition's own tree is checked in the
partition's sessions.

What it checks
--------------

The limit of each clock is taken from the constraints as the timer holds
them, not from the text of the SDC file, so a limit given through a variable
or a loop is found as well. Where a clock has separate rise and fall limits,
the lower one is used for both edges.

From each clock's source the session follows the clock net to every load
that the clock reaches in the timer, and goes on through a cell to each
output where the timer has the same clock. The walk therefore ends at
register and macro clock pins, and it follows the mode's case analysis, so a
path that the mode turns off is not read. At each pin the session reads the
late slew, the larger of the rise and fall slew.

The log lists, for each clock, the number of pins read by kind of cell, the
worst pin and the 99th percentile, and then the ten worst pins of the
session. The summary has one row a session:

==============  ==================================================================
Column          Contents
==============  ==================================================================
``pins``        clock pins read, each counted once
``worst``       largest late slew in ns
``p99``         99th percentile of the late slew in ns
``limit``       lowest clock-path limit of the session in ns
``over``        pins over their clock's limit
``status``      ``PASS`` or ``FAIL``
``worst pin``   pin with the largest slew
==============  ==================================================================

A session fails, and prints ``clock_slew: FAIL`` with each fault, in these
cases:

==============  ==================================================================================
Check           The session fails when
==============  ==================================================================================
Slew            a pin's late slew is over the clock-path limit of its clock
Limit           no clock-path limit is set, or a clock that has a source has none
Coverage        a clock reaches no pin beyond its source, or leaves the level at an output port,
                whose slew is not read
Parasitics      a driver on a clock net has no parasitics, or parasitics for only part of its net
Inputs          a Liberty file, the layout, the parasitics or the constraints are missing
Timer           a clock is not propagated, a pin has no slew, or a report line is not understood
==============  ==================================================================================

How the check was seen to fail
------------------------------

Each case was run on earlier signed-off layouts of both levels, before
release 1.0, with copies of the constraints and of the build folder kept
outside the repository:

* With ``set_max_transition -clock_path 0.15 [all_clocks]`` added to both
  SDC files, below the worst slow-corner slews of 0.174 ns in the partition
  and 0.192 ns at the top, six of the twelve sessions failed. Eight pins were
  over the limit in each slow session of the partition, 28 in each slow
  session of the top and one in each typical session of the top. In the
  functional mode at the slow corner, the timer's own report of the limit
  (``report_check_types -max_slew -violators``) named the same 8 and 28
  clock pins.
* With copies of the constraints that set no clock-path limit, each of the
  twelve sessions stopped with ``no clock-path slew limit is set``.
* With a build folder that lacked the partition's typical parasitics, the
  typical session stopped on the missing file and the target failed.
* With a copy of the partition's typical parasitics from which the net of
  the clock buffer ``clkbuf_2_0__f_clk_core`` was removed, the session failed
  because that driver had no parasitics.

The walk was also seen to stop in a session that added an output port to a
clock net of the partition in memory, with the message that the clock leaves
the level at that port. A clock that reaches no pin beyond its source was
not produced on a real layout, so that fault has not been seen.

The derivative's layouts are checked the same way (``make CONFIG=d4
clock-slew``), each session given the level's database, views and parasitics
by the make file, and a database of another block fails the session: given
the top's database as the partition's, it stopped with ``holds hcal_tpg, not
tpg_tower``.

Results
-------

``make signoff`` and ``make signoff-d4`` on 2712def checked the final
layouts of all four levels. Every
session passed, and no pin is over its limit. The
slowest pin of each level lies at the slow corner and is the same in both
modes. Release 1.4's figures (``make signoff`` and ``make signoff-d4`` on
commit 64390cf, on the ECO layouts) stand beside them:

================  =====  ===========  ===============================  ==========  ===========================================
Level             Pins   Worst (ns)   Worst pin                        p99 (ns)    Release 1.4: worst (ns), pin
================  =====  ===========  ===============================  ==========  ===========================================
``tpg_tower``     2626   0.205        ``clkbuf_leaf_2_clk_core/A``     0.153       0.199, ``clkbuf_0__00293_/A``
``hcal_tpg``      3930   0.203        ``clkbuf_5_6_0_clk_ro/A``        0.144       0.234, ``clkbuf_3_0_0_clk_ro/A``
``tpg_tower_d4``  3435   0.233        ``clkbuf_leaf_0_clk_core/A``     0.147       0.226, ``clkbuf_2_0__f_clk_core/A``
``hcal_tpg_d4``   4262   0.200        ``clkbuf_7_0_0_clk_ro/A``        0.142       0.222, ``clkbuf_leaf_6_clk_ahb/A``
================  =====  ===========  ===============================  ==========  ===========================================

Release 1.3 (commit c51ab43) gave the derivative's top a worst pin of
``clkbuf_leaf_78_clk_ro/A`` at 0.249 ns, 1 ps under the limit (review K2).
Release 1.4's ECO routed the ``clk_ro`` net into that buffer again at twice
the trunk's width. From release 2.0 the top's ECO stage mends clock slew as
the partition's route stage does, upsizing a tree cell that drives a clock
pin slower than 0.225 ns and splitting a slow single-load trunk with a
repeater. On the layouts of 2712def no cell of either top needed
either.
