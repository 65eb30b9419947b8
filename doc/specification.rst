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
reference. Ports and registers are given in the interface description.

This specification describes release 2.0. Releases 1.3 to 1.5 have the same
function, pins and outline, and differ in how scan reaches the clock gates
and the SRAMs and in how they were laid out (see Earlier releases).

Levels
------

=====================  ==========================================================
Item                   Name
=====================  ==========================================================
Top level              ``hcal_tpg``
Hardened partition     ``tpg_tower``, placed four times
Partition instances    ``u_tower0`` (south) to ``u_tower3`` (north)
Sizing parameter       ``DEPTHS`` in ``tpg_pkg`` (3 or 4), never overridden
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
reset-tree`` measures the distribution on the final layouts (release runs on
2712def, flow extraction, functional mode):

==================  ======  ==========  ================  ===========  =====================
Partition           Corner  Reset pins  Port to pin (ns)  Spread (ns)  Least slack (ns)
==================  ======  ==========  ================  ===========  =====================
``tpg_tower``       slow    974         0.44 to 3.32      2.88         1.30 (recovery)
``tpg_tower``       fast    974         0.16 to 1.21      1.05         0.24 (removal)
``tpg_tower_d4``    slow    1244        0.78 to 3.21      2.43         1.26 (recovery)
``tpg_tower_d4``    fast    1244        0.27 to 1.17      0.90         0.36 (removal)
==================  ======  ==========  ================  ===========  =====================

The slow rows give the late delays and recovery, the fast rows the early
delays and removal. The longest chains hold 17 cells (12 channels) and 22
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
flop (pin ``SCE`` of ``sg13g2_sdfrbpq_*``) and is the test enable of every
clock gate (pin ``SCE`` of ``sg13g2_slgcp_1`` in ``tpg_clock_gate``), which
opens the gate whatever its functional enable. ``scan_mode`` switches the
output multiplexer of each reset synchronizer (``tpg_reset_sync``) at the
top, so that the registers' reset pins follow the ``rst_*`` ports directly.
It also holds the write enable of every SRAM low at the macro (see SRAM
contents in scan below).

=============  ==========================================  ==========================================
Control        Shift (``scan_mode`` 1, ``scan_en`` 1)      Capture (``scan_mode`` 1, ``scan_en`` 0)
=============  ==========================================  ==========================================
``scan_en``    scan flops take their chain input, clock    scan flops take their functional input,
               gates open                                  clock gates follow their enables
``scan_mode``  reset bypass, SRAM writes held off          reset bypass, SRAM writes held off
=============  ==========================================  ==========================================

Functional operation needs both controls low, and shift needs both high. In
a capture cycle a register behind a gate whose enable is low holds its
value, and the other registers take their next state as they would in
functional operation. The resets must be held high through shift and
capture, because the bypass hands the reset pins to the ports. Releases 1.3
and 1.4 behave differently in capture and towards the SRAMs (see Earlier
releases).

A capture cycle pulses ``clk_ahb`` apart from ``clk_core`` and ``clk_ro``,
so that each asynchronous domain has a capture cycle of its own.
``clk_core`` and ``clk_ro`` are timed together and may capture at the same
edge. The AHB slave's ``held_address``, ``held_write`` and ``held_wdata``
(``clk_ahb``, behind ``u_address_gate`` and ``u_data_gate``) feed
``u_config_core.access_*`` (``clk_core``, behind ``u_access_gate``)
directly, 47 bits in all. Hold between the two clocks is a false path in both
modes, and at the fast corner ``clk_ahb`` reaches its registers well before
``clk_core`` reaches its own (0.285 against 1.006 ns on release 1.3's
layout, run record ``eco``). If both clocks pulse at one capture edge while
both gates are open, ``access_*`` therefore loads the new held value in
place of the old one.

SRAM contents in scan
~~~~~~~~~~~~~~~~~~~~~

The enables of the coefficient and history SRAMs come from registers on the
chains, and the macros' clocks are not gated. Without a gate, every shift and
capture edge could write a random word to a random address. Each SRAM
wrapper therefore holds the macro's write enable low while ``scan_mode`` is
high, and a scan test leaves every SRAM word as it was. Reads stay live.

==========================  ======  ==========================================
Wrapper and port            Kit     Write enable at the macro
==========================  ======  ==========================================
``tpg_coef_ram``            IHP     ``A_WEN`` = ``write & ~scan_mode``
``tpg_hist_ram``, port A    IHP     ``A_WEN`` = ``write_enable & ~scan_mode``
``tpg_coef_ram``            sky130  ``web0`` = ``~(write & ~scan_mode)``
``tpg_hist_ram``, port 0    sky130  ``web0`` = ``scan_mode``
==========================  ======  ==========================================

The coefficient macro keeps ``A_MEN`` on the access enable and ``A_REN`` on
the inverted write, so a write cycle in scan mode neither writes nor reads,
and a read cycle reads as in functional operation. The history macro keeps
``A_MEN`` on its write enable, and its read port is not gated. The sky130
history macro's port 0 reads instead of writing in scan mode. ``scan_mode``
reaches the wrappers through ``tpg_channel``, ``tpg_tower`` and
``hcal_tpg``. One wrapper of each kind serves every instance, so every macro
is gated at the same pin in the same way.

