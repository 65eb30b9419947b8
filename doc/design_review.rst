Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the statement of work and the plan. Each of them worked
concrete cases through it. A second reading of the plan added cases R16 to
R18, and a review of the plan for three depth channels added R19 to R22.
A reading of the signed-off layouts added the closure findings (P1, T1,
T2, C1, C2, A1, V1, V2) and the hand-off findings (H1 to H6). A review of
release 1.0 for cells and power added A2 to A7. The register-loading change
of A6 was reviewed on its own by a reviewer who had no part in it and got
only the specification and the change, which added G1. The derivative with
four depth channels was reviewed twice: the plan's own reading added D1 to
D3, and a reviewer who had no part in the derived outline, given the
statement of work and the plan alone, added D4 to D8 before it was frozen.
A review of release 1.1 added F1 to F3, and the derivative's first bench
run added B1. The review of release 1.2 added J1 to J4 (named H1 to H4 in
that review, renamed here because H1 to H6 are the hand-off findings). The
plan for spare cells was given, with the statement of work and the
specification alone, to a reviewer who had no part in it before the layouts
were made, which added S1 to S6. The review of the plan for the metal-only
ECO of release 1.4 added E1 to E4. A review of release 1.3 added K1 to K5.
The ECO's text in the specification, the interface description and the
integration notes was given, with the statement of work alone, to a reviewer,
which added L1 to L9. A review of release 1.4 added M1 to M3, and the review
of the plan for release 1.5's second metal-only ECO added N1 to N4. A review
of release 1.5 added U1 to U3 (named P1 to P3 in that review, renamed here
because P1 is a closure finding), and the review of the plan for release 2.0
added Q1 to Q4. Both are listed under Review of release 2.0.

