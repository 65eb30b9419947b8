HCAL trigger primitive generator: specification
================================================

The trigger primitive generator (``hcal_tpg``) sits in the readout ASIC of a
calorimeter front end. It serves four towers of ``DEPTHS`` depth channels each
(``DEPTHS`` = 3, so 12 channels). Once per bunch crossing every channel is
linearized, calibrated and fitted twice against coefficient templates held in
SRAM. The top sums each tower, divides for the energy-weighted time, flags
delayed towers and sends one 64-bit primitive word per crossing. It keeps the
last 512 primitive words for readout on a trigger accept, and it carries a
neighbour's 192-bit raw-data bus from the west edge to the east edge.

The block is a second-source port of a sky130 part to IHP SG13G2, closed at
120.24 MHz. The sky130 netlist is synthesized only, as the functional and area
reference. Ports and registers are given in the interface description
(interface.rst). This document gives the function bit by bit, the pipeline,
the clocks, the floorplan and the power plan.

Levels
------

=====================  ==========================================================
Item                   Name
=====================  ==========================================================
Top level              ``hcal_tpg``
Hardened partition     ``tpg_tower``, placed four times
Partition instances    ``u_tower0`` (south) to ``u_tower3`` (north)
Sizing parameter       ``DEPTHS`` in ``tpg_pkg`` (3 to 5), never overridden
Modes                  ``func`` and ``shift``
=====================  ==========================================================

Each partition serves one tower. The top holds the frame logic, the
configuration slave, the tower sums and reciprocal units, the primitive
formatter, the history buffer with its readout, the raw-data bus and the reset
synchronizers.

Clocks, resets and modes
------------------------

=============  ===========  ==========  =====================================  ===================
Clock          Frequency    SDC period  Relation                               Uncertainty (setup
                                                                               / hold)
=============  ===========  ==========  =====================================  ===================
``clk_core``   120.24 MHz   8.316 ns    master                                 250 / 50 ps
``clk_ro``     80.16 MHz    12.474 ns   same source as ``clk_core``, timed     375 / 50 ps
                                        synchronous with it
``clk_ahb``    50 MHz       20.0 ns     asynchronous to both                   600 / 50 ps
=============  ===========  ==========  =====================================  ===================

The SDC periods keep the 3:2 ratio exact, so the timer finds the common
24.948 ns frame. Both lie below the specified periods (8.3167 and 12.475 ns).
The closest edges of ``clk_core`` and ``clk_ro`` are 4.158 ns apart, so every
path between them goes register to register with no logic between. The two
trees are balanced against each other within 100 ps at those registers.

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. The synchronized core reset reaches
the four partitions and the top's core logic as a timed path, so all towers
leave reset in the same core cycle. A partition never synchronizes a reset
itself. Reset behaviour and minimum lengths are given in the interface
description.

Inside a partition, ``rst_n`` reaches its reset pins through the buffers that
repair puts on a net of that fan-out, not through a planned tree. That is
acceptable because the release is timed like any path of ``clk_core``, with
recovery and removal checks at every reset pin at both corners, so every
register leaves reset in the same cycle however the delays spread, and
nothing in the design needs the pins to see the edge together. ``make
reset-tree`` measures the distribution on the final layout (release 1.3,
flow extraction, functional mode):

==================  ======  ==========  ================  ===========  =====================
Partition           Corner  Reset pins  Port to pin (ns)  Spread (ns)  Least slack (ns)
==================  ======  ==========  ================  ===========  =====================
``tpg_tower``       slow    974         0.35 to 3.50      3.15         1.19 (recovery)
``tpg_tower``       fast    974         0.13 to 1.27      1.14         0.18 (removal)
``tpg_tower_d4``    slow    1244        0.37 to 3.14      2.77         1.51 (recovery)
``tpg_tower_d4``    fast    1244        0.13 to 1.16      1.03         0.16 (removal)
==================  ======  ==========  ================  ===========  =====================

The slow rows give the late delays and recovery, the fast rows the early
delays and removal. The longest chains hold 14 cells (12 channels) and 18
(derivative). A balanced tree would narrow the spread, but no check needs
that, and the recovery slack already covers the longest chain.

In scan shift (``shift``) all three clocks run at 25 MHz (40 ns) and each
domain shifts its own chains. Chains never mix clock domains. A partition has
8 chains. At the top, core chain k runs through ``u_tower0`` to ``u_tower3``
chain k and then through the top's core registers, and the ``clk_ro`` and
``clk_ahb`` registers get one chain each, so the top has 10 chains.

Scan controls
~~~~~~~~~~~~~

Two ports control scan. ``scan_en`` selects the chain input of every scan
flop (pin ``SCE`` of ``sg13g2_sdfrbpq_*``). ``scan_mode`` switches the output
multiplexer of each reset synchronizer (``tpg_reset_sync``) at the top, so
that the registers' reset pins follow the ``rst_*`` ports directly. The test
enable of a clock gate (pin ``SCE`` of ``sg13g2_slgcp_1`` in
``tpg_clock_gate``) opens the gate whatever its functional enable. Release
1.3 takes every test enable from ``scan_mode``, and releases 1.4 and 1.5 take
it from ``scan_en``. The reset bypass stays on ``scan_mode`` in every
release. From release 1.5 ``scan_mode`` also holds the write enable of every
SRAM low at the macro (see SRAM contents in scan below).

===============  ========  ==========================================  ==========================================
Control          Release   Shift (``scan_mode`` 1, ``scan_en`` 1)      Capture (``scan_mode`` 1, ``scan_en`` 0)
===============  ========  ==========================================  ==========================================
``scan_en``      1.3       scan flops take their chain input           scan flops take their functional input
``scan_en``      1.4, 1.5  scan flops take their chain input, clock    scan flops take their functional input,
                           gates open                                  clock gates follow their enables
``scan_mode``    1.3       reset bypass, clock gates open              reset bypass, clock gates open
``scan_mode``    1.4       reset bypass                                reset bypass
``scan_mode``    1.5       reset bypass, SRAM writes held off          reset bypass, SRAM writes held off
===============  ========  ==========================================  ==========================================

Functional operation needs both controls low, and shift needs both high, so
neither of these two states changes the registers' behaviour between the
releases. Only a capture cycle differs. In release 1.3 every register loads
at the capture edge, and the captured state follows none of the functional
register loading (design review, G1). From release 1.4 a register behind a
gate whose enable is low holds its value in capture, and the other registers
take their next state as they would in functional operation. The resets must
be held high through shift and capture, because the bypass hands the reset
pins to the ports.

A capture cycle pulses ``clk_ahb`` apart from ``clk_core`` and ``clk_ro``,
so that each asynchronous domain has a capture cycle of its own.
``clk_core`` and ``clk_ro`` are timed together and may capture at the same
edge. The AHB slave's ``held_address``, ``held_write`` and ``held_wdata``
(``clk_ahb``, behind ``u_address_gate`` and ``u_data_gate``) feed
``u_config_core.access_*`` (``clk_core``, behind ``u_access_gate``)
directly, 47 bits in all. Hold between the two clocks is a false path in both
modes, and at the fast corner ``clk_ahb`` reaches its registers at about
0.285 ns and ``clk_core`` at about 1.006 ns. If both clocks pulse at one capture
edge while both gates are open, ``access_*`` therefore loads the new held
value in place of the old one.

Release 1.4 moves the test enables in metal alone on release 1.3's layouts
(see Metal-only ECO of release 1.4), and release 1.5 gates the SRAM write
enables in metal alone on release 1.4's (see Second metal-only ECO of
release 1.5).

SRAM contents in scan
~~~~~~~~~~~~~~~~~~~~~

The enables of the coefficient and history SRAMs come from registers on the
chains, and the macros' clocks are not gated. In releases 1.3 and 1.4 every
shift and capture edge can therefore write a random word to a random address,
and the SRAM contents are lost in scan. From release 1.5 each SRAM wrapper
holds the macro's write enable low while ``scan_mode`` is high (pin
``A_WEN`` of every coefficient SRAM and of every history SRAM's write port).
Reads stay live, and every other macro pin is driven as in release 1.4.

=======  ==============================================  ==============================================
Release  SRAM writes in shift and capture                What a scan test leaves
=======  ==============================================  ==============================================
1.3      random words at random addresses                no SRAM word that can be trusted
1.4      random words at random addresses                no SRAM word that can be trusted
1.5      none, ``A_WEN`` is low at every macro while     every SRAM word as it was before the test
         ``scan_mode`` is high
=======  ==============================================  ==============================================

In releases 1.3 and 1.4 every coefficient must be loaded again after a scan
test. The history needs nothing in any release, because the readout sends no
word written before the core reset (History buffer and readout).

Exit from a scan test
~~~~~~~~~~~~~~~~~~~~~

When the last pattern has been shifted, the chain registers hold random bits,
and some of them drive the SRAMs' enables and the configuration handshake.
If ``scan_mode`` fell while those bits stood and a clock ran, the next edge
could write an SRAM before any reset had cleared them (design review, N1). A
scan test therefore ends in this order:

#. The three clocks stop after the last shift.
#. ``rst_core_n``, ``rst_ro_n`` and ``rst_ahb_n`` are asserted while
   ``scan_mode`` is still high. The reset bypass gives the reset pins direct
   control, so every register with a reset is cleared at once, those of the
   partitions included.
#. ``scan_mode`` and ``scan_en`` are lowered, with the clocks still stopped.
#. Each reset is held for its minimum length (interface description,
   Resets) and released.
#. The clocks start.

When ``scan_mode`` falls, each reset pin goes back to its synchronizer,
whose flops the asserted port has already cleared, so the pins stay low. Each
domain then leaves reset two cycles of its own clock after the clocks start,
and the partitions' ``rst_n`` follows the core reset.

Every register that can start an SRAM write has a reset that this order
asserts, and ``make scan-exit-resets`` traces them in the netlists (the
verification plan, Checks of the release 1.5 ECO). Two flops are outside
that rule by design, the AHB slave's acknowledge synchronizer
(``u_ahb_slave.u_acknowledge``). It has no reset, so that after a bus reset
the slave still sees an acknowledge that the core holds. Its flops can only
hold the slave in ``START``. ``rst_ahb_n`` sets the slave to ``READY`` with
its request low, and the slave leaves ``READY`` only for a new bus transfer,
so these flops cannot start a write. The ``core_ready`` synchronizers of the
readout and of the slave have no reset either. They are not traced, because
the readout only reads the history and the slave starts nothing without a
bus transfer.

Restore after a scan test
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the SRAM words outlast a scan test. The configuration registers and the
select of the live coefficient bank are chain registers, so the exit resets
them, with bank 0 live, whichever bank was live before (design review, N3).
From release 1.5 the block is restored by writing the configuration
registers again and, where bank 1 was live before the test, by a bank swap
(a write of 1 to ``BANK``), which makes it live again. No coefficient is
loaded again, and the other bank keeps its words as well. In releases 1.3 and
1.4 every coefficient must be loaded again.

