Second metal-only ECO of release 1.5
====================================

Release 1.5 holds the write enable of every coefficient SRAM and of every
history SRAM's write port low while ``scan_mode`` is high (review finding
L9), in metal and vias alone on release 1.4's layouts of all four levels. It
is the first use of the spare cells of release 1.3. The figures below come
from the release runs, ``make signoff`` and ``make signoff-d4``, each on a
clean checkout of commit d0f4dfe with an empty build folder and
``SIGNOFF_RECORD=--record``. Release 1.4's figures come from its runs on
64390cf.

The bases
---------

Both runs rebuilt release 1.3's layouts, found every final DEF equal to
release 1.3's checksum, ran release 1.4's ECO and found every
``12_metal_eco`` DEF equal to release 1.4's manifest checksum before the
second ECO started (steps ``base-*`` and ``base2-*``):

.. code-block:: text

   eco_base: release  58b91d70...d8b5ac  32977528 bytes
   eco_base: PASS tpg_tower: the rebuilt DEF is the release's

The check was seen to fail on a copy of the partition's ``12_metal_eco`` DEF
with one master changed (``sg13g2_mux2_1`` to ``sg13g2_mux2_2``), which left
no stamp, so the second ECO could not start.

What the ECO changed
--------------------

Each SRAM's ``A_WEN`` pin was cut from its net and driven by a spare
``sg13g2_mux2``: ``A0`` takes the functional write enable, ``S`` takes
``scan_mode`` and ``A1`` stays on its cluster's tie-low cell. The script
takes the nearest free mux whose estimated setup slack at the pin stays above
the level's ECO margin (0.6 ns in a partition, 1.1 ns at a top), and the
nearest one passed at every pin. In a partition ``scan_mode`` comes from the
east-edge pin, whose net had no load since release 1.4, through a chain of
spare ``sg13g2_buf_4``: the first stands nearest the pin, and another is
taken at the last select pin reached wherever the next lies over 1,000 um
away. With one buffer, the 12-channel partition's 2.2 mm run gave 1.9 ns of
slew at the far select pin on estimated wires, three quarters of the
library's 2.507 ns. With the chain the worst extracted slew is 0.490 ns
(12-channel) and 0.332 ns (derivative). At the tops each select pin joins
the nearest net of the ``scan_mode`` tree whose driver has fewer than eight
loads. In the 12-channel top both join ``net58107`` (a ``sg13g2_buf_4``), in
the derivative's ``net38201`` (a ``sg13g2_buf_2``). The new partition nets
keep to Metal3 and Metal4, so that the router can bridge an antenna in
metal, since no diode can be added.

=============  ======  ===================  ============================  ==========  =====  ================
Level          Pins    Spares used          Nets changed                  Wire added  Cells  Layers changed,
               gated                        (added, rewired, neighbours)  (um)               against 1.4 / 1.3
=============  ======  ===================  ============================  ==========  =====  ================
tpg_tower      3       3 mux2, 3 buf_4      19 (6, 11, 2)                 +2,806.4    0      6 / 6
hcal_tpg       2       2 mux2               9 (2, 7, 0)                   +1,786.0    0      8 / 10
tpg_tower_d4   4       4 mux2, 4 buf_4      24 (8, 14, 2)                 +4,078.2    0      8 / 8
hcal_tpg_d4    2       2 mux2               9 (2, 7, 0)                   +1,752.8    0      8 / 12
=============  ======  ===================  ============================  ==========  =====  ================

Wire added is the routed length of the changed nets after the ECO less
before it (``make eco2-nets``). The two neighbours in each partition are
signal nets that the router laid again beside the new run. The router left
no violation and found no antenna violation at any level, and the cell
census (name, master, place and orientation of every cell) is the base's.
Sign-off's frozen comparison against release 1.3's base passed
``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline`` at all four levels and counted no cell added, removed, resized or
moved. The pictures show each level's changed nets and the spares used:
`tpg_tower <tpg_tower_13_metal_eco2_nets.png>`_, `hcal_tpg
<hcal_tpg_13_metal_eco2_nets.png>`_, `tpg_tower_d4
<tpg_tower_d4_13_metal_eco2_nets.png>`_ and `hcal_tpg_d4
<hcal_tpg_d4_13_metal_eco2_nets.png>`_ (``make images-eco2``).

