HCAL trigger primitive generator: flat timing
=============================================

The top ``hcal_tpg`` places four instances of the hardened partition
``tpg_tower`` (``u_tower0`` to ``u_tower3``). Each level was laid out and timed
on its own, and the top read the partition only through its timing views. Flat
timing puts the two routed levels back together. It links the top's final
netlist with the partition's final netlist, reads each level's extracted
parasitics, and times the whole block in one session. Paths that cross a
partition boundary are then timed on their real wires, and the partitions'
clock trees hang below the top's ``clk_core`` tree as they do in silicon.

The same sessions measure the clock trees at the registers that matter across
the hierarchy, and the flow writes the parasitics of both levels as hand-off
files.

Hand-off parasitics
-------------------

``make spef`` extracts each level's final database, one corner per session,
with the same rules and options as the partition's timing views:

=========================================  ===============  ======
File                                       Level            Nets
=========================================  ===============  ======
``build/tpg_tower/11_finish_slow.spef``    ``tpg_tower``    27,937
``build/tpg_tower/11_finish_typ.spef``     ``tpg_tower``    27,937
``build/tpg_tower/11_finish_fast.spef``    ``tpg_tower``    27,937
``build/hcal_tpg/11_finish_slow.spef``     ``hcal_tpg``     28,055
``build/hcal_tpg/11_finish_typ.spef``      ``hcal_tpg``     28,055
``build/hcal_tpg/11_finish_fast.spef``     ``hcal_tpg``     28,055
=========================================  ===============  ======

The kit's extraction rules hold a single model, so the three files of a level
carry the same wires and are identical byte for byte. The corner in the name
tells which Liberty corner a file is handed off with. The top's file treats
each partition as a macro and stops at its pins. Each file takes about a
second to write.

Running the flat timing
-----------------------

Run every session and the summary with:

.. code-block:: sh

   make flat-timing

This times the functional (``func``) and scan-shift (``shift``) modes at the
slow and fast corners, four sessions in all. Sessions run two at a time on
four threads each. Each writes its report to ``build/flat/MODE_CORNER.log``
and one row to the summary in ``build/flat/summary.txt``. The target fails if
any session fails or leaves no row. Add the typical corner with
``FLAT_CORNERS="slow typ fast"``, and run one session alone with a target
such as ``make flat-func_slow``.

The target depends on both final databases through their netlists and
parasitics, so make remakes a layout whose sources are newer than it. To time
the layouts as they stand, mark both databases as old:

.. code-block:: sh

   make flat-timing -o build/tpg_tower/11_finish.odb -o build/hcal_tpg/11_finish.odb

``make signoff`` runs ``make flat-timing-signoff`` instead, once both
levels are signed off. It times the same sessions on the parasitics that the
sign-off runs extracted (``build/signoff/NAME/parasitics``), which carry each
corner's wire capacitance, so the slacks agree with sign-off's. On the same
layout the flow's own extraction read the top's worst setup path 0.32 ns
better (see the run record ``top_readout``).

These variables select the inputs. A ``%`` in a parasitics file name stands
for the corner.

======================  ======================================  ===================================
Variable                Default                                 Contents
======================  ======================================  ===================================
``FLAT_TOP_NETLIST``    ``build/hcal_tpg/11_finish.v``          top netlist
``FLAT_TOWER_NETLIST``  ``build/tpg_tower/11_finish.v``         partition netlist
``FLAT_TOP_SPEF``       ``build/hcal_tpg/11_finish_%.spef``     top parasitics
``FLAT_TOWER_SPEF``     ``build/tpg_tower/11_finish_%.spef``    partition parasitics
``FLAT_SDC``            ``constraints/hcal_tpg.sdc``            top constraints
``FLAT_MODES``          ``func shift``                          modes
``FLAT_CORNERS``        ``slow fast``                           corners
``FLAT_TIME_LIMIT``     ``900``                                 seconds before a session is stopped
======================  ======================================  ===================================

