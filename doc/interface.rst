HCAL trigger primitive generator: interface
============================================

This is what you see at the ports and registers of ``hcal_tpg`` and of its
partition ``tpg_tower``. Cycle numbers count core-clock edges as in the
specification's pipeline table, where E0 is the edge that captures a
crossing's own sample.

Top-level ports
---------------

All ports are synchronous to the clock given, with the edge of the die on
which they stand. Widths are given for ``DEPTHS`` = 3, so 12 channels.

=====================  =====  ====  ==========  ======  ====================================================
Port                   Dir    Bits  Clock       Edge    Meaning
=====================  =====  ====  ==========  ======  ====================================================
``clk_core``           in     1                 south   core clock, 120.24 MHz
``clk_ro``             in     1                 south   readout clock, 80.16 MHz, same source
``clk_ahb``            in     1                 south   configuration clock, 50 MHz, asynchronous
``rst_core_n``         in     1     async       south   core reset, active low
``rst_ro_n``           in     1     async       south   readout reset, active low
``rst_ahb_n``          in     1     async       south   configuration reset, active low
``smp_code``           in     96    clk_core    west    8-bit code of channel c in bits 8c+7:8c
``smp_capid``          in     24    clk_core    west    capacitor ID of channel c in bits 2c+1:2c
``smp_valid``          in     1     clk_core    west    the crossing's samples are on ``smp_*``
``raw_in``             in     192   clk_ro      west    neighbour's raw-data bus
``raw_out``            out    192   clk_ro      east    ``raw_in`` two ``clk_ro`` cycles later
``prim_data``          out    64    clk_core    east    primitive word, zero when ``prim_valid`` is low
``prim_valid``         out    1     clk_core    east    one cycle per valid window
``ro_l1a``             in     1     clk_ro      east    trigger accept, one cycle per accept
``ro_data``            out    32    clk_ro      east    header or data beat, zero when ``ro_valid`` is low
``ro_valid``           out    1     clk_ro      east    a beat is on ``ro_data``
``ro_first``           out    1     clk_ro      east    the beat is a window's header
``ahb_*``              both   90    clk_ahb     south   AHB-Lite slave (``hsel``, ``haddr[15:0]``,
                                                        ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
                                                        ``hready``, ``hreadyout``, ``hresp``, ``hrdata``)
``scan_en``            in     1                 south   scan shift enable, 0 in ``func`` (see Scan controls)
``scan_mode``          in     1                 south   scan mode, 0 in ``func`` (see Scan controls)
``scan_in``            in     10                south   chains 0-7 core, 8 readout, 9 configuration
``scan_out``           out    10                south   chain outputs
=====================  =====  ====  ==========  ======  ====================================================

Channel c is depth channel c mod ``DEPTHS`` of tower c / ``DEPTHS`` (tower 0
is ``u_tower0``, the southern partition).

Partition ports
---------------

=====================  =====  ====  =========================================================
Port                   Dir    Bits  Meaning
=====================  =====  ====  =========================================================
``clk_core``           in     1     core clock
``rst_n``              in     1     core reset, active low, already synchronous to ``clk_core``,
                                    low for at least 80 ns (see Resets)
``smp_code``           in     24    the tower's codes, straight from the top's pins
``smp_capid``          in     6     the tower's capacitor IDs
``frame_start``        in     1     a frame's crossing is on ``smp_*`` this cycle
``frame_bank``         in     1     active coefficient bank for that crossing
``frame_sample``       in     1     the crossing that started three cycles ago is valid
``cfg_req``            in     1     one-cycle request; ``cfg_write``, ``cfg_addr``,
                                    ``cfg_wdata`` hold until ``cfg_ack``
``cfg_write``          in     1     write when high
``cfg_addr``           in     13    byte address within the tower's region
``cfg_wdata``          in     32    write data
``cfg_ack``            out    1     one-cycle completion, within 12 cycles of ``cfg_req``
``cfg_error``          out    1     with ``cfg_ack``: unmapped address
``cfg_rdata``          out    32    with ``cfg_ack``: read data, zero after a write
``fit_valid``          out    1     window valid, loaded at E18
``fit_amp``            out    54    amp of channel d in bits 18d+17:18d
``fit_time``           out    66    time of channel d in bits 22d+21:22d
``scan_en``            in     1     scan shift enable
``scan_mode``          in     1     scan mode, holds the coefficient SRAMs' writes off
                                    (see Scan controls)
