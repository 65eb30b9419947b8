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
``designs/hcal_tpg_d4.json``, and those of the partitions). The partitions
run the same bench through the top, without ``saturate`` and with
``rawbus`` in place of ``scan``. The two top lists must stay equal, and so
must the two partition lists.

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
       below it, and for every antilog entry one window whose time field
       changes if the entry is one lower and one whose field changes if it is
       one higher
     - Every word field by field, and that each case was reached (phase moves
       up, down and to the clamp, energy saturation, time beyond both ends,
       energy at or below zero, a non-owner crossing, a tail, all four
       classes, energies at an index boundary, all 256 antilog entries from
       both sides)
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
   * - ``scan``
     - Calibration and coefficient words in both banks. Traffic with walking
       ones and zeros on ``raw_in`` until the history has gone round, then
       the clocks stop one cycle into a ``COEF_HI`` write, with a readout
       window under way. The entry of the specification (Entry to a scan
       test), with a wait of 100 ns. At 25 MHz, the write in flight and one
       ``COEF_HI`` write to every channel driven at the pins while the
       chains shift, readout windows that read the history in shift, one
       capture (``clk_core`` and ``clk_ro`` together, then ``clk_ahb``
       alone) at the end of a ``FLAG_ENERGY`` read, and 16 more shifts.
       Then the exit with the clocks stopped, the configuration written
       again, the live bank swapped back, and a stream with accepts
     - On the RTL, where no chain moves ``scan_out``, every write in shift
       completes on the bus, every history word read in shift equals its
       value before the scan, and the capture leaves the core's response
       register, behind a closed gate, at its last shift value. After the
       exit ``BANK`` reads its reset value, every loaded coefficient word of
       both banks is unchanged, every word and window of the stream matches,
       and every bit of ``raw_out`` rises and falls. On a stitched netlist
       the findings of shift and capture are printed and not judged
     - Q3, Q4, U2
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
cycles, and that the slave is idle with OKAY between transfers and during its
reset. At every ``clk_ro`` edge of every run ``raw_out`` must equal
``raw_in`` two cycles earlier, with random words unless the run walks its
bits, so the readout and core resets of the reset runs cover the raw bus as
well. The ``scan`` run walks a one and a zero through ``raw_in`` and
requires every bit of ``raw_out`` to rise and fall, which the ``rawbus`` run
of the partitions' lists also does. R3 is also covered by the partition's own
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

Run on the RTL of release 2.0 with the IHP wrapper list, each run with its
own seed, at 8.316 ns, eight runs at a time as the sign-off command starts
them with ``NUM_CORES=8``. The times are the simulator's wall seconds of each
run in the bench check of ``make signoff`` on 2712def (``hcal_tpg``, 12
channels) and ``make signoff-d4`` on 2712def (``hcal_tpg_d4``, 16 channels):

==============  ==========  ==========  ==============  ==============  ===============  ======
Run             Time, 12    Time, 16    Words compared  Words compared  Readout windows  Result
                channels    channels    (12 channels)   (16 channels)   (12 channels)
==============  ==========  ==========  ==============  ==============  ===============  ======
``workload``    0.27        0.72        530             530             9                pass
``fit``         0.55        1.33        1666            1666            0                pass
``phase``       1.69        2.81        2178            2926            0                pass
``frame``       0.15        0.29        1051            1183            0                pass
``bank``        0.25        0.56        1590            1837            8                pass
``readout``     0.38        0.50        2843            2843            30               pass
``reset_core``  0.15        0.35        593             593             23               pass
``reset_ro``    0.11        0.26        513             513             16               pass
``reset_ahb``   1.17        1.70        12068           12193           6                pass
``reset_all``   0.46        1.10        177             177             6                pass
``scan``        1.87        2.88        622             622             10               pass
``saturate``    6.03        8.49        135             135             1                pass
==============  ==========  ==========  ==============  ==============  ===============  ======

All runs print ``latency_cycles`` 25, and ``workload`` prints
``cycles_per_crossing`` 3.000 in both configurations. The ``workload``
run drives exactly what it drove in release 1.1. In the 12-channel block the
``scan`` run stopped the clocks at crossing 562 with a ``COEF_HI`` write in
flight, took 2,174 shift and capture cycles, read all 512 history words
through 15 readout windows in shift and compared 656 coefficient words after
the exit (2,487 cycles, 20 windows and 776 words in the derivative). Sign-off
summed the runs (``rtl_simulation_s``) to 12.9 s for the 12-channel block and
to 20.2 s for the derivative, against its guide of 40 s.

You can measure coverage alone with the sign-off command, in both
configurations and at both levels:

.. code-block:: sh

   signoff run -j 4 signoff/hcal_tpg.toml --only lock,design,bench,coverage --out build/verify/cov_d3
   signoff run -j 4 signoff/tpg_tower.toml --only lock,design,bench,coverage --out build/verify/cov_tower_d3
   signoff run -j 4 signoff/hcal_tpg_d4.toml --only lock,design,bench,coverage --out build/verify/cov_d4
   signoff run -j 4 signoff/tpg_tower_d4.toml --only lock,design,bench,coverage --out build/verify/cov_tower_d4

The coverage checks of ``make signoff`` and ``make signoff-d4`` on 2712def
gave:

=================  =============================  =============================
Level              Lines                          Branches
=================  =============================  =============================
``hcal_tpg``       100% (651 of 651)              100% (283 of 283)
``tpg_tower``      100% (208 of 208)              100% (96 of 96)
``hcal_tpg_d4``    100% (651 of 651)              100% (283 of 283)
``tpg_tower_d4``   100% (208 of 208)              100% (96 of 96)
=================  =============================  =============================

