correlation: the flow's wires against sign-off's
================================================

The flow estimated and extracted with one nominal model at every corner. Its
estimates took the platform's layer values, whose via resistance is a tenth
of the technology LEF's, and its extraction read the database's via values
with the place-and-route tool's own extractor. Sign-off extracts once with
the kit's rules and the LEF's via resistances, then scales the wire
capacitance by 1.12 at the slow corner and by 0.88 at the fast one. On the
signed-off layouts of commit f2c251a the flow read the partition's worst
setup path 0.41 ns better than sign-off (+0.887 against +0.479 ns) and the
top's 0.32 ns better (+0.407 against +0.090 ns). Repair therefore stopped
short on exactly the paths that sign-off found tightest.

The flow now does what sign-off does. Every stage sets the platform's layer
values per corner with sign-off's capacitance scale and the LEF's via
resistances (``flow/common/parasitics.tcl``). Routed stages, the partition's
timing views and the reports write a DEF, extract it with OpenROAD's
extractor and the kit's rules (``flow/common/extract.tcl``), and read one
scaled SPEF per corner. The place-and-route tool's own extractor, with the
via values set right, still read 3% more capacitance than sign-off's and up
to 0.12 ns less setup slack on the partition, so it is no longer used for
timing.

Each report writes the slack of every endpoint, and
``scripts/correlation.py`` (``make correlation``) compares the flow's with
sign-off's on the 50 worst setup endpoints at the slow corner and the 50 worst
hold endpoints at the fast corner, in the functional mode, with a bound of
50 ps.

==========================  ======================  ======================
Flow less sign-off (ns)     Setup, slow             Hold, fast
==========================  ======================  ======================
tpg_tower, old wires        -0.007 to +0.502        -0.033 to +0.067
tpg_tower, new wires        -0.001 to 0.000         -0.051 to +0.010
hcal_tpg, old wires         +0.066 to +0.379        +0.001 to +0.033
hcal_tpg, new wires         -0.001 to 0.000         -0.001 to 0.000
tpg_tower, new layout       -0.007 to 0.000         0.000 to +0.003
hcal_tpg, new layout        -0.001 to 0.000         -0.017 to 0.000
==========================  ======================  ======================

The first four rows read the layouts of f2c251a with the old and the new
wires, against that commit's sign-off run. The last two are the layouts that
the correlated flow built at commit 7b901da, against sign-off runs on them.
The one miss of the bound is the partition's output-port hold on the old
layout (``fit_*``, 51 ps pessimistic). The constraints give the ports their
budgets from the register nearest the mean clock arrival, and the
place-and-route tool's copy of that helper picks another register than
sign-off's timer does. The difference is on the safe side and does not show
on the new layout.

The worst top path
------------------

On the old layout the top's worst setup path ran from ``u_result2.energy[4]``
to ``u_result2.u_reciprocal.log_base[6]``, through 24 cells with 7.57 ns of
cell delay and 0.03 ns of wire delay. Its weak gates (``sg13g2_o21ai_1`` and
``sg13g2_a22oi_1`` at 0.57 ns each) drove more wire than the flow's
estimates showed, so repair left them small. The cause was the flow's view of
the wires, not the logic depth or the placement. On the correlated flow's
layout the same endpoint keeps +1.703 ns through 25 cells (5.91 ns), 1.61 ns
more than before, with no change to the RTL, the floorplan or the placement
settings. The top's worst setup path is now the product of ``u_result1``
(from ``u_reciprocal.reciprocal[1]`` to ``result_product[24]``, 38 cells,
6.62 ns of cell delay and 0.03 ns of wire) at +1.010 ns.

The top's setup repair behind the tree kept 0.5 ns in hand against the old
gap. It keeps 0.2 ns now, for the global-route estimates, which read the
routed paths about that much worse.

The SRAM hold margin
--------------------

Both levels had given the SRAMs' clock pins an extra 0.05 ns of hold
uncertainty in the flow alone, because the old extraction read their hold
about 30 ps better than sign-off. It is gone. The partition's SRAM inputs
keep their 0.1 ns repair margin and came out at +0.060 ns at the fast corner,
on the flow's reading that now equals sign-off's. At the top the
global-route estimates still read the history SRAMs' inputs up to 0.05 ns
better than extraction (+0.002 ns at ``u_history_low.u_macro/A_DIN[8]`` after
routing), so the top's ECO stage repairs hold on the extracted wires with
0.03 ns in hand. It added 84 cells and left the worst hold at +0.067 ns.

Not checked: the shift mode's endpoints are compared by the reports but not by
``make correlation``, and the typical corner is not compared.