Edges of scan_en around a capture edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times ``func`` and ``shift`` with both controls as constants, so it
times no edge of ``scan_en``. In a capture, ``scan_en`` falls before the
capture edge and rises again before the first shift edge after it. From
release 1.4 both edges also reach the clock gates. The fall closes the gates
whose enables are low, and such a gate stays closed until the rise reaches
its ``SCE``. Both edges must therefore meet one bound at every scan-enable pin
(``SCE`` of the scan flops) and every test-enable pin (``SCE`` of the clock
gates). At the slow corner the bound reads

   reference arrival + 10 ns + port-to-pin delay + setup + setup uncertainty
   <= 40 ns + clock arrival at the pin's own cell

The reference arrival is the mean arrival of ``clk_core`` at the top's
registers, from which the 10 ns shift budget counts as every input budget
does. The port-to-pin delay is the later of the two edges. The clock arrival
is taken at the pin's own cell because a gate closes at its own ``CLK`` pin,
which lies upstream of the registers that it gates.

``make scan-enable-arrival`` measures the bound on the ECO layouts of all four
levels. It launches ``scan_en`` at 0 ns, takes the latest arrival of either
edge at each pin and reports the margin as 40 ns - 10 ns - delay - setup. At a
top it follows ``scan_en`` through each partition's pin to the pins inside the
partition. The margin leaves out two terms. The reference arrival exceeds the
earliest clock arrival at a gate or flop by less than 2.5 ns at the slow
corner, and the largest setup uncertainty is 0.6 ns (``clk_ahb``). Together
they come to less than 3.1 ns, far below the worst margin of 21.84 ns that
the release runs of 64390cf read on the ECO layouts (run record ``eco``).

=============  ================================================  ============  ==========  ===========
Level          Worst pin                                         Port to pin   Setup (ns)  Margin (ns)
                                                                 (ns)
=============  ================================================  ============  ==========  ===========
tpg_tower      ``g_channel[2].u_channel.u_schedule.              2.183         0.374       27.443
               ram_address[4]`` (scan flop)
hcal_tpg       ``u_raw_bus.first_stage[148]`` (scan flop)        7.714         0.414       21.873
tpg_tower_d4   ``u_config.g_channel[1].u_staging.value[2]``      2.028         0.357       27.614
               (scan flop)
hcal_tpg_d4    ``u_raw_bus.first_stage[159]`` (scan flop)        7.749         0.413       21.838
=============  ================================================  ============  ==========  ===========

The worst test-enable pins read 28.068 and 27.798 ns of margin in the
partitions and 25.553 and 25.950 ns among the tops' own clock gates.

Frame
-----

A crossing lasts three core cycles. The front end marks each crossing's
samples with ``smp_valid``, high in one core cycle of every three. The top
counts the frame modulo 3 from the core reset onwards, and each frame has one
slot in which a crossing's samples enter the partitions.

Lock
   After a core reset the frame is unlocked, and every frame carries an invalid
   crossing. The first ``smp_valid`` fixes the frame phase.

Re-lock
   While locked, a strobe in any other cycle of the frame is ignored, counted in
   ``OFFPHASE_COUNT`` and flagged in ``STATUS``. When ``RELOCK_COUNT``
   consecutive strobes fall on one new phase, the frame re-locks to it. A strobe
   on the locked phase clears the run; a strobe on a third phase starts a new
   run of one. A frame without a strobe does not break the run.

Lock sequence
   Lock and re-lock run the same sequence. The strobe that triggers it is at
   cycle c*. Strobes at cycles c*, c*+3 and c*+6, and any others within those
   nine cycles, are ignored and not counted. Meanwhile the frame counter moves to
   the new phase by lengthening one or two frames to four cycles, never by
   shortening one, and configuration requests are held. A strobe at c*+9 is the
   first crossing that can be valid.

Empty slot
   A locked frame without a strobe carries an invalid crossing.

A crossing is valid when its frame is locked and has its strobe. Its samples
then take part in the fit. An invalid crossing's calibrated samples count as
zero. A fit window is valid when its three crossings are valid, and only a
valid window gives a primitive word.

Because frames are lengthened one cycle at a time, and configuration accesses
are held meanwhile, the SRAM accesses and multiplier slots of the crossings in
flight never meet (see the schedule below).

Channel arithmetic
------------------

Every step below is exact integer arithmetic. ``>>>`` is an arithmetic right
shift, which rounds towards minus infinity. Register names refer to the
interface description.

Linearization
   The code's top three bits are an exponent e and its low five bits a mantissa
   m. The linear charge is ``m`` for e = 0 and ``(32 + m) << (e - 1)``
   otherwise, which gives 0 to 4032 in 12 unsigned bits.

Pedestal and gain
   ``d = lin - PEDESTAL[capid]``, signed 13 bits, and
   ``x = (d * GAIN) >>> 9``, so ``GAIN`` = 512 is unity. x lies within
   -2045 to 8056 and is held in 14 signed bits. An invalid crossing gives x = 0.

Pileup class
   For the window of crossing n, the tower's charge sum
   ``Q = sum over channels of x(n-1)`` (16 signed bits) is compared with the
   tower's three thresholds: ``class = (Q > PILEUP_T1) + (Q > PILEUP_T2) +
   (Q > PILEUP_T3)``. Because Q comes from the crossing before the window, the
   first read is issued before the window's last sample arrives.

Coefficient word
   Each channel's SRAM word holds one template:

   ========  ======  =========================================  ==========
   Bits      Name    Meaning                                    Scale
   ========  ======  =========================================  ==========
   7:0       a0      amplitude weight of x(n), signed           1/64
   15:8      a1      amplitude weight of x(n+1), signed         1/64
   23:16     a2      amplitude weight of x(n+2), signed         1/64
   31:24     b0      time weight of x(n), signed                1/64
   39:32     b1      time weight of x(n+1), signed              1/64
   47:40     b2      time weight of x(n+2), signed              1/64
   55:48     c       amplitude tail term, unsigned              1/256
   63:56     d       amplitude-time tail term, signed           1/64
   ========  ======  =========================================  ==========

   The address is ``{bank, class[1:0], phase[4:0]}``. The bank is the one in
   force when the window's last crossing (n+2) entered, and both iterations of
   the window read it.

Fit
   Iteration i (1 or 2) reads word W_i and computes::

      F  = (a0*x(n) + a1*x(n+1) + a2*x(n+2)) >>> 6
      G  = (b0*x(n) + b1*x(n+1) + b2*x(n+2)) >>> 6
      P  = max(M_i(n-1), 0)
      A_i(n) = F - ((c*P) >>> 8)
      T_i(n) = G - ((d*P) >>> 6)

   M_i(n-1) is the previous crossing's kept amplitude of the same iteration
   (below). Only a positive previous amplitude leaves a tail, so A stays within
   -96106 to 47958 (18 signed bits) and T within 19 signed bits, with no
   saturation. T is the product of amplitude and time, with time in phase steps
   of 1/32 crossing.

Phase select
   Iteration 1 uses the channel's ``NOMINAL_PHASE`` p_nom. When
   ``A_1 > AMP_FLOOR``, the rounded time offset comes from comparing ``|T_1|``
   with odd multiples of ``A_1``::

      m   = number of k in 1..16 with 2*|T_1| >= (2k - 1)*A_1
      off = m if T_1 >= 0, else -m

   Otherwise off = 0 and m = 0. The corrected phase is
   ``p_corr = clamp(p_nom + off, 0, 31)`` and ``dp = p_corr - p_nom`` (from -16
   to 16). No divide is needed, and a zero, negative or small amplitude keeps
   the nominal phase.

Owner crossing
   A pulse is fitted by the crossing that it starts in. The crossing before it
   sees the pulse as a late one. Crossing n is not the owner, for this channel,
   when ``A_1 > AMP_FLOOR``, ``T_1 >= 0`` and m = 16, that is when the fitted
   time is at least 15.5 phase steps late. A non-owner channel reports no
   energy, and its amplitudes enter the tail recursion as zero.

Kept amplitude
   ``M_1(n) = A_1(n)`` and ``M_2(n) = A_2(n)`` when the window is valid and
   crossing n owns the pulse, and zero otherwise.

Iteration 2 and result
   Iteration 2 reads the word at ``p_corr`` and measures its time from that
   phase. The partition reports, per channel::

      amp  = M_2(n)
      time = T_2(n) + A_2(n)*dp   when M_2 is kept, else 0

   so the time counts from the nominal phase. amp has 18 and time 22 signed
   bits.

Tower result
------------

For each tower the top forms ``E = sum of amp`` (20 signed bits) and
``S = sum of time`` (24 signed bits).

Zero and negative energy
   When E <= 0 the tower reports energy 0, time 0 and no flag.

Reciprocal
   The reciprocal follows the logarithmic method of the reference on
   logarithm-approximation special-function units (sections III and IV): a
   leading-one detect, a logarithm table with one multiply, and an antilog
   table. For 0 < E < 2^18::

      k  = position of the leading one of E (0 to 17)
      f  = (E << (17 - k)) mod 2^17                     17 fraction bits
      i  = f[16:11],  r = f[10:0]
      L  = LT[i] + ((LS[i]*r) >> 11)                    16 fraction bits
      R  = RT[L[15:8]]                                  17 bits
      t  = (S*R) >>> (16 + k)                           time in phase steps

   with the tables::

      LT[i] = round(65536*log2(1 + i/64))              i = 0..64
      LS[i] = LT[i+1] - LT[i]                          i = 0..63
      RT[j] = round(65536*2^(-j/256))                  j = 0..255

   ``round`` rounds halves away from zero. LT fits 16 bits, LS 11 bits and RT
   17 bits (RT[0] = 65536).

Fields
   ``energy = min(E >> 5, 1023)``, ``time = clamp(t, -16, 15)`` as 5-bit two's
   complement, and ``flag = (E > FLAG_ENERGY) and (time > FLAG_TIME)``.

Primitive word
   Tower j occupies ``prim_data[16j+15:16j]`` as ``{flag, time[4:0],
   energy[9:0]}``. ``prim_valid`` is high for one cycle with the word of a valid
   window, and ``prim_data`` is zero in every other cycle.

Pipeline and latency
--------------------

Latency is counted in core cycles from the edge E0 that captures crossing n's
own sample (and its ``smp_valid``) to the edge that loads the ``prim_data`` and
``prim_valid`` registers with its word. It is 25 cycles for every crossing.

Edges below are counted from E0 of crossing n. The window's last sample
(crossing n+2) is captured at E6.

=====  ==========  ===============================================================
Edge   Level       Registered at this edge
=====  ==========  ===============================================================
E6     tpg_tower   sample n+2 at the west edge, with ``frame_start`` and
                   ``frame_bank`` of its frame at the east edge
E7     tpg_tower   sample and frame control moved to the channel; iteration-1
                   address (bank, class from x(n-1), nominal phase)