Entry to a scan test
~~~~~~~~~~~~~~~~~~~~

A scan test starts from functional operation, with ``scan_mode`` and
``scan_en`` low and the three resets released. The entry mirrors the exit:

#. The three clocks stop.
#. ``scan_mode`` is raised, while ``scan_en`` stays low and the resets stay
   high.
#. The tester waits at least 80 ns.
#. ``scan_en`` is raised.
#. The clocks start with the first shift.

``scan_mode`` must not change while a clock runs (design review, Q3). If it
rose with the clocks running, its rise could reach an SRAM gate inside the
setup and hold window of a write, or ``scan_en`` could reach the wrappers'
registers before ``scan_mode`` reached the gate. The first shift edge would
then write chain data into a live bank. With the clocks stopped no write is
under way while the gates close, and the wait lets the rise reach every SRAM
gate and every reset bypass before ``scan_en`` rises.

The wait of 80 ns is the minimum length of ``rst_core_n``, which the exit
already waits after the fall of ``scan_mode``, and two cycles of the 40 ns
shift clock. It is about 20 times the latest arrival of the rise at an
``A_WEN`` pin with its setup (see Edges of scan_mode at the SRAM gates and
reset bypasses below).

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
asserts, and ``make scan-exit-resets`` traces them in the final netlists (see
the verification plan). Two flops are outside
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

Only the SRAM words outlast a scan test, and they all do. The configuration
registers and the select of the live coefficient bank are chain registers,
so the exit resets them, with bank 0 live, whichever bank was live before
(design review, N3). You restore the block by writing the configuration
registers again and, where bank 1 was live before the test, by a bank swap
(a write of 1 to ``BANK``), which makes it live again. No coefficient is
loaded again, and the other bank keeps its words as well. The history needs
nothing, because the readout sends no word written before the core reset
(History buffer and readout).

Edges of scan_en around a capture edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times ``func`` and ``shift`` with both controls as constants, so it
times no edge of ``scan_en``. In a capture, ``scan_en`` falls before the
capture edge and rises again before the first shift edge after it. Both
edges also reach the clock gates. The fall closes the gates whose enables
are low, and such a gate stays closed until the rise reaches its ``SCE``.
Both edges must therefore meet one bound at every scan-enable pin (``SCE``
of the scan flops) and every test-enable pin (``SCE`` of the clock gates).
At the slow corner the bound reads

   reference arrival + 10 ns + port-to-pin delay + setup + setup uncertainty
   <= 40 ns + clock arrival at the pin's own cell

The reference arrival is the mean arrival of ``clk_core`` at the top's
registers, from which the 10 ns shift budget counts as every input budget
does. The port-to-pin delay is the later of the two edges. The clock arrival
is taken at the pin's own cell because a gate closes at its own ``CLK`` pin,
which lies upstream of the registers that it gates.

``make scan-enable-arrival`` measures the bound on the final layouts
(``11_finish``) of all four levels. It launches ``scan_en`` at 0 ns, takes
the latest arrival of either edge at each pin and reports the margin as
40 ns - 10 ns - delay - setup. At a top it follows ``scan_en`` through each
partition's pin to the pins inside the partition, and reads the partition
from its hand-off views. The margin leaves out two terms. The reference
arrival exceeds the earliest clock arrival at a gate or flop by less than
2.5 ns at the slow corner, and the largest setup uncertainty is 0.6 ns
(``clk_ahb``). Together they come to less than 3.1 ns, far below the worst
margin of 22.968 ns in the table below, from the release runs on
2712def.

=============  ================================================  ============  ==========  ===========
Level          Worst pin                                         Port to pin   Setup (ns)  Margin (ns)
                                                                 (ns)
=============  ================================================  ============  ==========  ===========
tpg_tower      ``u_config.g_channel[0].u_staging.value[6]``      1.993         0.347       27.660
               (scan flop)
hcal_tpg       ``u_raw_bus.first_stage[124]`` (scan flop)        5.072         0.400       24.528
tpg_tower_d4   ``g_channel[3].u_channel.                         2.171         0.365       27.464
               u_coef_ram.read_data[1]`` (scan flop)
hcal_tpg_d4    ``u_tower0/g_channel[3].                          6.667         0.365       22.968
               u_channel.u_coef_ram.read_data[1]`` (scan flop)
=============  ================================================  ============  ==========  ===========

The worst test-enable pins read 27.703 and 27.666 ns of margin in the
partitions and 26.251 and 24.496 ns among the tops' own clock gates.

Edges of scan_mode at the SRAM gates and reset bypasses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds ``scan_mode`` constant in both modes, so it times neither
edge. The entry and the exit change ``scan_mode`` only while the clocks are
stopped, and each edge must reach its loads before the wait after it ends.
A reset bypass then switches between two equal inputs. At the entry both the
port and the synchronizer are high, and at the exit the asserted port has
already cleared the synchronizer. An edge that arrives in time therefore
never moves a reset pin.

=====  ======================  ===================================================  =============
Edge   Pin                     Must arrive, with the ``A_WEN`` setup at an SRAM,    Wait (ns)
                               before
=====  ======================  ===================================================  =============
Rise   ``A_WEN`` of each SRAM  the end of the entry's wait, when ``scan_en`` rises  80
                               and the clocks may start