In release 1.5 the tops reached 99.6% of branches (282 of 283), because no
run raised ``scan_mode`` and the reset synchronizers' bypass stayed
uncovered. The ``scan`` run now selects it. Release 1.1's count at the top
was 636 lines and 280 branches.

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
The mutant checks of ``make signoff`` and ``make signoff-d4`` on 2712def
gave the figures below. Those on 40d5436, with the antilog-entry case, gave
the same percentages of all and of control mutants caught:

==============================  ============  ===============  ==========  =======================
Level                           All (of 30)   Control (of 20)  Equivalent  Survivors
==============================  ============  ===============  ==========  =======================
``hcal_tpg``                    30            19               5           1
``tpg_tower``                   28            15               4           7
``hcal_tpg_d4``                 30            19               5           1
``tpg_tower_d4``                28            15               5           7
==============================  ============  ===============  ==========  =======================

Every level must be above the bars of 85% and 70%. The 12-channel figures and
survivors are those of releases 1.1 to 1.5. A mutant that
sign-off set aside by its RAM rule is not counted. In the 12-channel
draws both mutants of the coefficient SRAMs' write gate (``macro_write``
stuck at 1) were caught, and a clock gate's test enable held at 1 survived
in the partition for the reason given below. You can repeat a check alone
with:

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
The RTL now writes every declaration out, chosen by ``TPG_DERIVATIVE``.

The ``phase`` run, the class and reciprocal cases of ``fit``, the complement
and second read of the register map, and the early transfers of the reset
runs were added for mutants that earlier draws left alive.

The last case of ``fit`` was added for a fault outside the draw: antilog
entry 155 one lower (43073 for 43074) passed every run. A change of one in
an entry moves the product of time sum and reciprocal by the time sum alone,
so it changes the time field only where that product lies less than one time
sum from a step boundary. The earlier cases put sums on a step boundary, but
sums below 8000 cross it only by chance. The case now plans, for each of the
256 entries, a tower energy at that entry and a time sum whose field changes
if the entry is one lower, and another whose field changes if it is one
higher. The quotient moves monotonically with the entry, so every change of
a single entry changes a primitive word. The bench records from the model's
sums which entries each window shows, and fails unless every entry is shown
from both sides.

The case was seen to fail on scratch copies outside the repository, in the
``fit`` run. With entry 155 at 43073 it reported one wrong word in each
configuration::

   ERROR  165388.6 ns: primitive of crossing 6609 (window edge 19863, bank 0): expected 1186958595859585 got 1186118595859585 valid 1
     tower 2: energy 389/389 time 5/4 flag 1/0 (expected/got); E 12465 S 62320 t 5 class 0 Q 23400

With entry 0 one higher (65537), entry 100 one higher (50263) and entry 255
one lower (32856), the 12-channel run reported one wrong word each. A copy of
the bench that left the second time crossing of each case empty reported
``antilog entries not shown: 256 from below, 256 from above``.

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

========================  ===========================  =================================
Target                    Netlists                     Results in
========================  ===========================  =================================
``equiv-tower``           placed partition and RTL     ``build/tpg_tower/equiv``
``equiv-capture-tower``   the same, in capture         ``build/equiv_capture/tpg_tower``
``equiv-routed-tower``    routed and placed partition  ``build/equiv_chain/tpg_tower``
``equiv-top``             placed top and RTL           ``build/hcal_tpg/equiv``
``equiv-capture-top``     the same, in capture         ``build/equiv_capture/hcal_tpg``
``equiv-routed-top``      routed and placed top        ``build/equiv_chain/hcal_tpg``
========================  ===========================  =================================

The capture proofs hold ``scan_mode`` at 1 and ``scan_en`` at 0, where every
clock gate opens only with its own enable and every SRAM's ``A_WEN`` is held
low (see Scan checks). The routed comparisons leave both controls free, so
they carry the functional and the capture proof to the routed netlist.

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

``make signoff`` runs ``equiv-top``, ``equiv-capture-top`` and
``equiv-routed-top`` in turn after the top's layout, and beside them
``equiv-routed-tower`` and ``equiv-capture-tower``. CI runs ``equiv-tower``
and ``equiv-capture-tower``, because it reaches the top's placement only
after them.

The placed and the routed netlist come from the same RTL, so the second step
compares them as they are. Releases 1.4 and 1.5 compared their ECO netlists
with edited copies of the placed netlist instead (see Earlier releases).
``make signoff`` and ``make signoff-d4`` on 2712def gave (``equiv-tower`` from
CI on cbf5d57, whose layouts are those of 2712def):

========================  =======================================  =======================================
Target                    12 channels                              16 channels
========================  =======================================  =======================================
``equiv-tower``           pass, in CI                              pass, in CI
``equiv-capture-tower``   pass, 14 s                               pass, 17 s
``equiv-routed-tower``    pass, 10,343 points, 1,892 registers,    pass, 13,449 points, 2,456 registers,
                          3 s                                      2 s
``equiv-top``             pass, 13 s                               pass, 11 s
``equiv-capture-top``     pass, 11 s                               pass, 11 s
``equiv-routed-top``      pass, 15,210 points, 2,795 registers,    pass, 16,050 points, 2,955 registers,
                          2 s                                      4 s
========================  =======================================  =======================================

``equiv-tower`` is a CI step of both configurations and not one of the
sign-off targets.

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

Proof against release 1.5
-------------------------