E8     tpg_tower   linear charge; iteration-1 SRAM access (macro edge)
E9     tpg_tower   x(n+2); iteration-1 coefficient word (read flop)
E10    tpg_tower   iteration-1 products, tail products
E11    tpg_tower   A_1, T_1; window validity from ``frame_sample``
E12    tpg_tower   phase select into the iteration-2 address, owner flag, M_1(n)
E13    tpg_tower   iteration-2 SRAM access (macro edge)
E14    tpg_tower   iteration-2 coefficient word (read flop)
E15    tpg_tower   iteration-2 products, tail products
E16    tpg_tower   A_2, T_2, M_2(n)
E17    tpg_tower   phase term A_2*dp added
E18    tpg_tower   ``fit_valid``, ``fit_amp``, ``fit_time`` at the east edge
E19    hcal_tpg    fit results captured beside the partition
E20    hcal_tpg    tower sums E and S
E21    hcal_tpg    leading-one detect and log-table index
E22    hcal_tpg    logarithm L
E23    hcal_tpg    antilog R
E24    hcal_tpg    product S*R and shift, energy field
E25    hcal_tpg    ``prim_data``, ``prim_valid``
=====  ==========  ===============================================================

The stage split inside each level may change in timing closure, but the
boundary timing below and the total of 25 may not, without a change here.

Partition boundary
   ``frame_start`` and ``frame_bank`` are sampled by the partition at the same
   edge as the samples of that frame's crossing (E0 for crossing n).
   ``frame_sample``, which says that the crossing is valid, is sampled three
   edges later (E3). ``fit_valid``, ``fit_amp`` and ``fit_time`` of window n
   leave partition registers loaded at E18 and are sampled by the top at E19.

SRAM schedule
   Relative to a frame start at cycle t, the iteration-1 access of the window
   whose last crossing enters at t has its macro edge at t+2, the iteration-2
   access of the window that entered at t-6 has its macro edge at t+1, and
   the configuration access at t+3. The three accesses therefore fall in three
   different slots of every frame. The products of iteration 1 (t+4) and
   iteration 2 (t+9) also fall in different slots, so one set of six weight
   multipliers per channel serves both. Any change of stage counts must keep
   both rules. After a lengthened frame an iteration-2 read can fall on t+3,
   so the configuration access takes the first macro edge that neither
   iteration uses, at most one frame later. An assertion in the partition
   fails if two accesses meet.

Throughput
   Every channel starts both iterations of one window per frame, so the block
   gives one primitive word every three core cycles.

Register loading
   A pipeline register loads only at the edge before the one that reads it,
   so most registers load once a frame. Each group that shares a load
   condition sits behind one clock gate, whose enable comes from the stage
   counters of the frame start (``stage`` in the channel, ``valid_pipe`` in
   the tower result), never from a free count of three. Registers whose value
   is specified as zero outside their valid cycle (``fit_amp``, ``fit_time``,
   ``prim_data``, ``cfg_rdata`` and the channels' configuration read data) are
   clocked at the loading edge and at the clearing edge after it. The other
   gated registers keep their last value in between, and after a reset until
   their first load, which no output, tail recursion or pileup class reads.
   The SRAM wrapper clocks its read register at the edge after each access.

History buffer and readout
--------------------------

From the first lock on, the top writes one 64-bit word per frame into the two
512 x 32 two-port SRAMs (low and high halves) at consecutive addresses. Address
0 holds the word of the first crossing that can be valid, the one at c*+9 of
the first lock sequence. The
word is the primitive word of a valid window, or zero. The write pointer
advances every frame, lengthened frames included, so the address distance
between two words equals the number of frames between them. The count of words
written since the core reset saturates at 512.

The readout runs on ``clk_ro``. It samples the core's write pointer through a
timed synchronous path. On ``ro_l1a`` it queues the accept with its crossing
number, which is the address of the newest word written as seen in the readout
domain. The queue holds 8 accepts, and an accept that finds it full is dropped
and counted.

For each accept taken from the queue, the window is the W = ``RO_WINDOW`` + 1
words whose newest address is ``acc - RO_OFFSET`` (modulo 512), read oldest
first. The readout follows how many words have been written since each queued
accept was taken. This wait w saturates at 504, which no window can pass, so
it never wraps however long the accept waits. At the window's start the
readout computes the age of the window's newest word as ``a = w + RO_OFFSET``,
without a modulo, and sends the window only if:

* a >= 2, so the window never reaches the word being written,
* a + W - 1 <= 503, a guard of 8 words against overwriting while the window
  is read, and
* a + W - 1 < the count of words written since the core reset, so no word from
  before the reset or from power-up is sent.

A window that fails is dropped and counted. Reading and writing advance at the
same rate, one word per frame, so a window that passes at its start stays
within these bounds to its end.

A window opens with a header beat, marked by ``ro_first``, followed by 2W data
beats, low half first, with ``ro_valid`` high in every beat and no gaps. The
number of idle cycles between windows is free.

==========  ================================================================
Header bit  Content
==========  ================================================================
8:0         the accept's crossing number (history address)
14:9        W - 1
22:15       accepts dropped since the previous header, saturating at 255
30:23       windows dropped since the previous header, saturating at 255
31          0
==========  ================================================================

Configuration
-------------

Configuration is a 32-bit AHB-Lite slave on ``clk_ahb``. Each access to a core
register crosses to ``clk_core`` by a four-phase request and acknowledge
handshake through two-flop synchronizers, with the address and write data held
in registers that have no reset. A toggle handshake is not used, because a
reset of one side alone would look like a request. A 64-bit coefficient word is
written as two 32-bit accesses and committed to the shadow bank on the second.
The partition's ``cfg_`` port carries these accesses in the core domain. A bank
swap takes effect at a frame boundary for all channels at once.

Raw-data bus
------------

``raw_in[191:0]`` passes through exactly two ``clk_ro`` register stages, with no
other logic and no reset, to ``raw_out[191:0]``. Its 64-bit thirds cross the
top in the three channels between the partitions, the first stage about one
third and the second about two thirds of the way east.

Memories, clock gates and synchronizers
---------------------------------------

Every memory, clock gate and synchronizer sits behind a wrapper with one module
for each kit, chosen by file list (``rtl/ihp`` or ``rtl/sky130``). Each wrapper
gives the same cycle behaviour on both kits: the address is registered in one
cycle, the macro samples it at the next edge, and the data is captured in a
register at the edge after, with no logic between the macro and that register.
The IHP macro's data comes 5.15 to 5.4 ns after its clock at the slow corner,
and the sky130 macro's after the falling edge.

==============================  =====  ====================================  ============================================
Wrapper                         Count  IHP SG13G2                             sky130 reference
==============================  =====  ====================================  ============================================
``tpg_coef_ram`` (256 x 64)     12     ``RM_IHPSG13_1P_256x64_c2_bm_bist``   two ``sky130_sram_1kbyte_1rw1r_32x256_8``,
                                                                             read-write port only
``tpg_hist_ram`` (512 x 32)     2      ``RM_IHPSG13_2P_512x32_c2_bm_bist``   ``sky130_sram_2kbyte_1rw1r_32x512_8``,
                                                                             write on port 0, read on port 1
``tpg_clock_gate``              many   ``sg13g2_slgcp_1``                    ``sky130_fd_sc_hd__sdlclkp_1``
``tpg_sync``                    many   two ``sg13g2_dfrbp_1``                two ``sky130_fd_sc_hd__dfrtp_1``
==============================  =====  ====================================  ============================================

The IHP macros' BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are
tied to 1. ``tpg_coef_ram`` also holds the read register behind a clock gate of its
own, which opens at the edge after each access, so it takes the clock gates'
test enable as every gated unit does.
From release 1.5 both SRAM wrappers also take ``scan_mode`` and hold the
macro's write enable low while it is high (see Second metal-only ECO of
release 1.5).

Size and depth channels
-----------------------

``DEPTHS`` was set from the first synthesis of each level (IHP slow corner,
registers kept, scan flops and clock gates counted), to come nearest to the
planned 89,000 placed cells. The figures are recorded in the run log of the
first synthesis.

=========  ==================  ====================  ======================
DEPTHS     tpg_tower cells     hcal_tpg own cells    Whole block
=========  ==================  ====================  ======================
4          30,451              19,894                141,698
3          22,853              19,086                110,498
=========  ==================  ====================  ======================

Layout adds clock, repair and hold buffers to these counts, so ``DEPTHS`` = 3
comes nearest, and is the value of the 12-channel block. Five would be further
still. No logic was added or removed to reach a size. The derivative with four
depth channels, which the sky130 part's users need, is described at the end of
this specification.

The two tables below give the synthesized standard cells of each RTL unit. They
are generated by ``make unit-area`` from a synthesis of each level with every
module kept, which uses the constraints, Liberty files and don't-use list of
the real synthesis. The figures are synthesized cells before scan, the clock
tree and repair. A unit's row sums its own cells over all its instances,
without the units that it places, so the shares add up to the level's total.
The row of the level's own module holds the logic outside its units. The SRAM
macros are left out. The four partitions are black boxes in the top's
synthesis and are not in its table.

=========================  =========  ========  ===========  =======
Partition unit             Instances  Cells     Area (um2)   Share
=========================  =========  ========  ===========  =======
``tpg_fit``                3          12,625    139,216      47.1%
``tpg_phase_select``       3          4,190     39,739       13.4%
``tpg_channel``            3          2,214     33,114       11.2%
``tpg_linearize``          3          2,195     30,359       10.3%
``tpg_config_register``    26         502       19,033       6.4%
``tpg_coef_ram``           3          291       10,260       3.5%
``tpg_tower``              1          180       7,582        2.6%
``tpg_tower_config``       1          475       6,039        2.0%
``tpg_sram_schedule``      3          187       4,121        1.4%
``tpg_pileup``             1          273       3,289        1.1%
``tpg_clock_gate``         63         63        1,943        0.7%
``tpg_frame_control``      1          21        895          0.3%
Total                                 23,216    295,591      100%
Flat synthesis                        22,811    291,907
=========================  =========  ========  ===========  =======

=========================  =========  ========  ===========  =======
Top unit                   Instances  Cells     Area (um2)   Share
=========================  =========  ========  ===========  =======
``tpg_tower_result``       4          9,650     142,394      48.3%
``tpg_reciprocal``         4          6,101     67,170       22.8%
``tpg_readout``            1          1,566     24,860       8.4%
``tpg_raw_bus``            1          384       18,812       6.4%
``tpg_primitive``          1          1,058     12,360       4.2%
``tpg_config_core``        1          550       11,447       3.9%
``tpg_ahb_slave``          1          219       5,270        1.8%
``tpg_hist_ram``           2          146       3,730        1.3%
``tpg_frame``              1          194       3,543        1.2%
``tpg_history``            1          79        2,533        0.9%
``tpg_clock_gate``         46         46        1,419        0.5%
``tpg_sync``               7          14        737          0.2%
``hcal_tpg``               1          67        481          0.2%
``tpg_reset_sync``         3          3         54           0.0%
Total                                 20,077    294,809      100%
Flat synthesis                        19,358    290,584
=========================  =========  ========  ===========  =======

Because no logic is shared across a kept border, each total lies above the
flat synthesis of the same RTL, by 1.3% in the partition and 1.5% in the top.
Both synthesize the same registers (1,802 in the partition and 2,721 in the
top).