Rows whose fix reads "open" are known faults of the present design. The
tables keep every finding that held, with the fix now in the specification
and the test or run that covers it. Bench runs are named by their ``+test``
argument (see the verification plan). The checks of the two metal-only ECOs
that rows E1 to E4, L3 to L6 and L8 name (``eco-base-check``,
``equiv-eco-base-*``, ``equiv2-*``, ``spares-eco*``, the ECO's run records)
belong to releases 1.4 and 1.5, and run from commit 0dbfc2e with the ``ECO``
make variable (verification plan, Earlier releases).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pulses eight phases late in every channel of a tower gave an
       iteration-2 time near zero, so the tower was never flagged as delayed.
     - high
     - The partition reports ``T_2 + A_2*dp``, the time from the nominal
       phase.
     - ``fit``: late pulses in every channel, tower time and flag against the
       model
   * - R2
     - A large pulse followed by an empty crossing left A near zero but A·t
       near 1000 d, which pushed phase select to the edge.
     - medium
     - Both recursions, ``A = F - c*P`` and ``T = G - d*P``, with c and d in
       the coefficient word.
     - ``fit``: large, empty, moderate pulse sequence
   * - R3
     - A slot wait of three cycles put both iterations' products and SRAM
       reads in one slot.
     - low
     - One fixed schedule: the three SRAM accesses at t+1, t+2, t+3 and the
       two product cycles at t+4 and t+9 of a frame.
     - Partition assertion on every SRAM access, under ``workload`` and
       ``bank`` with configuration writes
   * - R4
     - A queue of 8 and a window of 64 read overwritten words, and a distance
       of 512 met the write address.
     - high
     - Window check at each window's start: age of the newest word at least
       2, of the oldest at most 503.
     - ``readout``: full queue with the largest window and offset, offset near
       the write pointer
   * - R5
     - A core reset during readout left queued accepts on the old pointer, and
       an AHB reset could commit a half-cleared request.
     - medium
     - Synchronized core-in-reset flag in ``clk_ro`` and ``clk_ahb``, held
       address and data registers without reset.
     - ``reset_core``, ``reset_ahb``: each reset alone in each cycle of a
       transfer
   * - R6
     - The first strobe locked the frame for good, so a front end that moved by
       one cycle gave no primitive until a core reset.
     - medium
     - Re-lock after ``RELOCK_COUNT`` consecutive strobes on a new phase,
       through the lock sequence.
     - ``frame``: strobe moved by one and by two cycles, a single spurious
       strobe, a configuration write during the re-lock
   * - R7
     - A = -20 with A·t = -60 selected the edge phase, A = 0 did too, and
       E = 1 with mixed signs overflowed the time field.
     - medium
     - Compare ``|T|`` with odd multiples of A only above ``AMP_FLOOR``, report
       zero for E at or below zero, clamp both fields.
     - ``fit``: negative, zero and mixed-sign cases
   * - R8
     - A readout reset after a word's low beat, or a dropped accept, misaligned
       the receiver for good.
     - medium
     - Every window opens with a header beat marked by ``ro_first``.
     - ``reset_ro``, ``readout``: receiver realigns on the next header
   * - R9
     - With ``rst_core_n`` low alone, an accept was taken and stale words were
       sent.
     - high
     - The readout refuses accepts and empties its queue while the core is in
       reset.
     - ``reset_core``: an accept in each cycle around a core reset and in the
       first cycle after it
   * - R10
     - 2,900 scan flops and the tree, repair and hold buffers put a 0.40 mm
       high partition near 60%.
     - high
     - Partition height derived from the first synthesis with 20% growth
       (about 0.46 mm).
     - Floorplan check in CI: partition utilization against 53%
   * - R11
     - The history SRAMs' Metal4 supply stripes met no grid layer.
     - high
     - Metal5 macro grid over both history SRAMs, joined to Metal4 and
       TopMetal1.
     - Top-level grid and macro checks, and the flow's supply check
   * - R12
     - Eight multipliers per channel and a parallel phase compare may need
       about 25,000 cells per partition.
     - medium
     - ``DEPTHS`` is set from the first synthesis's cell count; no logic is
       added or cut to reach a size.
     - First synthesis run record
   * - R13
     - Counted from the reported crossing, the planned latency was 31 to 33
       cycles.
     - medium
     - Latency counted from the reported crossing's sample, pipeline replanned
       to 25 cycles.
     - Every bench run prints ``latency_cycles``
   * - R14
     - Stacked in a 0.72 mm east region, the history SRAMs covered the east
       edge beside ``u_tower3``.
     - medium
     - A 0.95 mm east region with a logic column and an outer SRAM column.
     - Placed top's layout picture and congestion map
   * - R15
     - At ``DEPTHS`` = 5 the SRAM row no longer fits the partition.
     - medium
     - Another ``DEPTHS`` gets its own partition shape and die, derived before
       the outline is frozen.
     - Floorplan check: aspect ratio and channel widths
   * - R16
     - A pulse is also fitted by the crossing before it: with template
       samples (2, 1, 0) and amplitude weights (0.4, 0.2, 0), a prompt pulse of
       100 gave 40 in crossing n-1 with a late time, and 84 in crossing n.
     - high
     - Owner rule: a crossing whose fitted time is 15.5 phase steps late or
       more reports nothing, and enters the tail recursion as zero.
     - ``fit``: the (2, 1, 0) template with a prompt pulse
   * - R17
     - Ten crossings after a core reset, an accept with offset 50 read words
       from before the reset under a normal header.
     - medium
     - The window check also bounds the oldest word by the count of words
       written since the core reset, and the pointer advances every frame,
       with zero words where there is no primitive.
     - ``readout``: an accept soon after the core reset
   * - R18
     - A locked frame without a strobe reused or invented a sample, and the
       crossings around it left as valid words.
     - medium
     - A valid bit travels with each crossing. A window with an invalid
       crossing gives no word and enters the tail recursion as zero.
     - ``frame``: a lost strobe in a locked stream
   * - R19
     - After a re-lock that lengthens two frames, the iteration-2 read of the
       window that entered at c*+5 falls at c*+12, the configuration slot t+3
       of the frame at c*+9, just after the hold on configuration ends.
     - medium
     - The configuration access takes the first macro edge that neither
       iteration uses, as the partition RTL already does; the specification
       now says so.
     - ``frame``: six re-locks by two phases, each with a ``COEF_HI`` write
       held by the lock sequence, and the partition's slot assertion
   * - R20
     - With ``RO_WINDOW`` = 63, a second queued accept started after
       ``RO_OFFSET`` was raised to 480 computes an age of (65 + 480) mod 512
       = 33, passes the check, and sends words written after the accept under
       its header.
     - high
     - The age is the wait since the accept plus ``RO_OFFSET``, without a
       modulo, and a wait of 504 words or more marks the accept so that its
       window is dropped.
     - ``readout``: ``RO_OFFSET`` raised to 480 behind two queued accepts,
       and eight queued 64-word windows (fails on the RTL before the fix)
   * - R21
     - ``rst_ahb_n`` asserted while the core performs a slow access (a tower
       register held by a re-lock) ends before the core acknowledges. The
       slave then starts a new access, loads the held registers while the
       partition still reads them, and takes the old acknowledge as its own.
     - high
     - No change. The core copies the held values when it takes a request
       and never acknowledges a request that fell before it finished, and
       the interface description now says so. At the minimum reset length
       the slave raises its next request at least 160 ns after the reset
       asserts (80 ns of reset, two cycles to leave it, two to start the
       access), so the core had finished every slow access by then in the
       runs below.
     - ``reset_ahb``: resets at every half cycle over a ``COEF_HI`` write and
       every 7 ns over a ``BANK`` write, both held by a re-lock. The case
       of the finding, a core still busy when the next request comes, was
       never reached, so the core's finish without an acknowledge is not
       covered by any test
   * - R22
     - The port table gave ``ahb_*`` as 88 bits; the signals it lists add up
       to 90.
     - low
     - The table now gives 90.
     - None needed
   * - P1
     - Each level was fed along every top strap in the drop analysis, so the
       drop read 0.06% and 0.03% and the top layers carried no current in the
       current-density check.
     - medium
     - The top is fed at both ends of each TopMetal2 strap at the die edge and
       the partition where the top's TopMetal2 straps land on its TopMetal1
       pins, from lists that ``scripts/feed_points.py`` writes. No grid change
       was needed.
     - Sign-off's ir check at both levels, ``feeds-check`` and ``targets``
       (current density) in ``make signoff``; run record ``power_feed``
   * - T1
     - The flow extracted with one nominal model at every corner and with a
       tenth of the LEF's via resistance, and read the top's worst path
       0.32 ns and the partition's 0.41 ns better than sign-off.
     - high
     - Estimates and extraction per corner as sign-off makes them, in every
       stage, view and hand-off file. The flow-only SRAM hold uncertainty is
       gone, and the top repairs hold on its extracted layout instead.
     - ``correlation`` in ``make signoff`` (50 worst setup and hold
       endpoints of each level within 50 ps); run record ``correlation``
   * - T2
     - The top's worst setup path (``u_result2`` energy to
       ``u_reciprocal.log_base``) kept 90 ps, through 24 weak gates whose wire
       load the flow did not see.
     - medium
     - No RTL or floorplan change. With the correlated flow, repair sized
       the path and it keeps +1.70 ns.
     - Sign-off's slack check; run record ``correlation``
   * - C1
     - Both trees were built with stock settings: any buffer or inverter, no
       routing rule or layers for clock nets, no slew target, and no
       clock-path slew limit in the constraints.
     - medium
     - Buffers of drive 4 to 16 and no inverters, trunk nets on Metal4 and up
       at twice the width and spacing, a clock-path limit of 0.25 ns in both
       SDCs, and an ECO step at the top that upsizes a tree cell driving a
       clock pin slower than 0.225 ns.
     - ``clock-slew`` in ``make signoff`` (every clock pin at every corner and
       mode); run record ``clock_plan``
   * - C2
     - The core less readout arrival at the crossing registers moved from
       -97..-9 ps (slow) to -168..-125 ps (fast), because the readout tree
       carried more of its delay in wire.
     - medium
     - The tree plan of C1, and a balance of the two trees on the extracted
       routed layout (ECO stage ``10_eco``). The trees now track over
       corners.
     - ``flat-timing`` in ``make signoff``; run record ``clock_plan``
   * - A1
     - Layout added 50% to the top's synthesized cells and 21% to the
       partition's, with no report of why.
     - low
     - ``scripts/cell_classes.tcl`` reports every added cell by class and
       stage. Every class has a cause in the reports. Fewer hold cells are
       added at the top's crossings now that the trees are balanced on the
       global routes.
     - ``cell-classes-tower`` and ``cell-classes-top`` in ``make signoff``;
       run record ``cell_growth``
   * - V1
     - No test reached a core still busy with one access when the slave's
       next request arrives (R21), so the core's finish without an
       acknowledge was not covered.
     - medium
     - No RTL change. ``reset_ahb`` keeps a held ``BANK`` write in the core
       with two more re-locks and steps the minimum-length reset by 1 ns over
       it, and steps the reset over a held ``FLAG_ENERGY`` write.
     - ``reset_ahb``: the core is busy when the next request comes in 11 of
       24 cases, and every new access gets its own response. Fails on RTL
       whose core acknowledges a withdrawn request
   * - V2
     - The project's own equivalence check of the routed partition against
       its RTL ended undecided.
     - low
     - A chain: the routed partition against the placed one, which CI proves
       against the RTL. The direct check stays undecided and is listed so.
     - ``equiv-routed-tower`` in ``make signoff``, ``equiv-tower`` in CI
   * - H1
     - ``hcal_tpg`` had no LEF abstract, Liberty view or written SDC, and the
       hand-off SPEF was one nominal file for every corner.
     - high
     - ``make views`` writes GDS, LEF, Liberty per corner, the netlist with
       and without supply pins, SPEF per corner and SDC per mode for both
       levels, with a manifest.
     - ``views`` in ``make signoff``; the views page
   * - H2
     - The hand-off parasitics came from the flow's single-model extraction.
     - medium
     - Extraction per corner as sign-off makes it (T1).
     - ``check-views``
   * - H3
     - Both constraint files source a helper of the sign-off installation,
       which a chip team cannot read.
     - medium
     - The hand-off SDC of each level and mode is written by the timer, with
       every delay as a number and each exception under its reason.
     - ``check-views`` reproduces sign-off's worst slacks within 10 ps from
       the hand-off files alone
   * - H4
     - ``doc/`` had no integration notes.
     - medium
     - The integration notes give the outline, pins, feed points, clocks,
       resets, scan, port budgets and the views.
     - None needed
   * - H5
     - The stream comparison runs the netlists without delays.
     - low
     - No change. It stays the bit-for-bit and latency comparison, and its
       document says that timing is sign-off's.
     - ``stream-compare``
   * - H6
     - The README said that ``make top-finish`` builds every view of each
       level.
     - low
     - Each figure and claim of the README is checked against the run that
       it names.
     - The release run of ``make signoff``
   * - A2
     - The kit's don't-use pattern ``sg13g2_dl*`` kept the delay cells out of
       hold repair as well, so repair built chains of buffers: 1,302 hold
       cells in the partition, 1,263 of them on 162 SRAM inputs. The
       partition repaired to 0.1 ns where the flow reads within 17 ps of
       sign-off.
     - medium
     - Hold repair frees ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` for its own
       steps alone, and the latches stay barred. The partition repairs to
       0.07 ns, set from the estimate gap at the SRAM inputs and the
       correlation (specification, Hold repair, ties and antenna diodes).
     - ``make signoff``: sign-off hold, ``cell-classes-tower``; run record
       ``recovery``
   * - A3
     - Every tied pin had a tie cell of its own: 2,860 at the top, 2,319 of
       them on ``RESET_B`` of flops without reset, and 618 in the partition,
       all on SRAM inputs.
     - low
     - One tie serves up to 8 pins within a wire bound derived from the
       pins' capacitance. The router shares register ties after placement,
       and the flow shares the ties of macro inputs after the last repair,
       which would part them again.
     - Sign-off LVS and DRC, ``cell-classes-*``; run record ``recovery``
   * - A4
     - The top put a diode beside every partition input and every gate that
       a partition drives (996), on the grounds that the partition's
       abstract had no antenna values. The abstract has them, and the top's
       antenna check reads them.
     - low
     - The blanket diodes are dropped, and antenna repair places those that
       a rule needs. The integration notes give the antenna values of both
       abstracts.
     - Sign-off's antenna check on the merged GDS; the kit's stricter
       antenna deck in run record ``recovery``
   * - A5
     - No script gave a level's power by class, so the share of registers
       and clock trees was not visible.
     - low
     - ``power-classes`` sums sign-off's per-instance power by class at both
       levels and for the block, and agrees with each level's ``power_mw``.
     - ``power-classes`` in ``make signoff``, seen to fail on a cut line and
       on a changed figure
   * - A6
     - 1,464 of the partition's 1,793 registers had no load enable and were
       clocked at every core edge, although each stage does work for a
       crossing in one cycle of three. Registers and clock trees took more
       than half of the block's 113.95 mW.
     - medium
     - Each pipeline register loads only at the edge before its use, behind
       a clock gate whose enable comes from the frame-start stage counters
       (specification, Register loading). Idle zeros stay as specified.
     - Bench and coverage of both levels, mutants, ``stream-compare``,
       sign-off power; run record ``recovery``
   * - G1
     - With ``scan_mode`` high the sample history and both kept amplitudes
       load at every core edge, because their hold now lies only in the
       clock gate, so in a capture cycle the ports differ from release 1.0.
     - low
     - Every clock gate takes its test enable from ``scan_en``, so in
       capture a register whose gate's enable is low holds its value
       (specification, Scan controls). Release 1.4 made the change in metal
       on release 1.3's layouts, and release 2.0 has it in the RTL. Release
       1.3 keeps the behaviour of the finding. Hold multiplexers in the data
       path would have cost 264 cells a partition.
     - ``equiv-capture-tower`` and ``equiv-capture-top`` against the RTL,
       ``rtl-proof``, and the capture cycle of ``scan-capture-tower`` and
       ``scan-capture-top``. Both capture checks are shown failing on
       release 1.3's netlists in the run record ``eco``
   * - A7
     - Sign-off's comparison of each netlist with its RTL rests in part on
       20,000 random cycles (345 of 6,407 points of the partition, 132 of
       9,480 of the top), the README said so for neither, and the top had
       no proof of its own.
     - medium
     - ``equiv-top`` proves the placed top against its RTL with the
       partitions as black boxes, and ``equiv-routed-top`` the routed top
       against the placed one. The README names both chains.
     - ``equiv-top`` and ``equiv-routed-top`` in ``make signoff``, seen to
       fail on a changed gate and on swapped partition pins
   * - D1
     - The plan gave two outlines for four depth channels, the first plan's
       (partition 3.18 x 0.46 mm, die 4.17 x 2.05 mm) and the derivative's,
       and none for the released block. The derivative's cells in the first
       outline reach 56% utilization, so a floorplan check fed that figure
       fails.
     - medium
     - The first plan is marked as superseded, the released outline is
       named from the specification, and the derivative has its own outline
       (specification, Derivative with four depth channels).
     - ``targets`` of the derivative: partition utilization, channels, die
       aspect on its final layout
   * - D2
     - The derivative's synthesized area did not follow from its inputs, and
       the layout growth was measured against another basis.
     - low
     - One basis: the derivative's own synthesis (386,485 um2 flat) with
       20% growth and its four SRAMs at 53%.
     - ``make CONFIG=d4 unit-area``; the floorplan stage, which fails where
       the netlist needs more core than the frozen outline
   * - D3
     - Both configurations' views named their cells ``hcal_tpg`` and
       ``tpg_tower`` with different ports, so one integration library could
       not hold both.
     - medium
     - The derivative's design files name its top ``hcal_tpg_d4`` and its
       partition ``tpg_tower_d4`` through defines of the shared RTL.
     - ``view-names`` in both sign-off targets, seen to fail on a copy of
       the views with one LEF macro renamed
   * - D4
     - The top's cells, projected with release 1.1's growth, came within 80
       of the limit of 26,000. The first layout placed 26,282: repair strung
       about seven small buffers along each raw-data bus bit, whose segments
       are 1.45 mm long in the wider die. The release layout places 25,025.
     - high
     - Each of the 576 bus segments is driven by one ``sg13g2_buf_8`` placed
       beside its register or at the channel's west end, and repair leaves
       the driven segments alone. Only the derivative's top does this, so the
       12-channel layout stays as released.
     - Sign-off's size check of ``hcal_tpg_d4``; ``cell-classes`` of the
       derivative; sign-off's slew and capacitance checks on the bus
   * - D5
     - The partition's placed cells were projected from release 1.1's area
       growth (1.19) instead of its count growth, so the margin to the limit
       of 38,000 was misstated.
     - medium
     - The specification projects counts with the count growth (1.13) and
       gives the first layout's count (34,718).
     - Sign-off's size check of ``tpg_tower_d4``
   * - D6
     - The outline allows 20% growth from synthesis, while release 1.0's
       partition grew 25.3%, so the derivative could land above 54%.
     - medium
     - Release 1.1's partition grew 19.4% after its register-loading change,
       and the derivative's first layout grew 19.8%, at 52.84%. The outline
       keeps the method, with 0.2% of core in hand.
     - ``targets`` of the derivative: utilization within 52% to 54%
   * - D7
     - The derivative had no pin-out of its own, while the pin stages
       followed release 1.0's listing, whose channel mouths do not match the
       derivative's channels.
     - medium
     - The derivative places its pins by the same constraints with no listing,
       and its release commits the listing of its final abstracts, which
       ``pinout-check`` compares with every later build.
     - ``pinout-check`` of the derivative
   * - D8
     - The plan put the growth of the drop on the partition, while the top,
       fed only at the ends of its TopMetal2 straps, is the level whose drop
       grows with the width, by 1.25.
     - medium
     - The specification states the growth that the straps alone would give
       (to about 0.51%) and the partition's independence of its width.
       Sign-off read 0.39% at the derivative's top, whose worst point lies in
       a channel's bus register rows, as in the 12-channel top.
     - Sign-off's drop check at both levels; ``targets`` current density
   * - F1
     - The top's setup slack fell from +1.086 ns (layouts of 2a2252a) to
       +0.238 ns (9168a7f). The frozen pins moved 221 top pins and 233
       partition pins, global placement came out different, and every hop of
       the path from ``u_result0.result_product[24]`` to
       ``u_primitive.prim_data[15]`` got longer and more coupled. The tree
       stage's repair then saw 0.73 ns and downsized its cells for area.
       Moving hold repair to the ECO cost the path nothing.
     - medium
     - Run record ``derivative`` gives the path reports of both runs. From
       release 1.3 the ECO stage of every level repairs setup on the
       extracted wires, the top's by sizes alone (up to 1.1 ns of slack) and
       the partition's by sizes and buffers (up to 0.6 ns). From release 2.0
       the top's placement leaves the 1,027 gates between the result
       registers (``u_result*``) and ``u_primitive`` unguided, so the placer
       lays them along the data flow, where the label spread had fenced them
       into a result column. In the flow's timing (slow corner, extracted,
       with OCV) the path keeps +1.163 ns in release 1.5, with two hops of
       253 and 350 um, and +1.582 ns on the layout of ``make signoff`` on
       2712def, with its gates strung from (3000, 495) to (3205, 472)
       um and hops of 117, 372 and 205 um to the primitive register at
       (3355, 960) um (run record ``release2``). The 12-channel top's worst
       setup path now lies inside the towers' result units.
     - Run records ``derivative`` and ``spares``; sign-off slack of both
       tops
   * - F2
     - ``runs/signoff.csv`` took the top's power from an earlier run than the
       release run.
     - low
     - Every figure of each level is recorded from the release run itself.
     - ``runs/signoff.csv`` and sign-off's ``record`` check

   * - F3
     - The two partition mutants that differ only when a four-cycle frame
       meets a valid channel that does not own its phase step (the
       iteration-1 kept-amplitude gate's test enable held at 1, and
       ``stage[5]`` inverted as the load condition of ``first_keep``) had no
       run that shows them.
     - low
     - No run can show them: the crossing of a four-cycle frame is never
       valid, so no valid window meets one. A proof on ``tpg_frame`` gives
       this for every input sequence, and it fails when the claim is changed
       to three-cycle frames. The survivors keep their reasons in the
       verification plan, in both configurations.
     - ``frame-proof`` in CI; the mutant checks of both configurations
   * - B1
     - At 16 channels the ``frame`` run failed: a held coefficient write took
       no more wait states than an unheld one. The bench started its held
       writes from any bus edge, and the setup traffic had moved the bus
       clock so that the request reached the core in the triggering strobe's
       own cycle, before the lock sequence ran. The RTL is the same for any
       ``DEPTHS`` there.
     - low
     - The held writes and the unheld write that sets the bound start 14 to
       19 ns after a strobe edge, and go to every tower and the last channel
       for any ``DEPTHS``. A seventh write keeps the failing case, with
       read-back and window checks and no wait-state bound.
     - ``frame`` in both configurations
   * - S1
     - In the 12-channel partition, a cell in the rows beside the SRAM row at
       the west edge, at (0.72, 425.25) um, is 247.4 um from the nearest
       cluster centre of the 8 by 3 grid, against a planned bound of 250 um,
       and a cluster's 16 cells spread over about 56 um of row. The stated
       reason for 8 columns was also wrong, since 33 clusters would still fit
       under 54%.
     - high
     - The 12-channel partition takes 9 columns, about 300 um apart as in
       the derivative, which is 27 clusters and 1.64% of its area. The
       reason given for 8 columns came from release 1.0's utilization
       (53.4%), while release 1.2's partition stands at 52.3% and reaches
       52.8% with the spares. The bound is 270 um in both partitions, with
       the corner strips named as the farthest cells (about 235 um).
     - ``spares`` on both partitions' final layouts
   * - S2
     - At both tops the input buffers in the west margin of ``u_tower0``
       were 579 um (12-channel) and 660 um (derivative) from the nearest
       cluster, in channel 0, against a bound of 500 um.
     - high
     - One cluster stands in the west margin beside each partition, at the
       mean height of its sample pins. Each top has 28 clusters, 6,960 um2
       (1.83% and 1.73%), and keeps 682 and 527 cells under its ceiling by
       the plan.
     - ``spares`` on both tops' final layouts
   * - S3
     - The plan did not say whether CI's placed partition holds the spares,
       nor what happens when a later change moves them.
     - high
     - The spare stage runs before the repair after placement, so CI's
       placed partition holds them, and ``spares-placed`` compares it with
       the committed listing. A spare that moves fails on purpose, because
       the next metal-only ECO starts from the released base layers. The
       specification says so.
     - ``spares-placed`` in CI
   * - S4
     - A spare flop held in reset by a tie-low cell, with only tie-low cells
       in its cluster, could not become a working register without new
       wires to a reset net and a clock leaf, and every leaf may already
       hold the fanout limit of 8 sinks.
     - medium
     - The specification states how a used spare flop takes its reset (the
       level's reset net) and clock (a leaf buffer with fewer than 8 sinks),
       where a constant 1 comes from, and that the ECO's own sign-off checks
       the tree again.
     - The metal-only ECO's sign-off
   * - S5
     - The distance metric, the cells that count as logic and the meaning of
       a clock net were not defined. Measured as Manhattan distance, the
       derivative's corner strip is 328 um from a cluster.
     - medium
     - Distances are straight lines between cell centres. Logic cells are all
       standard cells but fill, decap, antenna diodes, ties and spares. A
       clock net is a net of the clock trees (``USE CLOCK`` in the DEF).
     - ``spares``
   * - S6
     - The floorplan check's scan target counted every scan flop on no chain
       as a fault, so the spare flops would fail it.
     - low
     - The floorplan check counts spare flops apart and fails if one is on a
       chain. The scan shift simulation traces the chains from their ports,
       which reach no spare.
     - ``check-floorplan`` in CI; ``scan-shift-tower`` and
       ``scan-shift-top``
   * - J1
     - The derivative partition's worst setup path, +0.340 ns at sign-off's
       slow corner, was the configuration read-back from
       ``u_config.u_request.value[37]`` to ``u_config.cfg_rdata[7]``, through
       an ``sg13g2_nand3_1`` at 1.15 ns of slew, an ``sg13g2_nor3_1`` at
       1.22 ns and an ``sg13g2_buf_1`` driving 155 fF. Nothing resized them
       on the extracted wires.
     - medium
     - The partition's ECO stage repairs setup on the extracted wires by
       sizes and buffers up to 0.6 ns of slack, with hold repaired after it
       to 0.03 ns. The path's report after the repair is in the run record
       ``spares``.
     - Run record ``spares``; sign-off slack of ``tpg_tower_d4``
   * - J2
     - The partition's ``rst_n`` reaches its registers through repair
       buffers, not a planned tree, with about 3.1 ns from the port to the
       farthest reset pin and no stated spread.
     - low
     - The specification (Clocks, resets and modes) says why the repair's
       buffering is acceptable: the release is timed at both corners, with
       recovery and removal slack at every reset pin, so every register
       leaves reset in the same cycle. It gives the delay and spread at the
       slow and fast corners, which ``reset-tree`` measures on the final
       layout.
     - ``reset-tree`` in ``make signoff`` and ``make signoff-d4``; sign-off's
       recovery and removal checks
   * - J3
     - The flat-timing page, the views page and the integration notes still
       gave release 1.0's figures from commit 8b09026, while the README and
       ``runs/`` gave release 1.2's.
     - low
     - Each page gives the figures of the release 1.3 runs of both
       configurations with their commit, or points to the committed
       excerpts.
     - The release runs of 1.3
   * - J4
     - The derivative's bench runs took 41 to 46 s together, above the 40 s
       of sign-off's bench rules.
     - low
     - The testbench's bus task waited on a comparison that the simulator
       re-evaluated for every inlined call in every time step. It now waits
       on each change of the completion count. The runs check the same
       (same logs, word and transfer counts, mutant and coverage results)
       and take 17 s in the derivative (tests, Testbench run times).
     - ``bench`` of both configurations
   * - E1
     - The plan edited the frozen RTL and rebuilt the base from an older
       commit. With the test enables on ``scan_en`` in the checkout's RTL,
       ``make signoff`` would synthesize and lay out a new design, the ECO
       script would find nothing to change, and the frozen comparison would
       hold the build against itself, so the masks already made were never
       compared.
     - high
     - Release 1.3's RTL and scripts stay, and make rebuilds its final
       databases. ``make eco-base-check`` stops the ECO unless every rebuilt
       final DEF has the checksum of release 1.3's manifest. The RTL change
       is a patch in ``eco/`` applied to a copy, and each level's ECO has its
       own sign-off configuration (``tpg_tower_eco``, ``hcal_tpg_eco``,
       ``tpg_tower_d4_eco``, ``hcal_tpg_d4_eco``), whose frozen comparison
       starts from the rebuilt base.
     - The ECO sign-off of all four levels. ``eco-base-check`` and its
       failure on a changed base, run record ``eco``
   * - E2
     - No planned check told a test enable on ``scan_mode`` from one on
       ``scan_en``. Functional equivalence holds both scan controls low and
       the shift simulation holds both high, so a gate that the ECO's query
       missed (in a channel that only the derivative has, for example) passed
       every check, and its registers would load in capture.
     - medium
     - Capture equivalence against the patched RTL, equivalence of each ECO
       netlist with its base, and a capture cycle in the scan simulation
       (specification, Checks of the change).
     - ``equiv-capture-*``, ``equiv-eco-base-*`` and ``scan-capture-*`` in
       ``make signoff`` of both configurations (see G1)
   * - E3
     - The plan moved the test-enable pins one by one and left the old tree
       without loads. A partition's ``scan_mode`` feeds only test-enable pins
       through a tree already built to the fanout limit of 8, so the moves
       would take about one spare buffer for every eight pins, out of the two
       buffers of each cluster, and long new routes, and leave the old
       buffers driving nothing.
     - medium
     - The partition's tree is cut from the ``scan_mode`` pin's net at its
       root and joined to ``scan_en`` with no spare. At a top only buffers
       that drive nothing but test-enable pins are cut, and test-enable pins
       on mixed nets are moved on their own (specification, Partitions and
       Tops).
     - The ECO run's list of cut and joined nets and of the spares used,
       run record ``eco``. ``spares-eco`` counts the spares left
   * - E4
     - The plan still said that ``scan_mode`` holds the clock gates open, so
       a test procedure written from it would predict open gates in capture.
     - low
     - The specification (Scan controls) and the interface description give
       the scan controls by release.
     - The text, read against the capture test (``scan-capture-*``)
   * - K1
     - The run record ``spares`` gave 0.249 ns as the derivative partition's
       worst clock slew. The clock-slew summary gives 0.249 ns at the
       derivative's top (``clkbuf_leaf_78_clk_ro/A``, slow corner) and
       0.226 ns in its partition.
     - low
     - The record is corrected.
     - ``clock-slew`` of release 1.3's ``make signoff-d4``
   * - K2
     - The derivative top's ``clk_ro`` net into ``clkbuf_leaf_78_clk_ro``
       read 0.249 ns at the slow corner, 1 ps under the clock-slew limit of
       0.25 ns. The partition's route stage splits a long single-load trunk,
       and the tops' route stages do not.
     - medium
     - Fixed at the cause in release 2.0. The top's ECO stage mends clock
       slew as the partition's route stage does: up to three rounds on the
       extracted wires, in which each tree cell that drives a clock pin
       slower than 0.225 ns is upsized, and a largest-size cell or clock gate
       that drives a single tree cell gets a repeater at the middle of the
       net. On the layouts of 2712def no cell of either top needed
       either. Release 1.4's ECO had routed
       ``clknet_8_20__f_clk_ro`` again at twice the trunk's width instead
       (run record ``eco``).
     - ``clock-slew`` and ``flat-timing`` in ``make signoff-d4``, and the
       ECO stage's log of upsized and split cells
   * - K3
     - The derivative's flat hold at the fast corner is +0.015 ns (group
       ``clk_core``), while its top alone reads +0.056 ns, its partition
       +0.095 ns and its worst boundary path +0.156 ns. The flat-timing log
       did not print that path.
     - low
     - The flat-timing script prints the worst path of each group, and the
       flat timing notes (Results) say which path it is and why.
     - ``flat-timing`` on the ECO layouts
   * - K4
     - The views manifests said that the SPEF files rebuild to the same
       bytes, but each SPEF carries a ``*DATE`` line.
     - low
     - The manifest takes a SPEF's checksum over every line but ``*DATE``,
       its ``rebuild_compared_by`` column says so, and ``manifest.py
       --compare`` compares two manifests by each row's rule.
     - ``make views`` on the ECO layouts and a comparison of two builds,
       run record ``eco``
   * - K5
     - The tops' ECO stages pad hold heavily, with 236 hold buffers for 14
       endpoints in the 12-channel top and 372 for 50 endpoints in the
       derivative's.
     - medium
     - Fixed at the cause in release 2.0 (Q1). The ECO stages repair hold
       only at ends below their 0.03 ns margin and keep nothing in hand at
       ends that already meet it, and each top clocks its history SRAMs no
       later than the registers that launch into them. The 12-channel top
       holds 117 hold buffers on the layout of ``make signoff`` on
       2712def, against 326 in release 1.5, and the derivative's top
       149 on the layout of ``make signoff-d4`` on 2712def, against 455.
     - ``hold-cells`` in ``make signoff``; sign-off hold at the fast corner;
       run record ``eco`` for release 1.4's endpoints
   * - L1
     - Capture is untimed and the three clocks took their capture edge
       together. The AHB slave's ``held_address``, ``held_write`` and
       ``held_wdata`` (``clk_ahb``, behind ``u_address_gate`` and
       ``u_data_gate``) feed ``u_config_core.access_*`` (``clk_core``,
       behind ``u_access_gate``) directly, 47 bits. Hold between the two
       clocks is a false path in both modes, and at the fast corner
       ``clk_ahb`` arrives at about 0.285 ns and ``clk_core`` at about
       1.006 ns, so with both gates open ``access_*`` takes the new held
       value.
     - medium
     - A capture cycle pulses ``clk_ahb`` apart from ``clk_core`` and
       ``clk_ro``, one capture cycle for each asynchronous domain, and
       ``clk_core`` and ``clk_ro`` may capture together. The specification,
       the interface description and the integration notes require it, and
       the specification says that the capture simulation pulses all clocks
       together at zero delay.
     - None. The capture simulation checks the gating logic and cannot see
       the race
   * - L2
     - After the ECO nothing reads the partition's ``scan_mode`` input, and
       sign-off's structure check fails an unread input.
     - medium
     - Both partition ECO configurations of release 1.4 allow it
       (``unread_input``, ``scan_mode``), with the reason that the pin stays
       for the frozen pin-out. From release 1.5 the SRAM write gates read the
       pin, and release 2.0's configurations need no allowance.
     - Sign-off of ``tpg_tower`` and ``tpg_tower_d4``
   * - L3
     - The bound on the fall of ``scan_en`` left out terms and named no
       reference clock.
     - low
     - The bound is written in full, with the 10 ns shift budget counted
       from the mean arrival of ``clk_core`` and the clock arrival taken at
       the pin's own cell. The text says which terms the check's margin
       leaves out, and that they are far below its worst margin.
     - ``scan-enable-arrival`` on the ECO layouts of all four levels, run
       record ``eco``
   * - L4
     - Only the fall of ``scan_en`` was bounded. Its rise before the first
       shift edge after capture is now just as critical, because a gate
       whose enable is low stays closed until the rise reaches ``SCE``.
     - low
     - Both edges must meet the bound, and the check takes the latest
       arrival of either edge at each pin.
     - ``scan-enable-arrival``
   * - L5
     - The specification put the partition's new connection beside the
       input buffer of the ``scan_en`` pin, but the partition's ``scan_en``
       and ``scan_mode`` pins are 220 um apart on the east edge. The added
       wire and the root buffer's input (``sg13g2_buf_4``, ``sg13g2_buf_8``
       in the derivative) now load the partition's ``scan_en`` pin.
     - low
     - The specification gives the added wire. The partition's hand-off
       views, written from its ECO layout, carry the new pin capacitance
       into the top's ECO and sign-off.
     - ``views`` and the tops' ECO sign-off. The wire lengths are in run
       record ``eco``
   * - L6
     - The move rule allowed the top's ``scan_en`` port net as a target. In
       the 12-channel top two gates were joined to it directly, which
       changed the block's ``scan_en`` pin capacitance and antenna gate
       area.
     - low
     - The port's own net is no longer a target, so the tops' pins keep
       their load (specification, Tops).
     - The ECO run's list of moved inputs and their nets, run record
       ``eco``
   * - L7
     - After the ECO, 9 buffers of the 12-channel top (``load_slew58107``,
       ``58108``, ``58109``, ``58111``, ``58114``, ``58116``, ``58119``,
       ``58121``, ``58124``) and 8 of the derivative's drive nothing but
       partitions' ``scan_mode`` pins, which have no load inside.
     - low
     - Closed by the RTL in release 2.0. Every partition's ``scan_mode``
       pin drives the write gates of its coefficient SRAMs as ordinary
       logic, so synthesis and the layout buffer the net to real loads. The
       tops' buffers that drove only unloaded pins and the partition's chain
       of spare repeaters of release 1.5 are gone.
     - ``scan-mode-arrival``, which finds every write gate behind the
       partition's pin; sign-off's structure check of both partitions
   * - L8
     - The specification said that the clock trees stay as released, which
       nothing checked. The frozen ``clock_tree`` comparison covers cells,
       places and sinks but not wires, and in the derivative's top the
       router re-jogged ``clknet_leaf_6__01028_`` (a
       ``u_result3.time_capture`` leaf) beside the intended
       ``clknet_8_20__f_clk_ro``, and a few raw-bus nets.
     - low
     - The specification says that the trees' cells, places and sinks stay
       and that the router may re-route a neighbouring wire, clock wires
       included. The run record ``eco`` lists every re-routed net by class.
     - The frozen ``clock_tree`` comparison, ``clock-slew`` and
       ``flat-timing`` on the ECO layouts
   * - L9
     - Both memories' enables come from chain registers and their clocks are
       not gated, so scan shift and capture write the coefficient and history
       SRAMs at random. A test engineer would run functional tests after scan
       on corrupted coefficients.
     - low
     - The write enable of every SRAM is held low at the macro while
       ``scan_mode`` is high, by release 1.5's second metal-only ECO and, from
       release 2.0, by the SRAM wrappers of the RTL (specification, SRAM
       contents in scan). The specification, the interface description and
       the integration notes give the SRAM contents through scan by release.
       Releases 1.3 and 1.4 need every coefficient loaded again after scan,
       and releases 1.5 and 2.0 keep them.
     - ``equiv-capture-tower`` and ``equiv-capture-top`` against the RTL,
       ``rtl-proof``, the bench's ``scan`` run, and the retention simulation
       of every level (``retention-tower``, ``retention-top``), which fails
       on release 1.4's netlists
   * - N1
     - Leaving scan could write the SRAMs before a reset cleared their
       enables. When ``scan_mode`` falls, the enables and the configuration
       handshake still hold the last pattern's random bits, and a clock edge
       before the reset writes a random word.
     - high
     - The specification (Exit from a scan test) and the interface
       description give the exit order: clocks stopped, resets asserted
       while ``scan_mode`` is high, so that the reset bypass clears every
       register at once, then both controls lowered, the resets held for
       their minimum lengths and released, and the clocks started last. The
       AHB slave's acknowledge synchronizer has no reset by design, and the
       specification says why it cannot start a write.
     - ``scan-exit-resets``, which traces every register that can start an
       SRAM write to a reset port with ``scan_mode`` high, and the retention
       simulation, which runs the exit with random contents in every chain
       register
   * - N2
     - The plan chose the gated pin macro by macro. One wrapper of each
       kind serves every macro, so the RTL gates every macro the same way,
       and a choice made macro by macro could not match it.
     - medium
     - The same pin, ``A_WEN``, is gated the same way on every coefficient
       and history SRAM, in release 1.5's patch and layout and in release
       2.0's wrappers (specification, SRAM contents in scan).
     - ``equiv-capture-tower`` and ``equiv-capture-top``, which compare
       every macro at its pins with the RTL, and ``scan-mode-arrival``,
       which counts the gated write enables of each level
   * - N3
     - The retained words are not the coefficients in use after a scan test.
       The configuration registers and the live bank's select are chain
       registers, so the exit leaves bank 0 live and every calibration at
       its reset value, whatever was in use before.
     - low
     - The specification (Restore after a scan test), the interface
       description and the integration notes give the restore: the
       configuration written again and the live bank selected by a swap,
       with no coefficient loaded.
     - The top's retention simulation, which restores the block that way,
       with bank 1 live again, and checks the primitive stream after scan
       against the reference model
   * - N4
     - Nothing at the top told a partition of release 1.4 from one of release
       1.5. Both have the same pins and names, so nothing failed where the
       top's sign-off read the older partition's views, GDS or report.
     - low
     - Release 1.5's top configurations read the partitions' views from
       that release's own folder. Release 2.0 builds one release, whose tops
       read the partition's hand-off views from ``build/views`` and its GDS
       and sign-off report of ``11_finish``, and releases 1.3 to 1.5 build
       only from commit 0dbfc2e.
     - Sign-off of ``hcal_tpg`` and ``hcal_tpg_d4``, and the top's retention
       simulation, which runs on the top's netlist with the partition's
       final netlist
   * - M1
     - The README had grown to about 21,700 characters, with CI's steps, the
       history of earlier sign-off runs and long caveats mixed into the
       release's own description.
     - low
     - The README keeps the block, the targets, a short closed and open
       list and the commands. CI's steps, the whole sign-off's steps and the
       checks' limits moved to the verification plan, which now also names
       both equivalence chains of A7, the history and the open items of
       release 1.4 to the release notes, and the views' rules to the views
       page.
     - The text
   * - M2
     - Every release wrote its hand-off views into one folder, so a sign-off
       of one release could check views that another release's stage had
       left there. Release 1.3's sign-off with ``ECO=0`` on a copy of the
       release 1.4 build checked the ECO's views, which were newer than the
       base databases, and built none of release 1.3's.
     - low
     - Release 1.5 kept each release's views in a folder of its own. Release
       2.0 has one set in ``build/views``, still marked by a stamp of the
       stage and build folder, with every view rule on ``11_finish``.
       ``check-views`` fails on a folder that holds no views of that stage
       and build.
     - ``views`` and ``check-views`` in ``make signoff``
   * - M3
     - The manifests held each GDS's file checksum, which no rebuild matches
       because the writer stamps dates, so ``--compare`` skipped every GDS.
     - low
     - A GDS row holds a SHA-256 over each cell's instances and shapes by
       layer, so ``--compare`` compares cells and shapes. ``--gds`` fails
       where an older manifest gives no such digest, and ``--cells`` lists
       the digest of each cell and layer.
     - ``manifest.py --compare``, seen to pass on a rewritten but equal GDS
       and to fail on one Metal2 shape moved by 5 nm (views page)

Review of release 2.0
---------------------

The review of release 1.5 and the review of the plan for release 2.0 gave
the findings below. Release 2.0 writes both metal-only ECOs into the RTL and
lays out every mask again, so these fixes could reach the base layers.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The tops' ECO stages of release 1.5 placed 236 (12-channel) and 372
       (derivative) hold buffers, 224 and 329 of them at ends that already
       met the 0.03 ns margin, where keeping nothing in hand would have
       needed 7 and 30. After the tree stage's delay cells the history
       SRAMs' inputs missed hold by at most 0.035 ns, because their clocks
       arrived later than those of the registers that launch into them.
     - medium
     - Answered in part. The ECO stages repair hold only at ends below the
       margin and keep nothing in hand at the others. After the tree is
       built, and again on the extracted wires, a history SRAM port whose
       clock arrives later than the earliest of its launching registers
       (``u_primitive``, ``u_history``, ``u_readout``) at either corner has
       its branch moved one level nearer the root, and no launching register
       is delayed. The tree stage keeps its 0.05 ns margin and its delay
       cells, because the macros ask 0.28 to 0.38 ns of hold at the fast
       corner. On the layouts of 2712def every port is clocked at
       least 10 ps (12-channel) and 5 ps (derivative) ahead of its sources
       at both corners.
     - The tops' tree and ECO stages, sign-off hold at the fast corner,
       ``hold-cells`` in ``make signoff`` (see K5)
   * - Q2
     - A readout window started soon after a core reset could send words
       written before the reset.
     - rejected
     - No change. The window rule bounds the oldest word by the count of
       words written since the core reset (R17), so such a window is
       dropped.
     - ``readout`` (an accept soon after the core reset) and ``reset_core``
   * - Q3
     - The scan entry was not specified or timed. ``scan_mode`` could rise
       with the clocks running and reach an SRAM gate inside a write, and the
       testbench's scan runs entered scan in mid-traffic.
     - medium
     - The entry mirrors the exit: clocks stopped, ``scan_mode`` raised, a
       wait of at least 80 ns, then ``scan_en`` raised and the clocks started
       with the first shift (specification, Entry to a scan test).
       ``scan-mode-arrival`` times both edges of ``scan_mode`` at every SRAM
       write gate and reset bypass against the waits of the entry and the
       exit, and the bench stops the clocks before it enters scan.
     - The bench's ``scan`` run and ``scan-mode-arrival`` in ``make signoff``
   * - Q4
     - A mutant that puts a clock gate's test enable back on ``scan_mode``
       would survive the bench, because no run took a capture cycle.
     - low
     - The bench's ``scan`` run takes one capture cycle during a
       ``FLAG_ENERGY`` read and requires the core's response register,
       whose gate is closed in capture, to keep the value of the last shift
       edge.
     - The bench's ``scan`` run in the mutant checks; ``rtl-proof-mutant``
       (its ``test_enable`` copy)
   * - U1
     - The README had grown to about 12,700 characters, with a row for
       every check of both ECOs.
     - low
     - The ECO rows and the ECO history leave the README, which keeps to
       about 10,000 characters. The release notes keep the history.
     - The text
   * - U2
     - No bench run raised ``scan_mode``, so a fault in an SRAM write gate
       was seen only by the netlist simulations.
     - low
     - The bench's ``scan`` run raises ``scan_mode``, writes a coefficient
       word of every channel and reads the history through the readout
       while it shifts, and compares every loaded word after the exit.
     - The bench's ``scan`` run, in the bench and mutant checks of
       ``hcal_tpg`` and ``hcal_tpg_d4``
   * - U3
     - Neither edge of ``scan_mode`` was timed at the SRAM write gates.
     - low
     - ``scan-mode-arrival`` times both edges at every write gate and reset
       bypass of both levels (specification, Edges of scan_mode at the SRAM
       gates and reset bypasses).
     - ``scan-mode-arrival`` in ``make signoff``, seen to fail with an entry
       wait of 0.1 ns