Rise   each reset bypass       the end of the entry's wait                          80
Fall   ``A_WEN`` of each SRAM  the first clock edge                                 80
Fall   each reset bypass       the release of its own reset                         80 (``rst_core_n``,
                                                                                    ``rst_ahb_n``),
                                                                                    50 (``rst_ro_n``)
=====  ======================  ===================================================  =============

The waits of the fall follow from the exit's order. ``scan_mode`` falls with
the clocks stopped and the resets asserted. Each reset is then held for its
minimum length (interface description, Resets), counted from that fall, before
it is released, and the clocks start only after the last release. A rise that
meets its bound at an ``A_WEN`` pin also reaches the gate before ``scan_en``
reaches the wrappers' registers, because ``scan_en`` rises only when the wait
ends.

The margin of a pin is its wait less the latest arrival of the edge at the
slow corner and, at an SRAM, less the ``A_WEN`` setup to ``A_CLK`` (a
negative setup counts as zero). Three terms are left out, and each would only
add to the margin: the clock's insertion delay to ``A_CLK``, the delay of
``scan_en`` to the wrappers' registers and the delay of a reset port to its
bypass.

``make scan-mode-arrival`` measures these margins on the final layouts of both
levels. It reads each layout with the functional constraints, frees
``scan_mode``, extracts the routed wires as sign-off does and launches each
edge alone at 0 ns. It finds the pins by tracing the netlist from
``scan_mode``. The gate of an SRAM is the last cell in front of its ``A_WEN``
pin that is not a buffer or an inverter, and a reset bypass is a cell on
``scan_mode`` whose output reaches an asynchronous reset and whose other
inputs come from one reset port. The arrival at a bypass is read at its
output. At a top the check adds each partition's own figures behind the
partition's ``scan_mode`` pin, as the check of ``scan_en`` does. It fails
where a level holds other counts than the RTL gives it, where an SRAM or a
bypass is not reached by both edges, where it finds no pin, and where any
margin is below zero. The counts are these:

================  ==============================  ========================
Level             SRAM write enables on           Reset bypasses
                  ``scan_mode``
================  ==============================  ========================
``tpg_tower``     3 (coefficient SRAMs)           none
``tpg_tower_d4``  4 (coefficient SRAMs)           none
Each top          2 (history SRAMs), and those    3 (``rst_core_n``,
                  of its 4 partitions             ``rst_ro_n``,
                                                  ``rst_ahb_n``)
================  ==============================  ========================

The check counts write enables, not gates, because synthesis may share one
gate between SRAMs that take the same write enable. At both tops one
``sg13g2_and2_1`` gates the two history SRAMs. At each top ``scan_mode``
also reaches two cells of the AHB slave's load logic, which uses the
bypassed reset as data. They feed no SRAM and no reset, and the check lists
them without timing them.

The figures below come from the release runs on 2712def. The arrival
includes the setup at the SRAMs.

================  ============  =====  ==============  =========  ===========
Level             Pin           Edge   Arrival (ns)    Wait (ns)  Margin (ns)
================  ============  =====  ==============  =========  ===========
``tpg_tower``     SRAM gate     rise   1.971           80         78.029
``tpg_tower``     SRAM gate     fall   1.776           80         78.224
``hcal_tpg``      SRAM gate     rise   3.118           80         76.882
``hcal_tpg``      SRAM gate     fall   2.813           80         77.187
``hcal_tpg``      reset bypass  rise   1.653           80         78.347
``hcal_tpg``      reset bypass  fall   1.520           50         48.480
``tpg_tower_d4``  SRAM gate     rise   2.478           80         77.522
``tpg_tower_d4``  SRAM gate     fall   2.163           80         77.837
``hcal_tpg_d4``   SRAM gate     rise   3.836           80         76.164
``hcal_tpg_d4``   SRAM gate     fall   3.342           80         76.658
``hcal_tpg_d4``   reset bypass  rise   1.615           80         78.385
``hcal_tpg_d4``   reset bypass  fall   1.429           50         48.571
================  ============  =====  ==============  =========  ===========

The latest SRAM gate of every level is that of channel 0
(``g_channel[0].u_channel.u_coef_ram``), at the tops in ``u_tower3``. The
bypass of ``rst_ro_n`` is the latest at both tops, and its fall has the
least margin of all, because ``rst_ro_n`` has the shortest minimum length.

The partitions' own figures are measured with the edge that the partition's
constraints give its port (about 0.04 ns). The tops drive the partition pins
with edges of up to 0.566 ns (12-channel) and 0.871 ns (derivative), so the
partition's input cell is somewhat slower in the block than measured. The
margins exceed that by far.

.. note::

   The waits are the make variables ``SCAN_MODE_ENTRY_WAIT_NS`` and
   ``SCAN_MODE_RESET_LENGTHS_NS``. With an entry wait of 0.1 ns the check
   fails at the partition.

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
   ``OFFPHASE_COUNT`` and flagged in ``STATUS``. Consecutive strobes on one new
   phase form a run, and the frame re-locks to that phase at the first strobe
   that brings the run to ``RELOCK_COUNT`` or more. The strobe that triggers a
   re-lock is neither counted nor flagged. A strobe on the locked phase clears
   the run; a strobe on a third phase starts a new run of one. A frame without
   a strobe does not break the run.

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
E26    hcal_tpg    history word of crossing n written, write pointer and ``HISTORY``
                   advanced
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
   fails if two accesses meet, and another if both iterations would use a
   channel's multipliers in the same cycle. Both rest while ``scan_mode`` is high, because
   scan can load any state.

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
domain. The queue holds 8 accepts behind the window in progress, and an accept
that finds it full is dropped and counted. An accept leaves the queue when its
window is checked, two ``clk_ro`` cycles before the last beat of the window in
progress.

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