``scan_in``            in     8     chain inputs
``scan_out``           out    8     chain outputs
=====================  =====  ====  =========================================================

``fit_valid``, ``fit_amp`` and ``fit_time`` are zero in cycles without a
result. The top sends ``frame_*`` from its own registers and issues no new
``cfg_req`` before the last one's ``cfg_ack``.

Register map
------------

Every register is 32 bits wide and word aligned. Unused bits read as zero and
ignore writes. A transfer with ``hsize`` other than a word, or to an address
that the map does not list, gets an ERROR response. A write to a read-only
register is ignored and gets OKAY.

Top registers
~~~~~~~~~~~~~

==========  ======================  ======  ==========  ==================================================
Address     Name                    Access  Reset       Content
==========  ======================  ======  ==========  ==================================================
0x0000      ``ID``                  R       0x54504703  block identity, ``DEPTHS`` in bits 7:0; answered
                                                        in the ``clk_ahb`` domain, in every reset state
                                                        but its own
0x0004      ``BANK``                RW      0           read: bit 0 is the active bank. Writing 1 to bit 0
                                                        swaps the banks (see below). Writing 0 has no
                                                        effect
0x0008      ``RELOCK_COUNT``        RW      4           bits 3:0, consecutive strobes on a new phase that
                                                        re-lock the frame; 0 acts as 1
0x000C      ``STATUS``              RW      0           bit 0 locked (R), bit 1 off-phase strobe seen,
                                                        bit 2 re-locked (both sticky, write 1 to clear),
                                                        bit 3 lock sequence running (R)
0x0010      ``OFFPHASE_COUNT``      RW      0           bits 15:0, off-phase strobes, saturating; any
                                                        write clears it
0x0014      ``FLAG_ENERGY``         RW      0xFFFFF     bits 19:0, delayed-flag energy threshold,
                                                        unsigned
0x0018      ``FLAG_TIME``           RW      0x0F        bits 4:0, delayed-flag time threshold, signed
0x001C      ``RO_OFFSET``           RW      4           bits 8:0, window offset behind the accept
0x0020      ``RO_WINDOW``           RW      3           bits 5:0, window length minus one
0x0024      ``RO_DROPPED_ACCEPTS``  R       0           bits 15:0, accepts dropped, saturating; cleared
                                                        by ``rst_ro_n``
0x0028      ``RO_DROPPED_WINDOWS``  R       0           bits 15:0, windows dropped, saturating; cleared
                                                        by ``rst_ro_n``
0x002C      ``HISTORY``             R       0           bits 8:0 next write address, bits 25:16 words
                                                        written since the core reset (0 to 512)
==========  ======================  ======  ==========  ==================================================

Tower registers
~~~~~~~~~~~~~~~

Tower j (0 to 3) occupies 0x2000 x (j + 1) to 0x2000 x (j + 1) + 0x1FFF. The
offsets below are ``cfg_addr`` at the partition.

=====================  ======================  ======  ======  ==================================================
Offset                 Name                    Access  Reset   Content
=====================  ======================  ======  ======  ==================================================
0x0000                 ``PILEUP_T1``           RW      0x7FFF  bits 15:0, signed pileup threshold
0x0004                 ``PILEUP_T2``           RW      0x7FFF  bits 15:0, signed
0x0008                 ``PILEUP_T3``           RW      0x7FFF  bits 15:0, signed
0x000C                 ``AMP_FLOOR``           RW      64      bits 16:0, amplitude floor for phase select,
                                                               unsigned
