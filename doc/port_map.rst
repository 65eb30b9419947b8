HCAL trigger primitive generator: port map
==========================================

Every memory, clock gate and synchronizer of ``hcal_tpg`` and of its
16-channel derivative ``hcal_tpg_d4`` sits behind a wrapper with one module for each kit, as the specification describes
(Memories, clock gates and synchronizers). The port to IHP SG13G2 swaps the
cells inside the wrappers and keeps the wrapper instances and their paths, so
each of these cells in the sky130 reference netlist has its counterpart at the
same path in the IHP netlists. The tables below are that map. ``make
port-map`` reads them and holds both netlists to them.

An instance path is the path of the wrapper instance. In the IHP netlists it
is the partition's instance name (``u_tower0`` to ``u_tower3``) followed by the
path inside the partition (``tpg_tower`` or ``tpg_tower_d4``), which gives the
same path as in the flat reference.
A ``*`` in a path stands for any run of characters.

Memories
--------

A coefficient memory holds 256 words of 64 bits. On sky130 it takes two
32-bit OpenRAM macros side by side on the same address, which hold the low
and high halves of the word and use only their read-write port. On IHP it is
one single-port macro. A history memory holds 512 words of 32 bits on both
kits and is written on one port and read on the other. Words and bits are
given for one memory.

Each row counts its instances and cells per channel, per tower or per block
(column Per). The check takes the number of towers (``TOWERS``) and of depth
channels per tower (``DEPTHS``) from the RTL package, with the defines of the
top's design file applied, and multiplies each row out for the configuration
that it checks.

==================  ==============================================  =======  =========  =====================================  =====  ===================================  =====  =====  ====  ==========
Function            Instance path                                   Per      Instances  sky130 cell                            Count  IHP cell                             Count  Words  Bits  Total bits
==================  ==============================================  =======  =========  =====================================  =====  ===================================  =====  =====  ====  ==========
Coefficient memory  ``u_tower*.g_channel[*].u_channel.u_coef_ram``  channel  1          ``sky130_sram_1kbyte_1rw1r_32x256_8``  2      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      256    64    16,384
History memory      ``u_history_*``                                 block    2          ``sky130_sram_2kbyte_1rw1r_32x512_8``  2      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  2      512    32    16,384
==================  ==============================================  =======  =========  =====================================  =====  ===================================  =====  =====  ====  ==========

The two configurations then hold these memories on each kit:

=================  ======  ======  ===========  =======  ========  =======
Top                Towers  Depths  Coefficient  History  Memories  Bits
=================  ======  ======  ===========  =======  ========  =======
``hcal_tpg``       4       3       12           2        14        229,376
``hcal_tpg_d4``    4       4       16           2        18        294,912
=================  ======  ======  ===========  =======  ========  =======

Clock cells
-----------

The clock cells are the clock gates and the synchronizer flops. The
synchronizers are part of the map because their flops are kit cells that the
wrapper instantiates by name, as it does the clock gates, and each pair must
reach the IHP netlists as the same two reset flops. The scan swap of the top
takes every flop, the synchronizers' too, so the placed IHP netlist holds them
as scan flops with reset (``sg13g2_sdfrbp_1``), whose functional path is the
plain flop's. Clock buffers and inverters that synthesis or the clock tree add
are not mapped.

=========================  ===========================================  =======  =========  ==============================  =====  ===================  =====
Function                   Instance path                                Per      Instances  sky130 cell                     Count  IHP cell             Count
=========================  ===========================================  =======  =========  ==============================  =====  ===================  =====
Channel register gate      ``u_tower*.u_config.g_channel[*].*.u_gate``  channel  7          ``sky130_fd_sc_hd__sdlclkp_1``  7      ``sg13g2_slgcp_1``   7
Tower register gate        ``u_tower*.u_config.u_*.u_gate``             tower    5          ``sky130_fd_sc_hd__sdlclkp_1``  5      ``sg13g2_slgcp_1``   5
Partition answer gate      ``u_tower*.u_config.u_answer_gate``          tower    1          ``sky130_fd_sc_hd__sdlclkp_1``  1      ``sg13g2_slgcp_1``   1
Sample capture gate        ``u_tower*.u_sample_gate``                   tower    1          ``sky130_fd_sc_hd__sdlclkp_1``  1      ``sg13g2_slgcp_1``   1
Pileup sum gate            ``u_tower*.u_pileup.u_total_gate``           tower    1          ``sky130_fd_sc_hd__sdlclkp_1``  1      ``sg13g2_slgcp_1``   1
Partition result gate      ``u_tower*.u_fit_gate``                      tower    1          ``sky130_fd_sc_hd__sdlclkp_1``  1      ``sg13g2_slgcp_1``   1
Channel stage gate         ``u_tower*.g_channel[*].u_channel.*_gate``   channel  11         ``sky130_fd_sc_hd__sdlclkp_1``  11     ``sg13g2_slgcp_1``   11
Tower result stage gate    ``u_result*.*_gate``                         tower    9          ``sky130_fd_sc_hd__sdlclkp_1``  9      ``sg13g2_slgcp_1``   9
Primitive word gate        ``u_primitive.u_word_gate``                  block    1          ``sky130_fd_sc_hd__sdlclkp_1``  1      ``sg13g2_slgcp_1``   1
Configuration core gate    ``u_config_core.u_*_gate``                   block    7          ``sky130_fd_sc_hd__sdlclkp_1``  7      ``sg13g2_slgcp_1``   7
AHB slave gate             ``u_ahb_slave.u_*_gate``                     block    2          ``sky130_fd_sc_hd__sdlclkp_1``  2      ``sg13g2_slgcp_1``   2
Reset release              ``u_reset_*.u_sync``                         block    3          ``sky130_fd_sc_hd__dfrtp_1``    6      ``sg13g2_sdfrbp_1``  6
Core-ready flag            ``u_*.u_core_ready``                         block    2          ``sky130_fd_sc_hd__dfrtp_1``    4      ``sg13g2_sdfrbp_1``  4
Configuration request      ``u_config_core.u_request``                  block    1          ``sky130_fd_sc_hd__dfrtp_1``    2      ``sg13g2_sdfrbp_1``  2
Configuration acknowledge  ``u_ahb_slave.u_acknowledge``                block    1          ``sky130_fd_sc_hd__dfrtp_1``    2      ``sg13g2_sdfrbp_1``  2
=========================  ===========================================  =======  =========  ==============================  =====  ===================  =====