Release 2.0 writes both metal-only ECOs into the RTL, and ``make rtl-proof``
(``scripts/rtl_proof.mk``) proves that this RTL does what release 1.5's
twice-patched RTL did, at both levels and with both scan controls free. The
reference is rebuilt from git at every run: ``git archive 0dbfc2e rtl
designs design.json eco``, then that commit's ``eco/test_enable.patch`` and
``eco/sram_write_hold.patch`` applied in order with ``patch --fuzz=0``. The
target fails with its reason where git is missing, where the commit is not
in the repository and where a patch does not apply exactly.

The equivalence checker takes no RTL as the netlist under test (it refused
one), so a synthesis of the release 2.0 RTL stands between the two, written
to ``build/rtl_proof/synth`` apart from the flow's netlists. At each level
that netlist is proved equal to the release 2.0 RTL and to release 1.5's
twice-patched RTL, with no input held and ``scan_out`` compared. The top
reads the partition as a black box and lists ``clk_core``, ``clk_ro`` and
``clk_ahb`` as clocks. Each proof shows that the netlist can stand in for
that RTL, with the registers matched by the checker, so the statement that
the two RTL versions agree rests on the pair. At the top both versions leave
the default of some multi-way muxes unknown (in ``u_frame``,
``u_ahb_slave`` and ``u_config_core``), and the checker takes those values
as free.

A third proof compares the two RTL versions directly with the open tools
(``scripts/rtl_proof_direct.tcl``). Yosys reads each version flat through
its SystemVerilog front end, with the cells and SRAMs as black boxes known
by their Liberty pins, and pairs wires, registers and black boxes by name.
A register or black box without a partner of the same name and type stops
the proof. Each paired register keeps one output for both sides, so the
pairs start equal and need no reset, and every pair is then proved by SAT
and induction. Both sides read an unknown value as 0. The proof passes only
where no equivalence is left unproven. A level passes only where all three
proofs end with their own pass line, and an undecided proof fails it.

``make rtl-proof-mutant`` is the check's failure test. It copies ``rtl/``
twice and reverts exactly one line in each copy (the rule fails where its
edit changes any other number of lines):

=================  =========  ====================================================================
Copy               Level      Line reverted
=================  =========  ====================================================================
``sram``           partition  ``assign macro_write = write;`` in the coefficient SRAM wrapper
``test_enable``    top        the ``scan_en`` connection of ``u_ahb_slave`` in ``hcal_tpg.sv``
                              back to ``scan_mode``
=================  =========  ====================================================================

Each copy is synthesized and proved against release 1.5's twice-patched RTL,
and it counts as caught only where the checker ends with "not equivalent".
The direct proof must also leave an equivalence of the copy unproven. An
undecided, refused or broken proof leaves the copy uncaught and fails the
target. The first ``test_enable`` copy reverted the primitive formatter's
gate and ended undecided after 7.5 minutes, because that gate's word is zero
whenever the gate is shut. The copy therefore reverts the AHB slave's gates.
The history SRAMs' gate is not reverted by this check.

==========================  ========================================  ========================================
Figure                      ``make signoff`` on 2712def               ``make signoff-d4`` on 2712def
==========================  ========================================  ========================================
``rtl-proof``               all six proofs pass, 130 s                all six proofs pass, 168 s
Direct proof                10,285 (partition) and 8,150 (top)        13,381 (partition) and 8,630 (top)
                            equivalences proved                       equivalences proved
Synthesis, partition        22,980 cells                              30,579 cells
Synthesis, top              19,287 cells                              20,260 cells
``rtl-proof-mutant``        both copies refused by both proofs,       both copies refused by both proofs,
                            202 s                                     306 s
Difference of ``sram``      ``A_WEN`` of all three coefficient        ``A_WEN`` of all four coefficient
                            SRAMs, 6 of 10,285 direct pairs           SRAMs, 8 of 13,381 direct pairs
                            unproven                                  unproven
Difference of               the inputs of ``u_ahb_slave``'s address   the same gate inputs, 5 of 8,632
``test_enable``             and data gate cells, 5 of 8,152 direct    direct pairs unproven
                            pairs unproven
==========================  ========================================  ========================================

Note that ``rtl/`` differs from the patched copy only in two assertions of
the channel and its SRAM schedule, which rest while ``scan_mode`` is high and
which the proofs leave out, so the proof guards the later edits of the RTL.

Scan checks
-----------

Every clock gate takes its test enable from ``scan_en``, and every SRAM's
write enable is held low while ``scan_mode`` is high (specification, Scan
controls and SRAM contents in scan). A scan test is entered and left with
the clocks stopped (specification, Entry to a scan test and Exit from a scan
test). Sign-off times both modes with the scan controls constant, and every
bench run but ``scan`` holds them low, so the checks below look at the scan
controls themselves. All of them read the final layouts (``11_finish``) of
both levels, except the capture proofs, which read the placed netlists. The
notes on the tests give the simulations in full.

===========================  ===========================  ===================================================  ===================================================
Check                        Targets                      Passes when                                          Seen to fail on
===========================  ===========================  ===================================================  ===================================================
Scan shift                   ``scan-shift-tower``,        every bit leaves ``scan_out`` exactly the chain's    a chain with two flops swapped, a top chain that
                             ``scan-shift-top``           length of shifts after it went in, and each chain    skips a partition
                                                          has the length of the stitch logs
Equivalence in capture       ``equiv-capture-tower``,     the placed netlist equals the RTL with               release 1.3's placed netlists, at ``A_WEN``
                             ``equiv-capture-top``        ``scan_mode`` 1 and ``scan_en`` 0