0x0100(d+1) + 4q       ``PEDESTAL`` q          RW      0       bits 9:0, channel d, capacitor ID q (0 to 3)
0x0100(d+1) + 0x10     ``GAIN``                RW      512     bits 9:0, channel d, unity is 512
0x0100(d+1) + 0x14     ``NOMINAL_PHASE``       RW      16      bits 4:0, channel d
0x1000 + 0x400d + 8w   ``COEF_LO``             RW      0       channel d, shadow-bank word w, bits 31:0
0x1000 + 0x400d + 8w   ``COEF_HI``             RW      0       channel d, shadow-bank word w, bits 63:32
+ 4
=====================  ======================  ======  ======  ==================================================

Here d runs from 0 to ``DEPTHS`` - 1 and w = {class[1:0], phase[4:0]} from 0
to 127. A write to ``COEF_LO`` loads the channel's staging register, which
resets to 0. A write to ``COEF_HI`` writes ``{wdata, staging}`` into word w of
the shadow bank, the one that is not active. A read of either half reads word w of the shadow bank
and returns that half. The SRAM contents survive every reset, and a scan
test that you run as Scan controls gives.

Where requests meet
-------------------

Coefficient SRAM
   The iteration-1 read, the iteration-2 read and the configuration access
   use three different slots of every frame, so they never meet. A
   configuration access waits at most one frame for its slot.

Bank swap against a crossing in flight
   The swap takes effect at a frame boundary. Each window uses the bank in
   force when its last crossing entered, for both iterations.

Bank swap against a configuration write
   The write to ``BANK`` completes only after the swap has taken effect and
   every window on the old bank has made both its reads, four frames after
   the swap. A coefficient write after that goes to the new shadow bank, and
   never to a bank that a window still reads. A coefficient write that
   completed before the ``BANK`` write went to the bank that then becomes
   active.

Calibration registers against crossings in flight
   A write to ``PEDESTAL``, ``GAIN``, ``NOMINAL_PHASE``, ``PILEUP_T*``,
   ``AMP_FLOOR``, ``FLAG_ENERGY`` or ``FLAG_TIME`` takes effect in the cycle
   after it is performed. A window in flight at that time may use the old value
   in some stages and the new one in others, so the order is free for the
   windows whose processing spans the write. Write them while no valid crossing
   is in flight, or discard the next eleven windows and, where the tail terms
   c or d are in use, every later window of a channel until one keeps no
   positive amplitude.

Readout window registers
   A window uses the ``RO_OFFSET`` and ``RO_WINDOW`` values at its start.

History SRAM write and read
   The distance check keeps every read at least two words behind the write
   pointer, so the two ports never use one address in the same cycle.

Accept against a history write
   The order of an accept and a history write in the same frame is free: the
   header's crossing number is then the address of that word or of the one
   before it.

``RELOCK_COUNT`` against strobes
   A write to ``RELOCK_COUNT`` takes effect in the cycle after it is performed
   and applies to the run in progress.

Configuration access during the lock sequence
   A configuration access is held until the lock sequence ends, at most nine
   cycles. ``STATUS`` bit 0 sets when the first lock sequence ends. Bit 3 reads
   1 only when a sequence starts in the cycle in which the core takes the read.

Resets
------

Every reset is asserted asynchronously and leaves its domain two cycles of
its own clock after the pin rises. A port behind a domain in reset accepts no
transfer. Each reset must stay low for at least its minimum length, so that
the other domains' synchronizers and the handshake see it.

===============  ==============  ==========================================================
Reset            Minimum length  What it does
===============  ==============  ==========================================================
``rst_core_n``   80 ns (4 AHB    Resets the top's core logic and all four partitions: every
                 cycles)         core register to its reset value, the frame unlocked, the
                                 pipelines empty, the history pointer and count zero, bank 0
                                 active. ``prim_valid`` and ``prim_data`` are low. SRAM
                                 contents are kept. The readout and configuration domains see
                                 a synchronized core-in-reset flag, set within three of their
                                 cycles after the pin falls and cleared within three after the
                                 core leaves reset.
``rst_ro_n``     50 ns (4        Resets the readout: queue empty, window ended, counters and
                 readout         ``ro_*`` outputs zero. The core keeps writing the history.
                 cycles)         The raw-data bus has no reset and keeps running.