What a session does
-------------------

A session reads the Liberty of the cells and of both SRAMs at its own corner
alone, because delays mix when several corners are loaded. It reads the
technology, cell and SRAM LEF and both netlists, and links ``hcal_tpg`` with
its hierarchy, so that each partition instance is built from the partition's
own netlist. It reads the top's parasitics and then the partition's file once
for each instance, under that instance's path. The constraints are read in the
session's mode with the clock tree marked as built, so every clock is
propagated and the port budgets count from the trees' mean arrival.

The session then reports the worst setup and hold slack of each path group,
the number of failing endpoints, and the paths that cross a partition
boundary. A path runs into a partition when it starts outside an instance
and ends inside it, and out of a partition when it starts inside and ends
outside. The worst setup and hold path of each kind is printed in full, with
its clock paths.

The session fails, and prints ``flat_timing: FAIL`` with every fault, in
these cases:

======================  =========================================================================
Check                   The session fails when
======================  =========================================================================
Slack                   any setup, hold, recovery or removal slack is below zero
Constraints             an endpoint is unconstrained, other than an input port that drives nothing
Parasitics              a net that joins two or more pins or ports is missing from its own
                        level's file, or a driver with loads has no parasitics, or parasitics
                        for only part of its net
Clock crossing          ``clk_core`` and ``clk_ro`` differ by more than 100 ps at the registers
                        of a path between them, at the slow corner
Readout tree            ``clk_ro`` arrives over a spread of more than 300 ps at its port registers
Clock slew              a register clock pin is slower than a ``set_max_transition
                        -clock_path`` limit of the constraints
Session                 the tool stops on an error, a path search returns 100,000 paths or more,
                        or the session runs past its time limit and leaves no row
======================  =========================================================================

Only ``ahb_htrans[0]`` is an unconstrained input port, because the AHB slave
never reads it. The 78 drivers without parasitics are the unused ``Q_N``
outputs of the 14 synchronizer flops and the 64 read-data outputs of the
history SRAMs' write ports, whose nets have no load.

The timer takes a net as annotated where any of its levels has parasitics.
With a partition's wire missing from its file, the top's piece of the same
net would still count, so the session also compares every net of each level
with that level's file.

Clock measures
--------------

The clock measures read each register's clock arrival at its clock pin,
midway between early and late, after the derates are taken off. With the
derates on, any two trees would differ by a tenth of their latency. Skew is
the launch register's arrival less the capture register's. SRAMs are left out
of the clock measures, and so are the reset pins, which have recovery and
removal checks only.

==============================  ========================================================================
Group                           Registers
==============================  ========================================================================
Partition port registers        registers in a partition at the inside end of a ``clk_core`` path
                                across its boundary, which take an input port through logic or reach
                                an output port
Registers on the other side     registers at the outside end of those paths, in the top's logic or,
                                for the scan chain links, in the next partition
Crossing registers              registers of ``clk_core`` and ``clk_ro`` at the two ends of a path
                                between the two clocks
``clk_ro`` port registers       ``clk_ro`` registers fed from a top input or feeding a top output
                                (raw-data bus, readout, scan chain 8)
==============================  ========================================================================

For each partition the session prints the least and greatest insertion at
its port registers, then the same for the registers on the other side, and
the range and worst of the skew over every register path across a boundary.
Boundary skew has no bound of its own, because the slacks already carry it.
The crossing skew is given as the core tree's arrival less the readout
tree's, for the paths in both directions. The specification (Clock trees)
bounds it at 100 ps at the slow corner, and the readout tree's spread at its
port registers at 300 ps at every corner. The two trees scale differently
from the slow to the fast corner, because the readout tree carries more of
its delay in wire, so their difference moves by about 90 ps toward an
earlier core tree at the fast corner. That figure is printed but not bound.
The crossing paths' hold slack at the fast corner is what guards them there,
and the slack check holds it.