The longest access is a ``BANK`` write that follows another access at once and
meets a lock sequence. Its steps, counted from its address phase, are:

=================================================================  ===========  ============
Step                                                               ``clk_ahb``  ``clk_core``
=================================================================  ===========  ============
The core sees the previous request fall and drops its acknowledge               3
The slave sees the acknowledge fall and raises the request         2
The core's synchronizer passes the request                                      2
A lock sequence holds it                                                        8
The core takes and decodes the write                                            2
The swap waits for the next frame start (frames of at most four)                4
Four frames pass after the swap                                                 16
The core raises its acknowledge                                                 1
The slave sees it and ends the data phase                          4
The second cycle of an ERROR response                              1
A first stage that resolves late, once in each crossing            2            2
Total                                                              9            38
=================================================================  ===========  ============

An access other than ``ID`` therefore ends within 9 cycles of ``clk_ahb`` plus
38 cycles of ``clk_core`` after its address phase, 496 ns at the nominal
clocks. A tower access waits for ``cfg_ack``, at most 12 cycles, in place of the
swap's 21. Of the accesses that reach the core, only a tower access or one
cut by a core reset ends with ERROR.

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
test enable as every gated unit does. Both SRAM wrappers also take
``scan_mode`` and hold the macro's write enable low while it is high (see
SRAM contents in scan).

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
the real synthesis. The partition's table is that of release 2.0's RTL. The
top's table is that of release 1.3's frozen RTL, without the two scan gates,
because ``make unit-area`` now stops at the top, where it counts the other
configuration's partition name, which the top's RTL also holds, as a unit
without cells. The figures are synthesized cells before scan, the clock
tree and repair. A unit's row sums its own cells over all its instances,
without the units that it places, so the shares add up to the level's total.
The row of the level's own module holds the logic outside its units. The SRAM
macros are left out. The four partitions are black boxes in the top's
synthesis and are not in its table.

=========================  =========  ========  ===========  =======
Partition unit             Instances  Cells     Area (um2)   Share
=========================  =========  ========  ===========  =======
``tpg_fit``                3          12,579    139,007      47.1%
``tpg_phase_select``       3          4,200     39,890       13.5%
``tpg_channel``            3          2,184     32,879       11.1%
``tpg_linearize``          3          2,190     30,302       10.3%
``tpg_config_register``    26         502       19,033       6.4%
``tpg_coef_ram``           3          294       10,279       3.5%
``tpg_tower``              1          182       7,600        2.6%
``tpg_tower_config``       1          477       6,078        2.1%
``tpg_sram_schedule``      3          186       4,194        1.4%
``tpg_pileup``             1          272       3,264        1.1%
``tpg_clock_gate``         63         63        1,943        0.7%
``tpg_frame_control``      1          21        893          0.3%
Total                                 23,150    295,361      100%
Flat synthesis                        22,977    293,096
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
flat synthesis of the same RTL, by 0.8% in the partition and 1.5% in the top.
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
   The partition's core is sized for 53% utilization, and the final layout
   must lie within the band of 52% to 54%. Its area is derived from the
   synthesized cell area with 20% growth for scan, the clock tree, repair and
   hold buffers:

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
   ``w*h`` = 1.181 mm2, which gives h = 0.423 mm and w = 2.79 mm. The
   routed partition of release 1.0 is 2819.52 x 434.70 um, at 53.4%
   utilization, and this outline is frozen (see RTL freeze). The floorplan
   stage computes the same figures from the netlist of each run, and fails
   only where that netlist with 20% growth would fill the frozen core above
   54%, the top of the band. Release 2.0's netlists project 52.61% in the
   12-channel partition and 53.01% in the derivative's (release runs on
   2712def).

   The three coefficient SRAMs (784.5 x 118.8 um) stand along the north edge, each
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

Result to primitive
   The placement guides each tower's capture, sums and reciprocal into the
   logic column beside its partition. The gates between the towers' result
   registers (``u_result*``) and the primitive registers (``u_primitive``)
   are left unguided (1,027 gates in the 12-channel top and 1,029 in the
   derivative's), so that the placer lays them along the data flow from the
   result columns to the primitive registers. A guide spread from their
   neighbours had fenced them into a result column, and
   the path from ``u_result0.result_product[24]`` to
   ``u_primitive.prim_data[15]`` ended in long hops (design review, F1).
   That path of the 12-channel top now reads +1.582 ns of setup slack at
   the slow corner on the flow's extracted wires, against +1.163 ns in
   release 1.5 (run record ``release2``, on the layout of the release run
   on 2712def).
   The top's worst setup paths now lie inside the towers' result units.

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
                     -clock_path``), with 0.225 ns as the aim of the repair
                     on the routed layout
Core and readout     balanced at the crossing registers by ``sg13g2_buf_8``
                     delays at the root of the earlier tree, on the placement,
                     the global routes and the extracted routed layout; then,
                     on the routed layout, an ``sg13g2_buf_1`` in front of the
                     early register of every crossing path whose skew lies
                     beyond 85 ps at the slow or the fast corner