Spares and the gated pins
-------------------------

The flow's extracted timing of each gated pin, in the functional mode, with
setup at the slow corner and hold at the fast (``13_metal_eco2_pins.tsv``).
Distance is from the spare's output to the pin.

===============  =========================  ===============  ==========  ==============  =============
Level            Pin                        Spare            Distance    Setup (ns)      Hold (ns)
                                                             (um)        before, after   before, after
===============  =========================  ===============  ==========  ==============  =============
tpg_tower        channel 0 ``A_WEN``        spare_mux2_1_2   69.7        6.566, 6.212    0.090, 0.197
tpg_tower        channel 1 ``A_WEN``        spare_mux2_4_2   64.9        6.751, 6.428    0.074, 0.168
tpg_tower        channel 2 ``A_WEN``        spare_mux2_7_2   65.4        6.004, 5.630    0.263, 0.380
hcal_tpg         ``u_history_high`` A_WEN   spare_mux2_e2_1  181.4       6.307, 6.020    0.126, 0.231
hcal_tpg         ``u_history_low`` A_WEN    spare_mux2_e2_2  184.9       6.765, 6.343    0.085, 0.218
tpg_tower_d4     channel 0 ``A_WEN``        spare_mux2_1_2   106.2       6.112, 5.641    0.265, 0.414
tpg_tower_d4     channel 1 ``A_WEN``        spare_mux2_4_2   187.4       6.140, 5.516    0.227, 0.428
tpg_tower_d4     channel 2 ``A_WEN``        spare_mux2_6_2   172.8       6.210, 5.580    0.204, 0.404
tpg_tower_d4     channel 3 ``A_WEN``        spare_mux2_9_2   97.9        6.310, 5.851    0.195, 0.337
hcal_tpg_d4      ``u_history_high`` A_WEN   spare_mux2_e2_1  190.9       6.417, 6.132    0.133, 0.224
hcal_tpg_d4      ``u_history_low`` A_WEN    spare_mux2_e2_2  190.5       6.788, 6.412    0.069, 0.171
===============  =========================  ===============  ==========  ==============  =============

The only timed path through each mux runs from the write-enable register
through ``A0`` to the pin, so the pin's slack is the worst path through the
spare. ``S`` and the repeaters carry ``scan_mode``, which every mode holds
constant. The repeaters are ``spare_buf_large_8_2``, ``7_2`` and ``4_2`` in
the 12-channel partition (183.3 um from the pin, then 940.2 and 941.1 um runs)
and ``10_2``, ``9_2``, ``6_2`` and ``4_2`` in the derivative's (205.0 um from
the pin). Spares left: 24 mux2 and 24 buf_4 of 27 in the 12-channel
partition, 29 and 29 of 33 in the derivative's, 26 mux2 of 28 at each top
(``make spares-eco2``).

Timing and power before and after
---------------------------------

Sign-off's worst slacks in both modes, release 1.4 against release 1.5:

==============  ==============  ==============  ==============  ==============  ================
Level           Setup, func     Hold, func      Setup, shift    Hold, shift     Power (mW)
                slow (ns)       fast (ns)       slow (ns)       fast (ns)
==============  ==============  ==============  ==============  ==============  ================
tpg_tower       0.6257, 0.6256  0.0735, 0.0818  28.621, 28.621  0.0735, 0.0865  17.423, 17.424
hcal_tpg        0.9421, 0.9421  0.0665, 0.0665  2.4538, 2.4534  0.0665, 0.0665  83.649, 83.655
tpg_tower_d4    0.6838, 0.6836  0.0949, 0.0954  27.274, 27.274  0.0950, 0.0954  22.665, 22.666
hcal_tpg_d4     1.0365, 1.0365  0.0556, 0.0556  3.1674, 3.1686  0.0556, 0.0556  105.382, 105.388
==============  ==============  ==============  ==============  ==============  ================

Every slack stays positive with release 1.4's margins. The 12-channel
partition's worst hold, in both modes, was ``ram_write`` to channel 1's
``A_WEN`` (0.0735 ns). The mux in front of the pin delays that path, so the
worst hold moved to other paths, at +0.0818 ns (func) and +0.0865 ns
(shift). No other worst path goes through a changed net, and the others
moved by 1.2 ps at most. Flat timing is
release 1.4's (+0.625 / +0.044 ns and +0.684 / +0.015 ns), and so is the
clock-tree slew (0.234 and 0.226 ns at worst).