Running the check
-----------------

Run the check from the project root:

.. code-block:: sh

   make port-map

It reads the top's design file, the flat sky130 reference, the IHP top and
the IHP partition. The partition netlist is entered once for each of its
instances in the top, so its cells count four times. With ``CONFIG=d4`` the
check reads the derivative's design file (``designs/hcal_tpg_d4.json``) and
netlists, whose paths follow from ``build/d4`` and the derivative's names in
the same way. The netlists are make variables, and by default are the placed
and repaired layout:

======================  ==================================  ====================================
Variable                Default                             Netlist
======================  ==================================  ====================================
``PORT_MAP_REF``        ``build/synth/hcal_tpg_sky130.v``   sky130 reference (``make synth-ref``)
``PORT_MAP_TOP``        ``build/hcal_tpg/7_resize.v``       IHP top
``PORT_MAP_PARTITION``  ``build/tpg_tower/7_resize.v``      IHP partition
======================  ==================================  ====================================

The top's flow saves its placed stage as a database only, so the target
writes ``build/hcal_tpg/7_resize.v`` from ``build/hcal_tpg/7_resize.odb`` with
``scripts/write_netlist.tcl``. To check other netlists, such as the routed
ones, set the variables:

.. code-block:: sh

   make port-map PORT_MAP_TOP=build/hcal_tpg/route.v PORT_MAP_PARTITION=build/tpg_tower/route.v

The check finds the cells by kind. A memory macro is known by its name, which
gives its size (``sky130_sram_..._32x256_8`` is 32 bits by 256 words, and
``RM_IHPSG13_1P_256x64_...`` is 256 words by 64 bits). A clock gate is known
by its cell (``sdlclkp`` on sky130, ``slgcp`` on IHP). A synchronizer flop is
known only by its name in the wrapper (``u_first`` or ``u_second``), because
its cell is an ordinary flop. The macros under one wrapper make one logical
memory. Macros of equal depth stand side by side and their widths add, and
macros of equal width are stacked and their words add.

The check fails on any of these:

* a cell whose name begins with ``sky130_`` in an IHP netlist
* a memory macro, clock gate or synchronizer flop that no row matches, or that
  matches a row but is another cell than the row names
* a wrapper instance in one kit's netlist that the other lacks
* an instance or cell count other than the map's, in total or per instance
* a logical memory whose words or total bits differ between the kits, or whose
  IHP size differs from the map
* a cell that is neither a standard cell of its kit, a known memory macro nor
  the partition
* a top module other than the design file's, or another number of partition
  instances than the package's ``TOWERS``
* a netlist, the map or the design file that cannot be read, or a top without
  a partition instance

Each row prints a ``pass`` or ``FAIL`` line as it is checked, and the last
line is ``port map: passed`` or ``port map: FAILED`` with the number of
faults. The script exits with 0 when the check passes, 1 on a fault and 2 when
it cannot read its inputs. A run on the placed layout takes a few seconds.

When a wrapper instance is added or removed, change the row's counts here.
The check reads the map from these two tables and the sizes from the
package, and from nothing else.

The configuration's counts were seen to fail once on a mismatched input. The
derivative's routed netlists checked with the 12-channel design file
(``--design design.json`` in place of the derivative's) gave 14 faults,
among them::

   FAIL IHP: the top is hcal_tpg_d4, the design file design.json gives hcal_tpg
   FAIL Coefficient memory: 16 IHP instances, the map has 12
   port map: FAILED, 14 faults (4.8 s)