Capture cycle                ``scan-capture-tower``,      after a load and one capture edge, every flop        release 1.3's final netlists, and a copy with one
                             ``scan-capture-top``         behind a closed gate shows its loaded bit and        gate put back on ``scan_mode``
                                                          every other flop its next state
Retention through scan       ``retention-tower``,         every SRAM word survives random patterns and the     release 1.4's netlists, and copies gated on
                             ``retention-top``            exit, and at the top the restored stream matches     ``scan_en``
                                                          the reference model
Resets at scan exit          ``scan-exit-resets``         every register that can start an SRAM write is       a reset tied high, a reset moved to ``scan_en``, an
                                                          cleared by a reset port with ``scan_mode`` high      inverter in a reset path
Edges of ``scan_en``         ``scan-enable-arrival``      both edges reach every scan-enable and               a shift period of 12 ns
                                                          test-enable pin within the shift budget
Edges of ``scan_mode``       ``scan-mode-arrival``        both edges reach every SRAM write gate and reset     entry waits of 0.1 and 3 ns, a readout reset of
                                                          bypass within the wait after them                    1 ns, release 1.4's partition
===========================  ===========================  ===================================================  ===================================================

The bench's ``scan`` run covers the same controls on the RTL (see Runs).

Capture
~~~~~~~

The capture proofs are described under Equivalence, and the capture cycle in
the notes on the tests (Capture checks). With seed 1 the capture cycle
closed 42 of the 12-channel partition's 63 gates and 189 of the 298 gates of
the top with its four partitions (48 of 81 and 229 of 370 in the
derivative), and every gate took its test enable from ``scan_en``. ``make
signoff`` and ``make signoff-d4`` on 2712def gave:

========================  ==================================  ==================================
Target                    12 channels                         16 channels
========================  ==================================  ==================================
``scan-shift-tower``      8 chains of 225 or 226 flops pass   8 chains of 292 or 293 flops pass
``scan-shift-top``        10 chains of 90 to 1,144 flops      10 chains of 90 to 1,432 flops
                          pass                                pass
``scan-capture-tower``    1,802 flops pass, 949 behind a      2,342 flops pass, 938 behind a
                          closed gate                         closed gate
``scan-capture-top``      9,929 flops pass, 4,456 behind a    12,249 flops pass, 5,121 behind a
                          closed gate                         closed gate
========================  ==================================  ==================================

Retention simulation
~~~~~~~~~~~~~~~~~~~~

The retention test loads every SRAM word through the functional path. The
partition writes all 256 words of each coefficient SRAM through ``cfg_*``,
in both banks. The top writes every coefficient word through AHB (6,236
transfers, 8,308 in the derivative) with a bank swap, so that bank 1 is
live, and fills the history with at least 528 windows while the stream is
checked against the reference model. Eight patterns of random chain data
are then shifted for the longest chain, each followed by 4 capture cycles,
in which the top pulses ``clk_ahb`` in a cycle of its own. A 64-bit flush
through every chain shows that the scan reached every flop. The exit follows
the specification (Exit from a scan test), with the resets held 80 ns
(core), 50 ns (readout) and 80 ns (AHB), and every word is compared 20 core
cycles after the release. At the top the same configuration is written
again, a ``BANK`` swap makes bank 1 live again, no coefficient is loaded,
and at least 64 windows must match the model (70 are compared).

==================  ====================================================  ====================================
Level               Release 1.4's netlists                                Release 2.0 (``make signoff`` and
                                                                          ``make signoff-d4`` on 2712def)
==================  ====================================================  ====================================
``tpg_tower``       fails: 211, 206 and 194 of 256 words changed          12 passed, 2 s
``tpg_tower_d4``    fails: 215, 218, 215 and 176 of 256 words changed     13 passed, 4 s
``hcal_tpg``        fails: 512 of 512 words in both history halves,       28 passed, 26 s
                    11 coefficient SRAMs lost all 256 words and one 255,
                    all 70 windows after scan differ from the model
``hcal_tpg_d4``     fails: 512 of 512 words in both history halves,       32 passed, 45 s
                    15 coefficient SRAMs lost all 256 words and one 255,
                    all 70 windows after scan differ from the model
==================  ====================================================  ====================================

Besides release 1.4's netlists, the test was seen to fail on copies whose
added muxes select on ``scan_en`` in place of ``scan_mode``. The partition
lost 8 to 12 words, and the top 16 words in each history half, with 47 of 70
windows wrong after scan. It also failed on a netlist with no SRAM, a chain
count of 0, a missing netlist, a time-out of 5 s and a define that the
simulator refused.

The cells switch without their timing, so the test checks the logic of the
hold and not the arrival of ``scan_mode`` at the macros, which
``scan-mode-arrival`` times. The reads of the SRAMs in scan, ``A_MEN`` and
``A_REN`` are not checked. The history words are compared with their own
state before scan, not with the model, and the readout is not exercised. A
gate that selects on ``scan_en`` can write only in the capture cycles, so
the test catches it through its 32 capture edges, and that catch was seen at
three seeds.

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

These are the figures of ``make signoff`` on 2712def for the
12-channel block and of ``make signoff-d4`` on 2712def for the
derivative, the same as on the layouts of releases 1.4 and 1.5. At the tops the two flops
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

Edges of scan_en
~~~~~~~~~~~~~~~~

