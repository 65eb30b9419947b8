top_readout: top again from synthesis, with the readout fix
============================================================

The fix of review finding R20 changed the readout's window check
(``tpg_readout``), so the top was synthesized and laid out again from its
floorplan with unchanged scripts. The partition's RTL and scripts did not
change, and its rebuild from a clean checkout gave a DEF and netlist equal to
those of ``tower_route``, so its sign-off figures stand. You repeat the run
with ``make top-finish`` from a clean checkout, which builds the partition
first.

.. image:: hcal_tpg_11_finish.png

The first attempt from a clean checkout stopped in ``9_cts``, which reads the
partition's fast and typical views while make had built only the slow one.
The tree stage now waits for every corner's view.

Results
-------

The readout fix added 211 cells to the top's synthesis (19,080 to 19,291).
The placement moved enough to give the reciprocal of ``u_result2`` the worst
path at sign-off, with 90 ps to spare:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.090203 ns (at least 0),
       u_result2.energy[4]$_DFF_P_/Q to u_result2.u_reciprocal.log_base[6]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.071299 ns (at least 0),
       scan_in[8] to u_reset_ro.u_sync.u_first/SCD

=======================  =============  =============  =========================
Figure                   ``top_route``  This run       Read by
=======================  =============  =============  =========================
Setup, func, slow        +1.248 ns      +0.090 ns      sign-off
Hold, fast               +0.043 ns      +0.071 ns      sign-off
Setup, flow's own        +1.455 ns      +0.407 ns      ``11_finish_func.log``
Cell area                396,205 um2    402,460 um2    sign-off
Router violations, DRC   0, 0           0, 0           sign-off
Static IR drop           0.05%          0.06%          sign-off
=======================  =============  =============  =========================

The flow's extraction reads the reciprocal path 0.32 ns better than
sign-off's at the slow corner, against 0.21 ns in ``top_route``. The setup
margin of the tree stage (0.5 ns) therefore still covers it, but with less
room than before.

Clock trees at the crossings
----------------------------

The flow balanced the readout tree against the core tree with six delay
buffers at its root, and read after routing:

.. code-block:: text

   hcal_tpg: clk_core less clk_ro at 67 crossing paths: worst +0.117 ns, mean +0.073 ns, +0.026 to +0.117 ns

Flat timing on sign-off's parasitics reads the same paths differently,
because sign-off's extraction puts more capacitance on the long readout
wires:

=======  ===================  ========
Corner   Range                Worst
=======  ===================  ========
slow     -0.097 to -0.009 ns  -0.097
fast     -0.168 to -0.125 ns  -0.168
=======  ===================  ========

The slow corner, where the specification sets the 100 ps bound, holds it with
3 ps to spare. At the fast corner the core tree comes 168 ps early. A delay
at the readout tree's root can't bring both corners within 100 ps, because a
buffer's delay shrinks by about half from the slow to the fast corner while
the gap to close grows. The crossing paths' hold slack at the fast corner is
positive, and the flat timing check binds the balance at the slow corner
alone.

Not done
--------

The flow still judges the crossing balance on its own extraction, which
disagreed with sign-off's by up to 0.2 ns in this run. An ECO stage that
reads sign-off's parasitics and trims the readout tree's delay cells would
centre the slow corner. It was not written.