Slow trunks          in the partition's route stage, and on the extracted
                     wires in the top's ECO stage ``10_eco`` (up to three
                     rounds), a tree cell that drives a clock pin slower than
                     the aim is upsized; the largest cell or a clock gate that
                     drives a single tree cell gets a repeater at the middle
                     of the net
History SRAMs        each port clocked no later than the registers that
                     launch into it, at both corners (below)
Raw-bus first stage  clocked no later than the ``clk_ro`` reference register,
                     at both corners (below)
===================  ============================================================

The slew limit follows from sign-off's bound of 0.15 ns at the register clock
pins at the typical corner, since the slow corner's edges are about 1.6 times
as slow, and it keeps every clock pin within the libraries' densely
characterized range (up to 0.33 ns). Buffers that match in rise and fall, and
wide trunks that carry less of their delay in wire, make the core and readout
trees track from the slow to the fast corner, so the 100 ps balance holds at
both.

The top splits slow trunks because a long single-load trunk of the
derivative's top once read 0.249 ns against the 0.25 ns limit (design
review, K2). In the release runs on 2712def neither top had a trunk
above the aim, so no cell was upsized and no net was split.

History SRAM clocks
~~~~~~~~~~~~~~~~~~~

The history SRAMs ask 0.28 to 0.38 ns of hold at their inputs at the fast
corner. An SRAM clock that arrives after the registers that launch into it
(``u_primitive``, ``u_history`` and ``u_readout``) adds to that, and costs
hold buffers on every input (design review, Q1). The top therefore clocks
each port of each history SRAM no later than the earliest of its launching
registers, at both corners. The launching registers keep their clocks.

The flow compares the two arrivals after the tree is built and balanced, on
the placement, and again on the extracted wires in the ECO stage. Where a
port is later, its branch (the tree cell that drives the macro's clock pin)
moves one level nearer the root, and the comparison runs again.

In the release runs on 2712def the 12-channel top needed no move. At
the ECO stage's comparison every port was clocked 10 ps or more before its
earliest launching register at both corners. The derivative's top needed no
move on the placement and moved one branch on the routed layout (port B of
``u_history_high``, which read 17 ps late at the slow corner). After that
every port was clocked 5 ps or more before its sources. In the flow's
timing of the final layouts the history SRAMs' inputs keep at least
+0.032 ns (12-channel) and +0.026 ns (derivative) of hold at the fast
corner.

Raw-bus first stage
~~~~~~~~~~~~~~~~~~~

The ``raw_in`` budget counts from the ``clk_ro`` register whose arrival lies
nearest the mean ``clk_ro`` arrival at its worse corner (the reference
register). A first-stage register clocked after it takes ``raw_in`` later
than the budget allows for, which costs hold at the port (design review,
K5). The first-stage trunks run far into the channels, and on the extracted
wires they read much slower than the tree stage's estimates. The top's ECO
stage therefore checks the first stage on the extracted wires at both
corners, and where registers are later than the reference it

#. moves the leaf tree cell of each late register one level nearer the root,
   gives the cell that then drives it the largest size, and takes out a cell
   that the move left without a load, and
#. then upsizes, a round at a time, each tree cell that drives first-stage
   registers alone, until none is late or no cell can grow.

Other steps were weighed and dropped. Leaves moved without upsizing
their new drivers came out later, because those drivers were overloaded.
Moving the highest branch that holds only first-stage registers would have
taken a whole buffer (about 0.25 ns) out of their path and spread the
readout tree's port registers. A second round of leaf moves gained at the
slow corner alone.

The last comparison of the ECO stage in the release runs on 2712def
reads:

===============  ======  ========================  ==============  ==========
Top              Corner  Latest first-stage        Reference (ns)  Result
                         register (ns)
===============  ======  ========================  ==============  ==========
``hcal_tpg``     slow    2.166                     2.217           met
``hcal_tpg``     fast    0.993                     0.952           41 ps late
``hcal_tpg_d4``  slow    2.255                     2.296           met
``hcal_tpg_d4``  fast    1.004                     1.035           met
===============  ======  ========================  ==============  ==========

The 12-channel top moved 24 leaf cells, took out the 6 cells that the moves
left without a load, and upsized 45 tree cells in four rounds. The
derivative's top moved 8 leaf cells and met the reference at both corners.
The 12-channel top's first stage stays 41 ps late at the fast corner, and
this is left open. At that corner the lateness lies in the wire of the trunk
into the west channels, which no cell size mends. The hold of ``raw_in`` at
the fast corner reads +0.163 ns in that top and +0.090 ns in the
derivative's (flow timing of the final layouts).

Hold repair, ties and antenna diodes
------------------------------------

Hold is repaired with the kit's delay cells (``sg13g2_dlygate4sd1_1`` to
``sd3_1``), which every other step keeps out. A delay cell gives several
times the delay of a buffer of its area, so one or two mend a path that
took a chain of buffers. Most hold repair sits on the SRAMs' inputs, whose
hold time at the fast corner grows as the data edge gets sharper.

