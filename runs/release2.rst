Release 2.0: both metal-only ECOs in the base layers
====================================================

Release 2.0 is a full mask set at all four levels. The clock gates' test
enable on ``scan_en`` (release 1.4) and the SRAM write enables held low while
``scan_mode`` is high (release 1.5) are written into the RTL, and the findings
that had waited for the base layers are fixed at their cause: the tops' hold
padding (K5, Q1), the late history-SRAM and raw-bus clocks, the tops' trunk
split (K2), the buffers that drove only unloaded partition pins (L7) and the
12-channel top's setup margin (F1). The function, the pin-out, the outline,
the macro places, the partition floorplan and the power grid are release
1.5's. The figures below come from the release runs, ``make signoff`` and
``make signoff-d4``, each on a clean checkout of commit 2712def with an empty
build folder and ``SIGNOFF_RECORD=--record``, run side by side on 15 cores.
Release 1.5's figures come from its runs on d0f4dfe (run record ``eco2``).

The RTL against release 1.5
---------------------------

``make rtl-proof`` rebuilds release 1.5's twice-patched RTL from commit
0dbfc2e (``git archive`` and both patches of that commit) and proves release
2.0's RTL equal to it with ``scan_mode`` and ``scan_en`` free, at both levels
of each configuration. The equivalence checker refuses an RTL as its
candidate, so a synthesis of the release 2.0 RTL is proved against both RTL
versions, and a direct proof in Yosys pairs the two RTL versions register by
register. The 12-channel run read:

.. code-block:: text

   rtl-proof: direct PASS, 10285 of 10285 equivalences proved
   rtl-proof: direct PASS, 8150 of 8150 equivalences proved
   rtl-proof: tpg_tower PASS, release 2.0 RTL equals release 1.5's twice-patched RTL (proofs: release20 release15 direct, CONFIG=d3)
   rtl-proof: hcal_tpg PASS, release 2.0 RTL equals release 1.5's twice-patched RTL (proofs: release20 release15 direct, CONFIG=d3)

``make rtl-proof-mutant`` runs both proofs on two copies of the RTL with one
line each reverted, and passes only where both refuse each copy:

.. code-block:: text

   rtl-proof: mutant sram PASS, the netlist proof refuses it (not equivalent)
   rtl-proof: mutant sram PASS, the direct proof refuses it (6 of 10285 equivalences unproven)
   rtl-proof: mutant test_enable PASS, the netlist proof refuses it (not equivalent)
   rtl-proof: mutant test_enable PASS, the direct proof refuses it (5 of 8152 equivalences unproven)

The ``sram`` copy writes the coefficient SRAM in scan mode again, and the
``test_enable`` copy puts the AHB slave's two clock gates back on
``scan_mode``. A first ``test_enable`` copy on the primitive word's gate left
the netlist proof undecided after 7.5 minutes, because that word is zero
whenever its gate is shut. The history SRAM's gate has no copy of its own.
The only RTL difference from release 1.5's patched copy is that the
channel's two pipeline assertions rest while ``scan_mode`` is high.

Hold
----

The ECO stages of every level repair hold on the extracted wires only at the
ends below their 0.03 ns margin, and keep nothing in hand at the others
(tool settings, ``tools/``). The tree stage keeps its 0.05 ns margin and the
delay cells that it puts on the history SRAMs' data paths, which read
-0.392 ns at ``u_history_high`` before it. ``make hold-cells`` counts the
final layouts (hold buffers are the cells that the hold repair named,
delay cells every ``sg13g2_dlygate4sd*``):

==============  ================  ================  =============  =============
Level           Hold buffers 1.5  Hold buffers 2.0  Delay cells    Delay cells
                                                    1.5            2.0
==============  ================  ================  =============  =============
tpg_tower       355               351               255            239
hcal_tpg        326               117               97             97
tpg_tower_d4    453               407       364            355
hcal_tpg_d4     455               149         121            118
==============  ================  ================  =============  =============