``make scan-enable-arrival`` times both edges of ``scan_en`` at every
scan-enable pin (``SCE`` of the scan flops) and every test-enable pin (``SCE``
of the clock gates) of both levels, against the bound of the specification
(Edges of scan_en around a capture edge). It reads each final layout in the
shift mode at the slow corner, extracts it as sign-off does, launches
``scan_en`` at 0 ns and reports each pin's margin as 40 ns less the 10 ns
budget, the later edge's arrival and the pin's setup. At a top it follows
``scan_en`` through each partition's pin into the partition, reading the
partition's hand-off views. It fails on a negative margin, on a search that
returns 100,000 ends or more and on a session that ends without its pass
line. It was seen to fail on the partition of the development layouts of
release 2.0 with the shift period given as 12 ns (``ARRIVAL_PERIOD=12``),
where 225 pins missed it, the worst by 0.340 ns::

   scan_enable: fault: 225 pins miss the shift period
   scan_enable: FAIL tpg_tower at 11_finish in 10.3 s

``make signoff`` and ``make signoff-d4`` on 2712def gave these worst
margins, which the specification gives
with their pins. Release 1.4's layouts (commit 64390cf) read 27.443 and
21.873 ns at the 12-channel block's scan flops:

================  ==========================================  ==========================================
Level             Worst scan flop (ns)                        Worst clock gate (ns)
================  ==========================================  ==========================================
``tpg_tower``     27.660                                      27.703
``hcal_tpg``      24.528 (``u_raw_bus.first_stage``)          24.624 (in ``u_tower2``)
``tpg_tower_d4``  27.464                                      27.666
``hcal_tpg_d4``   22.968 (in ``u_tower0``)                    23.169 (in ``u_tower0``)
================  ==========================================  ==========================================

Edges of scan_mode
~~~~~~~~~~~~~~~~~~

``make scan-mode-arrival`` (``scripts/scan_mode_arrival.mk``) times both
edges of ``scan_mode`` at every SRAM write gate and reset bypass of both
levels, against the waits that the entry and the exit leave
(specification, Edges of scan_mode at the SRAM gates and reset bypasses). It
reads each final layout at the slow corner with extracted wires, frees
``scan_mode`` and launches each edge alone at 0 ns. The gate of an SRAM is
the last cell before its ``A_WEN`` that is not a buffer or an inverter, and
a reset bypass is a cell on ``scan_mode`` whose output reaches an
asynchronous reset and whose other inputs come from one reset port. The
bounds are:

=====  ==============  ===============================================================
Edge   Pin             Must arrive within
=====  ==============  ===============================================================
rise   SRAM gate       the entry's wait (80 ns), less the ``A_WEN`` setup
rise   reset bypass    the entry's wait (80 ns)
fall   SRAM gate       80 ns, the longest reset, after whose release the clocks start
fall   reset bypass    its own reset's minimum length (``rst_core_n`` 80 ns,
                       ``rst_ro_n`` 50 ns, ``rst_ahb_n`` 80 ns)
=====  ==============  ===============================================================

The waits are make variables (``SCAN_MODE_ENTRY_WAIT_NS``,
``SCAN_MODE_RESET_LENGTHS_NS``). The check fails on counts other than the
RTL gives (3 or 4 write enables a partition, 2 a top, 3 bypasses and 4
partitions at a top), on a pin that is not reached by both edges, on a level
without such pins and on a negative margin. It was seen to fail with
``SCAN_MODE_ENTRY_WAIT_NS=0.1`` (partition, -1.871 ns) and ``=3`` (top,
-0.118 ns), with ``rst_ro_n`` given 1 ns (top, -0.520 ns), and on release
1.4's partition, whose ``A_WEN`` pins ``scan_mode`` does not reach.

At both tops synthesis shares one ``sg13g2_and2_1`` between the two history
SRAMs, so the check counts write enables, not gates. Two ``o21ai`` cells of
the AHB slave's load logic also take ``scan_mode``. They feed no SRAM and no
reset, and the check lists them without timing them. The worst margins were:

================  ======================================  ===========================================
Level             ``make signoff`` and ``make             Release 1.5's layouts
                  signoff-d4`` on 2712def (ns)
================  ======================================  ===========================================
``tpg_tower``     78.029                                  77.640
``hcal_tpg``      48.480 (fall at the ``rst_ro_n``        49.186
                  bypass)
``tpg_tower_d4``  77.522                                  77.301
``hcal_tpg_d4``   48.571 (fall at the ``rst_ro_n``        49.018
                  bypass)
================  ======================================  ===========================================

Hold buffers and delay cells
----------------------------

``make hold-cells`` (``scripts/hold_cells.py``) counts in each level's final
DEF the hold buffers, which the hold repair names ``hold*``, and the delay
cells (``sg13g2_dlygate4sd*``). It prints the masters of the hold buffers
and writes ``build/hold_cells.tsv``. The counts have no bound. They show
whether the hold repair keeps to the ends that need it (design review, K5
and Q1). The script fails on a DEF without its ``COMPONENTS`` section, on a
missing DEF and on an argument that is not ``LEVEL=DEF``, and was seen to do
so on each.

================  ===================================  ==========================================
Level             Release 1.5 (``13_metal_eco2``),     Release 2.0 (``make signoff`` and
                  hold buffers / delay cells           ``make signoff-d4`` on 2712def)
================  ===================================  ==========================================
``tpg_tower``     355 / 255                            351 / 239
``hcal_tpg``      326 / 97                             117 / 97
``tpg_tower_d4``  453 / 364                            407 / 355
``hcal_tpg_d4``   455 / 121                            149 / 118
================  ===================================  ==========================================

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

