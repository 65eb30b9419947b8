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

``make spef`` extracts each level's final database (``11_finish``), one
corner per session, with the same rules and options as the partition's
timing views:

=========================================  ===============
File                                       Level
=========================================  ===============
``build/tpg_tower/11_finish_slow.spef``    ``tpg_tower``
``build/tpg_tower/11_finish_typ.spef``     ``tpg_tower``
``build/tpg_tower/11_finish_fast.spef``    ``tpg_tower``
``build/hcal_tpg/11_finish_slow.spef``     ``hcal_tpg``
``build/hcal_tpg/11_finish_typ.spef``      ``hcal_tpg``
``build/hcal_tpg/11_finish_fast.spef``     ``hcal_tpg``
=========================================  ===============

Each file is extracted as sign-off extracts: OpenROAD's extractor with the
kit's rules and the technology LEF's via resistances, and the wire
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one,
with the nominal capacitance at the typical corner. The top's file treats each
partition as a macro and stops at its pins. The hand-off views carry the same
files (see the views page).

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

``make signoff`` runs ``make flat-timing-signoff`` instead, once both levels
are signed off. It times the same sessions on the parasitics that the sign-off
runs extracted (``build/signoff/NAME/parasitics``, where ``NAME`` is the
level's sign-off configuration, ``tpg_tower`` or ``hcal_tpg``), which carry
each corner's wire capacitance, so the slacks agree with sign-off's. On the same layout the flow's own extraction read the top's
worst setup path 0.32 ns better (see the run record ``top_readout``).

These variables select the inputs. A ``%`` in a parasitics file name stands
for the corner.

======================  =========================================  ===================================
Variable                Default                                    Contents
======================  =========================================  ===================================
``FLAT_TOP_NETLIST``    ``build/hcal_tpg/11_finish.v``             top netlist
``FLAT_TOWER_NETLIST``  ``build/tpg_tower/11_finish.v``            partition netlist
``FLAT_TOP_SPEF``       ``build/hcal_tpg/11_finish_%.spef``        top parasitics
``FLAT_TOWER_SPEF``     ``build/tpg_tower/11_finish_%.spef``       partition parasitics
``FLAT_SDC``            ``constraints/hcal_tpg.sdc``               top constraints
``FLAT_MODES``          ``func shift``                             modes
``FLAT_CORNERS``        ``slow fast``                              corners
``FLAT_TIME_LIMIT``     ``900``                                    seconds before a session is stopped
======================  =========================================  ===================================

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
                        of a path between them, at any corner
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
bounds it at 100 ps, and the readout tree's spread at its port registers at
300 ps, and the sessions check both at every corner they run. The two trees
are built from the same cells with wide trunk wires, so that they track over
the corners.

The constraints limit the clock-path slew to 0.25 ns, and the sessions print
the slowest register clock pin against it. The clock-tree slew check (see
its page) reads every pin of the trees.

Results
-------

``make signoff`` on 2712def timed the final layouts of the 12-channel
block on the parasitics of its sign-off runs (``tpg_tower`` and
``hcal_tpg``):

.. code-block:: text

   mode   corner    setup     hold boundary boundary   failing     partition    other-side boundary  core-ro   clk_ro   time status
                                      setup     hold setup/hold     insertion     insertion     skew     skew   spread    (s)
   func   slow      0.635    0.176    1.730    0.347       0/0  2.037..2.176  2.084..2.250   -0.200   -0.053    0.193      8 PASS
   func   fast      3.159    0.032    3.627    0.080       0/0  0.851..0.936  0.882..0.932   +0.061   -0.064    0.076      7 PASS
   shift  slow      2.780    0.180    2.780    0.347       0/0  2.037..2.176  2.084..2.250   -0.200   -0.053    0.193      7 PASS
   shift  fast      6.116    0.035    6.116    0.080       0/0  0.851..0.936  0.882..0.932   +0.061   -0.064    0.076      6 PASS

.. code-block:: text

   flat_timing: clk_core less clk_ro at 67 crossing paths: -0.053 to +0.024 ns, worst -0.053 ns from u_readout.dropped_windows[12]$_DFF_PP0_/CLK to u_config_core.dropped_windows[12]$_DFF_P_/CLK
   flat_timing: clk_core less clk_ro at 67 crossing paths: -0.064 to -0.030 ns, worst -0.064 ns from u_readout.dropped_windows[12]$_DFF_PP0_/CLK to u_config_core.dropped_windows[12]$_DFF_P_/CLK
   flat_timing: clk_ro at 420 port registers: 2.124 ns (u_raw_bus.first_stage[33]$_DFF_P_/CLK) to 2.317 ns (u_raw_bus.raw_out[6]$_DFF_P_/CLK), spread 0.193 ns
   flat_timing: clk_ro at 420 port registers: 0.937 ns (u_readout.accept$_DFF_PP0_/CLK) to 1.013 ns (u_raw_bus.raw_out[73]$_DFF_P_/CLK), spread 0.076 ns

``make signoff-d4`` on 2712def gave the derivative:

.. code-block:: text

   mode   corner    setup     hold boundary boundary   failing     partition    other-side boundary  core-ro   clk_ro   time status
                                      setup     hold setup/hold     insertion     insertion     skew     skew   spread    (s)
   func   slow      0.602    0.189    1.358    0.399       0/0  2.277..2.396  2.305..2.463   +0.109   +0.084    0.194      7 PASS
   func   fast      3.022    0.026    3.488    0.079       0/0  0.988..1.069  0.973..1.067   +0.069   -0.086    0.083      7 PASS
   shift  slow      2.320    0.216    2.320    0.399       0/0  2.277..2.396  2.305..2.431   +0.109   +0.084    0.194      6 PASS
   shift  fast      5.968    0.026    5.968    0.079       0/0  0.988..1.069  0.973..1.067   +0.069   -0.086    0.083      6 PASS

.. code-block:: text

   flat_timing: clk_core less clk_ro at 67 crossing paths: -0.018 to +0.084 ns, worst +0.084 ns from u_history.write_pointer[7]$_DFFE_PP0P_/CLK to u_readout.pointer[7]$_DFF_P_/CLK
   flat_timing: clk_core less clk_ro at 67 crossing paths: -0.086 to -0.038 ns, worst -0.086 ns from u_config_core.ro_offset[8]$_DFF_PP0_/CLK to u_readout.offset[8]$_DFF_P_/CLK
   flat_timing: clk_ro at 420 port registers: 2.174 ns (u_raw_bus.first_stage[172]$_DFF_P_/CLK) to 2.369 ns (u_raw_bus.raw_out[106]$_DFF_P_/CLK), spread 0.194 ns
   flat_timing: clk_ro at 420 port registers: 0.985 ns (u_raw_bus.first_stage[46]$_DFF_P_/CLK) to 1.067 ns (u_raw_bus.raw_out[185]$_DFF_P_/CLK), spread 0.083 ns

Every session of the derivative passed, and no path fails. The crossing
skew keeps 16 ps to the 100 ps bound of the specification (Clock
trees) at the slow corner, from ``u_history.write_pointer[7]`` to
``u_readout.pointer[7]``, and 14 ps at the fast corner, from
``u_config_core.ro_offset[8]`` to ``u_readout.offset[8]``.

In each group of lines the slow corner comes first. Every session of the
12-channel block passed, and no path fails. The worst setup path is the
partition's own configuration read-back in ``u_tower2``, to
``u_config.cfg_rdata[7]`` (+0.635 ns). The worst hold path lies at the fast
corner, from ``u_primitive.prim_data[40]`` to the write data of the history
SRAM ``u_history_high`` (+0.032 ns), inside the top alone. Across the
boundaries the worst setup path keeps +1.730 ns, and the worst hold path
+0.347 ns at the slow corner and +0.080 ns at the fast one. Against release
1.4 (``make signoff`` on commit 64390cf, the last run of this page on the
ECO layouts) the 12-channel figures moved as follows:

========================================  =========================  =========================
Figure                                    Release 1.4                Release 2.0
========================================  =========================  =========================
Worst setup, slow corner                  +0.625 ns                  +0.635 ns
Worst hold, fast corner                   +0.044 ns (``scan_out``)   +0.032 ns (history SRAM)
Boundary setup, slow corner               +1.243 ns                  +1.730 ns
Boundary hold, slow and fast corner       +0.490 ns, +0.116 ns       +0.347 ns, +0.080 ns
Crossing skew, slow corner                -0.069 to +0.074 ns        -0.053 to +0.024 ns
Crossing skew, fast corner                -0.083 to -0.040 ns        -0.064 to -0.030 ns
``clk_ro`` spread, slow and fast corner   0.156 ns, 0.094 ns         0.193 ns, 0.076 ns
========================================  =========================  =========================

The history SRAMs' hold at the fast corner is the one that the tops' tree
stage pads with delay cells, because the macros ask 0.28 to 0.38 ns of hold
there (design review, Q1). Each session log also prints the worst setup and
hold path of every path group in full, with the clock paths at both ends. A
session stops where a printed path does not carry its group's name and slack,
as every session did while the group ``path delay`` was passed to the report
as two words.

In releases 1.3 and 1.4 the derivative's worst hold path (review K3), at
the fast corner in both modes, lay in the top alone. It ran from
``u_result0.time_capture[27]$_DFF_P_`` through one output buffer to the port
``scan_out[1]`` and touches no partition, so the partition's views, clock
tree and parasitics play no part. In release 1.3 the top's sign-off read this
path at +0.169 ns, 154 ps better than flat timing. The top's worst hold of
+0.056 ns and the partition's +0.095 ns belong to other paths. Both runs see
the launch clock at 0.817 ns and a data delay of 0.216 ns, and only the
required time moves. The port's output delay counts from the ``clk_core``
register nearest the mean arrival. The top's sign-off sees the partitions as
macros and averages its own 2,074 registers (0.856 ns). Flat timing adds the
partitions' 9,384 registers (0.955 ns on average), so the reference pin moves
into ``u_tower3`` and the requirement rises by 121 ps. The other 33 ps lie
between the two timers. Sign-off takes the reference pin's early arrival, and
the flat sessions take its late arrival less the pessimism of the shared
clock path. The figures below are from release 1.3 (commit c51ab43,
``CONFIG=d4``) at the fast corner in ``func`` mode. The first row is
sign-off's timer run again on the top's final layout and parasitics, which
gave the +0.169 ns of its report. The middle row is a flat session with the
output delay of ``scan_out[1]`` set against the top's reference pin.

=========================  ========================================================================  ============  ============  ========  ======
Run                        Reference pin                                                             Reference     Pessimism     Required  Slack
                                                                                                     arrival (ns)  removed (ns)  (ns)      (ns)
=========================  ========================================================================  ============  ============  ========  ======
Top's sign-off             ``u_result1.time_capture[81]$_DFF_P_/CLK``                                0.813         0.000         0.863     +0.169
Flat, top's reference pin  ``u_result1.time_capture[81]$_DFF_P_/CLK``                                0.899         0.052         0.897     +0.136
Flat, as run               ``u_tower3/g_channel[2].u_channel.u_fit.amplitude_time[16]$_DFF_P_/CLK``  0.984         0.017         1.018     +0.015
=========================  ========================================================================  ============  ============  ========  ======

On the layouts of 2712def the derivative's worst flat hold is
+0.026 ns at the fast corner, from ``u_readout.read_address[6]`` to the
history SRAM ``u_history_low``, inside the top alone.

The top's ECO stage delays the early register of every crossing path whose
skew lies beyond 85 ps at the slow or fast corner. Release 1.4 needed 30
such registers in the 12-channel top and 4 in the derivative's. On the
layouts of 2712def the 12-channel top needed none, and keeps 47 ps to
the 100 ps bound at the slow corner and 36 ps at the fast one. The
derivative's top carries 27 such delay buffers on crossing registers' clock
pins and two more in its ``clk_core`` tree (``clk_core_delay*``), and keeps
16 ps at the slow corner and 14 ps at the fast one. The
readout tree's spread stays within 194 ps in both configurations, against
its bound of 300 ps.

The balance has moved with each layout. On the layouts of commit f2c251a it
read -97 to -9 ps at the slow corner and -168 to -125 ps at the fast one (run
record ``clock_plan``), and release 1.0 (commit 8b09026) held it within 62 ps
at both.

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

Derivative
----------

``make CONFIG=d4 flat-timing-signoff`` reads the derivative's routed netlists
and sign-off's parasitics with the level names ``hcal_tpg_d4`` and
``tpg_tower_d4``. Its figures are given under Results. Given the
partition name ``tpg_tower_d4`` with the 12-channel netlists, a session
stopped with ``u_tower0 is a module other than tpg_tower_d4`` and wrote a
failing row.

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