The 12-channel top's ECO stage added 5 hold buffers where release 1.5's added
236, and its sign-off hold is +0.032 ns at the fast corner (release 1.5:
+0.067 ns). The derivative's added 4 where release 1.5's added 372, and its hold is
+0.026 ns (+0.056 ns).

Clock trees
-----------

*History SRAMs.* After the tree is balanced, and again on the extracted
wires before the ECO stage balances the core and readout trees, each history
SRAM port's clock is compared at both corners with the earliest clock of the
registers that launch into it (``u_primitive``, ``u_history``,
``u_readout``). A later port has its branch moved one level nearer the root.
The launching registers are never delayed. The 12-channel top needed no
move; its ports arrive 19 to 40 ps before their sources at the slow corner
and 10 to 16 ps at the fast one. The derivative moved one branch on the
routed layout, and its ports arrive at least 5 ps before their sources.
Release 1.5's ports arrived 40 to 110 ps after them.

*Raw bus.* On the extracted wires the first-stage registers were late against
the ``clk_ro`` register from which the ``raw_in`` budget counts, by up to
97 and 66 ps (12-channel, slow and fast corner) and 25 and 4 ps
(derivative). The ECO stage
moves the leaf cell of each late register one level nearer the root and
gives the cell that then drives it the largest size, and then grows the tree
cells that drive first-stage registers alone, a round at a time. Three other
moves were tried and dropped. Leaf moves without the larger driver made the
registers later, because the driver was overloaded. Moving the highest
branch that holds first-stage registers alone takes out a whole buffer of
about 0.25 ns and would spread the readout tree's port registers. A second
round of leaf moves gained at the slow corner alone.

==============  ======  ===========================  ===========================
Level           Corner  Latest first stage (ns)      Reference register (ns)
==============  ======  ===========================  ===========================
hcal_tpg        slow    2.166                        2.217
hcal_tpg        fast    0.993                        0.952
hcal_tpg_d4     slow    2.255                        2.296
hcal_tpg_d4     fast    1.004                        1.035
==============  ======  ===========================  ===========================

The derivative meets the rule at both corners. The 12-channel top meets it
at the slow corner and stays 41 ps late at the fast one, where the delay lies
in the wire of the trunk into the west channels, which no cell size and no
leaf move changes. Its first stage reads +0.186 ns of hold at the fast corner in sign-off.
This stays open.

*Trunks (K2).* The tops' ECO stage now mends clock slew as the partition's
route stage does, upsizing a tree cell that drives a clock pin slower than
0.225 ns and giving a largest cell that drives one tree cell a repeater at
the middle of its net, up to three rounds. No cell needed it at either top.
``clock-slew`` reads 0.203 ns at worst at the 12-channel top and 0.200 ns
at the derivative's. The worst of each configuration is 0.205 ns and
0.233 ns, both in a partition (release 1.5: 0.234 and 0.226 ns).

*Balance.* ``flat-timing`` reads the core less readout clock at the crossing
registers between -64 and +24 ps (12-channel) and -86 and +84 ps (derivative),
within 100 ps. A first development run of the derivative, with the raw-bus
moves after the balance, read -110 ps at the fast corner. The moves now come
before the balance, which then sees the trees as they end.

*scan_mode (L7).* Every partition's ``scan_mode`` pin drives the coefficient
SRAMs' write gates inside, so the tops' buffers on that net drive real loads
again. Release 1.5's chain of spare buffers in the partition is gone with
the ECOs.

Setup margin of the 12-channel top (F1)
---------------------------------------

The top's placement leaves the 1,027 gates between the towers' result
registers and the primitive registers unguided, where the label spread had
fenced them into a result column. The path that F1 named,
``u_result0.result_product[24]`` to ``u_primitive.prim_data[15]``, read on
the flow's extracted wires with OCV at the slow corner:

=================================  ==============  ================
Reading                            Release 1.5     Release 2.0
=================================  ==============  ================
Slack (ns)                         +1.163          +1.582
Pins on the data path              35              35
Sum of hops between cells (um)     1,076           1,239
Hops over 100 um (um)              105, 253, 350,  126, 117, 372,
                                   117             205