The constraints set no clock-path slew limit, so the sessions print that no
clock pin slew is reported.

Results
-------

The run below timed the final databases in ``build/`` with both marked as
old, because make held one of the top's RTL files newer than its layout.

.. code-block:: text

   mode   corner    setup     hold boundary boundary   failing     partition    other-side boundary  core-ro   clk_ro   time status
                                      setup     hold setup/hold     insertion     insertion     skew     skew   spread    (s)
   func   slow      0.887    0.218    1.976    0.433       0/0  1.615..1.766  1.654..1.778   -0.146   +0.086    0.144      5 PASS
   func   fast      3.166    0.053    3.571    0.131       0/0  0.709..0.771  0.714..0.770   -0.043   -0.026    0.052      5 PASS
   shift  slow      2.634    0.218    2.634    0.433       0/0  1.615..1.766  1.654..1.778   -0.146   +0.086    0.144      5 PASS
   shift  fast      5.926    0.053    5.926    0.131       0/0  0.709..0.771  0.714..0.770   -0.043   -0.026    0.052      5 PASS
   flat-timing: 4 sessions in 10 s

A session of 476,032 cells took 4 to 7 s, of which linking and reading the
parasitics took about 2 s. The four sessions took 8 to 12 s two at a time
over five runs, depending on the other load of the machine. A run with the
typical corner added took 19 s for six sessions and passed, with a worst
setup slack of 2.603 ns and hold of 0.116 ns in ``func``.

The worst setup path of the block lies inside ``u_tower0``, from the
configuration request register to ``cfg_rdata[9]``, at 0.887 ns. The
partition's own report of its final stage gives the same slack. Across the
boundaries the worst setup path runs from the core reset synchronizer into
the clock gate enable of a partition's configuration request (1.976 ns), and
the worst hold path from ``smp_code[25]`` into a partition's sample register
(0.433 ns), both at the slow corner. In ``func`` at the slow corner the path
groups read:

==============  =========  ========
Path group      Setup ns   Hold ns
==============  =========  ========
asynchronous    2.199      1.061
clk_ahb         6.499      0.272
clk_core        0.887      0.242
clk_ro          2.183      0.218
path delay      4.648
==============  =========  ========

Each partition has 239 port registers. At the slow corner:

==============================  =========  ==========  ==========
Group                           Registers  Least ns    Greatest ns
==============================  =========  ==========  ==========
``u_tower0`` port registers     239        1.645       1.764
``u_tower1`` port registers     239        1.647       1.766
``u_tower2`` port registers     239        1.624       1.743
``u_tower3`` port registers     239        1.615       1.735
Registers on the other side     628        1.654       1.778
==============================  =========  ==========  ==========

.. code-block:: text

   flat_timing: launch less capture at 884 register paths across a boundary: -0.146 to +0.114 ns, worst -0.146 ns from u_tower2/fit_time[39]$_DFF_PN0_/CLK to u_result2.time_capture[39]$_DFF_P_/CLK
   flat_timing: clk_core less clk_ro at 67 crossing paths: -0.021 to +0.086 ns, worst +0.086 ns from u_config_core.ro_offset[8]$_DFF_PP0_/CLK to u_readout.offset[8]$_DFF_P_/CLK
   flat_timing: clk_ro at 420 port registers: 1.673 ns (u_raw_bus.first_stage[34]$_DFF_P_/CLK) to 1.818 ns (u_raw_bus.raw_out[142]$_DFF_P_/CLK), spread 0.144 ns

The crossing skew of -21 to +86 ps at the slow corner is the range that the
run record of the top's route gives after routing (Clock trees), with 14 ps
left to the bound. At the fast corner it narrows to -26 to +15 ps.

Seeing the checks fail
----------------------

Each check was run once on a bad input, a copy edited by hand and kept under
``build/flat/bad/``, which is not committed. Each run used the session
``flat-func_slow`` with one input variable pointed at the copy. Every one of
them failed the target and printed ``flat_timing: FAIL func_slow``.

