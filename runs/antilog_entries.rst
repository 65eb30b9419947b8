Antilog entries: a one-off table fault that passed every bench run
==================================================================

A copy of the RTL with antilog entry 155 of ``tpg_reciprocal`` one lower
(43073 for 43074) passed all twelve runs of the top's bench on 4539b19. The
entry is read only for tower energies whose logarithm falls in its segment,
and a change of one in it moves the product of time sum and reciprocal by
the time sum alone. The time field changes only where that product lies
less than one time sum from a step boundary. The ``fit`` run's index-boundary
case put time sums on a step boundary, but its sums stay below 8000, while
the entry is near 43,000, so such a sum crosses the boundary only by chance.

Fix
---

Commit 40d5436 adds a last case to ``fit``. Every channel runs at gain 1023
with the word (64, 0, 0, 0, 127, 127, 0, 0), so that the amplitude is the
first sample and the time sum takes both later samples at about four times
their code's value, up to about 95,900. For each entry and each direction the
bench plans a tower energy at that entry and a time sum whose field the entry
one lower (or one higher) would change, and writes the three crossings of
four such windows at a time. The quotient moves monotonically with the
entry, so such a window also shows any larger change of it. Independent of
the plan, the bench records from the model's sums of every window which
entries it shows, and fails unless all 256 are shown from both sides.

The first version listed the pair contributions by walking the keys of an
associative array and then sorting the queue. It passed in the project's
simulator and failed in the sign-off command's bench, which builds the
bench with Verilator:

.. code-block:: text

   ERROR  159403.3 ns: bench: no tower sums show antilog entry 38 moved by -1
   ...
   ERROR  169372.0 ns: antilog entries not shown: 5 from below, 6 from above

A debug build printed the list as running from 0 to -2: that simulator walks
int keys, and sorts a queue of int, in unsigned order, which broke the
binary search over the list. The list is now built by walking the value
range, and both simulators plan all 512 cases.

Seen to fail
------------

Scratch copies outside the repository, ``fit`` run with seed 2 in the
project's simulator:

==========================================  ================  ================
Copy                                        Before (4539b19)  After (40d5436)
==========================================  ================  ================
Entry 155 one lower (43073), 12 channels    pass              1 wrong word
Entry 155 one lower (43073), 16 channels    pass              1 wrong word
Entry 0 one higher (65537), 12 channels     not run           1 wrong word
Entry 100 one higher (50263), 12 channels   not run           1 wrong word
Entry 255 one lower (32856), 12 channels    not run           1 wrong word
Bench with the second time crossing empty   not run           256 and 256
                                                              entries not
                                                              shown
==========================================  ================  ================

The word of entry 155:

.. code-block:: text

   ERROR  165388.6 ns: primitive of crossing 6609 (window edge 19863, bank 0): expected 1186958595859585 got 1186118595859585 valid 1
     tower 2: energy 389/389 time 5/4 flag 1/0 (expected/got); E 12465 S 62320 t 5 class 0 Q 23400

Not covered
-----------

The logarithm and slope tables are reached only through the random energies
of the index-boundary case. Four one-off faults were run through the
12-channel top's bench. ``LOG_TABLE`` entry 16 one higher failed ``fit`` with
two wrong words. ``LOG_TABLE`` entry 45 one lower, ``SLOPE_TABLE`` entry 10
one higher and ``SLOPE_TABLE`` entry 50 one lower passed all twelve runs, and
stay open.

Runs
----

The sign-off command's bench without coverage (``make bench-quick``) passed
17 of 17 items for the 12-channel top and for the derivative, and the
``fit`` runs print:

.. code-block:: text

   [fit  151958.3 ns] every antilog entry from both sides
   [fit  169372.0 ns] all 256 antilog entries shown from both sides
   BENCH PASS

``make signoff`` and ``make signoff-d4`` ran side by side on clean clones of
40d5436 with empty build folders, on eight threads each, beside CI:

=============================  ==================================  ==================================
Run                            ``make signoff`` (12 channels)      ``make signoff-d4`` (16 channels)
=============================  ==================================  ==================================
Steps                          39 passed, 0 open, 0 failed         39 passed, 1 open, 0 failed
Time                           6,629 s                             8,891 s
Verdicts                       SIGNOFF PASS at both levels         SIGNOFF PASS at both levels
Mutants caught, top            100%, control 95%                   100%, control 95%
Mutants caught, partition      93.3%, control 75%                  93.3%, control 75%
Coverage, lines and branches   100%, 100% at both levels           100%, 100% at both levels
Correlation, partition, top    20 ps, 9 ps                         66 ps (open), 12 ps
=============================  ==================================  ==================================

The hand-off views' digests equal those of the runs on cbf5d57 (the SPEF
files differ only in their date line), and ``--record`` wrote no changed row
to ``runs/signoff.csv``. The runs took twice as long as on cbf5d57 because
CI ran on the same machine. CI on a clean clone of 40d5436 with an empty home
folder passed 35 of 35 steps in 74 minutes.