In ``make signoff`` on 2712def all 19 checks passed, and every sum
equals its sign-off figure within 1 nW. ``make signoff-d4`` on
2712def gave ``power_classes: PASS, 19 checks`` as well.
In release 1.4 the top's clock tree and gates group of the 12-channel block
read 56.3 uW below sign-off's ``clock_power_mw``, because no class rule names
the delay buffers (``clk_core_sink_delay*``, ``clk_ro_sink_delay*``) that the
top's ECO stage puts on crossing registers' clock pins. The 12-channel top
of release 2.0 needs none of them. The derivative's top carries 27 of them
and two ``clk_core_delay*`` buffers in its core tree, which no class rule
names either, so its group reads 63.4 uW below ``clock_power_mw``, within the
tolerance of 106 uW. The spares draw leakage alone, 0.0001 mW
at each level in the class tables:

================  ======  ==========================  =====================================
Level             Cells   Spare power                 Of which spare flops
================  ======  ==========================  =====================================
``tpg_tower``     432     0.074 uW                    27 flops, 0.019 uW
``hcal_tpg``      448     0.107 uW                    28 flops, 0.022 uW
``tpg_tower_d4``  528     0.090 uW                    33 flops, 0.024 uW
``hcal_tpg_d4``   448     0.107 uW                    28 flops, 0.022 uW
================  ======  ==========================  =====================================

The power in uW is the sum of the spares' lines in sign-off's power table,
which the class tables round to 0.0001 mW. The 12-channel block's power
divides as follows (mW, corner ``typ_1p20V_25C``, run ``workload``, ``make
signoff`` on 2712def), with release 1.4's block figures (commit
64390cf) beside it:

=========================  ========  ==================  ========  =======  =====  ===========
Class                      Top       Four partitions     Block     Leakage  Share  Release 1.4
=========================  ========  ==================  ========  =======  =====  ===========
registers                  5.7836    17.7342             23.5178   0.0068   28.4%  23.7173
clock tree and gates       3.3335    9.4594              12.7929   0.0012   15.5%  13.7987
SRAMs                      0.1087    28.2498             28.3586   0.0030   34.3%  28.3585
logic                      0.4785    9.9198              10.3983   0.0118   12.6%  10.2257
port buffers and repair    4.3260    3.3799              7.7059    0.0027   9.3%   7.5486
tie, fill and antenna      0.0000    0.0000              0.0001    0.0001   0.0%   0.0001
spare                      0.0001    0.0003              0.0004    0.0004   0.0%   0.0004
total                      14.0305   68.7435             82.7739   0.0261   100%   83.6493
=========================  ========  ==================  ========  =======  =====  ===========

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

The derivative's listings are those of release 1.2, written from its final
views with:

.. code-block:: sh

   make CONFIG=d4 pinout-listings PINOUT_RELEASE=N PINOUT_LISTINGS=signoff/pinout

Without ``PINOUT_LISTINGS`` the listings go to ``build/d4/pinout/release/``.
The partition's abstract is 3278.4 by 491.4 um with 307 pins and 478 port
shapes, and the top's 4352.16 by 2165.94 um with 765 pins and 1025 port
shapes. From release 2.0 the derivative's partition and top take these
committed pin-outs in their pin stages, as the 12-channel block takes
release 1.0's, because a new netlist had moved the derivative partition's
pins. ``make signoff`` on 2712def ended with ``pinout-check: PASS``,
and ``make signoff-d4`` on 2712def as well.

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

``make signoff-d4`` on 2712def ran them on the derivative's final
layouts, with the sky130 reference that ``make CONFIG=d4 synth-ref``
synthesized from ``rtl/``:

====================================  ========================================  ========================
Target                                Result                                    Time (s)
====================================  ========================================  ========================
``four-state``                        9 passed, 0 failed                        1
``scan-shift-tower``                  8 chains of 292 or 293 flops pass         3
``scan-shift-top``                    10 chains of 90 to 1,432 flops pass       8
``port-map``                          17 rows pass, 18 memories                 4
``stream-compare``                    12 tests, every stream matches            187
``views``                             26 files and the manifest                 57
``view-names``                        passed, no name defined twice             489
``check-views``                       16 figures within 0.8 ps                  50
====================================  ========================================  ========================

The check of ``view-names`` itself took 7.4 s. The rest of its time went to
the 12-channel layouts and views, which make built in the derivative's build
folder for the comparison.

Each check was seen to fail on a bad input kept in a scratch folder. The
four-state test failed on the AHB slave copy without the reset of ``state``
and ``ahb_hreadyout`` (82 faults on ``ahb_hreadyout``). The top's scan shift
test stopped when given the 12-channel partition netlist, which
``hcal_tpg_d4`` does not instantiate. The map failed with the 12-channel
design file (the port map, Running the check). The stream comparison failed
when the defines were left out (``STREAM_DEFINES=``), because the testbench
then looks for ``hcal_tpg`` in the derivative's netlists. The view name
check failed as the notes on the hand-off views describe (Names of both
configurations).

Whole sign-off
--------------

``make signoff`` (``scripts/signoff.sh``) lays out and signs off both levels
of the 12-channel block on their final stage, ``11_finish``, and ``make
signoff-d4`` does the same for the derivative. The sky130 reference of the
port checks is synthesized from ``rtl/`` beside the partition's layout. The
partition is laid out first, with the hand-off views that the top's layout
and sign-off read, and is signed off while the top is laid out. The top is
then signed off beside the own checks that need no sign-off output. Giving
``ECO`` stops make with a pointer to commit 0dbfc2e (see Earlier releases).
The steps, in order of their start:

