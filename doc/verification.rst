HCAL trigger primitive generator: verification plan
===================================================

The top-level testbench ``hcal_tpg_tb`` drives ``hcal_tpg`` at its ports only
and checks it against a reference model, ``tpg_model_pkg``. Both were written
from the specification and the interface description, without the RTL. The
model computes every channel, tower and primitive word bit for bit, follows the
frame logic cycle for cycle, and keeps an image of every register and
coefficient word. The bench compares each primitive word with the model at the
cycle that the latency gives, each readout beat with the words that it saw on
``prim_data``, and each AHB response with the register map.

The same bench checks both configurations of the block, the released
12-channel ``hcal_tpg`` and the 16-channel derivative ``hcal_tpg_d4``. It takes
``DEPTHS`` from ``tpg_pkg``, whose value the design files set through the
``TPG_DEPTHS`` define (3 unless set), and it instantiates ``hcal_tpg_d4``
where the ``TPG_DERIVATIVE`` define is set, else ``hcal_tpg``. Its channel loops, register addresses, sample buses and
per-channel cases are all sized from ``DEPTHS``, and both configurations run the
same twelve runs with the same seeds.

Running the bench
-----------------

The bench is built once and run once for each ``+test`` argument, from the
project root. The sign-off command builds and runs it for each configuration:

.. code-block:: sh

   signoff run -j 4 signoff/hcal_tpg.toml --only lock,design,bench --out build/bench_d3
   signoff run -j 4 signoff/hcal_tpg_d4.toml --only lock,design,bench --out build/bench_d4

The runs are listed in the design files (``design.json`` and
``designs/hcal_tpg_d4.json``, and those of the partitions, which run the same
bench without ``saturate``). The two top lists must stay equal, and so must
the two partition lists.

``+seed=N`` selects the random stream and ``+period_ns=P`` the
``clk_core`` period (8.316 ns by default). The sign-off command adds
``+period_ns`` itself. Every run ends with ``BENCH PASS`` or
``BENCH FAIL: N errors`` on its last line, and prints its figures before it:

===========================  ====================================================
Figure                       Meaning
===========================  ====================================================
``latency_cycles``           core edges from the edge that samples a crossing's
                             ``smp_valid`` to the edge that loads its word into
                             ``prim_data``, measured in every run
``cycles_per_crossing``      core cycles per primitive word over the sustained
                             stream of ``workload``
===========================  ====================================================

The bench measures the latency on the first word after the lock and then
holds every later word to it. A latency other than the 25 cycles of the
specification (Pipeline and latency) fails the run, but the remaining words are
still compared at the measured latency, so that you see both faults. A
watchdog ends a run after 800 us of simulated time, or after 2.5 ms in
``saturate``.