==============================  ===================  ==================================================
Stage                           Margin               Reason
==============================  ===================  ==================================================
Partition, tree and global      0.07 ns              the estimates read the SRAM inputs up to 0.045 ns
routes                                               better than extraction, and the flow reads within
                                                     17 ps of sign-off
Top, tree                       0.05 ns              as before, on the placement
Top, global routes              none                 hold is left to the ECO stage, since the
                                                     estimates there read some paths better and
                                                     others worse than extraction
ECO stage of each level, on     0.03 ns, at the      covers the 17 ps between the flow and sign-off
extracted wires                 ends below it only
==============================  ===================  ==================================================

The ECO stages repair only the ends below their margin and keep nothing in
hand at the ends that already meet it. A repair that also padded those ends
added 236 hold buffers for 14 ends below the margin in the 12-channel top of
release 1.3, and 372 for 50 in the derivative's (design review, K5 and Q1).
The option that keeps nothing in hand is a setting of the router, kept with
the project's other tool settings. The top's tree stage keeps its 0.05 ns
margin and its delay cells. The history SRAMs' data inputs ask 0.28 to
0.38 ns of hold at the fast corner, and the tree stage's repair reads them
at up to -0.392 ns (12-channel) and -0.409 ns (derivative) before it mends
them. The ECO stage then adds only what the extracted wires show to be
missing.

``make hold-cells`` counts the hold buffers (the instances that hold repair
named ``hold*``) and the delay cells (``sg13g2_dlygate4sd*``) of each final
layout:

================  =================  =================  =================  =================
Level             Release 1.5,       Release 1.5,       Release 2.0,       Release 2.0,
                  hold buffers       delay cells        hold buffers       delay cells
================  =================  =================  =================  =================
``tpg_tower``     355                255                351                239
``hcal_tpg``      326                97                 117                97
``tpg_tower_d4``  453                364                407                355
``hcal_tpg_d4``   455                121                149                118
================  =================  =================  =================  =================

Release 1.5's counts are those of its final stage ``13_metal_eco2``, and
release 2.0's come from the release runs on 2712def. The partitions
keep about the same repair, and the tops shed most of the hold buffers that
the padding had added.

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
changed it for register loading (design review A6). Releases 1.4 and 1.5
kept it and applied their changes as patches to a copy, in metal alone (see
Earlier releases). Release 2.0 writes both patches into the RTL, and its RTL
is proved equal to release 1.5's twice-patched RTL (see Checks of release
2.0). The final layouts of release 1.0 give these outlines, which join the
limits and are kept by every later release:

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

The pins of both levels are frozen at each configuration's first release,
1.0 for the 12-channel block and 1.2 for the derivative. The pin stage of
each level puts every signal pin where that release's abstract has it, from
the listing that ``scripts/pinout.py`` wrote of that abstract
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
cells, from ``make CONFIG=d4 unit-area``. As in the 12-channel block, the
partition's table is that of release 2.0's RTL and the top's that of
release 1.3's frozen RTL:

=========================  =========  ========  ===========  =======
Partition unit             Instances  Cells     Area (um2)   Share
=========================  =========  ========  ===========  =======
``tpg_fit``                4          16,827    185,061      47.4%
``tpg_phase_select``       4          5,621     53,215       13.6%
``tpg_channel``            4          2,996     44,497       11.4%
``tpg_linearize``          4          2,921     40,390       10.4%
``tpg_config_register``    33         601       23,429       6.0%
``tpg_coef_ram``           4          392       13,713       3.5%
``tpg_tower_d4``           1          255       10,215       2.6%
``tpg_tower_config``       1          568       6,876        1.8%
``tpg_sram_schedule``      4          249       5,533        1.4%
``tpg_pileup``             1          337       3,915        1.0%
``tpg_clock_gate``         81         81        2,498        0.6%
``tpg_frame_control``      1          21        894          0.2%
Total                                 30,869    390,237      100%
Flat synthesis                        30,575    387,928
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
partition's flat synthesis is 1.33 times the 12-channel one (2,342 registers
against 1,802). The top's own logic grows by 5% (2,881 registers), mainly in
the tower sums. Release 1.1 placed 1.13 cells in the partition and 1.28 at the
top for each synthesized cell, so the partition places about 34,400 cells and
the top about 25,900, against limits of 38,000 and 26,000. The first layout of
the derivative placed 34,718 and 26,282. At the top the raw-data bus took the
difference: its segments are 1.45 mm long, against 1.30 mm in the 12-channel
die, and repair strung about seven small buffers along each bus bit. The
derivative's top therefore drives each of the 576 segments with one
``sg13g2_buf_8`` beside the register or at the channel's west end (see the
raw-data bus below). The 12-channel top keeps the bus as repair buffers
it.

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
where a netlist no longer fits it (for the partition, where it would fill the
core above 54%, see Floorplan). Release 1.2's final layouts give:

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
as in the 12-channel partition. The derivative's pins were placed by the
same constraints for its first release, and the listings of that release's
abstracts are committed under ``signoff/pinout``. From release 2.0 the pin
stages of the derivative's partition and top also put every pin where those
listings have it, as the 12-channel block's stages always did, because a new
netlist had moved the derivative partition's pins.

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
0.39% (VDD) and 0.40% (VSS) instead. At both configurations' tops the worst
point lies at the raw-data bus's first register stage in a channel (at
1320, 960 um in the 12-channel top and at a bus driver at 1597, 1617 um in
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