=================================================  ==============================================================
Steps                                              What they do
=================================================  ==============================================================
``synth-ref``                                      the sky130 reference from the release's RTL
``layout-tower``, ``signoff-tower``                the partition to GDS with its views, and its sign-off
``layout-top``, ``signoff-top``                    the top to GDS, and its sign-off
``scan-shift-tower``, ``scan-shift-top``           the scan shift of both final netlists
``four-state``                                     the four-state reset test
``port-map``                                       the memory and clock-cell map on the final netlists
``stream-compare``                                 the stream comparison with the sky130 reference
``spef``                                           the hand-off parasitics of both levels
``scan-capture-tower``, ``scan-capture-top``       the capture cycle
``retention-tower``, ``retention-top``             the retention simulation
``scan-exit-resets``                               the resets at scan exit
``equiv-top``, ``equiv-capture-top``,              the placed top against the RTL in the functional mode and in
``equiv-routed-top``                               capture, then the routed top against the placed one
``equiv-routed-tower``, ``equiv-capture-tower``    the routed partition against the placed one, and the placed
                                                   one against the RTL in capture
``rtl-proof``, ``rtl-proof-mutant``                the proof against release 1.5 and its failure test
``views``, ``view-names``                          the hand-off views, and in the derivative their names
``flat-timing``, ``clock-slew``, ``targets``,      flat timing, clock-tree slew, layout targets, feed lists and
``feeds-check``, ``correlation``                   the correlation with sign-off
``cell-classes-tower``, ``cell-classes-top``,      cells and power by class
``power-classes``
``spares``                                         the spares against the committed listings
``reset-tree``                                     the partition's reset distribution
``hold-cells``                                     hold buffers and delay cells
``scan-enable-arrival``, ``scan-mode-arrival``     the edges of both scan controls
``check-views``, ``pinout-check``                  the reload check of the views and the pin-out check
=================================================  ==============================================================

Every step writes its log and status to ``build/signoff_all``
(``build/d4/signoff_all`` for the derivative). The script prints a summary
of every step with its result and time, writes it to ``summary.txt`` in that
folder with the sign-off excerpts of both levels, and ends with the sign-off
verdicts. It fails if any step fails, unless the step is open. A failed step
is open only if it listed its misses in the file that ``MISSES`` names, with
an end line for each level of the run, and each miss has a row of its step,
level and item in ``signoff/pending`` at no more than the row's figure
(``scripts/open_items.py``). A crash, a missing input and a row under which
nothing failed fail the run. ``SIGNOFF_RECORD=--record`` makes the sign-off
runs write their figures to ``runs/signoff.csv``. ``make signoff`` on 40d5436
ended with ``signoff: 39 passed, 0 open, 0 failed, 0 errors in 6629 s`` and
``SIGNOFF PASS`` for ``hcal_tpg`` and ``tpg_tower``. ``make signoff-d4`` on
40d5436 ended with ``signoff: 39 passed, 1 open, 0 failed, 0 errors in 8891
s`` and ``SIGNOFF PASS`` for ``hcal_tpg_d4`` and ``tpg_tower_d4``. Both ran
side by side and beside CI. Its 40
steps include ``view-names``. Both built the layouts of 2712def byte for
byte, and every sign-off figure in this plan is the same in both runs.

``correlation`` compares the 50 worst setup and hold endpoints of each level
with the flow's timing, against a bound of 50 ps, and fails only after every
level is compared. Its one open miss is the derivative partition's output
port ``scan_out[5]``, 66 ps lower in the flow's timing than in sign-off's
(0.784 against 0.850 ns of setup slack at the slow corner), because the
place-and-route tool counts an output budget from the early arrival at the
reference register and sign-off from the mean. Every register endpoint of
the 50 agreed within 5 ps, and the derivative top within 12 ps. The
12-channel levels agreed within 20 and 9 ps (run record ``signoff_scope``).
``flat-timing`` and ``cell-classes-top`` passed on the derivative's layouts
of 2712def, with a crossing skew of at most 86 ps against the bound of
100 ps (the notes on flat timing, Results) and every added cell in a class.
The 12-channel block passed all three.

Continuous integration
----------------------

``.ci/run`` is the test command of every landing. It checks that the
sign-off command, OpenROAD, Verilator and the four team tools are installed,
and then runs every step of ``make ci-steps`` in turn for the 12-channel
block, and every step of ``make ci-steps-d4`` for the derivative beside them
on four cores of its own. Every step runs, so that one failure does not hide
the others, and the run ends with the counts of passed and failed steps. It
fails on any failed step, and when the derivative's steps did not all run.
``make ci`` runs the same steps but stops at the first failure. The bench,
coverage and mutants run on ``rtl/``.

The 12-channel block has 26 steps and the derivative 9. The 12-channel
block's steps, in order:

============================================  ===============================================================
Steps                                         What they check
============================================  ===============================================================
``bench-tower``, ``bench-top``                the testbench with coverage at both levels
``mutants-tower``, ``mutants-top``            the mutant check of both levels
``synth-tower``, ``synth-top``                synthesis of both levels
``place-tower``, ``groute-tower``,            the partition's placement and global route, its abstract
``views-tower``                               and timing views
``equiv-tower``, ``equiv-capture-tower``      the placed partition against its RTL, in the functional mode
                                              and in capture
``early-tower``, ``top-place``,               the partition's early sign-off, the top's placement and its
``top-check``, ``early-top``                  check, and the top's early sign-off
``check-floorplan``, ``spares-placed``        the floorplan targets, and the placed partition's spares
                                              against the committed listing
``four-state``, ``scan-shift-tower``          the four-state reset test, the scan shift of the placed
                                              partition