``rst_ahb_n``    80 ns (4 AHB    Resets the AHB slave: ``ahb_hreadyout`` high with OKAY, any
                 cycles)         response in progress abandoned. A request already passed to
                                 the core completes there with its held address and data, or
                                 is not performed at all; it is never performed in part.
                                 After the reset the slave waits for the core's acknowledge to
                                 fall before it starts the next access, which stalls meanwhile.
                                 The core copies the held values when it takes a request, and
                                 never acknowledges a request that fell before it finished,
                                 even if the slave has raised the next one meanwhile. That next
                                 access waits until the old one has finished in the core, and
                                 then gets its own response.
===============  ==============  ==========================================================

The partition's ``rst_n`` must be low for at least 80 ns, the minimum length
of ``rst_core_n``, and must rise synchronously to ``clk_core``. In the block
it is the top's synchronized core reset, which falls with ``rst_core_n`` and
rises two core cycles after ``rst_core_n`` rises, so it is always at least as
long as the pulse on ``rst_core_n``. While ``scan_mode`` is high it follows
``rst_core_n`` directly, through the reset bypass. A partition driven by any
other top needs the same pulse.

While the core-in-reset flag is set:

* every AHB access but ``ID`` gets ERROR, and an access that is waiting for
  the core when the flag sets ends with ERROR (a write may or may not have been
  performed before the core reset);
* the readout refuses accepts, ends the window in progress after the current
  beat, empties its queue, and counts every refused or emptied accept in
  ``RO_DROPPED_ACCEPTS`` and in the next header. A window that was cut short
  is not counted.

After each reset, the third rising edge of the domain's clock after the pin
rises is the first that takes an ``ro_l1a``, an AHB address phase or the
``smp_valid`` that locks the frame.

Scan controls
-------------

You shift with ``scan_mode`` and ``scan_en`` high and capture with
``scan_mode`` high and ``scan_en`` low, running all three clocks at 25 MHz.
Hold both controls low in functional operation.

=============  ======================================  ======================================
Control        Shift                                   Capture
=============  ======================================  ======================================
``scan_en``    chain input of every scan flop, every   functional input of every scan flop,
               clock gate open                         clock gates follow their enables
``scan_mode``  reset bypass, SRAM writes held off      reset bypass, SRAM writes held off
=============  ======================================  ======================================

While ``scan_mode`` is high, the registers' reset pins follow the ``rst_*``
ports directly, so hold the three resets high from the entry to the exit
below. In a capture cycle a register behind a clock gate whose enable is low
holds its value, and the others take their next state as in functional
operation. Both edges of ``scan_en`` reach the clock gates, so the fall must
arrive before the capture edge and the rise before the first shift edge after
it. The specification (Clocks, resets and modes) gives the roles of both
controls, the reason for the separate ``clk_ahb`` capture and the bounds on
the edges of both controls.

The enables of the coefficient and history SRAMs come from scan registers,
and the macros' clocks are not gated. While ``scan_mode`` is high, the write
enable (``A_WEN``) of every coefficient SRAM and of each history SRAM's write
port is therefore held low at the macro. Reads stay live. The SRAM words
survive a scan test that you enter and leave as below.

Running a scan test
~~~~~~~~~~~~~~~~~~~

Change ``scan_mode`` only while the three clocks are stopped. If it rose with
a clock running, the first shift edge could write chain data into a live
coefficient bank before the gates had closed.

#. Stop ``clk_core``, ``clk_ro`` and ``clk_ahb``, with ``scan_mode`` and
   ``scan_en`` low and the resets high.
#. Raise ``scan_mode``, keeping ``scan_en`` low and the resets high.
#. Wait at least 80 ns, so that ``scan_mode`` reaches every SRAM gate and
   reset bypass before anything can write.
#. Raise ``scan_en``, and start the clocks with the first shift edge.
#. Shift each pattern in and out at 25 MHz.
#. To capture, lower ``scan_en`` and give one edge of ``clk_core`` and
   ``clk_ro`` together, and one edge of ``clk_ahb`` in a cycle of its own.
   Raise ``scan_en`` again before the next shift edge.
#. After the last shift, leave the test as below.

The wait of 80 ns is the minimum length of ``rst_core_n`` and two cycles of
the shift clock. The specification (Entry to a scan test) gives the margin of
each ``scan_mode`` edge against it.