Primitive register (um)            (3328, 794)     (3355, 960)
=================================  ==============  ================

In release 1.5 the gates sat in the result column (x 2,916 to 2,981 um) and
the word crossed to the primitive register in two long hops. In release 2.0
they are strung east from the result register (x 3,000 to 3,205 um), and the
long hop carries a repeater. The top's sign-off setup slack is +1.203 ns
(release 1.5: +0.942 ns, release 1.0: +1.086 ns), and its worst path now lies
inside a tower's result unit.

Sign-off
--------

==========================  ==============  ==============  ==============  ==============
Figure                      tpg_tower       hcal_tpg        tpg_tower_d4    hcal_tpg_d4
==========================  ==============  ==============  ==============  ==============
Verdict                     PASS            PASS            PASS            PASS
Setup (ns)                  +0.634          +1.203          +0.603          +0.980
                            (+0.626)        (+0.942)        (+0.684)        (+1.036)
Hold (ns)                   +0.050          +0.032          +0.068          +0.026
                            (+0.082)        (+0.067)        (+0.095)        (+0.056)
Placed cells                26,509          24,772          35,145          25,288
                            (26,255)        (25,316)        (35,021)        (25,628)
Wire length (m)             1.448           2.314           1.978           2.557
                            (1.435)         (2.269)         (1.975)         (2.483)
Power (mW)                  17.19           82.77           22.61           106.08
                            (17.42)         (83.66)         (22.67)         (105.39)
==========================  ==============  ==============  ==============  ==============

Release 1.5's figures are in brackets. The tops' power includes their
partitions. The 12-channel run passed all 39 of its steps in 46 minutes and
the derivative's 39 of 40 in 64 minutes, side by side, with ``correlation``
open as ``signoff/pending`` lists it (below). Every own
check passed, among them the scan shift, capture, retention and scan-exit
checks on the new layouts, the edges of ``scan_en`` (24.53 ns of margin at
the 12-channel top) and of ``scan_mode`` (48.48 ns, at the fast edge of the
``rst_ro_n`` bypass), the stream comparison of all twelve runs, the views,
the spares and the pin-out.

Development runs
----------------

The first development runs of ``make signoff`` and ``make signoff-d4`` found
these faults, each fixed before the release runs:

* Sign-off's gate simulation of the new bench scan run failed on the routed
  tops: the top's chain data reached the partition RTL, whose pipeline
  assertions then fired. The assertions rest while ``scan_mode`` is high.
* The stream comparison of the scan run found equal words 1,308 edges apart,
  because the run read the history in shift until the design answered,
  which a stitched netlist never does. The run now gives a fixed stimulus.
* The derivative partition's pins had moved with the new netlist. Both
  derivative levels now take their committed pin-outs as frozen.
* The derivative's crossing skew was -0.110 ns (see Balance), and
  ``cell-classes`` found a root delay buffer of the core tree in no class.
* The derivative partition's floorplan stopped, since the netlist projected
  53.01% utilization against the 53% target. It now fails only above the
  54% end of the band.

Open and unchecked
------------------

* The 12-channel top clocks the raw bus's first stage 41 ps after the
  reference register at the fast corner.
* ``correlation``: the derivative partition's flow reads the output port ``scan_out[5]``
  0.066 ns below sign-off (0.784 against 0.850 ns of setup at the slow
  corner), over the 0.050 ns bound, because the place-and-route tool counts
  an output port's budget from another reference arrival than sign-off. The
  49 register endpoints of the 50 agree within 0.005 ns. It stays in
  ``signoff/pending``. The step stops at the first level that fails, so the
  derivative's top was compared by hand on the same run's files (the same
  command as the step): 0.012 ns at most, a pass.
* The scan run loads and compares every coefficient word of one channel
  (drawn by the seed) and 20 words of each bank of every channel, not every
  word of every channel, which would have taken the bench about 8 s more per
  configuration. History words are compared in shift on the RTL and the
  synthesized netlist alone, since the readout sends no word from before the
  exit's reset.
* The direct proof of a routed partition against its RTL stays undecided;
  the proofs through the placed partition stand in.