Release 2.0 is laid out anew, so every level carries its full set again by
the same rules, in new places and with new listings. The gates that release
1.5 made of spares are ordinary logic of release 2.0's RTL.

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
   100.3 um) and 11 in the derivative's (297.2 um by 119.0 um). On the
   layouts of the release runs on 2712def the farthest logic cell lies
   201 um from a spare of its kind in the 12-channel partition, between two
   SRAMs near (939, 376) um, and 171 um in the derivative's (``spares``).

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
at least 200 cells under its cell ceiling. The figures below were planned on
release 1.2's final layouts.

============  ========  ===============  ==========  ====================  =====  =================  ===========
Level         Clusters  Cells with ties  Area (um2)  Standard cells (um2)  Share  Cells, of ceiling  Utilization
============  ========  ===============  ==========  ====================  =====  =================  ===========
tpg_tower     27        432              5,732       348,552               1.64%  26,205 of 38,000   52.8%
hcal_tpg      28        448              6,960       379,952               1.83%  25,318 of 26,000
tpg_tower_d4  33        528              7,005       462,933               1.51%  35,246 of 38,000   53.3%
hcal_tpg_d4   28        448              6,960       403,189               1.73%  25,473 of 26,000
============  ========  ===============  ==========  ====================  =====  =================  ===========

Release 2.0's final layouts give these figures (``make spares``, release runs
on 2712def). The distance is the largest, over the kinds, from a logic
cell to the nearest spare of that kind.

================  ========  ===============  ==========  ====================  =====  ================
Level             Clusters  Cells with ties  Area (um2)  Standard cells (um2)  Share  Distance (um)
================  ========  ===============  ==========  ====================  =====  ================
``tpg_tower``     27        432              5,732       349,660               1.64%  201 of 270
``hcal_tpg``      28        448              6,960       378,143               1.84%  347 of 500
``tpg_tower_d4``  33        528              7,005       462,369               1.52%  171 of 270
``hcal_tpg_d4``   28        448              6,960       404,364               1.72%  418 of 500
================  ========  ===============  ==========  ====================  =====  ================

Flow and listing
~~~~~~~~~~~~~~~~

The stage ``6_spares`` of each level adds the clusters after global
placement, on a legalized placement, and names every cell by its kind and
grid place (``spare_nand2_3_1``, with ties ``spare_tie0_3_1`` to
``spare_tie3_3_1``). Spares and ties are fixed in place (``FIRM``), so that
no later legalization moves them. The combinational spares, the ties and the
tie nets are marked not to be touched, so that repair, the clock tree and the
ECO stage neither resize, buffer nor remove them. The flops are left unmarked,
because a marked flop stops the clock-tree builder, and no repair touches a
flop without a clock or a load.

The stage writes the level's listing (instance, kind, master, place,
orientation and the tie net of each input) to the build folder, and the
release's listing is committed in ``signoff/spares``, one file per level
(``tpg_tower.tsv``, ``hcal_tpg.tsv``, ``tpg_tower_d4.tsv`` and
``hcal_tpg_d4.tsv``), taken from release 2.0's final layouts. The own check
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

Checks of release 2.0
---------------------

Release 2.0 is signed off by ``make signoff`` (12-channel block) and ``make
signoff-d4`` (derivative). Each runs the flow to ``11_finish`` at both
levels, writes one set of hand-off views, and signs each level off under its
own configuration (``tpg_tower``, ``hcal_tpg``, ``tpg_tower_d4`` and
``hcal_tpg_d4``) against its locked limits. The verification plan gives
every step with its limit. These steps hold the release to this
specification:

==========================  =================================================  ====================================
Check                       Passes where                                       Section
==========================  =================================================  ====================================
``rtl-proof``               the RTL equals release 1.5's twice-patched RTL     RTL proof below
                            at both levels, with the scan controls free
``rtl-proof-mutant``        both proofs refuse each of the two mutants         RTL proof below
``equiv-capture-tower``,    the placed netlist equals the RTL in capture       Scan controls
``equiv-capture-top``       (``scan_mode`` 1, ``scan_en`` 0), and the routed
                            netlist equals the placed one
``scan-capture-tower``,     in one capture cycle a register behind a closed    Scan controls
``scan-capture-top``        gate holds and every other takes its next state
``retention-tower``,        every SRAM word outlasts random patterns with      SRAM contents in scan, Restore
``retention-top``           capture cycles, and at the top the restored        after a scan test
                            stream equals the model
``scan-exit-resets``        every register that can start an SRAM write is     Exit from a scan test
                            cleared by a reset port with ``scan_mode`` high
``scan-enable-arrival``     both edges of ``scan_en`` meet their bound         Edges of scan_en around a capture
                                                                               edge
``scan-mode-arrival``       both edges of ``scan_mode`` arrive within their    Edges of scan_mode at the SRAM
                            waits                                              gates and reset bypasses
``spares``                  every level's spares match the committed listing   Spare cells
``pinout-check``            every pin stands where the committed listing       RTL freeze
                            has it
``hold-cells``              counts only, with no limit                         Hold repair, ties and antenna
                                                                               diodes
==========================  =================================================  ====================================

The capture proofs take the flow's synthesis stages as their guide, and the
proofs of the routed netlist against the placed one carry them to the
routed layout. They fail on release 1.3's placed netlists, whose ``A_WEN``
pins take the bare write.