Leaving a scan test
~~~~~~~~~~~~~~~~~~~

End every scan test in this order, so that no chain register left by the
last pattern can start an SRAM write before a reset has cleared it:

#. Stop ``clk_core``, ``clk_ro`` and ``clk_ahb`` after the last shift.
#. With ``scan_mode`` still high, pull ``rst_core_n``, ``rst_ro_n`` and
   ``rst_ahb_n`` low. The reset bypass clears every register with a reset at
   once, the partitions' included.
#. Lower ``scan_mode`` and ``scan_en``, with the clocks still stopped.
#. Hold each reset low for at least its minimum length, counted from the
   fall of ``scan_mode`` in step 3, and then release it:

   ===============  ==============
   Reset            Minimum length
   ===============  ==============
   ``rst_core_n``   80 ns
   ``rst_ro_n``     50 ns
   ``rst_ahb_n``    80 ns
   ===============  ==============

   The partitions' ``rst_n`` follows ``rst_core_n`` through the top's
   synchronizer, so it stays low until two core cycles after ``clk_core``
   starts again.
#. Start the three clocks. Each domain leaves reset two cycles of its own
   clock later.

Every register that can start an SRAM write is cleared in step 2. The two
flops of the AHB slave's acknowledge synchronizer have no reset, so that
after a bus reset the slave still sees an acknowledge that the core holds.
They can only hold the slave waiting, and the slave, which ``rst_ahb_n``
sets idle with its request low, starts nothing without a new bus transfer.

Restoring the block
~~~~~~~~~~~~~~~~~~~

The exit resets every register that has a reset, and only the SRAM words
outlast it. The configuration registers and the select of the live
coefficient bank are chain registers, so after the exit they hold their reset
values (see Register map) and bank 0 is live. Read ``BANK`` before the scan
test, so that you know which bank was live. After the exit:

#. Write the top registers (``RELOCK_COUNT``, ``FLAG_ENERGY``,
   ``FLAG_TIME``, ``RO_OFFSET``, ``RO_WINDOW``) and the tower registers
   (``PILEUP_T*``, ``AMP_FLOOR``, ``PEDESTAL``, ``GAIN``,
   ``NOMINAL_PHASE``) again, as for a power-up.
#. If bank 1 was live before the test, write 1 to ``BANK``. The swap makes
   bank 1 live again, and the write completes once the swap has taken effect.

Load no coefficient, because both banks hold their words as before the test.
The history needs nothing, because the readout sends no word written before
the core reset.

Inside each partition the ``scan_mode`` pin drives the gates of the
coefficient SRAMs' write enables. The reset bypass is at the top.

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.3 to 1.5 have the same ports and register map, and differ in scan
alone:

=======  ===============================================  ==========================================
Release  Scan behaviour                                   After a scan test
=======  ===============================================  ==========================================
1.3      ``scan_mode`` holds every clock gate open, so    load every coefficient of both banks
         every register loads in capture, and scan        again, then select the bank
         writes the SRAMs at random
1.4      clock gates as in release 2.0, and scan writes   load every coefficient of both banks
         the SRAMs at random                              again, then select the bank
1.5      as release 2.0, made as a metal-only ECO         as release 2.0
=======  ===============================================  ==========================================

In release 1.4 the partitions' ``scan_mode`` pin has no load inside. These
releases build from commit 0dbfc2e (the release notes, Release 2.0).

AHB-Lite transfers
------------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. ``ID`` answers with no wait state. Every other register answers after the
handshake with the core, with ``ahb_hreadyout`` low meanwhile. ERROR takes the
usual two cycles (``ahb_hresp`` high with ``ahb_hreadyout`` low, then with it
high). With no transfer in its data phase the slave drives ``ahb_hreadyout``
high with OKAY. ``ahb_hrdata`` is zero outside the last data cycle of a read
that ends with OKAY.

An access other than ``ID`` ends within 9 cycles of ``clk_ahb`` plus 38
cycles of ``clk_core`` after its address phase, 496 ns at the nominal clocks.
The specification (Configuration) derives the bound.