The target writes each level's table with the registers of each unit to
``build/unit_area``. It fails on a missing netlist or report, on a line of
either that it cannot parse, and where the report's sums, the netlist and the
whole design disagree. A copy of the partition's report cut in the middle of a
section made it fail with ``section tpg_config_register__c923e786$1 ends
without its chip area``. Run it again after every RTL change and replace the
tables.

Floorplan
---------

The die is a rectangle with its long side east-west. The four partitions are
east-west strips stacked from ``u_tower0`` in the south to ``u_tower3`` in the
north, with 40 um channels between them and 40 um margins to the north and
south edges. A 40 um west margin holds the input buffers, and an east region
of about 1 mm holds the top's own logic and the history SRAMs.

Partition
   The partition's core must reach 53% utilization on the final layout. Its
   area is derived from the synthesized cell area with 20% growth for scan,
   the clock tree, repair and hold buffers:

   ==================================  ===================
   Item                                Area (um2)
   ==================================  ===================
   Synthesized standard cells          288,638
   Growth, 20%                         57,728
   Three coefficient SRAMs             279,542
   Core at 53%                         1,180,960
   ==================================  ===================

   The die's 2:1 aspect sets the shape. With a partition of width w and height
   h, the die is ``4h + 0.2`` mm high and ``w + 0.99`` mm wide, and
   ``w*h`` = 1.181 mm2, which gives h = 0.423 mm and w = 2.79 mm. The flow
   computes the same figures from the netlist of each run. The routed
   partition is 2819.52 x 434.70 um, at 53.4% utilization. The three
   coefficient SRAMs (784.5 x 118.8 um) stand along the north edge, each
   centred over its own channel's third of the width, with their pins facing
   south into the logic band. Channel 0 sits at the west. Sample pins are on the
   west edge at the logic band's height, and the results, configuration, frame,
   reset, scan and clock pins are on the east edge.

Top
   The die is about 3.78 mm by 1.89 mm by the first estimate, and the routed
   top is 3893.28 x 1939.14 um (2.01:1), because the logic column had to
   widen. The east region has two columns. A logic column about 0.32 mm wide
   (0.25 mm overflowed at global route) runs along the partitions' east edges and
   holds each tower's capture, sums and reciprocal beside its partition. The
   outer column, about 0.70 mm wide, holds the configuration slave and reset
   synchronizers by the south-edge pins, the primitive formatter by the
   east-edge primitive pins, and the two history SRAMs (685.5 x 219.8 um) with
   the readout between them, pins facing the readout logic. The SRAMs stand
   within partition bands, so that the bus rows at the channel heights pass
   them to the east edge.

Raw-data bus
   The bus enters along the west edge and crosses in the three channels on
   Metal3 and Metal5, 64 bits in each, with its first register stage about one
   third and its second about two thirds of the way east.

Every figure above is for ``DEPTHS`` = 3. Another value needs a new partition
shape and die, derived and reviewed before the outline is frozen, as the
derivative's was.

Power
-----

Partition signals use Metal1 to Metal5. The partition's grid is Metal1 rails,
Metal5 straps over the logic and the SRAMs (which carry their supplies on
Metal4), and TopMetal1 straps, which are its supply pins. The top routes
through TopMetal2. Its grid is TopMetal2 straps over the whole die, joined to
the partitions' TopMetal1 by vias, with TopMetal1 and Metal1 rails in its own
regions. The history SRAMs carry their supplies on vertical Metal4 stripes,
which no vertical TopMetal1 strap crosses, so they get a macro grid of Metal5
straps joined to their Metal4 pins and to TopMetal1. The 3% static IR-drop
budget is split 1.5% to each level, because the drops of the two levels add.

The drop is analysed with the supply fed where a chip would feed it. The
chip's grid meets the block at the die edge, so the top is fed at both ends
of each TopMetal2 strap that reaches the east or west edge (76 VDD and 78 VSS
points). Each partition is fed where the top's TopMetal2 straps land on its
TopMetal1 pins through their vias. ``scripts/feed_points.py`` writes both
lists from the routed top (``make feeds``), and the chip must hold the supply
at the top's points within what is left of 3% after the block's own drop
(see the integration notes).

Clock trees
-----------

The ``clk_core`` tree runs from the south pin up the east region to the four
partitions' clock pins and the top's core registers. It allows for each
partition's own insertion delay from the partition's timing views. The
``clk_ro`` tree reaches the bus registers in the three channels, the readout
and the history read port, balanced within 300 ps at every port register, and
within 100 ps of ``clk_core`` at the registers of every path between the two,
at every corner.

Both levels build their trees from the same plan:

===================  ============================================================
Item                 Choice
===================  ============================================================
Cells                ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``, no
                     inverters; root ``sg13g2_buf_16``
Leaf clusters        at most 8 sinks, the cells' fanout limit
Trunk wires          nets that reach no register, clock gate or macro: Metal4
                     and above, twice the width and spacing on Metal4 and Metal5
Leaf wires           default rule, any signal layer
Skew in a tree       0.15 ns
Clock-path slew      0.25 ns at the slow corner (``set_max_transition
                     -clock_path``), with 0.225 ns as the aim of the top's ECO
Core and readout     balanced at the crossing registers by ``sg13g2_buf_8``
                     delays at the root of the earlier tree, on the placement,
                     the global routes and the extracted routed layout; then,
                     on the routed layout, an ``sg13g2_buf_1`` in front of the
                     early register of every crossing path whose skew lies
                     beyond 85 ps at the slow or the fast corner
Slow trunks          on the routed partition, a tree cell that drives a clock
                     pin slower than the aim is upsized; the largest cell or a
                     clock gate that drives a single tree cell gets a
                     repeater at the middle of the net
===================  ============================================================

The slew limit follows from sign-off's bound of 0.15 ns at the register clock
pins at the typical corner, since the slow corner's edges are about 1.6 times
as slow, and it keeps every clock pin within the libraries' densely
characterized range (up to 0.33 ns). Buffers that match in rise and fall, and
wide trunks that carry less of their delay in wire, make the core and readout
trees track from the slow to the fast corner, so the 100 ps balance holds at
both.

Hold repair, ties and antenna diodes
------------------------------------

Hold is repaired with the kit's delay cells (``sg13g2_dlygate4sd1_1`` to
``sd3_1``), which every other step keeps out. A delay cell gives several
times the delay of a buffer of its area, so one or two mend a path that
took a chain of buffers. Most hold repair sits on the coefficient SRAMs'
inputs, whose hold time at the fast corner grows as the data edge gets
sharper.

==============================  =================  ==================================================
Stage                           Margin             Reason
==============================  =================  ==================================================
Partition, tree and global      0.07 ns            the estimates read the SRAM inputs up to 0.045 ns
routes                                             better than extraction, and the flow reads within
                                                   17 ps of sign-off
Top, tree                       0.05 ns            as before, on the placement
Top, global routes              none               hold is left to the ECO, since the estimates
                                                   there read some paths better and others worse
                                                   than extraction
Top, ECO on extracted wires     0.03 ns            covers the 17 ps between the flow and sign-off
==============================  =================  ==================================================

A flop without reset is mapped to ``sg13g2_dfrbpq_1`` with its ``RESET_B``
tied high, and the SRAMs' BIST, mask and delay inputs are tied. One tie cell
serves at most 8 pins, the library's fanout limit. Its wire is kept below
the input capacitance that it holds, so that at most a quarter of the net
couples to its neighbours, well below the switching threshold. At 0.17 fF/um
that allows 200 um for eight ``RESET_B`` pins (4.7 fF each) and 13 um per
pin along an SRAM edge (2.3 fF at the least). The router shares the ties of
register pins after placement. It gives every macro input a tie of its own
again at each repair, so the flow shares those after the last repair, in an
incremental global route.

The partition's abstract carries the antenna values of its pins (see the
integration notes), and the top's antenna check reads them: it lists a net
into a partition input with that pin's gate area. The top therefore puts
diodes only where its antenna repair finds a rule broken on the global
routes, and sign-off's antenna check runs on the merged GDS.

RTL freeze
----------

The RTL of both levels was frozen for release 1.0 at commit e04351c. A later
change to the RTL needs a reason from a report, a review finding or a failing
test, and both levels are then laid out and signed off again. Release 1.1
changed it for register loading (design review A6). Release 1.4 keeps it
and applies its own change as a patch to a copy, on release 1.3's layouts
changed in metal alone (Metal-only ECO of release 1.4). The final layouts
built from the frozen RTL give these outlines, which join the limits:

============  ===================  ===================  ==============  ==============  ===========
Level         Die (um)             Core (um)            Standard cells  Macros (um2)    Utilization
                                                        (um2)
============  ===================  ===================  ==============  ==============  ===========
tpg_tower     2819.52 x 434.70     2809.92 x 427.14     361,572         279,542         53.4%
hcal_tpg      3893.28 x 1939.14    3885.60 x 1931.58    402,461         5,203,882       74.7%
============  ===================  ===================  ==============  ==============  ===========

The partition's macros are its three coefficient SRAMs. The top's are the
four partitions and the two history SRAMs, and its utilization counts them
whole. The die is 2.01:1, and the channels between the partitions are
39.90 um wide.

The pins of both levels are frozen at release 1.0. The pin stage of each
level puts every signal pin where release 1.0's abstract has it, from the
listing that ``scripts/pinout.py`` wrote of that abstract
(``signoff/pinout/``), and ``make pinout-check`` compares each new abstract
with the same listing.

Derivative with four depth channels
-----------------------------------

The derivative serves 16 channels, four towers of four depth channels, as the
sky130 part does, with 16 coefficient SRAMs and 2 history SRAMs. It is the same
RTL with ``DEPTHS`` = 4, which its design files set as a define
(``TPG_DEPTHS``), while the package keeps 3 as its default. No instance
overrides a parameter. The same defines name the derivative's top
``hcal_tpg_d4`` and its partition ``tpg_tower_d4`` (``TPG_TOP_NAME`` and
``TPG_TOWER_NAME``), so that one integration library can hold both
configurations' views. Clocks, modes, resets, port budgets, layers and the
IR-drop split are those of the 12-channel block. The top has
``smp_code[127:0]`` and ``smp_capid[31:0]``, and each partition 40 sample
bits, 72 amplitude bits and 88 time bits.

=====================  ==========================  ==========================
Item                   12-channel block            Derivative
=====================  ==========================  ==========================
Top, partition         ``hcal_tpg``,               ``hcal_tpg_d4``,
                       ``tpg_tower``               ``tpg_tower_d4``
Design files           ``design.json``,            ``designs/hcal_tpg_d4.json``,
                       ``designs/tpg_tower.json``  ``designs/tpg_tower_d4.json``
Sign-off               ``signoff/hcal_tpg.toml``,  ``signoff/hcal_tpg_d4.toml``,
                       ``signoff/tpg_tower.toml``  ``signoff/tpg_tower_d4.toml``
Build folder           ``build``                   ``build/d4``
Make                   ``make ...``                ``make CONFIG=d4 ...``
=====================  ==========================  ==========================