The sign-off configuration lists the bench files and its runs. The bench uses
no DPI, writes no files and reads nothing inside ``dut``.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` and ``clk_ro`` come from one source at the ratio 2:3, so their
rising edges meet every third core cycle. ``clk_ahb`` runs at 20 ns with its
first edge at 3.3 ns, so it drifts against both. Inputs are driven on the
falling edge of their clock and outputs are sampled there.

Every run starts with the three resets high and pulls them low at 1 ns, so
that each asynchronous reset sees an edge. A domain's outputs are judged from
its first clock edge under reset on, because a synchronizer that starts at 0
in a random start gives no reset edge to the registers behind it. The bench
counts the edges after a reset pin rises in the same way as the synchronizers
do. The first edge that samples a transfer is the third after the pin rises,
because the domain leaves reset two cycles after the rise. A strobe, an accept
or an AHB address phase placed in that cycle must be taken. The reset runs also
place one at the first or second edge, and that one must be ignored: a strobe
must not lock the frame, an accept must not give a window, and a write to
``FLAG_TIME`` must leave the register unchanged with the slave idle. The AHB
reset pin rises in the high half of ``clk_ahb`` in four of its ten cases and in
the low half in the others, because a synchronizer stage on the wrong clock
edge gains half a cycle only in the high half.

Reference model
---------------

The model package holds the channel arithmetic, the pileup class, the two fit
iterations with both tail recursions, phase select, the owner rule, the tower
sums, the reciprocal and the field formatting. The logarithm and antilog
tables are computed at start from the formulas of the specification
(Reciprocal) with real arithmetic.

A frame tracker follows the strobes at every core edge. It implements lock,
re-lock with ``RELOCK_COUNT``, the lock sequence and empty slots, and it counts
``OFFPHASE_COUNT`` and the sticky ``STATUS`` bits. Each frame enters the model
as a crossing, valid or not, so invalid crossings count as zero and the tail
recursion restarts after them as the specification requires.

A bank swap under traffic takes effect in some frame between the ``BANK``
write's address phase and its completion. The model runs one hypothesis for
each frame in that range and drops a hypothesis at the first word that it
predicts wrongly. When the swap has settled, the bench checks that the write
completed at least four frames after the frame that survived.

The model also records which coefficient words were written. A valid window
that would read a word the bench never wrote is reported as a bench fault,
because the memories start random in netlist runs.

The readout window rule is part of the model as well. The age of a window is
the number of words written while its accept waited, saturated at 504, plus
the ``RO_OFFSET`` in force at the window's start, with no modulo. The bench
judges every window that is sent, and every accept that gives no window, by
this age.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Drives
     - Checks
     - Findings
   * - ``workload``
     - Calibration of every channel, templates for four classes in both
       banks, random samples on every channel in every frame, shadow writes
       and a bank swap under traffic, accepts
     - Every word, both banks, all four classes reached, shadow reads,
       ``cycles_per_crossing``, readout windows
     - R3, R13
   * - ``fit``
     - Directed crossings: late pulses in every channel of a tower, large,
       empty and moderate pulses with tails, saturating energy, time beyond
       both ends, negative amplitudes, a tower energy of 1 from mixed signs,
       amplitudes at and above ``AMP_FLOOR``, ``2|T|`` at and just below
       ``3A``, charge sums at and one above each pileup threshold in every
       tower, followed by a crossing that shows the class through a word of
       its own amplitude, prompt pulses (2q, q, 0), 512 windows per tower
       whose energy covers every antilog index (half of them within 8 of an
       index boundary) and whose time sum sits exactly on a time step and one
       below it
     - Every word field by field, and that each case was reached (phase moves
       up, down and to the clamp, energy saturation, time beyond both ends,
       energy at or below zero, a non-owner crossing, a tail, all four
       classes, energies at an index boundary)
     - R1, R2, R7, R16
   * - ``phase``
     - Pulses in one channel of each tower at a time, with a word at every
       phase whose time weight sits on a sample that the nominal word leaves
       out, so that the reported time is the phase step alone. Every step from
       -16 to 16 from nominal phases 0 and 31, the clamp at every distance 0
       to 15 from both ends (reached exactly, by one more and by more),
       amplitudes at and one above ``AMP_FLOOR`` (64, 32, 100 and 0 in towers
       0 to 3), amplitudes near -48000 with a large positive time, a stream of
       late pulses in every channel while the shadow bank is read and
       rewritten, full-scale samples on the pins in empty slots before valid
       windows
     - Every word, that every channel reached every step and every clamp
       distance and a large negative amplitude, that the late stream was
       checked under configuration traffic
     - R3, R7, R16, R18
   * - ``frame``
     - A single spurious strobe, lost strobes, strobes moved by one and two
       cycles, runs broken by a locked strobe and by a third phase, gaps
       inside a run, ``RELOCK_COUNT`` 0, 3, 4 and 15, a configuration write
       during the re-lock. Then seven moves by two cycles with
       ``RELOCK_COUNT`` 1, each with ``COEF_LO`` written and the ``COEF_HI``
       write issued from a set place in the frame. In six of them the lock
       sequence holds the write, and in the seventh the request reaches the
       core with the triggering strobe. Last, a swap to the bank that holds
       the written words
     - Every word, ``OFFPHASE_COUNT``, ``STATUS``, and that the configuration
       write completes. Each held write takes more wait states than an
       unheld one from the same place, every write reads back in full, and
       the windows on the new bank use the written words. The partition's
       slot assertion stays quiet
     - R6, R18, R19
   * - ``bank``
     - Six bank swaps under traffic at random offsets, writes into the old
       bank right after each swap, 30 shadow writes under traffic
     - Every word against the swap hypotheses, ``BANK`` completion four
       frames after the swap, shadow read-back
     - R3
   * - ``readout``
     - Accepts with the default window, a readout reset after a low beat,
       offsets 0 to 2, a full queue with 64-word windows and 100 extra
       accepts, offsets 436, 441 and 511, 300 dropped windows. With 64-word
       windows, ``RO_OFFSET`` raised from 4 to 480 while two accepts wait
       behind the first window, and eight accepts at offset 2 with the offset
       raised to 100 during the seventh window, so that the last accept waits
       about 450 words. Then a core reset with accepts around it, offset 50
       soon after it, and a core reset of 4 us with 280 accepts in
       consecutive readout cycles inside it
     - Header fields, every data beat against the words seen on
       ``prim_data``, windows sent or dropped as the rule gives, dropped
       counters, the header's saturated windows and accepts fields,
       ``HISTORY`` count.
       The raised offsets drop the waiting windows, which a modulo-512 age
       would pass (the run checks that it would), and the drops appear in
       ``RO_DROPPED_WINDOWS`` and in the next header
     - R4, R8, R17, R20
   * - ``reset_core``
     - Core reset at its minimum length in each of eight AHB cycles of a
       transfer, with accepts in every readout cycle around it and a strobe
       one or two cycles before the first cycle out of reset. Then eight
       core resets that fall 19 to 47 ns (in 4 ns steps) before the edge
       that samples an access to ``FLAG_TIME``, and a long reset with
       register accesses
     - Lock in the first cycle and not before, words after the reset from
       bank 0, ``BANK``, ``OFFPHASE_COUNT`` and calibration back at reset
       values, ERROR while the flag is set, ``ID`` during the reset, dropped
       counters. An access whose address phase comes after the reset pin
       fell ends with ERROR, because the core cannot answer it
     - R5, R9
   * - ``reset_ro``
     - Readout reset at its minimum length in each of ten cycles after an
       accept, with an accept one or two cycles before the first cycle out of
       reset
     - Idle port during the reset, no window for the early accept, a window
       for the accept in the first cycle after it, dropped counters cleared
     - R5, R8
   * - ``reset_ahb``
     - Six pairs of accesses back to back, the second address phase held on
       the bus through the first one's data phase. Configuration reset at
       its minimum length in each of ten AHB cycles of
       a write to ``FLAG_ENERGY`` or a coefficient word, then a write to
       ``FLAG_TIME`` one cycle before the first cycle out of reset. Then the
       same reset during slow writes: a ``COEF_HI`` write held by a re-lock,
       at every half cycle, and a ``BANK`` write held by a re-lock, every
       7 ns, each from the edge that samples the write data to past the
       core's acknowledge. Then a ``FLAG_ENERGY`` write held by a re-lock,
       with the reset every 1.5 ns over the end of the lock sequence, and a
       held ``BANK`` write with two more re-locks during its four frames,
       with the reset every 1 ns over the same span. Another access to a
       different register starts in the first cycle out of reset: a
       coefficient read or write in another tower, a read of
       ``RELOCK_COUNT`` or of the next coefficient word
     - Each access of a pair gets its own response, and the second waits.
       Register holds the old or the new value in full, the early write not
       taken and the slave idle, the access in the first cycle after the reset
       completes, neighbours unchanged, traffic unaffected. The slow write is
       performed in full or not at all, the new access gets OKAY after wait
       states with its own read data, a write lands in full in the shadow
       bank left by the slow write, and the reads that follow are right, so
       no acknowledge is taken twice
     - R5, R21
   * - ``reset_all``
     - All resets together from the start state, the register map with the
       complement of each reset value written to every writable register, then
       three rounds of all resets together in mid-traffic with an access on
       every port in the first cycle after each
     - Reset value and ERROR of every register, every writable bit at both
       values, unused bits at zero, the same values on a second read of the
       whole map, read-only and write-one-to-clear bits, traffic after each
       round
     - R5
   * - ``rawbus``
     - Walking ones, walking zeros and random words on ``raw_in``, readout
       and core resets
     - ``raw_out`` equals ``raw_in`` two ``clk_ro`` cycles earlier, every bit
       rises and falls
     -
   * - ``saturate``
     - ``RO_OFFSET`` 511 and bursts of accepts in consecutive readout cycles
       until ``RO_DROPPED_WINDOWS`` is at most 128 below 65535, then accepts
       four cycles apart up to its saturation and 100 beyond. Accepts
       refused in core resets up to the saturation of
       ``RO_DROPPED_ACCEPTS`` and 100 beyond, 1000 accepts in consecutive
       cycles, writes to both counters, a configuration reset, one window
       and a readout reset
     - The sum of both counters after each burst, each counter at 65534 one
       drop before saturation and at 65535 after it, both held at 65535
       through further drops, the writes, the core resets and the
       configuration reset, both header fields at 255, both counters at 0
       after the readout reset and counting again after it
     -

Every run also checks at every cycle that ``prim_data``, ``ro_data`` and
``ahb_hrdata`` are zero where the interface description says so, that
``ro_first`` comes only with ``ro_valid``, that an ERROR response takes two
cycles, that the slave is idle with OKAY between transfers and during its
reset, and that the raw bus matches. R3 is also covered by the partition's own
assertion on the coefficient SRAM slots, which is active in every run.

Dropped counters at saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``saturate`` drives both 16-bit dropped counters to 65535 in one pass. With
``RO_OFFSET`` at 511 the age of every window is at least 511, so every window
breaks the guard ``a + W - 1 <= 503``. An accept in every readout cycle keeps
the queue full, and each accept is then counted exactly once, either refused
by the full queue or as a dropped window. The specification leaves free how
fast the readout takes windows from the queue, so while both counters count,
the bench checks only that their sum grows by the accepts of each burst.

The windows set the length of the run. At most one window fails every second
readout cycle, so 65,535 of them take at least 131,070 cycles (1.63 ms). A
burst of 16,384 accepts drops 8,199 windows and refuses 8,185 accepts, and
the bench sizes the last burst from the split of the one before, so that
``RO_DROPPED_WINDOWS`` stops 64 below saturation. From there the accepts come
four cycles apart and never meet a full queue (see Assumptions), so each
drops exactly one window. The bursts leave ``RO_DROPPED_ACCEPTS`` at 65,359,
and the last 176 accepts are refused during core resets, in which every
accept is counted. In both phases you therefore know each counter's value
exactly as it crosses 65535. The run ends after 1.695 ms of simulated time,
which needs the longer watchdog.

The specification clears the counters only with ``rst_ro_n``. The run shows
that reads, writes, core resets and a configuration reset leave them at 65535.

Where the order is free
-----------------------

Some outcomes depend on the order of events that the interface description
leaves free. The bench accepts each allowed outcome and no other:

* An AHB access that starts while the core-in-reset flag may be changing can
  end with OKAY or ERROR, unless the reset pin fell before its address phase,
  in which case it must end with ERROR. A coefficient write cut by a core
  reset leaves its word unknown, and the bench rewrites it before any window
  reads it.
* The header's crossing number is the newest word written at the accept or
  one of the two before it.
* An accept near a core reset is either refused or queued and emptied. The
  bench checks the sum of both dropped counters.
* A window that has left the queue but not yet sent its header when the core
  reset flag sets may end without being counted. The bench allows one such
  accept for each core reset.
* A window lost from the queue must fail the window rule at some time between
  its accept and the next header, or meet a full queue.
* Calibration registers are written only while no valid crossing is in
  flight, so that the free order of those writes never matters.
* A window takes ``RO_OFFSET`` and ``RO_WINDOW`` at its start. While a write
  to either is in flight, and for eight readout cycles after it completes,
  a window may use the old or the new value. An accept that waited across
  such a write may be dropped by either.
* A slow write cut by ``rst_ahb_n`` may or may not be performed. The bench
  reads the word back, or ``BANK``, and takes the bank that the access in
  the first cycle after the reset must have seen from it. Both banks hold
  the same words for every window, so the frame of such a swap never
  matters.

Assumptions
-----------

The bench rests on these readings where the documents are not explicit:

* History address 0 holds the word of the first crossing after the first lock
  sequence of a core-reset epoch, which is the first crossing that can be
  valid.
* The triggering strobe of a lock sequence is not counted in
  ``OFFPHASE_COUNT``. ``STATUS`` bit 2 is checked only after it has been
  cleared once after the first lock, and bit 3 is not checked because every
  access is held while the lock sequence runs.
* A readout that has nothing in progress starts a queued window, or drops it,
  within 40 readout cycles, and drops a window within four cycles, so that 300
  accepts four cycles apart all reach the window rule.
* ``RO_OFFSET`` and ``RO_WINDOW`` are checked for their reset values only after
  all resets together, and the bench writes them again after any other reset.
* Windows queued behind one another start within a few readout cycles of the
  one ahead, so the seventh of eight queued 64-word windows, which starts
  about 384 words after its accept, still passes the guard.

Results
-------

Run on the patched RTL of release 1.4 with the IHP wrapper list, each run
with its own seed, at 8.316 ns, four runs at a time as the sign-off command
starts them. The times are the simulator's processor seconds of each run in
the bench check of the release 1.4 sign-off runs of the tops' ECO
configurations on commit 64390cf, ``hcal_tpg_eco`` in ``make signoff`` for
12 channels and ``hcal_tpg_d4_eco`` in ``make signoff-d4`` for 16
channels:

==============  ==========  ==========  ==============  ==============  ===============  ======
Run             Time, 12    Time, 16    Words compared  Words compared  Readout windows  Result
                channels    channels    (12 channels)   (16 channels)   (both)
==============  ==========  ==========  ==============  ==============  ===============  ======
``workload``    0.25        0.66        530             530             9                pass
``fit``         0.60        0.86        1666            1666            0                pass
``phase``       1.76        3.35        2178            2926            0                pass
``frame``       0.14        0.27        1051            1183            0                pass
``bank``        0.25        0.46        1590            1837            8                pass
``readout``     0.31        0.47        2843            2843            30               pass
``reset_core``  0.25        0.25        593             593             23               pass
``reset_ro``    0.09        0.23        513             513             16               pass
``reset_ahb``   1.49        2.55        12068           12193           6                pass
``reset_all``   0.37        0.97        177             177             6                pass
``rawbus``      0.06        0.10        222             222             0                pass
``saturate``    5.44        7.16        135             135             1                pass
==============  ==========  ==========  ==============  ==============  ===============  ======

All runs print ``latency_cycles`` 25, and ``workload`` prints
``cycles_per_crossing`` 3.000 in both configurations. The ``workload`` run
drives exactly what it drove in release 1.1, and its log on the 12-channel
block matches that of the released bench line for line. Sign-off summed the
runs (``rtl_simulation_s``) to 11.0 s for the 12-channel block and to 17.3 s
for the derivative, against its guide of 40 s. Processor seconds grow with
the machine's load, and each release run shared the machine with another
run. On the released RTL of release 1.3 the same runs compared the same words
and windows in 9.9 s and 13.9 s, and the release 1.2 sign-off runs had summed
them to 37.8 s and 40.9 s. The change of the testbench's AHB wait (the notes
on the tests, Testbench run times) brought the derivative under 40 s, and
every run still compares the same number of words. ``saturate`` alone takes
5.4 s and 7.2 s.

Coverage was measured with the sign-off command in both configurations and at
both levels:

.. code-block:: sh

   signoff run -j 4 signoff/hcal_tpg.toml --only lock,design,bench,coverage --out build/verify/cov_d3
   signoff run -j 4 signoff/tpg_tower.toml --only lock,design,bench,coverage --out build/verify/cov_tower_d3
   signoff run -j 4 signoff/hcal_tpg_d4.toml --only lock,design,bench,coverage --out build/verify/cov_d4
   signoff run -j 4 signoff/tpg_tower_d4.toml --only lock,design,bench,coverage --out build/verify/cov_tower_d4

=================  ==================  ==================
Level              Lines               Branches
=================  ==================  ==================
``hcal_tpg``       100% (651 of 651)   99.6% (282 of 283)
``tpg_tower``      100% (208 of 208)   100% (96 of 96)
``hcal_tpg_d4``    100% (651 of 651)   99.6% (282 of 283)
``tpg_tower_d4``   100% (208 of 208)   100% (96 of 96)
=================  ==================  ==================

The sign-off runs of the four ECO levels in the release 1.4 runs measured
the same figures on the patched RTL (see Checks of the release 1.4 ECO).
The branch left at both tops is given under Not checked. Release 1.1's count
at the top was 636 lines and 280 branches.
The first eleven runs also passed in the four-state simulator from its
unknown start, and ``fit``, ``phase`` and the four reset runs passed from
random starts with seeds 2 and 3, before the cases of the next section were
added. Those runs have not been repeated since, and ``saturate`` has been run
only in the sign-off simulator. Note that the random start is the simulator's
initial state. When the clocks run before any reset, the partition's SRAM slot
assertion checks that random state and fails, so every run asserts its resets
before the first clock edge.

The bench was checked for blind spots by changing the model in three places
(the owner rule, the flag comparison and the readout window's first word).
Each change failed the run that covers it.

Review findings R19 to R21
~~~~~~~~~~~~~~~~~~~~~~~~~~

The R20 cases were run on the readout RTL from before its fix, which takes
the age modulo 512, with a file list that takes that one file in place of the
present one and the bench built as the sign-off command builds it. The
``readout`` run then failed with 12 errors, all in the two new cases, because
the windows behind the raised offsets were sent with words written after
their accepts::

   accept waited 65 words: age 545, or 33 modulo 512
   ERROR   70808.7 ns: window of crossing number 361 sent although its age of about 546 breaks the window rule
   ERROR   72916.8 ns: 3 windows for three accepts with RO_OFFSET raised to 480 behind the first
   ERROR   75236.9 ns: header 00007e46 after 2 dropped windows and no dropped accept
   ERROR   75543.3 ns: RO_DROPPED_WINDOWS 304, expected 306
   accept waited 447 words: age 547, or 35 modulo 512
   ERROR   89145.4 ns: 8 windows for eight accepts behind 64-word windows, 7 expected

On the present RTL the run passes. Three windows are dropped, and the
seventh window of the long case is sent after a wait of 384 words.

In the R19 case the lock sequence holds a write only if its request reaches
the core after the cycle in which the triggering strobe is registered. The
core takes a request that arrives in that cycle itself, before the sequence
runs, because the interface leaves the exact cycle to the synchronizers. The
bench started each held write from an arbitrary bus edge, and the bus clock
drifts against the frame, so the preceding traffic decided which core edge
each request met. With 16 channels the setup writes before the case moved the
bus clock's phase, and the sixth request reached the core with the
triggering strobe. The derivative's ``frame`` run then failed::

   ERROR   42395.0 ns: bench: coefficient write 5 took 8 wait states, no more than unheld (8)

The RTL behaves the same for any ``DEPTHS`` here, and its partition took that
access in the first free slot of the lengthened frames without a meeting, so
this was the bench's timing and not a fault. The bench now starts every held
write, and the unheld write that sets the bound, from a bus edge 14 to 19 ns
after a strobe edge of the present phase. The requests then reach the core in
the first or second cycle of the sequence in both configurations. The bound is
the unheld write's wait measured in the run, so it needs no figure for
``DEPTHS``. The six held writes go to every tower and reach the last channel
for any ``DEPTHS``, where the old list reached tower 3 only with three depth
channels. A seventh write, started 2 to 7 ns after a strobe edge, keeps the
case of the failing run: its request reaches the core with the triggering
strobe, so the partition must find a free slot inside the lengthened frames.
It has no wait-state bound, because either outcome is allowed, and it must
read back and give the right windows.

Both configurations pass. The six held writes took 11 or 12 wait states,
against 8 for the unheld write from the same place, and the seventh took 8.
The words read back, the windows on the written bank match the model and the
partition's slot assertion stays quiet. With every held write started 0 to
7 ns after a strobe edge, a scratch copy of the bench failed the check in
both configurations (three writes in the 12-channel block took 8 wait
states, against 9 unheld), which shows that the check sees an unheld write.
No RTL with the old configuration slot was at hand, so the case has not been
seen to fail on the RTL.

In the R21 cases the held tower write took 11 wait states (9 unheld) and the
held ``BANK`` write 15. Of the first 67 resets, 51 left the slow write
performed and 16 left it out, none in part, and every access in the first
cycle after the reset got its own response. None of these 67 reaches the case
of the finding, because at the minimum reset length the slave raises its next
request about 140 to 160 ns after the reset falls, and a held ``BANK`` write
then takes about 140 ns in the core from the end of the lock sequence.

Two more re-locks keep the ``BANK`` write in the core longer. The first strobe
move holds the write, and two more moves, 60 ns and 124 ns after the address
phase, start a lock sequence right after each one ends, so that the write's
four frames are lengthened. The reset falls every 1 ns over the span in which
the core takes the write. Of these 24 resets, 23 left the write performed and
one left it out, and the access in the first cycle after the reset got its own
response in each. In 11 of them the core was still busy with the ``BANK``
write when the next request reached it (for one to three core cycles), so it
finished the old write without an acknowledge and then took the new one. The
bench cannot see that state at its ports, so this count was taken from a
scratch copy of the bench that printed the core's state. Coverage cannot tell
these cases apart from a finish after a request that fell and stayed low,
which earlier cases already reach.

A ``FLAG_ENERGY`` write held by a re-lock, with the reset every 1.5 ns over
the end of the lock sequence, covers the core's finish without an
acknowledge of a top register access. There the request falls in the cycle
in which the core takes it, so the write is performed (in all 20 cases) but
not acknowledged.

Cases added for coverage
~~~~~~~~~~~~~~~~~~~~~~~~

Five cases were added to close the coverage gaps that a port can show:

===========================  ================  ===========================================
Case                         Run               Branch reached
===========================  ================  ===========================================
Busy core after a bus reset  ``reset_ahb``     the core's finish without an acknowledge
Back-to-back accesses        ``reset_ahb``     the slave's start with the acknowledge up
Core reset before an access  ``reset_core``    the slave's start with the core in reset
280 refused accepts          ``readout``       saturation of the header's accepts field
Dropped counters at 65535    ``saturate``      saturation of ``RO_DROPPED_ACCEPTS`` and
                                               ``RO_DROPPED_WINDOWS``
===========================  ================  ===========================================

Every check of these cases was seen to fail once, in scratch builds outside
the repository that the sign-off command never sees:

* With the core acknowledging a request that fell before it finished, and
  the slave raising its request while the acknowledge is still up (both in
  one scratch copy of the RTL), ``reset_ahb`` failed with 14 errors. Five
  came from the back-to-back pairs and the read after them, where an access
  took the acknowledge of the one before it, and nine from the busy-core cases, where the read in the first
  cycle after the reset returned the old write's zero data::

     ERROR   10723.3 ns: read of 0x0018 gave 00000009, expected 0000000f (mask ffffffff)
     ERROR  277243.3 ns:  read of 0x7780 after the reset gave 00000000, expected 51440770
     ERROR  299583.3 ns:  read of 0x0008 after the reset gave 00000000, expected 00000001

  None of the first 67 reset cases failed on that copy, which confirms that
  they never reach the finding's case.

* A scratch copy of the bench with wrong expected values failed in each new
  check. With every back-to-back read expected one higher, ``reset_ahb``
  reported all eight reads of the pairs. With the held ``FLAG_ENERGY``
  write's new value taken as one higher, it reported all 20 cases. With OKAY
  required for the accesses after a core reset fall, ``reset_core`` reported
  all eight. With 254 expected in the accepts field, ``readout`` reported
  the header::

     ERROR   95619.4 ns: header 007f8616 after 280 refused accepts, accepts field should be 255

* The checks of ``saturate`` were seen to fail in one scratch copy of the
  bench, in which a plusarg selects the wrong expected value, built as the
  sign-off command builds the bench. With the sum after a burst expected one
  higher, the run reported the first burst, stopped the bursts and reported
  the counters far below saturation::

     ERROR  226623.3 ns: RO_DROPPED_ACCEPTS 8185 + RO_DROPPED_WINDOWS 8199 after 16384 more accepts, expected 16384 in all

  With every expected ``RO_DROPPED_WINDOWS`` one higher, and then every
  expected ``RO_DROPPED_ACCEPTS``, the run reported all 12 comparisons of the
  pair, from power-up through the saturation, the writes and both resets::

     ERROR 1663883.3 ns: one window below saturation: RO_DROPPED_ACCEPTS 65359 and RO_DROPPED_WINDOWS 65534, expected 65359 and 65535
     ERROR 1673563.3 ns: one accept below saturation: RO_DROPPED_ACCEPTS 65534 and RO_DROPPED_WINDOWS 65535, expected 65535 and 65535
     ERROR 1693343.3 ns: readout reset: RO_DROPPED_ACCEPTS 0 and RO_DROPPED_WINDOWS 0, expected 0 and 1

  With one window expected at ``RO_OFFSET`` 511, 254 in the header's
  accepts field and ``RO_DROPPED_WINDOWS`` at most 16 below saturation after
  the bursts, it reported each of the three. With bit 16 expected in both
  counters it reported every read, and with the 800 us watchdog of the other
  runs it stopped at 800 us.

Mutants
~~~~~~~

The sign-off mutant check draws 50 mutants at each level and runs every bench
run against each. Both configurations draw from the same RTL, and the
derivative's partition adds the mutants of its fourth channel to the draw.
With the present bench the four checks give:

==============================  ============  ===============  ==========  =======================
Level                           All (of 30)   Control (of 20)  Equivalent  Survivors
==============================  ============  ===============  ==========  =======================
``hcal_tpg``                    30            19               5           1
``tpg_tower``                   28            15               4           7
``hcal_tpg_d4``                 30            19               5           1
``tpg_tower_d4``                28            15               5           7
==============================  ============  ===============  ==========  =======================

Every level is above the bars of 85% and 70%. The 12-channel figures equal
those of release 1.1, the ECO levels of release 1.4 gave the same figures
on the patched RTL (see Checks of the release 1.4 ECO), and those of release
1.5 on the twice-patched RTL (see Checks of the release 1.5 ECO). A mutant that
sign-off set aside by its RAM rule is not counted (one at each level but the
derivative's top). The runs were:

.. code-block:: sh

   signoff run -j 4 signoff/hcal_tpg.toml --only mutants --out build/verify/mut_top_d3
   signoff run -j 4 signoff/tpg_tower.toml --only mutants --out build/verify/mut_tower_d3
   signoff run -j 4 signoff/hcal_tpg_d4.toml --only mutants --out build/verify/mut_top_d4
   signoff run -j 4 signoff/tpg_tower_d4.toml --only mutants --out build/verify/mut_tower_d4

The figures above were first taken on a copy of the RTL in which the module
names were written out, while the RTL still named its modules through macros.
The sign-off command finds a module by the text of its declaration, so on
that RTL the mutant check built the unmutated module in place of the mutated
one (the 12-channel partition's check caught 0 of 30), and the 12-channel
top's design check stopped with ``macro tpg_tower has no behavioural model``.
The RTL now writes every declaration out, chosen by ``TPG_DERIVATIVE``, and
the release runs of both configurations repeat these checks on it (see the
README for their figures).

The ``phase`` run, the class and reciprocal cases of ``fit``, the complement
and second read of the register map, and the early transfers of the reset
runs were added for mutants that earlier draws left alive.

No port of the block can show any of the survivors below, so each keeps a
written reason instead of a test. The partition's mutants are driven through
the top's frame logic, which is what limits them. Two facts of that logic
carry most of the reasons:

* The crossing of a four-cycle frame is never valid. A frame is lengthened
  only in a cycle in which the lock sequence has run for at least one cycle
  already, and that cycle directly follows the one in which the frame's slot
  strobe is judged, so the running sequence ignores that strobe. A proof by
  induction on ``tpg_frame`` with SymbiYosys (depth 24, ``make frame-proof``,
  in CI) confirms this for every input sequence from reset.
  The same proof found a four-cycle frame within 11 cycles when asked to, and
  a valid crossing in a three-cycle frame once the claim was changed to
  those.
* A window is valid only if its three crossings are valid, so no valid window
  has a four-cycle frame as its own or its previous frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``!window_stale`` stuck at 1 in the readout's window rule (top, both
       configurations)
     - The flag decides a window only after a wait of 512 words or more. Below
       that the age without modulo is at least 504 when the flag is set, and
       the guard ``a + W - 1 <= 503`` drops the window in any case. Let P be
       the last window sent ahead of the accept, in place p (1 to 7) of the
       queue behind the window in progress, with W words. P passed the guard,
       so it waited at most ``504 - W - RO_OFFSET`` words, and each later
       accept reached the queue at least one readout cycle after it. Reading
       P takes ``2W + 1`` readout cycles (W + 0.5 words), and each dropped
       window after it two cycles. The accept's wait is then at most
       ``507.5 - RO_OFFSET - p/2`` words, and for p below 7 the windows ahead
       of P, at most 64.5 words each, hold it lower (453 words at p = 6). The
       longest wait is therefore 504 words, with p = 7, ``RO_OFFSET`` 0 and a
       seventh window of 52 words, and a wait of 512 stays out of reach by
       more than the one word that sampling the write pointer can add. Frames
       lengthened by a lock sequence write fewer words in the same time, and
       a core or readout reset empties the queue. The earlier estimate of
       about 460 words counted seven 64-word windows, of which the seventh
       fails the guard itself.
   * - ``fit_valid`` in ``tpg_frame_control`` never reset (both partitions)
     - Its next value comes from ``window_delay[11]``, which is reset, so the
       first core edge under reset clears it. The synchronized reset falls
       with the pin and stays low for at least two core edges after the pin
       rises, and the top's capture of the partition's results is held in
       reset by the same signal until then.
   * - ``pending`` and ``config_macro`` in ``tpg_sram_schedule`` never reset
       (two mutants, both partitions)
     - Under reset the request, both read slots and ``config_access`` are
       low, so both take 0 at the first core edge under reset. The SRAM
       enable and write, ``config_access`` and ``coef_done`` that they feed
       are reset, so the macro is idle and no acknowledge leaves meanwhile.
   * - The bank and class context in ``tpg_sram_schedule`` captured in every
       cycle (12-channel partition)
     - The bank changes only in the cycle of a frame start, in which the
       context is loaded anyway. The pileup class changes at the fifth edge
       after a frame start, which is in the second cycle of the next frame
       after a three-cycle frame and in its first cycle after a four-cycle
       one. Only then does the iteration-2 address take the next window's
       class, and that window has the four-cycle frame as its previous frame,
       so it is invalid and makes no iteration-2 read. A threshold write can
       also change the class in that cycle, but the interface leaves free
       which stages of a window in flight use the new threshold.
   * - The test enable of the iteration-1 kept-amplitude gate held at 1 (both
       partitions)
     - ``first_kept`` then loads at every edge, but the iteration-1 fit of
       the next window reads it only in that window's third cycle. After a
       three-cycle frame the last load before that read is the specified
       one. After a four-cycle frame it is one edge later, with the same
       validity flag, which is 0 because the window holds the four-cycle
       frame's crossing, so both values are zero.
   * - ``stage[5]`` inverted as the load condition of ``first_keep`` and
       ``first_step`` (both partitions)
     - Both then load at every other edge, and iteration 2 copies them one
       edge later than specified, with the phase-select result of the
       following cycle. That result changes only when iteration 2 of the
       previous window loads the amplitude register in that cycle, which
       happens only after a four-cycle previous frame. The window is then
       invalid, so the keep flag is 0 either way, and the phase step is used
       only with a kept amplitude. An ``AMP_FLOOR`` or ``NOMINAL_PHASE`` write
       in that cycle is again an order that the interface leaves free.
   * - ``accessed`` in ``tpg_coef_ram`` stuck at 1 (16-channel partition)
     - The read register then captures the macro's output at every edge.
       The macro changes its output only at a read, and the register
       captures at the edge after every access, so the extra captures load
       the word that it already holds.
   * - ``~rst_n`` inverted in the enable of the partition's result gate (both
       partitions)
     - The gate then stays open out of reset, so ``fit_amp`` and ``fit_time``
       load at every edge. They copy the channels' result registers, which
       are zero except in the cycle after a valid window's load, and the
       unmutated gate opens at exactly that edge and the next. The ports
       carry the same values, and only the power differs.

The earlier reason for the two kept-amplitude mutants said that they show
when a four-cycle frame meets a valid window whose channel does not own its
phase step, and listed this as a weakness of the bench. The proof above shows
that this never happens, so no bench can show them.

Equivalence
-----------

Each level is taken back to its RTL by a chain of two equivalence checks. The
placed and repaired netlist, with its scan chains stitched, is proved equal to
the RTL in the functional mode, with ``scan_en`` held at 0 and ``scan_out``
left out. The routed netlist is then proved equal to the placed one register
by register, with ``scan_en`` free, so that the clock trees, the reset buffers
and the scan chains are compared as well. Fill, decap and antenna cells are
taken out of the routed netlist first. A check that ends without an answer
fails its target, as a difference does. The partition's chain and the settings
of both steps are described in Tools (Equivalence).

Sign-off's own comparison of each netlist with its RTL is not a full proof,
because it rests in part on random cycles, as its notes say. These chains
prove each level in two steps instead: the placed netlist against the RTL
(``equiv-tower`` in CI, ``equiv-top`` in the sign-off targets) and the
routed netlist against the placed one.

=======================  ===========================  ===============================
Target                   Netlists                     Results in
=======================  ===========================  ===============================
``equiv-tower``          placed partition and RTL     ``build/tpg_tower/equiv``
``equiv-routed-tower``   routed and placed partition  ``build/equiv_chain/tpg_tower``
``equiv-top``            placed top and RTL           ``build/hcal_tpg/equiv``
``equiv-routed-top``     routed and placed top        ``build/equiv_chain/hcal_tpg``
=======================  ===========================  ===============================

In the top's checks the four ``tpg_tower`` partitions are black boxes, like
the two history SRAMs. Their inputs are compare points, and their outputs are
free inputs of the logic that reads them. The RTL check writes its reference
with ``tpg_tower`` as a black box, and the netlist check reads the partition's
slow timing view in place of its netlist. All three clocks (``clk_core``,
``clk_ro`` and ``clk_ahb``) are listed, so neither check looks for glitches on
clocks and resets, and the crossings between the clock domains are left to
sign-off's crossing check. The top's flow keeps its placed netlist only in the
database, so ``equiv-top`` first writes ``build/hcal_tpg/7_resize.v`` from
``7_resize.odb``. Note that the RTL check reads the RTL of your checkout, so
it must be run on a layout of the same RTL.

``make signoff`` runs ``equiv-top`` and then ``equiv-routed-top`` after the
top's layout. CI runs only ``equiv-tower``, because it reaches the top's
placement only after that step.

From release 1.4 the routed netlist is the ECO's (``12_metal_eco.v``), whose
clock gates take their test enable from ``scan_en``, while the placed
netlist's gates still take ``scan_mode``. From commit 64390cf the second step
therefore compares the ECO netlist with a copy of the placed netlist in which
every test enable is on ``scan_en``
(``build/equiv_chain/LEVEL_placed_scan_en.v``, written by
``tests/scan_shift/test_enable_copy.py``). The first step is unchanged. In
the release runs on that commit both routed steps passed, with 10,343
points and 1,892 registers in the partition and 15,210 points and 2,795
registers at the top of the 12-channel block, and 13,449 points and 2,456
registers and 16,050 points and 2,955 registers in the derivative. Earlier
runs of the same layouts on commit d9242e0, whose chain compared the ECO
netlist with the placed netlist itself, failed both routed steps with the
input of every clock gate among the differing points (63 and 81 in the
partitions, 46 at each top).

From release 1.5 the routed netlist is the second ECO's
(``13_metal_eco2.v``), which also holds every SRAM's write enable low in
scan. The second step compares it with a copy of the placed netlist that has
both changes, every test enable on ``scan_en`` and a mux in front of every
``A_WEN`` (``build/equiv_chain/LEVEL_placed_eco2.v``, written by
``scripts/sram_hold_copy.py`` from the copy above). The first step is
unchanged.

The top's chain was run on the released layouts of release 1.0 (``make
signoff`` on commit 8b09026) in ``build/``, on four threads. The RTL was that
of the release, and ``make -o`` kept make from rebuilding the synthesized
netlist and the databases:

===========================  ==============  ======  =========  ========
Check                        Compare points  Proved  Undecided  Wall (s)
===========================  ==============  ======  =========  ========
placed top and RTL           1,386           1,386   0          11
routed and placed top        14,959          14,959  0          3.6
===========================  ==============  ======  =========  ========

The RTL check compares the 325 outputs and the 992 inputs of the partitions
and SRAMs among its points. The netlist check pairs all 2,730 registers by
name, after taking 134,881 fill cells and antenna diodes out of the routed
netlist. Sign-off's own RTL check of this layout leaves 132 of its 9,480
compare points (``u_result0.result_product`` and the like) to 20,000 random
cycles. The chain proves what those registers give at every output and
partition pin, but not each register alone, because the RTL check does not
pair registers.

To see the checks fail, point them at an edited copy of a netlist:

.. code-block:: sh

   make equiv-top TOP_EQUIV_NETLIST=build/hcal_tpg/wrong/7_resize.v
   make equiv-routed-top EQUIV_TOP_ROUTED=build/hcal_tpg/wrong/11_finish.v

In a copy of the placed top, the ``sg13g2_and2_1`` that reads
``u_result0.result_product[1]`` was turned into ``sg13g2_or2_1``. The RTL check
found a difference at ``prim_data[11]``, named that gate first among its
suspects and failed the target. The same change in a copy of the routed top
failed the netlist check with three differences. Two scan inputs of
``u_tower1`` swapped with each other failed both checks at those partition
pins.

Checks of the release 1.4 ECO
-----------------------------

Release 1.4 moves the test enable of every clock gate from ``scan_mode`` to
``scan_en`` in metal alone. The bench and the functional equivalence checks
hold both scan controls low, and the scan shift test holds both high, so none
of them sees which control drives a test enable. Three checks look at
capture, with ``scan_mode`` high and ``scan_en`` low, where a gate that still
follows ``scan_mode`` stays open. The notes on the tests (Test enables of the
clock gates) give their inputs, variables and failures.

==========================  =============================  ==========================================================
Check                       Targets                        Passes when
==========================  =============================  ==========================================================
Equivalence in capture      ``equiv-capture-chain-tower``  the ECO netlist equals the patched RTL with ``scan_mode``
                            ``equiv-capture-top``          high and ``scan_en`` low. The partition is proved through
                                                           a copy of its placed netlist with every test enable on
                                                           ``scan_en``, because the direct proof of the routed
                                                           partition does not end
Equivalence with the base   ``equiv-eco-base-tower``       the ECO netlist equals release 1.3's final netlist
                            ``equiv-eco-base-top``         register by register with both controls low
Capture cycle               ``scan-capture-tower``         after a scan load and one capture edge with ``scan_en``
                            ``scan-capture-top``           low, every flop behind a closed gate shows its loaded bit
                                                           and every other flop its next state
==========================  =============================  ==========================================================

The first and the third tell the two wirings apart. Both fail on release
1.3's netlists, whose gates stay open in capture. The second holds the
functional logic to the released layout. ``make signoff ECO=1`` runs all
six targets on the ECO netlists, the partition's capture proof under the step
name ``equiv-capture-tower``. The release 1.4 runs gave:

=============================  ===================================  ===================================
Target                         12 channels                          16 channels
=============================  ===================================  ===================================
``equiv-capture-chain-tower``  pass, 1,190 points against the RTL,  pass, 1,566 points against the RTL,
                               10,343 against the copy              13,449 against the copy
``equiv-capture-top``          pass, 1,497 points                   pass, 1,537 points
``equiv-eco-base-tower``       pass, 10,343 points, 1,892           pass, 13,449 points, 2,456
                               registers                            registers
``equiv-eco-base-top``         pass, 15,210 points, 2,795           pass, 16,050 points, 2,955
                               registers                            registers
``scan-capture-tower``         pass, 1,802 flops, 910 behind a      pass, 2,342 flops, 1,304 behind a
                               closed gate                          closed gate
``scan-capture-top``           pass, 9,929 flops, 4,328 behind a    pass, 12,249 flops, 5,311 behind a
                               closed gate                          closed gate
=============================  ===================================  ===================================

The sign-off configurations of the ECO levels (``tpg_tower_eco``,
``hcal_tpg_eco``, ``tpg_tower_d4_eco`` and ``hcal_tpg_d4_eco``) run the
bench, coverage and mutants on the patched RTL. ``make eco-rtl`` applies the
patch of ``eco/`` to a copy of the RTL in ``build/eco/rtl`` (``build/d4/eco/rtl``
for the derivative), and the ECO's design files list that copy. Every figure
of these checks equals release 1.3's on the released RTL at all four levels:

==========================  ====================================================================
Check                       Release 1.4 and release 1.3
==========================  ====================================================================
Bench                       every run passes, ``latency_cycles`` 25 in every run,
                            ``cycles_per_crossing`` 3.000, and each run compares the words and
                            windows of the table under Results
Coverage                    the table under Results
Mutants                     the table under Mutants, with the same mutants drawn, the same
                            verdicts and the same survivors
==========================  ====================================================================

Only two things differ. The run that first catches a mutant changed for
some of them, and the patch adds two lines to ``tpg_tower.sv``, so the
survivor ``~rst_n`` in the enable of the partition's result gate stands at
line 180 of the patched copy, not 178. The times of the runs are given under
Results.

Checks of the release 1.5 ECO
-----------------------------

Release 1.5 holds the write enable of every SRAM low at the macro while
``scan_mode`` is high. The bench, the functional equivalence checks and the
stream comparison hold ``scan_mode`` low, and the scan shift and capture
tests neither write nor read the SRAMs, so none of them sees the hold. The
checks below do. ``make signoff`` runs all of them with ``ECO=2``, the
default, and CI runs the partition's (see Continuous integration).

===================================  =================================  ==========================================================
Check                                Targets                            Passes when
===================================  =================================  ==========================================================
Base of the second ECO               ``eco2-base-check``                every rebuilt ``12_metal_eco.def`` has the size and
                                     (``eco2-base-tower`` in CI)        SHA-256 of release 1.4's manifest row, which writes the
                                                                        stamp ``12_metal_eco.base_ok`` that the new stage needs
Equivalence with the twice-patched   ``equiv2-capture-tower``,          a copy of release 1.3's placed partition, with every test
RTL, partition                       ``equiv2-function-tower``          enable on ``scan_en`` and a mux in front of every
                                                                        ``A_WEN``, equals the twice-patched RTL, and the ECO
                                                                        netlist equals that copy register by register, both with
                                                                        ``scan_mode`` 1 and ``scan_en`` 0 (capture) or both 0
                                                                        (functional)
Equivalence with the twice-patched   ``equiv2-capture-top``,            the top's ECO netlist equals the twice-patched RTL with the
RTL, top                             ``equiv2-function-top``            same controls held, the partitions as black boxes
Equivalence with release 1.4         ``equiv2-eco-base-tower``,         the ECO netlist equals release 1.4's register by register
                                     ``equiv2-eco-base-top``            with both controls low
Retention through scan               ``retention-tower``,               every SRAM word survives random scan patterns and the
                                     ``retention-top``                  exit, and at the top the restored block's primitive stream
                                                                        matches the reference model
Resets at scan exit                  ``scan-exit-resets``               every register that can start an SRAM write is cleared by
                                     (``-tower`` and ``-top``)          a reset port through buffers, inverters and the reset
                                                                        bypass with ``scan_mode`` high
Spares used                          ``spares-eco2``                    the used spares match the ECO's record, and the others the
                                                                        committed listing
Masks                                ``eco2-masks``                     no layer below Metal1 differs from release 1.4's or
                                                                        release 1.3's GDS
Nets changed                         ``eco2-nets``                      a report of the nets changed against release 1.4's DEF, by
                                                                        class, with the wire added
===================================  =================================  ==========================================================

Release 1.4's checks stay. The capture cycle (``scan-capture-*``) now runs
on the ``13_metal_eco2`` netlists, and the edges of ``scan_en``
(``scan-enable-arrival``) and the scan shift of every chain are checked as
before. The sign-off configurations of release 1.5 (``tpg_tower_eco2``,
``hcal_tpg_eco2``, ``tpg_tower_d4_eco2`` and ``hcal_tpg_d4_eco2``) run the
bench, coverage and mutants on the twice-patched RTL.

Equivalence chain
~~~~~~~~~~~~~~~~~

The direct proof of a routed partition against its RTL does not end, so the
partition's proofs go through release 1.3's placed partition, as release
1.4's did. ``tests/scan_shift/test_enable_copy.py`` puts every test enable of
a copy on ``scan_en``, and ``scripts/sram_hold_copy.py`` puts in front of
every ``A_WEN`` a mux that selects 0 while ``scan_mode`` is high. The copy is
proved equal to the twice-patched RTL, and the ECO netlist equal to the copy.
Both links must pass, so an error in the copy can only fail the target. In
capture ``scan_en`` is low and ``scan_mode`` high, so a gate that is missing
or selects on ``scan_en`` differs from the RTL there. The functional proof
holds the rest of the logic to the RTL with both controls low.

The checker's search is guided by the stages of a synthesis. The partition's
proofs take the stages of release 1.4's synthesis, whose netlist matches the
placed partition that the copy comes from. With the stages of the
twice-patched RTL's own synthesis, which came out 166 cells larger, the first
link was still undecided after 15 minutes and was stopped. With release
1.4's it ends in seconds. The stages only guide the search, and the
reference is always built from the twice-patched RTL. The top's proofs
compare its ECO netlist with the RTL directly, with the stages of the
twice-patched synthesis.

Sign-off's own comparison of synthesis with the layout met the same limit.
Given the twice-patched RTL's synthesis of the partition, it left 36
registers of one channel's fit undecided (``equiv``, 5 of 6 items, in the
first release run, see the run record ``eco2``). The partition's
configurations of release 1.5 therefore take as their synthesis release
1.4's synthesized partition with a mux in front of each SRAM write enable
(``make eco2-netlist-tower``, the same copy as the proof chain's). Sign-off
proves it equal to the twice-patched RTL (``rtl``) and to the layout
(``equiv``). The tops keep the twice-patched synthesis, which passed both.

``equiv2-eco-base-tower`` takes the ECO netlist as its reference and release
1.4's netlist as the one under test. Nothing in release 1.4's partition reads
``scan_mode``, and the checker refuses to hold an input that its reference
does not read. The top's comparison reads the partition's timing view, so
each partition is compared at its pins.

In the release runs on d0f4dfe all six proofs passed at both levels of
both configurations: the partition's capture and functional chains in 13 s
and 12 s (derivative 32 s and 29 s), the top's in 16 s each (26 s), and
each comparison with release 1.4 in 2 to 5 s. The routed chains of ``make
signoff`` (``equiv-routed-*``, see Equivalence) compare the second ECO's
netlists with copies of the placed netlists made by the same two scripts
(``build/equiv_chain/LEVEL_placed_eco2.v``).

Each proof was seen to fail on a bad netlist. With release 1.4's netlists in
place of the ECO's, the capture proofs differ at ``A_WEN`` of every SRAM
(3 in ``tpg_tower``, 4 in ``tpg_tower_d4``, 2 at each top), while the first
link of the partition's chain passes. With a copy of the 12-channel
partition's ECO netlist in which ``spare_mux2_1_2``'s ``A0`` and ``A1`` are
swapped, the functional proof and the comparison with release 1.4 differ at
channel 0's ``A_WEN``. The bad netlists were kept out of the repository; the
commands are ``make equiv2-capture-tower ECO2_TOWER_NETLIST=NETLIST
ECO2_CHECKS_DIR=FOLDER`` and likewise for the others.

Retention simulation
~~~~~~~~~~~~~~~~~~~~

The notes on the tests (SRAM retention through scan) give the bench. It
loads every SRAM word through the functional path. The partition writes all
256 words of each coefficient SRAM through ``cfg_*``, in both banks. The top
writes every coefficient word through AHB (6,236 transfers, 8,308 in the
derivative) with a bank swap, so that bank 1 is live, and fills the history
with at least 528 windows while the stream is checked against the reference
model. Eight patterns of random chain data are then shifted for the longest
chain, each followed by 4 capture cycles, in which the top pulses
``clk_ahb`` in a cycle of its own. A 64-bit flush through every chain shows
that the scan reached every flop. The exit follows the order of the
specification (Exit from a scan test), with the resets held 80 ns (core),
50 ns (readout) and 80 ns (AHB), and every word is compared 20 core cycles
after the release. At the top the same configuration is written again, a
``BANK`` swap makes bank 1 live again, no coefficient is loaded, and at
least 64 windows must match the model (70 are compared). The reference model
is the bench's own package, ``tpg_model_pkg``.

==================  ====================================================  ===========================
Level               Release 1.4's netlists                                Release 1.5's netlists
==================  ====================================================  ===========================
``tpg_tower``       fails: 211, 206 and 194 of 256 words changed          12 passed
``tpg_tower_d4``    fails: 215, 218, 215 and 176 of 256 words changed     13 passed
``hcal_tpg``        fails: 512 of 512 words in both history halves,       28 passed
                    11 coefficient SRAMs lost all 256 words and one 255,
                    all 70 windows after scan differ from the model
``hcal_tpg_d4``     fails: 512 of 512 words in both history halves,       32 passed
                    15 coefficient SRAMs lost all 256 words and one 255,
                    all 70 windows after scan differ from the model
==================  ====================================================  ===========================

A partition takes 2 to 3 s and a top 26 to 45 s. Besides release 1.4's
netlists, the test was seen to fail on copies whose added muxes select on
``scan_en`` in place of ``scan_mode``. The partition lost 8 to 12 words, and
the top 16 words in each history half, with 47 of 70 windows wrong after
scan.
It also failed on a netlist with no SRAM, a chain count of 0, a missing
netlist, a time-out of 5 s and a define that the simulator refused.

The cells switch without their timing, so the test checks the logic of the
hold and not the arrival of ``scan_mode`` at the macros. The reads of the
SRAMs in scan, ``A_MEN`` and ``A_REN`` are not checked. The history words are
compared with their own state before scan, not with the model, and the
readout is not exercised. A gate that selects on ``scan_en`` can write only
in the capture cycles, so the test catches it through its 32 capture edges,
and that catch was seen at three seeds.

Resets at scan exit
~~~~~~~~~~~~~~~~~~~

``scripts/scan_exit_resets.py`` reads a level's netlist with the slow
Liberty of the cells and both SRAMs. It traces each macro's ``A_WEN`` and
``A_MEN`` back through logic to the registers that drive them, and adds the
registers that can start a write without reaching a macro pin through logic
alone:

=============  ==========================================================================
Level          Registers added by name
=============  ==========================================================================
partition      ``u_config.request``, ``u_config.u_request.value[*]``,
               ``g_channel[*].u_channel.u_schedule.pending``
top            ``u_ahb_slave.state[*]``, ``u_ahb_slave.request``, the request
               synchronizer ``u_config_core.u_request.u_*``, ``u_config_core.state[*]``,
               ``u_config_core.cfg_req[*]``, ``u_config_core.acknowledge``, the
               acknowledge synchronizer ``u_ahb_slave.u_acknowledge.u_*``,
               ``u_history.frame_pipe[*]``
=============  ==========================================================================

With ``scan_mode`` held at 1 it then traces each register's reset pin through
buffers, inverters and the reset bypass multiplexers to a reset port. It
fails where a register has no reset, where its reset comes from another net,
and where the reset sets the register instead of clearing it.

=================  ==================================================================  ======================
Level              Registers traced                                                    Reset ports
=================  ==================================================================  ======================
``tpg_tower``      56, of which 6 at the macros' pins                                  ``rst_n``
``tpg_tower_d4``   59, of which 8 at the macros' pins                                  ``rst_n``
``hcal_tpg``,      39, of which 1 at the macros' pins, and the 4 partitions'           ``rst_ahb_n``,
``hcal_tpg_d4``    ``rst_n`` pins                                                      ``rst_core_n``
=================  ==================================================================  ======================

The figures are the same on the netlists of releases 1.4 and 1.5, because
the second ECO changes no register and no reset. At the tops the two flops
of the AHB slave's acknowledge synchronizer (``u_ahb_slave.u_acknowledge.u_first``
and ``u_second``) are listed apart, with their reason. They have no reset by
design, so that after a bus reset the slave still sees an acknowledge that
the core holds. They only hold the slave in ``START``, and the slave, which
``rst_ahb_n`` sets to ``READY`` with its request low, leaves ``READY`` only for
a new bus transfer, so they cannot start a write. Any other register without
a reset still fails. The retention simulation runs the exit with random
contents in these flops too. The ``core_ready`` synchronizers of the readout
and of the slave have no reset either and are outside the traced set.

The check was seen to fail on a netlist with ``ram_write``'s reset tied to a
tie-high net, with ``u_config.request``'s reset moved to ``scan_en``, with an
inverter added in a reset path, with a register renamed as one that resets
to 1, on a line that does not parse, and with the top's patterns given to
the partition.

Spares, masks and base
~~~~~~~~~~~~~~~~~~~~~~

``spares-eco2`` checks the spares that the ECO used against its record
(``13_metal_eco2_spares.tsv``). Each must keep the master, place and
orientation of the base listing, have its pins on exactly the recorded nets
and its output loaded, and each cut input must be off its tie and clear of
the tie's wiring. The recorded distance must hold within 0.5 um. The other
spares are checked as before. The generated listings
``signoff/spares/NAME_eco2.tsv`` keep the used spares as rows marked
``# used by 13_metal_eco2``. The check was seen to fail on nine bad inputs:
a wrong ``A1`` net, tie wiring left on a cut pin, an input left on its tie, a
used buffer missing from the record, a wrong distance, a driven pin not on the
output net, an edited listing, a listing without the used rows and a missing
record.

``eco2-masks`` compares every GDS layer of ``13_metal_eco2`` with release
1.4's (``12_metal_eco``) and release 1.3's (``11_finish``) in one run and
fails where a layer below Metal1 differs. It was seen to fail on a GDS with
one Activ box added. Its lists come from the release runs.

``eco2-base-check`` was seen to fail on a DEF with one character changed
(``sg13g2_mux2_1`` to ``sg13g2_mux2_2``), which left no stamp, so the second
ECO could not start.

Mutants
~~~~~~~

The mutant checks of release 1.5 draw from the twice-patched RTL. They
caught 28 of 30 at ``tpg_tower_eco2`` (15 of 20 control mutants) and 30 of 30
at ``hcal_tpg_eco2`` (19 of 20), and the same in the derivative. The
survivors are release 1.4's (see Mutants). The draws included mutants of the
new text, ``macro_write`` stuck at 1 and ``scan_mode`` stuck at 1 in
``~scan_mode``, and the bench killed both. No bench run raises ``scan_mode``,
so a mutant that holds the gate's ``scan_mode`` at 0 would survive if it were
drawn. The retention simulation is what catches that fault, on the netlist.

Power by class
--------------

``make power-classes`` sums sign-off's power table of each level by cell class
and checks the sums against the level's sign-off figures. It reads
``power/instances.tsv`` and ``report.json`` in ``build/signoff/tpg_tower`` and
``build/signoff/hcal_tpg`` (make variables ``POWER_CLASSES_TOWER`` and
``POWER_CLASSES_TOP``). It prints a table for each level and one for the whole
block, and writes them to ``build/power_classes/`` as ``tpg_tower.txt``,
``hcal_tpg.txt`` and ``block.txt``. ``make signoff`` runs it after the cell
classes.

Each instance falls into the first class whose rule it matches:

=========================  ======================================================================
Class                      Instances
=========================  ======================================================================
spare                      cells named ``spare_*``, the spare cells and their ties
partitions                 ``tpg_tower`` at the top
SRAMs                      masters ``RM_IHPSG13_*``
registers                  flip-flops and latches (``dfrbp``, ``dfrbpq``, ``sdfrbp``,
                           ``sdfrbpq``, ``sdfbbp``, ``dlhq``, ``dlhr``, ``dlhrq``, ``dllr``,
                           ``dllrq``)
clock tree and gates       clock gates (``slgcp``, ``lgcp``), and cells named ``clkbuf_*``,
                           ``clkload*``, ``clkinv*`` or ``clk_ro_delay*``
port buffers and repair    cells named ``input*``, ``output*``, ``rst_*_buffer*``, ``fanout*``,
                           ``max_length*``, ``load_slew*``, ``max_cap*``, ``wire*``,
                           ``split*``, ``rebuffer*``, ``remap*``, ``clone*`` or ``hold*``,
                           and delay cells
tie, fill and antenna      tie, fill, decap and antenna cells, and cells named ``ANTENNA*``
logic                      every other combinational cell of the library
=========================  ======================================================================

The spare rule comes first, so a spare flop or tie is not counted as a
register or a tie. The spare class is split between two sign-off groups,
because sign-off counts a flop with its clock tied low as sequential. Its
flops (the register masters) sum into ``sequential_power_mw``, and its other
cells and ties into ``combinational_power_mw``.

The name rules take the number that the flow puts after each prefix. A master
that no rule names, such as a keeper or a pad cell, has no class and fails the
check. Each class gives its internal, switching and leakage power and their
total, so leakage is part of every class's total and not a class of its own.

Sign-off's table of the top gives each partition zero power, while the top's
``power_mw`` counts each partition with the power of the partition's own run.
The check does the same and counts each of the four partitions with the
partition's class sums. Note that the top's ``internal_power_mw``,
``switching_power_mw`` and ``leakage_power_mw`` cover the top's own cells
only. Every sum must equal its sign-off figure within 0.1%
(``POWER_CLASSES_TOLERANCE``):

===============================================  =================================
Sum                                              Sign-off figure
===============================================  =================================
all classes of a level                           ``power_mw`` of the level
internal, switching and leakage of a level's     ``internal_power_mw``,
own cells                                        ``switching_power_mw``,
                                                 ``leakage_power_mw``
registers and spare flops                        ``sequential_power_mw``
clock tree and gates                             ``clock_power_mw``
SRAMs and partitions                             ``macro_power_mw``
logic, port buffers and repair, tie, fill and    ``combinational_power_mw``
antenna, and the other spares and their ties
none                                             ``pad_power_mw``
the top's own classes and four partitions        ``power_mw`` of the top
===============================================  =================================

The group sums are held to 0.1% of the level's ``power_mw``. The check also
fails on a missing or empty table or report, a header other than sign-off's six
columns, a line with another number of columns or a value that is not a finite
number, a repeated instance, and a line whose total differs from the sum of its
parts by more than 1e-6 of it. Sign-off's own totals differ by up to 1.2e-7. It
fails as well when the top holds other than four partitions, or when the top's
table gives a partition any power, because that power would then count twice.
Each check prints a ``PASS`` or ``FAIL`` line, and the last line is
``power_classes: PASS, 19 checks`` or the count of failed checks.

In the release 1.4 runs on commit 64390cf, which summed the ECO levels'
sign-off tables, all 19 checks passed in each configuration, as they did in
release 1.3. All but two agree within 1 nW. The top's clock tree and gates
group reads 56.3 uW below
sign-off's ``clock_power_mw`` in the 12-channel block (5.2 uW in the
derivative), and the combinational group as much above. That power is the
delay buffers that the top's ECO puts on crossing registers' clock pins (30
``clk_core_sink_delay*`` and 4 ``clk_ro_sink_delay*``). No class rule names
them, so they count as logic, while sign-off counts them as clock power. The
12-channel difference is 0.067% of ``power_mw``, within the 0.1% tolerance.
The spares draw leakage alone, 0.0001 mW at each level in
the class tables:

================  ======  ==============  =====================================
Level             Cells   Spare power     Of which spare flops
================  ======  ==============  =====================================
``tpg_tower``     432     0.074 uW        27 flops, 0.020 uW
``hcal_tpg``      448     0.107 uW        28 flops, 0.022 uW
``tpg_tower_d4``  528     0.090 uW        33 flops, 0.024 uW
``hcal_tpg_d4``   448     0.107 uW        28 flops, 0.022 uW
================  ======  ==============  =====================================

The power in uW is the sum of the spares' lines in sign-off's power table,
which the class tables round to 0.0001 mW, and is the same in both
releases. The 12-channel block's power divides as follows (mW, corner
``typ_1p20V_25C``, run ``workload``, release 1.4, commit 64390cf). Release
1.3 differed by at most 0.3 uW in any cell of the table:

=========================  ========  ==================  ========  =======  =====
Class                      Top       Four partitions     Block     Leakage  Share
=========================  ========  ==================  ========  =======  =====
registers                  6.0359    17.6813             23.7173   0.0068   28.4%
clock tree and gates       3.2273    10.5715             13.7987   0.0015   16.5%
SRAMs                      0.1087    28.2498             28.3585   0.0030   33.9%
logic                      0.5300    9.6957              10.2257   0.0119   12.2%
port buffers and repair    4.0574    3.4913              7.5486    0.0026   9.0%
tie, fill and antenna      0.0000    0.0000              0.0001    0.0001   0.0%
spare                      0.0001    0.0003              0.0004    0.0004   0.0%
total                      13.9595   69.6899             83.6493   0.0263   100%
=========================  ========  ==================  ========  =======  =====

The check was seen to fail on scratch copies of release 1.0's tables in the
build folder, which never entered the repository. With line 1000 of the
partition's table cut to five columns it stopped at that line::

   power_classes: FAIL .../tpg_tower/power/instances.tsv:1000 has 5 columns, not 6: FILLER_102_1995 sg13g2_fill_8 0.0 0.0 0.0

With the internal and total power of one partition register
(``code[0]$_DFF_P_``) raised by 0.05 mW, six of 19 checks failed, among them::

   power_classes: FAIL tpg_tower classes against power_mw: 22.402355 mW against 22.352355 mW, difference +0.050000 mW (limit 0.022352 mW)
   power_classes: FAIL block classes against hcal_tpg power_mw: 114.154690 mW against 113.954690 mW, difference +0.200000 mW (limit 0.113955 mW)

Raising that register's total alone failed the line check, and a fill cell
renamed to ``sg13g2_sighold``, 1 mW given to ``u_tower2``, a missing table, an
empty table, a changed header, a word in a number column and a missing report
each failed as well.

Pin-out against release 1.0
---------------------------

The next release must keep the outline and every pin of both levels.
``make pinout-check`` compares the hand-off abstracts with release 1.0. It
reads ``tpg_tower/tpg_tower.lef`` and ``hcal_tpg/hcal_tpg.lef`` in the views
folder of ``make views`` (``build/views``, make variable ``PINOUT_VIEWS``),
writes a listing of each to ``build/pinout/`` and compares it with the
release's listing in ``signoff/pinout/``. ``make signoff`` runs it after
``check-views``, once the views are written.

``scripts/pinout.py`` writes the listing. After a comment line that names its
source, it gives the macro's name, ``CLASS``, ``ORIGIN`` and ``SIZE``, one line
for each pin with its ``DIRECTION``, ``USE`` and any ``SHAPE``, and one line
for each port shape with the pin, the port's number, its ``LAYER`` statement
and the shape as the LEF writes it. Pins are sorted by name with bus bits in
numeric order, and each port's shapes by layer and coordinates, so the order
in which an abstract lists them does not count. Antenna figures and
obstructions are left out, because they may change between releases.

The comparison skips comment lines and prints a unified diff of every other
line that differs. The check fails on any difference, on a missing or empty
LEF or reference listing, on a LEF that ends inside a block or holds other than
one macro, and on a statement that the script does not read. In a pin it reads
``DIRECTION``, ``USE``, ``SHAPE``, the antenna statements and ``PORT``. Both
levels are compared in every run, and the last line is
``pinout-check: PASS`` or ``pinout-check: FAIL`` with the levels that failed.

Release 1.0 has this pin-out. Neither abstract writes an ``ORIGIN``:

==============  ===================  ====  ===========
Level           Size (um)            Pins  Port shapes
==============  ===================  ====  ===========
``tpg_tower``   2819.52 by 434.70    257   404
``hcal_tpg``    3893.28 by 1939.14   725   959
==============  ===================  ====  ===========

Each count of pins holds ``VDD`` and ``VSS``. If a release changes the pin-out
on purpose, you write its listings with ``scripts/pinout.py LEF --release N
--output signoff/pinout/LEVEL.pins``.

The 16-channel derivative has no released pin-out yet, so ``make CONFIG=d4
pinout-check`` fails on both levels with ``no released pin-out at
signoff/pinout/tpg_tower_d4.pins`` (and ``hcal_tpg_d4.pins``). At its release
you write both listings from its final views and commit them to
``signoff/pinout/``:

.. code-block:: sh

   make CONFIG=d4 pinout-listings PINOUT_RELEASE=N PINOUT_LISTINGS=signoff/pinout

Without ``PINOUT_LISTINGS`` the listings go to ``build/d4/pinout/release/``.
On the derivative's first layouts the partition's abstract was 3278.4 by
491.4 um with 307 pins and 478 port shapes, and the top's 4352.16 by 2165.94 um
with 765 pins and 1025 port shapes.

The check was seen to fail on a scratch copy of the partition's abstract in
the build folder with the ``cfg_ack`` rectangle moved up by 0.2 um::

   -  cfg_ack port 1 LAYER Metal3 RECT 2818.8 252.32 2819.52 252.52
   +  cfg_ack port 1 LAYER Metal3 RECT 2818.8 252.52 2819.52 252.72
   pinout: FAIL tpg_tower differs from signoff/pinout/tpg_tower.pins in 1 line left out and 1 line new
   pinout-check: FAIL, tpg_tower

A views folder without abstracts failed with ``no LEF at`` for both levels,
and an abstract cut short and one with a ``MUSTJOIN`` statement failed as well.
A copy with one ``ANTENNAGATEAREA`` doubled passed, as it should.

Own checks of the derivative
----------------------------

The 16-channel derivative (``CONFIG=d4``) runs the same own checks as the
released block, on its own design file, netlists and views. The four-state
test takes the RTL and its defines from ``designs/hcal_tpg_d4.json``, the
scan shift tests expect 8 chains in ``tpg_tower_d4`` and 10 in
``hcal_tpg_d4``, and the stream comparison gives the testbench the defines of
the design file's bench on both sides. The memory and clock-cell map sizes
its rows from the package with the design file's defines (the port map,
Memories), so it expects 18 memories where the block has 14.

These ran on the derivative's first routed layouts, with the sky130 reference
from ``make CONFIG=d4 synth-ref`` (2 min 38 s on four threads):

====================================  ========================================  ========
Target                                Result                                    Time (s)
====================================  ========================================  ========
``four-state``                        9 passed, 0 failed                        1.0
``scan-shift-tower``                  8 chains of 292 or 293 flops pass         1.9
``scan-shift-top``, routed partition  10 chains of 90 to 1432 flops pass        7.4
``port-map``, routed netlists         17 rows pass, 18 memories                 3.9
``stream-compare``                    12 tests, every stream equal, latency 25  173
``views``, into a scratch folder      24 files and the manifest                 95
``view-names``, against release 1.1   passed                                    9.2
====================================  ========================================  ========

Each check was seen to fail on a bad input kept in a scratch folder. The
four-state test failed on the AHB slave copy without the reset of ``state``
and ``ahb_hreadyout`` (82 faults on ``ahb_hreadyout``). The top's scan shift
test stopped when given the 12-channel partition netlist, which
``hcal_tpg_d4`` does not instantiate. The map failed with the 12-channel
design file (the port map, Running the check). The stream comparison failed
when the defines were left out (``STREAM_DEFINES=``), because the testbench
then looks for ``hcal_tpg`` in the derivative's netlists. The view name
check failed as the notes on the hand-off views describe (Names of both
configurations). ``check-views`` needs the derivative's sign-off reports and
was not run.

Whole sign-off
--------------

``make signoff`` (``scripts/signoff.sh``) signs off both levels of a
configuration, and ``make signoff-d4`` the derivative's. ``ECO`` selects the
release that they judge:

===========  =======  ========================  =======================================================
``ECO``      Release  Stage and configurations  Layout steps before sign-off
===========  =======  ========================  =======================================================
2 (default)  1.5      ``13_metal_eco2``,        release 1.3's layouts rebuilt and held to release 1.3's
                      ``LEVEL_eco2``            manifest, release 1.4's ECO run on them and held to
                                                release 1.4's manifest, then the second ECO
1            1.4      ``12_metal_eco``,         release 1.3's layouts rebuilt and held to its manifest,
                      ``LEVEL_eco``             then the first ECO
0            1.3      ``11_finish``, ``LEVEL``  release 1.3's layouts rebuilt
===========  =======  ========================  =======================================================

The manifests are the committed ``runs/views_manifest.tsv`` and
``runs/views_manifest_d4.tsv`` of release 1.4. Their ``LEVEL.base.def`` rows
hold release 1.3's final DEFs and their ``LEVEL.def`` rows release 1.4's. A
difference stops the build before an ECO starts. With ``ECO`` 1 or 2 the
patched RTL of the release is synthesized beside the layouts, and the
release's sign-off configurations, the four-state test and the port checks
read it. Release 1.5's partitions take the netlist described under the
proofs of release 1.5 instead.

The partition is laid out first. With ``ECO`` 1 or 2 its hand-off abstract
and timing views are then written into the release's views folder, which
the top's sign-off reads, and release 1.3's top reads the flow's own
partition views. The partition is signed off while the top is laid out, and
the top is signed off beside the own checks that need no sign-off output. Every step
writes its log and status to ``build/signoff_all`` (``build/d4/signoff_all``
for the derivative). The own checks are:

=====================================  ==============================================================
Group                                  Steps
=====================================  ==============================================================
Every release                          scan shift of both levels, four-state reset test, memory and
                                       clock-cell map, stream comparison with the sky130 reference
                                       of the release's RTL, parasitics, the placed and routed
                                       equivalence chains of both levels, hand-off views and, in the
                                       derivative, their names, flat timing, clock-tree slew, layout
                                       targets, feed lists, correlation with sign-off, cell and power
                                       classes, reset distribution, reload check of the views and
                                       pin-out check
Release 1.5 (``ECO=2``)                capture cycle, retention and resets at scan exit of both
                                       levels, the masks against both earlier releases, the nets
                                       changed, the spares used, the capture, functional and base
                                       equivalences of both levels (see Checks of the release 1.5
                                       ECO) and the edges of ``scan_en``
Release 1.4 (``ECO=1``)                capture cycle, masks, nets changed, spares used, the capture
                                       and base equivalences (see Checks of the release 1.4 ECO)
                                       and the edges of ``scan_en``
Release 1.3 (``ECO=0``)                spares against the committed listing
=====================================  ==============================================================

``make signoff-d4`` also builds the 12-channel views where they are missing,
for its name check. The script prints a summary of every step with its
result and time, writes it to ``build/signoff_all/summary.txt``, and ends
with the sign-off verdicts. It fails if any step fails, unless
``signoff/pending`` lists that step as open. ``SIGNOFF_RECORD=--record``
makes the sign-off runs write their figures to ``runs/signoff.csv``.

Each release's sign-off reports stay in folders of their own
(``build/signoff/LEVEL``, ``LEVEL_eco`` and ``LEVEL_eco2``), and so do its
views (``views_base``, ``views_eco`` and ``views_eco2`` in the build folder,
see the notes on the hand-off views). The summary folder is shared and holds
the last run's.

Continuous integration
----------------------

``.ci/run`` is the test command of every landing. It checks that the
sign-off command, OpenROAD, Verilator and the four team tools are installed,
and then runs every step of ``make ci-steps`` in turn for the 12-channel
block, and every step of ``make ci-steps-d4`` for the derivative beside them
on four cores of its own. Every step runs, so that one failure does not hide
the others, and the run ends with the counts of passed and failed steps. It
fails on any failed step, and when the derivative's steps did not all run.
``make ci`` runs the same steps but stops at the first failure. Both run on
the default ``ECO=2``, so the bench, coverage and mutants run on the
twice-patched RTL.

The 12-channel block has 31 steps and the derivative 5. The 12-channel
block's steps, in order:

===========================================  ===============================================================
Steps                                        What they check
===========================================  ===============================================================
``bench-tower``, ``bench-top``               the testbench with coverage at both levels, on the
                                             twice-patched RTL
``mutants-tower``, ``mutants-top``           the mutant check of both levels
``synth-tower``, ``synth-top``               synthesis of release 1.3's RTL, as the layouts need it
``place-tower``, ``groute-tower``,           the partition's placement and global route, its abstract
``views-tower``                              and timing views
``equiv-tower``                              the placed partition against its RTL
``early-tower``, ``top-place``,              the partition's early sign-off, the top's placement and its
``top-check``, ``early-top``                 check, and the top's early sign-off
``check-floorplan``, ``spares-placed``       the floorplan targets, and the placed partition's spares
                                             against the committed listing
``four-state``, ``scan-shift-tower``         the four-state reset test, the scan shift of the placed
                                             partition
``synth-ref``, ``port-map``                  the sky130 reference synthesis and the memory and clock-cell
                                             map
``frame-proof``                              the four-cycle frame proof
``eco-base-tower``, ``eco-tower-db``         the partition rebuilt to ``11_finish`` and held to release
                                             1.3's checksum, and release 1.4's ECO on it
``eco2-base-tower``, ``eco2-tower-db``       release 1.4's partition held to its checksum, and the second
                                             ECO on it
``equiv2-capture-tower``,                    the second ECO's capture proof and its comparison with
``equiv2-eco-base-tower``                    release 1.4's netlist
``scan-capture-tower``, ``retention-tower``  the capture cycle and the retention simulation of the
                                             partition
``scan-exit-resets-tower``                   the resets of the partition's SRAM write starters
``scan-enable-arrival-tower``                the edges of ``scan_en`` in the partition
===========================================  ===============================================================

The derivative's steps are its synthesis (``synth-tower``), its partition's
placement (``place-tower``) with the floorplan check, its spares against
the committed listing and its bench without coverage (``bench-quick``). CI
leaves to the sign-off targets the routed tops, the whole sign-off of every
level, the partition's functional proof of the second ECO, and every own
check on the tops' ECO layouts, all of the derivative's included but those
above. The release notes give the CI runs of each release.

Not checked
-----------

Scan shift and the ``shift`` mode are covered by the scan simulation, not by
this bench. ``OFFPHASE_COUNT`` is not driven to 65535. A queued accept's wait
is never driven to its saturation at 504. It can reach 504 words only with
seven windows sent ahead of it and the seventh exactly 52 words long (see
Mutants), and the outcome is then the same as the guard's.

While the RTL named its modules through macros, the 12-channel top's
sign-off configuration stopped in its design, bench and coverage checks, and
the mutant checks of all four configurations built the unmutated module (see
Mutants). The figures of this plan for those checks were first taken on a
copy of the RTL with the names written out.

One branch stays uncovered, the reset synchronizer bypass in scan mode. Only
``scan_mode`` selects it, and the bench holds ``scan_mode`` at 0. The scan
tests and the retention simulation drive it on the netlists, where coverage
is not counted. The case of review finding R19 has not been seen to fail on
the RTL, because no faulty RTL was at hand.

Scan is checked without timing. Sign-off times ``func`` and ``shift`` with
both scan controls constant, so only the project's own checks read their
edges and slews. ``scan-enable-arrival`` reads the edges of ``scan_en``. The
partitions' ``scan_en`` pin carries 51.6 fF from release 1.4 (10.2 fF in
release 1.3), and the tops drive it with a slew of up to 0.605 ns, under the
view's limit of 2.50 ns. The second ECO's script reads the slew of
``scan_mode`` at the gated SRAMs' select pins. No simulation runs a capture
cycle or the scan exit with cell delays, so the race between ``clk_ahb``
and ``clk_core`` that the separate capture of ``clk_ahb`` avoids (review
finding L1), and the fall of ``scan_mode`` against the clocks, are unchecked.
The exit stops the clocks before ``scan_mode`` falls, so that no edge meets
it.

The stream comparison runs the cells without delays, so it checks function
and latency, not timing. The project's own equivalence check of the routed
partition directly against its RTL ends undecided, in functional mode and in
capture, so the chains through the placed netlist stand in for both (Tools,
Equivalence). Sign-off's power comes from an activity run without cell
delays, so glitch power is left out. The drop analysis holds each feed point
at an ideal supply (the integration notes, Limits).

In ``saturate`` the split of the drops between the two counters during the
bursts is not checked, because the specification leaves the readout's pace
free. The bench checks their sum there, and each counter alone only in the
phases that take it across 65535.

The reciprocal's boundary cases use tower energies up to 8000 (leading one at
bit 12), because an exact sum above that needs more than two full-scale
channels. Larger energies are checked only with the values that the other runs
give.
