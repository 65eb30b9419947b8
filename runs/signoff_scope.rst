Sign-off scope: pending rows of own steps and the derivative's CI steps
=======================================================================

Two checks were weaker than the requirements. ``make signoff`` took a failed
own step as open whenever ``signoff/pending`` held a row that began with the
step's name, and CI ran no early sign-off and no equivalence check of the
derivative's levels. Neither mend touches the RTL, the constraints or a
layout. The release runs on cbf5d57 built every layout of all four levels
byte for byte as on 2712def (equal view manifests), and every sign-off figure
is release 2.0's.

Pending rows of own steps
-------------------------

The summary of ``scripts/signoff.sh`` on 2712def matched a failed step with
``grep -qE "^${name}[[:space:]]" signoff/pending``. One file serves both
configurations, so the row written for the derivative partition's
``scan_out[5]`` also covered any failure of ``correlation`` at the 12-channel
levels, at any endpoint and by any amount, and a crash of the script or a
missing endpoint table as well. The ``correlation`` target stopped at the
first level that failed. Run again on the derivative's release layouts,
2712def's script and loop print:

.. code-block:: text

   correlation: setup at slow, 50 endpoints, flow less sign-off -0.066 to +0.000 ns, mean -0.002 ns
   correlation: hold at fast, 50 endpoints, flow less sign-off -0.005 to +0.001 ns, mean -0.002 ns
   correlation: FAIL, largest difference 0.066 ns against 0.050
   loop stops with exit 1 at tpg_tower_d4

so ``hcal_tpg_d4`` was never compared.

The mend has three parts:

* ``scripts/correlation.py`` compares one level and writes a list of misses:
  one line for each endpoint over the 50 ps bound, with its level, its check
  and name and the size of its difference rounded to the picosecond, then an
  end line for the level. An endpoint missing from the flow's table, or a
  missing file, stops it before the end line.
* The ``correlation`` target compares both levels before it fails, and
  gathers their lists into the file that ``MISSES`` names.
* ``scripts/open_items.py`` writes the summary of ``make signoff``. A failed
  step is open only if its list holds an end line for both levels of the run
  and every miss has a pending row of that step, level and item, at no more
  than the row's figure. Any other failed step fails, and so does a pending
  row of the run's levels under which nothing failed. ``signoff.sh`` passes
  ``MISSES`` to every step, so any own step that is to be kept open must
  write such a list.

The pending row is now
``correlation  tpg_tower_d4 setup/scan_out[5] 0.066  ...``.

Release runs
------------

``make signoff`` and ``make signoff-d4`` ran side by side on clean clones of
cbf5d57 with empty build folders, on eight threads each:

=============================  ==================================  ==================================
Run                            ``make signoff`` (12 channels)      ``make signoff-d4`` (16 channels)
=============================  ==================================  ==================================
Steps                          39 passed, 0 open, 0 failed         39 passed, 1 open, 0 failed
Time                           3,343 s                             4,499 s
Verdicts                       SIGNOFF PASS at both levels         SIGNOFF PASS at both levels
Correlation, partition         20 ps (setup 1, hold 20)            66 ps (setup 66, hold 5)
Correlation, top               9 ps (setup 9, hold 0)              12 ps (setup 2, hold 12)
=============================  ==================================  ==================================

The derivative's correlation log:

.. code-block:: text

   correlation: tpg_tower_d4 setup at slow, scan_out[5]: flow less sign-off -0.066 ns
   correlation: tpg_tower_d4 FAIL, 1 endpoints over the 0.050 ns bound, largest 0.066 ns
   correlation: hcal_tpg_d4 setup at slow, 50 endpoints, flow less sign-off -0.002 to +0.000 ns, mean -0.001 ns
   correlation: hcal_tpg_d4 hold at fast, 50 endpoints, flow less sign-off -0.012 to +0.011 ns, mean -0.000 ns
   correlation: hcal_tpg_d4 pass, largest difference 0.012 ns
   open_items: correlation tpg_tower_d4 setup/scan_out[5] 0.066 is open under line 1

The derivative top's figure, 12 ps, is measured by the target for the first
time. ``scan_out[5]`` still misses for the cause that the pending row gives:
the place-and-route tool counts an output port's budget from the early
arrival at the register that the constraints reference, and sign-off from
the mean. Every register endpoint of the partition's 50 agrees within 5 ps.

Failing on bad inputs
---------------------

Both cases ran in the derivative's release clone on copies of the step
status files, with the endpoint table restored afterwards and the target run
again to the release list.

A second endpoint over the bound, with the flow's hold slack of
``u_config.u_request.value[14]$_DFF_PN0_/SCD`` raised by 80 ps in the
partition's endpoint table:

.. code-block:: text

   correlation: tpg_tower_d4 hold at fast, u_config.u_request.value[14]$_DFF_PN0_/SCD: flow less sign-off +0.075 ns
   correlation: tpg_tower_d4 FAIL, 2 endpoints over the 0.050 ns bound, largest 0.075 ns
   correlation          FAIL           1
   error: correlation: tpg_tower_d4 hold/u_config.u_request.value[14]$_DFF_PN0_/SCD reads 0.075, and no pending row covers it

The partition's endpoint table missing:

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/d4/tpg_tower_d4/11_finish_func_endpoints.tsv'
   correlation: hcal_tpg_d4 pass, largest difference 0.012 ns
   correlation          FAIL           1
   error: correlation did not judge tpg_tower_d4 in full
   error: correlation failed and listed no misses
   error: signoff/pending line 1 (correlation tpg_tower_d4 setup/scan_out[5]) covers nothing in this run

``open_items.py`` exited 1 in both, which fails ``make signoff``.

The derivative in CI
--------------------

CI's derivative steps are now ``synth-tower``, ``place-tower``,
``check-floorplan``, ``spares-placed``, ``early-tower`` on the placement that
CI makes, ``equiv-tower`` on that placed partition, ``synth-top``,
``early-top-synth`` on the top's synthesized netlist, with the partition's
hand-off views, and ``bench-quick``. On a clean clone of ece6fee with an
empty home folder, ``.ci/run`` passed 35 of 35 steps in 21 minutes:

.. code-block:: text

   SIGNOFF PARTIAL tpg_tower_d4 (not signed off): 3 passed; not applicable: lock, placement; ...
   ci: d4 early-tower passed
   equiv: PASS, build/d4/tpg_tower_d4/7_resize.v equals the RTL of tpg_tower_d4
   ci: d4 equiv-tower passed
   SIGNOFF PARTIAL hcal_tpg_d4 (not signed off): 3 passed; not applicable: lock, placement; ...
   ci: d4 early-top-synth passed
   35 passed, 0 failed

On a clean clone of cbf5d57, the commit of the release runs, ``.ci/run``
passed 35 of 35 steps in 24 minutes, the derivative's nine in the first 8.
The derivative's lane routes its partition for the hand-off views that the
top's early sign-off reads. The
early sign-off of a synthesized top judges no taps.