Size
~~~~

The derivative's synthesis (IHP slow corner, registers kept) gives these
cells, from ``make CONFIG=d4 unit-area``:

=========================  =========  ========  ===========  =======
Partition unit             Instances  Cells     Area (um2)   Share
=========================  =========  ========  ===========  =======
``tpg_fit``                4          16,811    185,029      47.4%
``tpg_phase_select``       4          5,642     53,476       13.7%
``tpg_channel``            4          2,964     44,489       11.4%
``tpg_linearize``          4          2,945     40,358       10.3%
``tpg_config_register``    33         600       23,431       6.0%
``tpg_coef_ram``           4          388       13,679       3.5%
``tpg_tower_d4``           1          249       10,172       2.6%
``tpg_tower_config``       1          561       6,918        1.8%
``tpg_sram_schedule``      4          254       5,544        1.4%
``tpg_pileup``             1          336       3,924        1.0%
``tpg_clock_gate``         81         81        2,498        0.6%
``tpg_frame_control``      1          21        895          0.2%
Total                                 30,852    390,410      100%
Flat synthesis                        30,452    386,485
=========================  =========  ========  ===========  =======

=========================  =========  ========  ===========  =======
Top unit                   Instances  Cells     Area (um2)   Share
=========================  =========  ========  ===========  =======
``tpg_tower_result``       4          10,490    156,958      51.0%
``tpg_reciprocal``         4          5,902     66,241       21.5%
``tpg_readout``            1          1,517     24,633       8.0%
``tpg_raw_bus``            1          384       18,812       6.1%
``tpg_primitive``          1          1,045     12,276       4.0%
``tpg_config_core``        1          539       11,342       3.7%
``tpg_ahb_slave``          1          212       5,219        1.7%
``tpg_hist_ram``           2          146       3,730        1.2%
``tpg_frame``              1          186       3,469        1.1%
``tpg_history``            1          84        2,529        0.8%
``tpg_clock_gate``         46         46        1,419        0.5%
``tpg_sync``               7          14        737          0.2%
``hcal_tpg_d4``            1          64        470          0.2%
``tpg_reset_sync``         3          3         54           0.0%
Total                                 20,632    307,890      100%
Flat synthesis                        20,250    306,094
=========================  =========  ========  ===========  =======

The units that scale with the channels grow by a third, as expected, and the
partition's flat synthesis is 1.32 times the 12-channel one (2,342 registers
against 1,802). The top's own logic grows by 5% (2,881 registers), mainly in
the tower sums. Release 1.1 placed 1.13 cells in the partition and 1.28 at the
top for each synthesized cell, so the partition places about 34,400 cells and
the top about 25,900, against limits of 38,000 and 26,000. The first layout of
the derivative placed 34,718 and 26,282. At the top the raw-data bus took the
difference: its segments are 1.45 mm long, against 1.30 mm in the 12-channel
die, and repair strung about seven small buffers along each bus bit. The
derivative's top therefore drives each of the 576 segments with one
``sg13g2_buf_8`` beside the register or at the channel's west end (see the
raw-data bus below). The 12-channel top keeps its released layout.

Outline
~~~~~~~

The outline follows the method of release 1.x. The partition's core holds
its synthesized cells with 20% growth for scan, the clock tree, repair and
hold buffers, plus its four SRAMs, at 53% utilization:

==================================  ===================
Item                                Area (um2)
==================================  ===================
Synthesized standard cells          386,485
Growth, 20%                         77,297
Four coefficient SRAMs              372,722
Core at 53%                         1,578,309
==================================  ===================

The margins, the channels and the east region keep release 1.1's figures.
A partition die of width w and height h (the core plus 4.8 um east and west
and 3.78 um north and south) gives a top die ``w + 1.074`` mm wide and
``4h + 0.200`` mm high. At 2:1, ``w = 8h - 0.674`` mm, and with the core
area above, h = 0.492 mm and w = 3.26 mm. The core is then rounded to whole
rows and sites: 128 rows (483.84 um) by 3268.80 um, which is 0.2% over the
need, so that a netlist a few cells larger still fits.

============  ===================  ===================  ============
Level         Die (um)             Core (um)            Aspect
============  ===================  ===================  ============
tpg_tower_d4  3278.40 x 491.40     3268.80 x 483.84
hcal_tpg_d4   4352.16 x 2165.94    4344.48 x 2158.38    2.009:1
============  ===================  ===================  ============

The outline was reviewed before it was frozen (design review, D1 to D8) and
is frozen from release 1.2 in the flow's settings of each level, which fail
where a netlist no longer fits it. The final layouts give:

============  ==============  ==============  ===========
Level         Standard cells  Macros (um2)    Utilization
              (um2)
============  ==============  ==============  ===========
tpg_tower_d4  462,933         372,722         52.8%
hcal_tpg_d4   403,189         6,745,323       76.2%
============  ==============  ==============  ===========

The four coefficient SRAMs (784.5 x 118.8 um) stand in one row along the
partition's north edge, each centred over its channel's quarter of the core
(817.2 um), with their pins facing south. They leave 32.9 um between
neighbours and 16.3 um to the core's east and west edges, which holds their
5 um halos and the rows that the tap cells need. The logic band below them
is 357 um high, and holds the 40 sample pins on the west edge and the 267
result, configuration, frame, reset, scan and clock pins on the east edge,
as in the 12-channel partition. The derivative's pins are placed by the same
constraints, with no listing to follow before its first release. Its release
commits the listing of its final abstracts under ``signoff/pinout``, and
``pinout-check`` compares every later build with it.

At the top the four partitions stand from ``u_tower0`` in the south, 40.32 um
from the west and south edges, with channels of 39.90 um (the partition
pitch is rounded down to the 0.42 um track grid). The east region is
1033 um wide, with the 320 um logic column and the outer column of the
history SRAMs, which stand at the outer edges of the two middle partitions'
bands as in the 12-channel top. The west edge has 161 sample pins: 40 beside
each partition's logic band, and ``smp_valid`` at the middle channel. The
raw-data bus crosses in the three channels, 64 bits in each, with its
register stages at about one and two thirds of the die's width (1450.7 and
2901.4 um). Each of its three segments per bit is driven by one
``sg13g2_buf_8``: the input segment's stands at the channel's west end, and
each register stage's just east of its registers, in the same rows and bit
order.

Power, clocks and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The grids, the feed points and the IR-drop split are built by the same
scripts as the 12-channel block's, on the new outline: the top is fed at both
ends of each TopMetal2 strap that reaches the east or west edge, and each
partition where the top's TopMetal2 straps land on its TopMetal1 pins. Each
level keeps 1.5% of the 3% budget. The top is fed only at the ends of its
TopMetal2 straps, so a drop set by the straps would grow with the square of
the die's width, by (4352.16 / 3893.28)^2 = 1.25, from release 1.1's 0.41% to
about 0.51%, and each strap end carries about 12% more current. Sign-off read
0.39% (VDD) and 0.38% (VSS) instead. At both configurations' tops the worst
point lies at the raw-data bus's first register stage in a channel (at
1306, 967 um in the 12-channel top and at a bus driver at 1606, 1617 um in
the derivative), where the channel's own rails feed the dense register rows,
not at the middle of a strap. The partition is fed at every
TopMetal2 crossing of its TopMetal1 pins, so its drop does not grow with its
width. Sign-off's drop check and the project's current-density check cover
both levels.

The clock trees follow the plan of the 12-channel block. The partition's
tree is longer, because the partition is wider, and the top's ``clk_core``
tree allows for the partition's insertion delay from its timing views. The
core and readout trees are balanced at the crossing registers by delay
buffers at the root of the earlier tree, within 100 ps, and ``clk_ro``
within 300 ps at its port registers.

Spare cells
-----------

From release 1.3 every level carries spare cells in its base layers, so that a
late logic fix can be made in metal and vias alone. Such a metal-only ECO
starts from a released layout rebuilt from its commit, cuts the ties of the
spares that it needs and wires them into the changed logic on the routing
layers. Sign-off's frozen comparison then holds the cells, their places and
the fill equal to the released layout.

Clusters
~~~~~~~~

The spares stand in clusters, each holding one cell of every kind below. The
kinds follow the fixes that an ECO of this design is likely to need: an
inverted or rewired control, a gated enable or an extra enable term, a
changed compare or select, one more register stage, a buffer on a lengthened
net, and a hold or slew fix on a changed net. The partition's clusters take
the strengths that its logic uses most. The top's nets are longer and its
cell ceiling is closer, so it takes fewer clusters of stronger cells.

==================  ===========================  ===========================  ======
Kind                Partition cell               Top cell                     Inputs
==================  ===========================  ===========================  ======
``inv_small``       ``sg13g2_inv_1``             ``sg13g2_inv_2``             1
``inv_large``       ``sg13g2_inv_4``             ``sg13g2_inv_8``             1
``buf_small``       ``sg13g2_buf_1``             ``sg13g2_buf_2``             1
``buf_large``       ``sg13g2_buf_4``             ``sg13g2_buf_8``             1
``nand2``           ``sg13g2_nand2_1``           ``sg13g2_nand2_2``           2
``nor2``            ``sg13g2_nor2_1``            ``sg13g2_nor2_2``            2
``aoi21``           ``sg13g2_a21oi_1``           ``sg13g2_a21oi_2``           3
``oai21``           ``sg13g2_o21ai_1``           ``sg13g2_o21ai_1``           3
``mux2``            ``sg13g2_mux2_1``            ``sg13g2_mux2_2``            3
``xnor2``           ``sg13g2_xnor2_1``           ``sg13g2_xnor2_1``           2
``delay``           ``sg13g2_dlygate4sd3_1``     ``sg13g2_dlygate4sd3_1``     1
``flop``            ``sg13g2_sdfrbpq_1``         ``sg13g2_sdfrbpq_2``         5
==================  ===========================  ===========================  ======

The flop is the scan flop with reset that the design's registers are mapped
to, so that an added register stage can join a scan chain in the same ECO.
A cluster's 25 inputs are tied low to four ``sg13g2_tielo`` cells of its own,
each serving at most 8 pins (the library's fanout limit). An ECO then only
cuts a branch of a tie net and adds metal. Every spare output is left open.
The flop's clock and reset pins are tied low too, so it holds 0, is on no
clock net and shows no unknown value in simulation. No spare is stitched
into a scan chain.

A spare flop that an ECO puts to use takes its reset from the level's reset
net and its clock from a leaf buffer of the tree that drives fewer than 8
sinks, since a full leaf is at the fanout limit. The ECO's own sign-off then
checks the skew, slew and balance of that tree again. A constant 1 comes from
a spare inverter on its cluster's tie, or from one of the design's own
``sg13g2_tiehi`` cells.

A cluster holds 183.3 um2 of spares and 29.0 um2 of ties in the partition,
and 219.5 um2 and 29.0 um2 at the top.

Placement
~~~~~~~~~

The clusters stand on a regular grid over each level's standard-cell area,
and their cells are placed on the free sites nearest the centre of their grid
cell.

Partition
   The grid covers the logic band below the SRAM row, in 3 rows, with
   columns about 300 um apart: 9 in the 12-channel partition (312.2 um by
   100.3 um) and 11 in the derivative's (297.2 um by 119.0 um). The
   farthest logic cells stand in the rows beside the SRAM row at the west
   and east edges, about 235 um from the nearest cluster.

Top
   The grid covers the east region, from the partitions' east halo to the
   core's east edge, in 3 columns and 4 rows (about 340 um by 483 um in the
   12-channel top and 340 um by 540 um in the derivative). Each of the three
   channels holds four more clusters, at one eighth, three eighths, five
   eighths and seven eighths of the partition's width, placed in the
   channel's rows wherever they have room beside the raw-data bus registers
   and drivers. The west margin holds one cluster beside each partition, at
   the mean height of the sample pins that it serves, for the input buffers
   there. That makes 28 clusters at each top.