In shift the partition times 195 endpoints fewer (9,863 against 10,058 in
the 12-channel partition): with ``scan_mode`` high the macro's ``A_WEN`` is
held low, and the library's setup and hold checks of ``A_DIN`` and
``A_WEN`` apply only to a write (3 macros, 64 + 1 pins each). Sign-off found
no unconstrained endpoint in either mode.

Checks on release 1.4's netlists
--------------------------------

The checks that tell the two wirings apart fail on release 1.4's netlists,
where ``A_WEN`` is not gated:

* The capture proofs (``equiv2-capture-*`` with the release 1.4 netlist in
  place of the ECO's) differ at the ``A_WEN`` pin of every SRAM: 3 in
  ``tpg_tower``, 4 in ``tpg_tower_d4`` and 2 in each top. The proof's first
  link, the placed copy against the twice-patched RTL, passed each time.
  The functional proof and the comparison with release 1.4 differ at
  channel 0's ``A_WEN`` of a copy of the ECO netlist in which that mux's
  ``A0`` and ``A1`` were swapped.
* The retention simulation found SRAM words changed by scan in every
  level: 211, 206 and 194 of 256 in the 12-channel partition; 215, 218, 215
  and 176 in the derivative's; at each top all 512 words of both history
  halves, all 256 words of 11 (12-channel) or 15 (derivative) coefficient
  SRAMs and 255 of the last, and all 70 windows after the restore differed
  from the reference model.

On release 1.5's netlists the retention simulation passes every level (12,
28, 13 and 32 checks) with every word kept and the 70 windows equal to the
model. The scan exit check finds every register that can start a write
cleared by the resets: 56 and 59 registers in the partitions, 39 and the
four partitions' ``rst_n`` at each top, with the two acknowledge
synchronizer flops of the AHB slave listed apart (they have no reset by
design and cannot start a write, see the verification plan).

Masks
-----

``make eco2-masks`` compares every layer of each level's GDS with release
1.4's and release 1.3's. No layer below Metal1 differs, and Metal1 differs
nowhere. The partitions change Metal2 to Metal4 and their vias
(12-channel) and Metal2 to Metal5 (derivative). The tops change Metal2 to
Metal5 against release 1.4, from their own nets and the partitions' cells,
and up to TopMetal1 (12-channel) or TopMetal2 (derivative) against release
1.3, where release 1.4's own changes are counted too. The check was seen to
fail on a GDS with one Activ box added.

Runs that decided something
---------------------------

The first release run, on e6624ec, passed 48 of 50 steps. ``tpg_tower_eco2``
failed sign-off's ``equiv`` (5 of 6 items): given the twice-patched RTL's
own synthesis, which came out 166 cells larger than release 1.4's, it left
36 registers of channel 2's fit (``amp_weighted``) undecided against the
layout. ``hcal_tpg_eco2`` failed only ``levels``, because the partition's
report had failed. The partitions' configurations now take release 1.4's
synthesized partition with a mux in front of each SRAM write enable, the
same copy as the proof chain's (d0f4dfe). On it sign-off proved ``rtl`` in
163 s and ``equiv`` in 9 s. The layouts of both runs are the same.

The partition's proof chain met the same limit in development: with the
stages of the twice-patched synthesis as hints, its first link was still
undecided after 15 minutes and was stopped. With release 1.4's stages it
passes in about 13 s.

Run time
--------

``make signoff`` took 45 minutes (50 steps) and ``make signoff-d4`` 66
minutes (51 steps), overlapping on 15 cores. The ECO stage itself takes
about 45 s at a partition and 60 s at a top, with its timing in both
modes.

Not checked
-----------

The scan simulations run without cell delays and with the clocks stopped
at the exit, so they check the hold's logic, not when ``scan_mode`` reaches
the macros against the clocks. Reads during scan, ``A_MEN`` and ``A_REN`` are
not checked, and the history words are compared with their own state
before scan, not with the model. No bench run raises ``scan_mode``, so a
mutant that ties the RTL's gate open would survive the bench. The retention
simulation is what catches it on the netlists.