RTL proof
~~~~~~~~~

``make rtl-proof`` rebuilds release 1.5's RTL from commit 0dbfc2e at every
run: the ``rtl``, ``designs`` and ``eco`` folders and ``design.json`` of that
commit, with its two patches applied in order and without fuzz. It fails
with a message where git, the commit or an exact fit of a patch is missing.
The equivalence checker takes no RTL as its candidate, so a fresh synthesis
of release 2.0's RTL stands between the two. At each level that netlist is
proved equal to release 2.0's RTL and to release 1.5's twice-patched RTL,
and the statement that the two RTL versions are equal rests on both proofs.
No input is held, so ``scan_mode`` and ``scan_en`` are free and
``scan_out`` is compared. The checker matches the registers itself. At the
top the partition is a black box, and ``clk_core``, ``clk_ro`` and
``clk_ahb`` are the clocks. Both RTL versions leave some multi-way
multiplexers of the top with ``x`` defaults (in ``u_frame``,
``u_ahb_slave`` and ``u_config_core``), which the checker treats as
don't-care on both sides. The target then proves the two RTL versions equal
directly with the open tools, with no synthesis between them. That proof
keeps the cells and SRAMs as black boxes and pairs wires, registers and
black boxes by name, and it passes only where every equivalence is
proved.

``make rtl-proof-mutant`` copies ``rtl/`` twice and reverts one line in each
copy. The ``sram`` copy writes the coefficient SRAM in scan mode again
(partition level), and the ``test_enable`` copy puts the AHB slave's two
clock gates back on ``scan_mode`` (top level). Both proofs of each copy
against release 1.5's RTL must refuse it: the netlist proof must end "not
equivalent", and the direct proof must leave an equivalence unproven. An
undecided or broken proof leaves the mutant uncaught, which fails the
check. A first top-level mutant
on the primitive formatter's gate ended undecided after 7.5 minutes,
because that gate's word is zero whenever the gate is shut, so the AHB
slave's gates are used instead. The history SRAMs' gate is not mutated.

The release runs on 2712def give these results. The last column
names the first difference that the netlist proof reports.

================  ==============================  ====================================================
Level             Proofs against release 1.5      Mutant and where the proof refuses it
================  ==============================  ====================================================
``tpg_tower``     both netlist proofs equal,      ``sram``: ``A_WEN`` of
                  direct proof 10,285 of 10,285   ``g_channel[1].u_channel.u_coef_ram.u_macro``,
                                                  direct proof 6 of 10,285 unproven
``hcal_tpg``      both netlist proofs equal,      ``test_enable``: ``u_tower0.cfg_addr[12]``, direct
                  direct proof 8,150 of 8,150     proof 5 of 8,152 unproven
``tpg_tower_d4``  both netlist proofs equal,      ``sram``: ``A_WEN`` of
                  direct proof 13,381 of 13,381   ``g_channel[0].u_channel.u_coef_ram.u_macro``,
                                                  direct proof 8 of 13,381 unproven
``hcal_tpg_d4``   both netlist proofs equal,      ``test_enable``: ``u_tower0.cfg_write``, direct
                  direct proof 8,630 of 8,630     proof 5 of 8,632 unproven
================  ==============================  ====================================================

Release 2.0's RTL differs from release 1.5's patched copy only in the two
assertions of the channel pipeline, which rest while ``scan_mode`` is high
(see Pipeline and latency) and which synthesis ignores. The proof therefore
mainly guards later edits of the RTL.

Earlier releases
----------------

Releases 1.3, 1.4 and 1.5 have release 2.0's function, pins, outline, macro
places and floorplan. Release 1.3 is the base layout, and releases 1.4 and
1.5 are metal-only ECOs on it. Each ECO applied its RTL change as a patch to
a copy of the frozen RTL and changed only the metal and via layers of the
layout before it. Release 1.4 rewired the existing buffer trees, and release
1.5 built its gates from release 1.3's spare cells.

=======  ===============================================  =======================
Release  Scan controls                                    Final stage
=======  ===============================================  =======================
1.3      ``scan_mode`` is the test enable of every clock  ``11_finish``
         gate, and the SRAM writes are not held in scan
1.4      test enables moved to ``scan_en``                ``12_metal_eco``
1.5      ``A_WEN`` of every SRAM also held low while      ``13_metal_eco2``
         ``scan_mode`` is high
=======  ===============================================  =======================

In release 1.3 every register loads in a capture cycle, so the captured
state follows none of the functional register loading (design review, G1).
In releases 1.3 and 1.4 scan writes random words at random addresses of
both SRAMs, and after a scan test you must load every coefficient again.
Release 1.5 behaves in scan as release 2.0 does.

Release 2.0 writes both changes into the RTL and lays out every mask anew.
You can still build and sign off releases 1.3 to 1.5 from commit 0dbfc2e:
check it out and run ``make signoff ECO=0`` (release 1.3), ``make signoff
ECO=1`` (release 1.4) or ``make signoff ECO=2`` (release 1.5, the default
there), and the same with ``make signoff-d4``. Release 2.0's Makefile stops
with an error where ``ECO`` is given on the command line. The release notes and the run records
``eco`` and ``eco2`` give the ECOs' nets, spares, results and mask lists.