Distances are taken between cell centres, as straight lines. A logic cell is
every standard cell other than fill, decap, antenna diodes, tie cells and the
spares. The largest distance from a logic cell to the nearest spare of each
kind must stay within 270 um in both partitions and within 500 um at both
tops.

Budget
~~~~~~

The spares and their ties take between 1% and 2% of each level's
standard-cell area, counted without fill and without the spares. The
partitions stay within the 52% to 54% utilization band, and every level keeps
at least 200 cells under its cell ceiling. The figures below are planned on
release 1.2's final layouts.

============  ========  ===============  ==========  ====================  =====  =================  ===========
Level         Clusters  Cells with ties  Area (um2)  Standard cells (um2)  Share  Cells, of ceiling  Utilization
============  ========  ===============  ==========  ====================  =====  =================  ===========
tpg_tower     27        432              5,732       348,552               1.64%  26,205 of 38,000   52.8%
hcal_tpg      28        448              6,960       379,952               1.83%  25,318 of 26,000
tpg_tower_d4  33        528              7,005       462,933               1.51%  35,246 of 38,000   53.3%
hcal_tpg_d4   28        448              6,960       403,189               1.73%  25,473 of 26,000
============  ========  ===============  ==========  ====================  =====  =================  ===========

Flow and listing
~~~~~~~~~~~~~~~~

The stage ``6_spares`` of each level adds the clusters after global
placement, on a legalized placement, and names every cell by its kind and
grid place (``spare_nand2_3_1``, with ties ``spare_tie0_3_1`` to
``spare_tie3_3_1``). Spares and ties are fixed in place (``FIRM``), so that
no later legalization moves them. The combinational spares, the ties and the
tie nets are marked not to be touched, so that repair, the clock tree and the
ECO neither resize, buffer nor remove them. The flops are left unmarked,
because a marked flop stops the clock-tree builder, and no repair touches a
flop without a clock or a load.

The stage writes the level's listing (instance, kind, master, place,
orientation and the tie net of each input) to the build folder, and the
release's listing is committed in ``signoff/spares``. The own check
``spares`` compares a layout with the committed listing. It fails unless
every listed cell is in the layout with its master, place and orientation,
every spare input is on a tie net driven by a listed tie cell, every spare
output is open, no spare or tie is on a clock net (a net of the clock trees,
``USE CLOCK`` in the DEF) or on a net that reaches the design's logic, the
level's spare area lies between 1% and 2% of its standard-cell area, and the
largest distance above is within its bound. It runs on both levels' final
layouts in ``make signoff`` and ``make signoff-d4``, and in CI on the placed
partition, which the flow builds through ``6_spares`` to the repair after
placement. A spare that moves between builds fails the comparison on
purpose, because the next metal-only ECO starts from the released base
layers.

The floorplan check counts the spare flops apart from the design's scan
flops, and fails where one of them is found on a chain. The scan shift
simulation traces every chain from its ports, so the spares, which no chain
reaches, are outside it.

Metal-only ECO of release 1.4
-----------------------------

Release 1.4 moves the test enable of every clock gate from ``scan_mode`` to
``scan_en`` (see Clocks, resets and modes). The change is made in metal and
vias on release 1.3's layouts of all four levels, so the cells, their places
and the fill stay as released. The clock trees keep their cells, places and
sinks. Where the router lays the changed nets anew it may also re-route a
neighbouring wire, a clock wire included, and the run record ``eco`` lists
every re-routed net by class.

Base and reference
~~~~~~~~~~~~~~~~~~

Release 1.3's RTL, constraints and flow scripts are not changed. ``make``
rebuilds release 1.3's final database of each level (stage ``11_finish``),
and stops unless every rebuilt final DEF has the SHA-256 that the committed
views manifest gives for it (``make eco-base-check``). The RTL change is a
patch in ``eco/`` (``eco/test_enable.patch``), which make applies to a copy of
the RTL in the build folder (``eco/rtl``). That copy is the reference of the ECO's
equivalence checks and simulations, and the sky130 reference of the stream
comparison is synthesized from it.

The ECO script reads the rebuilt ``11_finish`` database of a level, finds
the nets and pins below by query, and writes stage ``12_metal_eco`` (the
database, DEF, netlist and GDS). The partition goes first, and the top's ECO
and sign-off read the partition's views written from its ECO layout. Each
level is signed off under its own configuration (``tpg_tower_eco``,
``hcal_tpg_eco``, ``tpg_tower_d4_eco`` and ``hcal_tpg_d4_eco``), with the
locked limits of the released level.

Partitions
~~~~~~~~~~

In a partition ``scan_mode`` feeds nothing but test-enable pins, through a
tree of buffers and inverters that repair built to the library's fanout,
slew and capacitance limits. The root of that tree is the input buffer of
the ``scan_mode`` pin. The ECO moves the input of that buffer from the
``scan_mode`` net to the ``scan_en`` net. The tree below the root keeps its
cells and wires, and no spare is needed. Two nets change (``scan_mode`` and
``scan_en``). The ``scan_mode`` pin keeps its shape and place, and in
release 1.4 it has no load inside the partition. Release 1.5 reads it again
(see Second metal-only ECO of release 1.5).

The two pins stand 220 um apart on the east edge, so the ``scan_en`` net
gains 218 um of routed wire in ``tpg_tower`` and 246 um in
``tpg_tower_d4``, while the ``scan_mode`` net loses its 21 um of wire, and the root
buffer's input now loads the partition's ``scan_en`` pin as well. In the slow
timing view the pin's capacitance rises from 10.2 to 51.6 fF. The
partition's hand-off views are written from its ECO layout, so the top's
sign-off sees the new pin capacitance.

=================  ================  ==================  ============
Partition          Root buffer       Test-enable pins    Nets changed
=================  ================  ==================  ============
``tpg_tower``      ``sg13g2_buf_4``  63                  2
``tpg_tower_d4``   ``sg13g2_buf_8``  81                  2
=================  ================  ==================  ============

Tops
~~~~

At a top ``scan_mode`` keeps the reset bypass. Its tree drives the select
pins of the reset synchronizers' multiplexers (``sg13g2_mux2``), two
``sg13g2_o21ai`` gates of the reset logic, the four partitions' ``scan_mode``
pins and the top's 46 clock gates (36 in the tower result units with their
reciprocal units, 7 in the configuration core, 2 in the AHB slave and 1 in
the primitive formatter). The ECO cuts this tree only at a buffer that
drives nothing but test-enable pins, and moves the input of that buffer to a
net of the ``scan_en`` tree. A test-enable pin on a net with other loads is
moved on its own. Each moved input joins the nearest net of the ``scan_en``
tree whose driver stays within the fanout limit of 8 with it. The
``scan_en`` port's own net is never a target, so the block's ``scan_en`` pin
keeps its load and antenna gate area. The script stops where no such net
lies within 150 um of a moved input, so that a spare buffer of release 1.3
can be wired there instead. No input of release 1.4 needed one. The tree is cut at the highest buffer that
drives only test-enable pins, and a net with other loads gives up only its
test-enable pins, so every buffer of the ``scan_mode`` tree keeps a load in
the top's own netlist.

Some of those loads are partitions' ``scan_mode`` pins, which have no load
inside from release 1.4. After the ECO, 9 buffers of ``hcal_tpg``
(``load_slew58107``, ``58108``, ``58109``, ``58111``, ``58114``, ``58116``,
``58119``, ``58121`` and ``58124``) and 8 of ``hcal_tpg_d4`` drive nothing
but those pins. They keep driving them, so that the partitions' inputs never
float and the frozen pin-out stays, and the run record ``eco`` lists them.
Removing them needs the base layers, so it is listed for the next release
that opens them.

The counts below come from release 1.3's final netlists, and the nets and
wire that change from the release runs of 64390cf.

=================  ===============  ================  ============  ============  ===========
Top                Buffers rewired  Pins behind them  Pins rewired  Nets changed  Added wire
                                                      one by one                  (um)
=================  ===============  ================  ============  ============  ===========
``hcal_tpg``       5                30                16            24            -655.5
``hcal_tpg_d4``    5                26                20            27, and 1     -1,383.0
                                                                    widened
=================  ===============  ================  ============  ============  ===========

The moved inputs join nets nearer than the ones they leave, so the tops'
rewired nets lose wire. Every moved input found a net within 73 um. The
router laid seven neighbouring nets of the derivative's top again (run
record ``eco``).

The ECO of a top also widens every clock net whose slew at the slow corner
reads more than 0.240 ns, 10 ps under the clock-slew limit of 0.25 ns. The
tree's cells are frozen, so the net takes a rule of twice the trunk's width
on Metal4 and Metal5 and is routed again. Only the derivative's
``clknet_8_20__f_clk_ro`` qualifies, whose input at
``clkbuf_leaf_78_clk_ro`` read 0.249 ns in release 1.3. Routed again, it
crosses the channel on TopMetal2, reads 0.132 ns there, and the top's worst
clock slew becomes 0.222 ns. The partition's
route stage splits a long single-load trunk with a repeater, and the tops'
route stages do not. That split needs a new cell, so it is listed for the
next release that opens the base layers. The balance of the core and readout
clocks at the crossing registers must stay within 100 ps at both corners
(see Clock trees).

Spares used
~~~~~~~~~~~

A partition may use at most one spare buffer, and its ECO needs none. A top
would use a spare buffer where no net of the ``scan_en`` tree lies within
150 um of a moved input, and none does. Every spare used is recorded with its
instance, kind and nets in the ECO's record (``12_metal_eco_spares.tsv``),
which ``make spares-eco`` checks against the layout.

=================  =====================  ==========  ======================
Level              Spares allowed         Used        Left of each kind
=================  =====================  ==========  ======================
``tpg_tower``      one buffer             none        27
``hcal_tpg``       buffers where needed   none        28
``tpg_tower_d4``   one buffer             none        33
``hcal_tpg_d4``    buffers where needed   none        28
=================  =====================  ==========  ======================

The figures come from ``make spares-eco`` in the release runs of 64390cf.

Targets
~~~~~~~

The ECO must meet these targets at every level, besides the released
level's locked limits:

==================================  ================================================  ====================================
Target                              Required                                          Check
==================================  ================================================  ====================================
Cells                               none added, removed, moved or resized             sign-off's frozen comparison
                                                                                      (``placement``, ``base_layers``)
Fill, pins and outline              as in the rebuilt base                            frozen comparison (``base_layers``,
                                                                                      ``pins``, ``pin_order``, ``outline``)
Clock trees                         cells, places and sinks as in the rebuilt base,   frozen comparison (``clock_tree``),
                                    wires judged anew                                 ``clock-slew``, ``flat-timing``
Re-routed nets                      every one listed by class                         ECO run, run record ``eco``
New connections                     metal and vias alone                              mask check
Cells without a load                none in the level's own netlist, where a          ECO run, run record ``eco``
                                    partition pin counts as a load
Unread inputs                       the partition's ``scan_mode`` alone, allowed by   sign-off's structure check
                                    name in both partition ECO configurations
Spares                              at most one buffer per partition, every spare     ECO run, run record ``eco``
                                    used at a top recorded with instance, kind and
                                    nets
Masks                               no change below Metal1                            mask check
Sign-off                            pass under the level's ECO configuration          ``signoff``
Equivalence and capture cycle       as in Checks of the change below                  equivalence checks, scan simulation
Edges of ``scan_en``                both within the bound (Clocks, resets and         ``make scan-enable-arrival``
                                    modes)
Clock slew, derivative's top        0.240 ns at most on ``clk_ro`` into               ``clock-slew``
                                    ``clkbuf_leaf_78_clk_ro``
==================================  ================================================  ====================================

Sign-off's structure check fails an input that nothing reads. Both
partition ECO configurations (``tpg_tower_eco`` and ``tpg_tower_d4_eco``)
therefore allow ``scan_mode`` as an unread input, with the reason that the
clock gates take their test enable from ``scan_en`` since release 1.4 and the
pin stays for the frozen pin-out.

The frozen comparison of each ECO configuration starts from the level's
rebuilt ``11_finish`` DEF.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

Three checks cover the change:

* The equivalence of each ECO netlist with the patched RTL in capture, with
  ``scan_mode`` high and ``scan_en`` low.
* The equivalence of each ECO netlist with its base netlist in functional
  operation, with both controls low.
* A capture cycle in the scan simulation. The chains are shifted in, one
  capture edge follows with ``scan_mode`` high and ``scan_en`` low, and the
  chains are shifted out. A register behind a gate whose enable is low must
  hold its value, and every other register must take its next state. The
  simulation pulses all three clocks together at zero delay, so it checks
  the gating logic, not the race between ``clk_ahb`` and ``clk_core`` that
  the capture rule avoids (Clocks, resets and modes).

The first and the third tell the two wirings apart. Release 1.3's netlists
must fail both, because their gates stay open in capture. The second holds
the functional logic to the released layout.

Masks
~~~~~

The ECO may change only the metal layers from Metal1 to TopMetal2 and the
via layers between them. No layer below Metal1 may change (the wells, active
area, gate poly, implants and contacts). The mask check compares the ECO GDS
of each level with its base GDS layer by layer and writes the list of layers
that differ, which is the mask list of the hand-off. It fails on any
difference in a layer below Metal1. In the release runs of 64390cf no layer
below Metal1 changed, and Metal1 itself changed nowhere:

=================  ==========================================================================
Level              Layers that differ
=================  ==========================================================================
``tpg_tower``      Metal2, Via2, Metal3, Via3, Metal4
``hcal_tpg``       Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
``tpg_tower_d4``   Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
``hcal_tpg_d4``    Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1,
                   TopMetal1, TopVia2, TopMetal2
=================  ==========================================================================

A top's list includes its partitions' changes, because the top's GDS holds
the partitions.

Second metal-only ECO of release 1.5
------------------------------------

Release 1.5 holds the write enable of every SRAM low at the macro while
``scan_mode`` is high, so that a scan test leaves the SRAM words as they were
(see Clocks, resets and modes, and design review L9). The change is made in
metal and vias on release 1.4's layouts of all four levels. The cells, their
places and the fill stay those of release 1.3, on which both ECOs are made,
and the change puts release 1.3's spare cells to use for the first time.
With ``scan_mode`` low the function is release 1.4's.

Base and reference
~~~~~~~~~~~~~~~~~~

The RTL, the first patch and the layout scripts of releases 1.3 and 1.4 are
not changed. ``make`` rebuilds release 1.3's ``11_finish`` and holds it to
release 1.3's manifest as before (stamp ``11_finish.base_ok``), runs release
1.4's stage ``12_metal_eco`` on it, and stops unless every rebuilt
``12_metal_eco.def`` has the size and SHA-256 that release 1.4's views
manifest gives for the level's DEF (``make eco2-base-check``, stamp
``12_metal_eco.base_ok``). The new stage depends on that stamp, so it never
starts from another layout.

The RTL change is a second patch, ``eco/sram_write_hold.patch``. Make applies
``eco/test_enable.patch`` and then the second patch to a fresh copy of the
RTL in the build folder (``eco2/rtl``). It stops where a hunk of either patch
does not apply exactly, and where a macro write enable still takes the bare
write. The twice-patched copy is the reference of the second ECO's
equivalence checks and simulations, the bench, coverage and mutants of its
sign-off configurations run on it, and the sky130 reference of the port
checks is synthesized from it.

==========================  ======  =============================  ==========================================
Wrapper and port            Kit     Release 1.4                    Release 1.5
==========================  ======  =============================  ==========================================
``tpg_coef_ram``            IHP     ``A_WEN`` = ``write``          ``A_WEN`` = ``write & ~scan_mode``
``tpg_hist_ram``, port A    IHP     ``A_WEN`` = ``write_enable``   ``A_WEN`` = ``write_enable & ~scan_mode``
``tpg_coef_ram``            sky130  ``web0`` = ``~write``          ``web0`` = ``~(write & ~scan_mode)``
``tpg_hist_ram``, port 0    sky130  ``web0`` = 0                   ``web0`` = ``scan_mode``
==========================  ======  =============================  ==========================================

The coefficient macro keeps ``A_MEN`` on the access enable and ``A_REN`` on
the inverted write, so a write cycle in scan mode neither writes nor reads,
and a read cycle reads as before. The history macro keeps ``A_MEN`` on its
write enable and its read port as they were. The sky130 history macro's port
0 reads instead of writing in scan mode. ``scan_mode`` reaches the wrappers
through ``tpg_channel``, ``tpg_tower`` and ``hcal_tpg``, so the partition's
``scan_mode`` pin is read again.

Every macro is gated at the same pin in the same way, because one wrapper of
each kind serves every instance. A gate chosen macro by macro from what the
layout offers could not match that wrapper, and the capture equivalence,
which compares each macro at its pins, would fail it (design review, N2).

Stage and sign-off
~~~~~~~~~~~~~~~~~~

The ECO script reads the rebuilt ``12_metal_eco`` database of a level, finds
the SRAMs' write-enable pins and the free spares by query, and writes stage
``13_metal_eco2`` (the database, DEF, netlist and GDS). The partition goes
first. The top's ECO and sign-off read the partition's hand-off views from
release 1.5's own views folder (``views_eco2``), and its GDS and sign-off
report from its second ECO, so no view of an earlier release reaches the top
(design review, N4). Each level is signed off under its own configuration
(``tpg_tower_eco2``, ``hcal_tpg_eco2``, ``tpg_tower_d4_eco2`` and
``hcal_tpg_d4_eco2``), with the locked limits of the released level. Its
frozen comparison starts from release 1.3's rebuilt ``11_finish`` DEF, the
base layers of both ECOs. Release 1.4's allowance for an unread
``scan_mode`` is gone from the partitions' configurations.

Partitions
~~~~~~~~~~

Each coefficient SRAM's ``A_WEN`` pin is cut from its net and driven by a
spare ``sg13g2_mux2_1``. Its ``S`` takes ``scan_mode``, ``A0`` the functional
write-enable net, and ``A1`` stays on its cluster's tie-low cell, so the
output follows the write enable while ``scan_mode`` is low and is 0 while it
is high. For each pin the script takes the nearest free mux, by Manhattan
distance from its output to the pin, whose estimated setup slack at the pin
stays above the partition's ECO setup margin of 0.6 ns, in the functional
mode at the slow corner. In both partitions the nearest mux was taken for
every pin.

``scan_mode`` runs from the partition's pin on the east edge to the select
pins, nearest first, through a chain of spare ``sg13g2_buf_4`` repeaters. The
first repeater is the one nearest the pin, so that the top sees a small pin
load. Whenever the next select pin lies more than 1000 um from the current
repeater, another repeater is taken from the cluster of the last select pin
reached. A single buffer gave 1.9 ns of slew at the farthest select pin of
the 2.2 mm run on estimated wires, against the library's limit of 2.507 ns.
The script therefore fails where a select pin's slew exceeds half of that
limit (1.254 ns), on estimated wires before routing and on extracted wires
after it. The repeated nets (``scan_mode_sram_N``) are held to Metal3 and
Metal4, so that the router can bridge an antenna in metal.

=================  =========================  ===================================================  ============
Partition          Repeater                   Loads                                                Farthest
                                                                                                   load (um)
=================  =========================  ===================================================  ============
``tpg_tower``      ``spare_buf_large_8_2``    ``spare_mux2_7_2/S``, ``spare_buf_large_7_2/A``      327.62
``tpg_tower``      ``spare_buf_large_7_2``    ``spare_mux2_4_2/S``, ``spare_buf_large_4_2/A``      940.17
``tpg_tower``      ``spare_buf_large_4_2``    ``spare_mux2_1_2/S``                                 941.12
``tpg_tower_d4``   ``spare_buf_large_10_2``   ``spare_mux2_9_2/S``, ``spare_buf_large_9_2/A``      309.79
``tpg_tower_d4``   ``spare_buf_large_9_2``    ``spare_mux2_6_2/S``, ``spare_buf_large_6_2/A``      898.95
``tpg_tower_d4``   ``spare_buf_large_6_2``    ``spare_mux2_4_2/S``, ``spare_buf_large_4_2/A``      606.02
``tpg_tower_d4``   ``spare_buf_large_4_2``    ``spare_mux2_1_2/S``                                 893.60
=================  =========================  ===================================================  ============

The first repeater's input lies 183.3 um (``tpg_tower``) and 205.0 um
(``tpg_tower_d4``) from the ``scan_mode`` pin's net. The partition's
``scan_mode`` pin thus drives one ``sg13g2_buf_4`` input again.

Tops
~~~~

Each history SRAM's ``A_WEN`` pin is cut and driven by a spare
``sg13g2_mux2_2``, chosen as in the partition against the top's ECO setup
margin of 1.1 ns. Its select joins the nearest net of the top's
``scan_mode`` buffer tree that carries the port's polarity and whose driver
has fewer than 8 loads. The port's own net is never a target, so the block's
``scan_mode`` pin keeps its single load.

===============  ===================  ==================  ============  ===================  =============
Top              Spare                SRAM                Select net    Driver of the net    Distance (um)
===============  ===================  ==================  ============  ===================  =============
``hcal_tpg``     ``spare_mux2_e2_1``  ``u_history_high``  ``net58107``  ``load_slew58107``,  665.25
                                                                        ``sg13g2_buf_4``