``synth-ref``, ``port-map``                   the sky130 reference synthesis and the memory and clock-cell
                                              map
``frame-proof``                               the four-cycle frame proof
``scan-capture-tower``, ``retention-tower``   the capture cycle and the retention simulation of the
                                              partition
``scan-exit-resets-tower``                    the resets of the partition's SRAM write starters
``scan-enable-arrival-tower``                 the edges of ``scan_en`` in the partition
============================================  ===============================================================

The partition's capture cycle, retention simulation, reset trace and
``scan_en`` edges read its final layout, which ``views-tower`` builds. The
derivative's steps are its partition's synthesis, placement, floorplan check
and spares (``synth-tower``, ``place-tower``, ``check-floorplan``,
``spares-placed``), the partition's early sign-off on that placement
(``early-tower``), its placed netlist against the RTL (``equiv-tower``), the
top's synthesis and its early sign-off on that netlist with the partition's
hand-off views (``synth-top``, ``early-top-synth``), and the bench without
coverage (``bench-quick``). CI leaves to the sign-off targets the routed
tops, the whole sign-off of every level, the proof against release 1.5, the
edges of ``scan_mode`` and every own check on the tops' final layouts. CI on
a clean clone of cbf5d57 passed all 35 steps in 24 minutes, and on a clean
clone of 40d5436 in 74 minutes, beside the two release runs.

Earlier releases
----------------

Releases 1.3, 1.4 and 1.5 build and sign off from release 1.5's commit
0dbfc2e, with its ``ECO`` make variable: ``make signoff`` builds release
1.5 (``ECO=2``, the default), ``make signoff ECO=1`` release 1.4 and ``make
signoff ECO=0`` release 1.3, and ``make signoff-d4`` the same for the
derivative. The checks that belong to the two metal-only ECOs run there
alone: the base checks of the rebuilt layouts against the released
manifests (``eco-base-check``, ``eco2-base-check``), the masks against the
earlier releases (``eco-masks``, ``eco2-masks``), the nets changed
(``eco-nets``, ``eco2-nets``), the spares used (``spares-eco``,
``spares-eco2``), the ECO netlists against their bases and against edited
copies of the placed netlists (``equiv-eco-base-*``, ``equiv2-*``,
``equiv-capture-chain-tower``), and the ECO levels' sign-off configurations
(``LEVEL_eco``, ``LEVEL_eco2``), whose ``.limits.toml`` files stay in
``signoff/`` as locked copies. That commit's verification plan gives their
figures and failures.

Not checked
-----------

The scan chains are covered by the scan simulations of the netlists, not by
this bench, because the RTL has no chains. ``OFFPHASE_COUNT`` is not driven to 65535. A queued accept's wait
is never driven to its saturation at 504. It can reach 504 words only with
seven windows sent ahead of it and the seventh exactly 52 words long (see
Mutants), and the outcome is then the same as the guard's.

While the RTL named its modules through macros, the 12-channel top's
sign-off configuration stopped in its design, bench and coverage checks, and
the mutant checks of all four configurations built the unmutated module (see
Mutants). The figures of this plan for those checks were first taken on a
copy of the RTL with the names written out.

The case of review finding R19 has not been seen to fail on the RTL,
because no faulty RTL was at hand. The ``scan`` run's findings in shift and
capture are judged on the RTL alone, because on a stitched netlist the
chains carry scan data in place of the logic's.

Sign-off times ``func`` and ``shift`` with both scan controls constant, so
only the project's own checks read their edges. ``scan-enable-arrival`` and
``scan-mode-arrival`` time them at the slow corner and leave out the terms
that the specification names. No simulation runs a capture cycle, the scan
entry or the scan exit with cell delays, so the race between ``clk_ahb`` and
``clk_core`` that the separate capture of ``clk_ahb`` avoids (review finding
L1) is unchecked. The entry and the exit stop the clocks before
``scan_mode`` changes, so that no clock edge meets it.

The stream comparison runs the cells without delays, so it checks function
and latency, not timing. The project's own equivalence check of the routed
partition directly against its RTL ends undecided, in functional mode and in
capture, so the chains through the placed netlist stand in for both (Tools,
Equivalence). The checker's proofs against release 1.5 go through a
synthesized netlist, because it takes no RTL as the netlist under test, and
the direct proof reads an unknown value as 0 on both sides. The failure test
does not revert the history SRAMs' gate. Sign-off's power comes from an activity run without cell
delays, so glitch power is left out. The drop analysis holds each feed point
at an ideal supply (the integration notes, Limits).

In ``saturate`` the split of the drops between the two counters during the
bursts is not checked, because the specification leaves the readout's pace
free. The bench checks their sum there, and each counter alone only in the
phases that take it across 65535.

The reciprocal's index-boundary cases use tower energies up to 8000 (leading
one at bit 12), because an exact sum above that needs more than two
full-scale channels at unity gain. The antilog-entry case reaches energies
with the leading one at bits 13 and 14 through its gain of 1023, but only the
energies that it plans. Other large energies are checked only with the values
that the other runs give.

The logarithm and slope tables of the reciprocal are not tested entry by
entry. They are reached only through the index-boundary case, whose energies
are random. A probe ran the 12-channel top's bench on scratch copies of the
RTL with four one-off faults. ``LOG_TABLE`` entry 16 one higher failed
``fit`` with two wrong words. ``LOG_TABLE`` entry 45 one lower,
``SLOPE_TABLE`` entry 10 one higher and ``SLOPE_TABLE`` entry 50 one lower
passed all twelve runs.