=====================  ==============================================  ====================================================================
Check                  Bad input                                       Printed
=====================  ==============================================  ====================================================================
Slack, boundary path   partition parasitics with the load of the       ``setup slack -6.102 ns, 2700 endpoints failing``, and the worst
                       ``rst_n`` port net raised to 1 pF               setup path into a partition at -6.102 ns
Slack, hold            constraints with a hold uncertainty of 0.3 ns   ``hold slack -0.032 ns, 3 endpoints failing``
Constraints            constraints without the output delays of the    ``endpoint prim_data[0] is unconstrained``, and so on for all 65
                       primitive ports                                 ports
Parasitics, coverage   partition parasitics without the ``rst_n``      ``net u_tower0/rst_n has no parasitics in tower_no_rst_net.spef``
                       net
Parasitics, drivers    top parasitics without                          ``net clknet_leaf_2_clk_ro has no parasitics in ...`` and
                       ``clknet_leaf_2_clk_ro``                        ``driver clkbuf_leaf_2_clk_ro/Y has loads but no parasitics``
Clock crossing         top parasitics with 0.2 pF on the ``clk_ro``    ``clk_core and clk_ro differ by -0.383 ns at a crossing, over
                       input net                                       0.100 ns``
Readout tree           top parasitics with 0.3 pF at the driver of     ``clk_ro spreads 0.339 ns over its port registers, over 0.300 ns``
                       ``clknet_leaf_2_clk_ro``
Clock slew             constraints with ``set_max_transition 0.05      ``clock pin slew 0.084 ns at u_history_high.u_macro/A_CLK over the
                       -clock_path [all_clocks]`` added                limit of 0.050 ns``
Session, error         partition netlist cut after 100,000 lines       ``stopped:`` with the netlist reader's error
Session, error         the top's parasitics given as the partition's   ``stopped:`` with the parasitics reader's error
=====================  ==============================================  ====================================================================

Before the coverage check was added, the partition parasitics without the
``rst_n`` net and a copy without the ``fit_time[39]`` net both passed, which
is why the check exists. The first row also shows that the partition's side of
a port net loads the top's driver, so the two files meet at the partition
pins.

The whole target was seen to fail twice. With the constraints' ``clk_core``
period cut to 7.2 ns, both ``func`` rows failed and both ``shift`` rows
passed:

.. code-block:: text

   func   slow     -1.921    0.218    0.860    0.433     239/0  1.615..1.766  1.654..1.778   -0.146   +0.086    0.144      6 FAIL
   func   fast     -0.939    0.053    2.455    0.131      67/0  0.709..0.771  0.714..0.770   -0.043   -0.026    0.052      5 FAIL
   shift  slow      2.634    0.218    2.634    0.433       0/0  1.615..1.766  1.654..1.778   -0.146   +0.086    0.144      5 PASS
   shift  fast      5.926    0.053    5.926    0.131       0/0  0.709..0.771  0.714..0.770   -0.043   -0.026    0.052      6 PASS
   flat-timing: FAIL

With ``FLAT_TIME_LIMIT=1`` every session was stopped, every row read
``no-result`` and the target failed. A parasitics file that does not exist
stops make before any session starts.

Limits
------

The flat sessions time the flow's extraction. The sign-off run extracts with
its own rules, which put more wire capacitance on the slow corner and less on
the fast one than the flow's extraction, so the slacks here can read better
than sign-off's. The top's extraction sees each partition as a macro and
every instance takes the same partition file, so the capacitance between a
top wire over a partition and the partition's own wires is in neither file.
Couplings within a level are counted as capacitance to ground, and no
crosstalk analysis is made. Slew, capacitance and fanout limits are not
checked here, and the layout flow's own mode (``flow``) is not timed. The
hand-off files of the three corners are equal, so a receiver that wants
corner-dependent wires has to extract again with other rules.