``hcal_tpg``     ``spare_mux2_e2_2``  ``u_history_low``   ``net58107``  the same             404.09
``hcal_tpg_d4``  ``spare_mux2_e2_1``  ``u_history_high``  ``net38201``  ``load_slew38201``,  603.04
                                                                        ``sg13g2_buf_2``
``hcal_tpg_d4``  ``spare_mux2_e2_2``  ``u_history_low``   ``net38201``  the same             514.08
===============  ===================  ==================  ============  ===================  =============

``load_slew58107`` is one of the buffers that release 1.4 left driving
nothing but the partitions' ``scan_mode`` pins (design review, L7). From
release 1.5 those pins have a load again, the partition's first repeater,
and that buffer drives two select pins as well.

Routing and records
~~~~~~~~~~~~~~~~~~~

At every level only the touched nets are unrouted, and the router lays them
again incrementally. It cures antennas by bridging in metal, because no diode
may be added. The release runs of the stage left no antenna violation and
no router violation at any of the four levels. The script compares the
cell census (name, master, place and orientation of every cell) before and
after the change and fails on any difference. It cuts every tie branch of a
used spare, and fails where a tie cell is left without a load. It writes
three records beside each level's stage:

===============================  ===================================================================
Record                           Rows
===============================  ===================================================================
``13_metal_eco2_pins.tsv``       each gated pin with its spare, distance, and setup and hold slack
                                 before and after
``13_metal_eco2_spares.tsv``     each used spare with its kind, cluster, master, distance, the pins
                                 it drives and the nets on all its pins
``13_metal_eco2_moves.tsv``      each pin moved, with the net it left, the net it joined and the
                                 distance
===============================  ===================================================================

Results
~~~~~~~

The figures below come from the stage's records and logs in the release
runs on d0f4dfe, whose layouts equal those of the development build, on the
flow's extraction in the functional mode, with setup at the slow corner and hold at the fast corner. Slacks are
in ns, and the gated pin is ``A_WEN`` of each SRAM. The coefficient SRAM of
channel d is ``g_channel[d].u_channel.u_coef_ram.u_macro``, and the history
SRAMs are ``u_history_high.u_macro`` and ``u_history_low.u_macro``.

================  ==================  ===================  =============  ============  ===========  ===========  ==========
Level             SRAM                Spare                Distance (um)  Setup before  Setup after  Hold before  Hold after
================  ==================  ===================  =============  ============  ===========  ===========  ==========
``tpg_tower``     channel 0           ``spare_mux2_1_2``   69.73          6.566         6.212        0.090        0.197
``tpg_tower``     channel 1           ``spare_mux2_4_2``   64.93          6.751         6.428        0.074        0.168
``tpg_tower``     channel 2           ``spare_mux2_7_2``   65.41          6.004         5.630        0.263        0.380
``tpg_tower_d4``  channel 0           ``spare_mux2_1_2``   106.16         6.112         5.641        0.265        0.414
``tpg_tower_d4``  channel 1           ``spare_mux2_4_2``   187.40         6.140         5.516        0.227        0.428
``tpg_tower_d4``  channel 2           ``spare_mux2_6_2``   172.78         6.210         5.580        0.204        0.404
``tpg_tower_d4``  channel 3           ``spare_mux2_9_2``   97.90          6.310         5.851        0.195        0.337
``hcal_tpg``      ``u_history_high``  ``spare_mux2_e2_1``  181.38         6.307         6.020        0.126        0.231
``hcal_tpg``      ``u_history_low``   ``spare_mux2_e2_2``  184.85         6.765         6.343        0.085        0.218
``hcal_tpg_d4``   ``u_history_high``  ``spare_mux2_e2_1``  190.92         6.417         6.132        0.133        0.224
``hcal_tpg_d4``   ``u_history_low``   ``spare_mux2_e2_2``  190.45         6.788         6.412        0.069        0.171
================  ==================  ===================  =============  ============  ===========  ===========  ==========

Setup at the gated pins fell by 0.285 to 0.630 ns and stays above 5.5 ns,
and hold rose by 0.091 to 0.201 ns. In the flow's own report of the
12-channel partition the worst hold, which was at an SRAM write-enable pin,
moved from +0.074 to +0.082 ns.

================  ===========================  ======================  =================================
Level             Spares used                  Left of each kind used  Worst select slew, extracted (ns)
================  ===========================  ======================  =================================
``tpg_tower``     3 ``mux2``, 3 ``buf_large``  24 and 24               0.490
``hcal_tpg``      2 ``mux2``                   26                      0.487
``tpg_tower_d4``  4 ``mux2``, 4 ``buf_large``  29 and 29               0.332
``hcal_tpg_d4``   2 ``mux2``                   26                      0.565
================  ===========================  ======================  =================================

``make eco2-nets`` compares each level's DEF with release 1.4's and counts
the nets that changed:

=================  ================  =====  =======  ==========  ===========
Level              Nets changed      Added  Rewired  Neighbours  Added wire
                                                     re-routed   (um)
=================  ================  =====  =======  ==========  ===========
``tpg_tower``      19 of 26,220      6      11       2           +2,806.4
``hcal_tpg``       9 of 26,144       2      7        0           +1,786.0
``tpg_tower_d4``   24 of 34,989      8      14       2           +4,078.2
``hcal_tpg_d4``    9 of 26,674       2      7        0           +1,752.8
=================  ================  =====  =======  ==========  ===========

The added nets are the gated write enables (``sram_write_hold_N``) and, in
the partitions, the repeated ``scan_mode`` runs.

Sign-off's worst slacks and power on release 1.4's layouts and on release
1.5's, from the release runs of both (slacks in ns, power in mW):

================  ================  ================  ================  ================  ================
Level             Setup, func,      Hold, func,       Setup, shift,     Hold, shift,      Power
                  slow              fast              slow              fast
================  ================  ================  ================  ================  ================
``tpg_tower``     0.6257 / 0.6256   0.0735 / 0.0818   28.621 / 28.621   0.0735 / 0.0865   17.423 / 17.424
``hcal_tpg``      0.9421 / 0.9421   0.0665 / 0.0665   2.4538 / 2.4534   0.0665 / 0.0665   83.649 / 83.655
``tpg_tower_d4``  0.6838 / 0.6836   0.0949 / 0.0954   27.274 / 27.274   0.0950 / 0.0954   22.665 / 22.666
``hcal_tpg_d4``   1.0365 / 1.0365   0.0556 / 0.0556   3.1674 / 3.1686   0.0556 / 0.0556   105.382 / 105.388
================  ================  ================  ================  ================  ================

The mask check found no layer below Metal1 changed, and Metal1 unchanged
everywhere. Against release 1.4, 6 layers differ in the 12-channel partition
(Metal2 to Metal4 and their vias), 8 in the derivative's (to Metal5) and 8
at each top (to Metal5). Against release 1.3, 6, 8, 10 (to TopMetal1) and 12
(to TopMetal2). The run record ``eco2`` gives the lists.

Targets
~~~~~~~

The ECO must meet these targets at every level, besides the released
level's locked limits:

==================================  ================================================  ====================================
Target                              Required                                          Check
==================================  ================================================  ====================================
Base                                the rebuilt ``12_metal_eco`` DEF equal to         ``eco2-base-check``
                                    release 1.4's
Cells                               none added, removed, moved or resized against     sign-off's frozen comparison
                                    release 1.3's base                                (``placement``, ``base_layers``),
                                                                                      the stage's cell census
Fill, pins and outline              as in release 1.3's rebuilt base                  frozen comparison (``base_layers``,
                                                                                      ``pins``, ``pin_order``, ``outline``)
Clock trees                         cells, places and sinks as in the base, wires     frozen comparison (``clock_tree``),
                                    judged anew                                       ``clock-slew``, ``flat-timing``
Gated pins                          ``A_WEN`` of every coefficient and history SRAM,  capture and functional equivalences
                                    gated the same way on every macro
Setup at a gated pin                estimated slack above 0.6 ns (partition) and      ECO run
                                    1.1 ns (top) for the spare chosen
Slew at a select pin                at most 1.254 ns, half of the library's limit,    ECO run
                                    estimated and extracted
Antennas and router                 no violation, antennas cured in metal             ECO run, sign-off
Spares                              every spare used recorded, its cut inputs off     ECO run, ``spares-eco2``
                                    their ties, no tie left without a load
New connections                     metal and vias alone                              mask check
Masks                               no change below Metal1 against release 1.4 or     ``eco2-masks``
                                    release 1.3
Unread inputs                       none in the partitions, and at the tops           sign-off's structure check
                                    ``ahb_htrans[0]`` alone, as in every release
SRAM words through a scan test      every word kept, and at the top the restored      ``retention-tower``,
                                    stream equal to the model                         ``retention-top``
Resets at scan exit                 every register that can start an SRAM write       ``scan-exit-resets``
                                    cleared by a reset port with ``scan_mode`` high
Sign-off                            pass under the level's ``_eco2`` configuration    ``signoff``
Equivalence                         as in Checks of the change below                  equivalence checks
==================================  ================================================  ====================================

Checks of the change
~~~~~~~~~~~~~~~~~~~~

Four kinds of check cover the change. The verification plan (Checks of the
release 1.5 ECO) gives their inputs, results and limits.

* The equivalence of each ECO netlist with the twice-patched RTL, in capture
  (``scan_mode`` high, ``scan_en`` low) and in functional operation (both
  low). The partition is proved through a copy of its placed netlist with
  the test enables on ``scan_en`` and a mux in front of every ``A_WEN``,
  because the direct proof of a routed partition does not end.
* The equivalence of each ECO netlist with release 1.4's in functional
  operation, register by register.
* The retention simulation of every level. It writes every SRAM word through
  the functional path, runs random patterns through every chain with
  capture cycles, leaves scan by the exit order of Clocks, resets and modes,
  and compares every word. At a top it restores the block as that section
  gives and compares the primitive stream with the reference model.
* The trace of every register that can start an SRAM write to a reset port
  that clears it with ``scan_mode`` high (``scan-exit-resets``).

The capture equivalence and the retention simulation tell the gated wiring
from the ungated one, and the retention simulation fails on release 1.4's
netlists at every level. The functional checks hold the rest of the logic to
release 1.4's. Release 1.4's own checks stay: the capture cycle
of the scan simulation, now on the ``13_metal_eco2`` netlists, the edges of
``scan_en`` and the scan shift of every chain.

Masks
~~~~~

As in release 1.4 the ECO may change only the metal layers from Metal1 to
TopMetal2 and the via layers between them. The mask check compares every
layer of each level's ``13_metal_eco2`` GDS with release 1.4's
(``12_metal_eco``) and with release 1.3's (``11_finish``) and fails where a
layer below Metal1 differs from either. Its lists of the layers that differ
are the mask lists of the hand-off, against each earlier release. A top's
lists include its partitions' changes, because the top's GDS holds the
partitions.
