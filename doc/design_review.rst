=========================
Oise-MXU design review
=========================

The plan was first reviewed twice by reviewers who had no part in it and had
only the requirements and the plan to go on. They worked concrete cases
through it and reported the faults they could show. R1 to R13 come from the review of the
first plan, and R14 to R17 from a second review once the unit timing was fixed.
R18 to R27 come from a review of release 1.1 (STATUS.DONE and the spare cells),
which had the specification and the interface of that release. R28 to R34 come
from a review of release 1.2's SRAM clock gates, and R35 to R39 from a review
of a gated activation input register, each before its RTL, by a reviewer who
had the requirements, the specification and the interface. R40 to R43
come from a review of the 1,200 MHz grade's plan, and R44 to R51 from a
review of its retiming before the RTL, which had the requirements, the
specification and the retiming plan. R52 to R57 come from a review of
release 1.4's plan, which had the requirements, the plan and the design as
released in 1.3. R56 and R57 were found in release 1.3's flat timing and
release run and carried into that plan. R58 to R67 come from a review of the
derivative's floorplan section before its final layout, which had the
requirements, the specification and the section. R68 to R72 come from a
review of release 1.5's plan, and R73 to R82 from a review of the
long-token derivative's section of the specification and its part of the
interface before its RTL, by a reviewer who had the requirements, the plan
and both documents. The gated input
register was made and measured after its fixes but not kept (record 019), so
R35 to R38 apply to no RTL of the release. Every
finding of the first two reviews was accepted and fixed in the Oise-MXU
specification and the Oise-MXU interface, and so was every finding of the
third but R25, whose reason for no change is given, and every finding of the
later reviews. Bench runs are named by their ``test=`` argument, and
"open" marks a check that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 45 9 26 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - TOKEN_LEN is 256 and a write of 1024 lands during the next token's fill,
       so that token takes 64 beats and every later token is misframed. BANK
       written five cycles after a token's last beat changes the weights of a
       token already sent.
     - serious
     - Length and bank are latched at the token's first beat and kept in its
       descriptor. A write applies to first beats from ``clk`` edge A + 3 on.
     - test=lengths, test=axi
   * - R2
     - Tokens of 1,024, 256 and 256 elements. The third token's amax and r
       overwrite the second's before the second is read, so it is quantized and
       rescaled with the wrong values.
     - serious
     - One descriptor per buffer holds length, bank, amax, r and the zero and
       non-finite flags.
     - test=lengths, test=random +seed=1, test=random +seed=2
   * - R3
     - A slot is held about L/16 + 20 cycles. At L = 256 two result slots give a
       token every 18 cycles instead of 16, and the first operand arrives 29
       cycles after the last beat.
     - moderate
     - Four result slots. The back-end depth is fixed, and the latency is
       measured with ``res_ready`` high for every length.
     - test=workload, test=lengths
   * - R4
     - A write-1-to-clear registered on ``axi_clk`` stays high for two ``clk``
       edges. A non-finite token closing at the first sets NONFINITE and the
       second clears it. Decoding the clear from the pins leaves 65 ps.
     - moderate
     - AXI inputs are registered first. The clear is a one-cycle pulse at
       ``clk`` edge A + 3, and a set at that edge or later wins.
     - test=axi, test=numbers
   * - R5
     - After a bank switch under continuous traffic the old bank stays in use
       for the last token's rescale while STATUS already shows the new bank, so
       reload beats are dropped. A write in the cycle of the first read meets
       it at the single-ported macro.
     - moderate
     - A bank is in use from the first beat of a token that latched it to that
       token's last weight read, with the scales copied at engine start. STATUS
       has one in-use bit per bank, and a read in the same cycle counts.
     - test=chain_bank
   * - R6
     - amax = 0 with an Inf scale was both 0x0000 and 0x7E00. acc = 0 with a
       negative scale gave +0 where FP16(acc * scale) gives 0x8000.
     - moderate
     - One ordered rule: non-finite token, zero amax, non-finite scale, then
       IEEE arithmetic with signed zero. A non-finite scale always sets
       NONFINITE.
     - test=numbers and the model's tests
   * - R7
     - During a core reset the AXI slave, in its own domain, still answers
       reads and writes of STATUS while those registers are being reset.
     - serious
     - A flag on ``axi_clk`` covers the core's reset window, and the slave
       accepts no new transfer while it is set.
     - test=core_reset
   * - R8
     - A 300 ps tree at SS is about 180 ps at FF. With 250 to 350 ps and 80 ps
       of skew, a north-west pass-through register at 348 ps is 48 ps from a
       300 ps mean, beyond the 47 ps that sign-off allows for port registers.
     - serious
     - The window applies at SS. Registers on port paths stay within 25 ps of
       their clock's mean at every corner.
     - sign-off clocks and timing (pass, release run r1), our clock check (pass
       in r1: port registers within 11.3 ps of their clock's mean at SS, TT
       and FF)
   * - R9
     - The 1,848 SRAM input pins need 50 ps of hold (55 ps with the derate),
       about 9,000 buffers. Pass-through registers right under their pins need
       about 40 ps more at FF, and scan shift adds about 800 buffers per 2,900
       flops. None of this was in the cell or area budget.
     - moderate
     - SRAM clock pins about 40 ps early, crossing registers 40 um below the
       north edge, and 6,000 hold and repair buffers counted in the 50,000
       cells.
     - sign-off timing at FF (pass in r1, hold +7.0 ps). r1 holds 7,726 delay
       cells, more than the 6,000 planned. Record 007 splits them by cause.
       The current RTL holds 3,437, of them 1,623 port buffers (run h-m, hold
       +6.4 ps at FF), and the band's clock arrival is still open
   * - R10
     - At about 1.5 W/mm2 an M9 parent grid reads 1.3% to 2.7% in the kit's
       experience, against 0.5% planned, while a block fed over its own pins
       reads about 0.2%.
     - moderate
     - 1.0% for the block and 2.0% for the pair's grid, which is fed at
       points spaced like the bumps.
     - sign-off ir of the block (pass in r1, 0.63%) and of the pair (0.94%
       at 147 mW, pass on the r1 pair)
   * - R11
     - With ``COLUMNS`` = 6, channels 6 and 7 read zero, although eight output
       channels are required.
     - moderate
     - With 6 or 7 columns each token is read twice, and the second pass
       computes the remaining channels.
     - the ``COLUMNS`` = 6 bench, case c6
   * - R12
     - With ``scan_en`` held at 1 the flow's timer passes no edge through the
       clock gates, and with it held at 0 no scan path is timed, so sign-off
       would find shift hold misses at FF.
     - moderate
     - The flow's constraints leave ``scan_en`` free. Only the sign-off modes
       set it by case analysis.
     - sign-off timing in ``shift`` at FF (pass in r1), scan flush of the
       routed netlist (pass in r1, 16 chains)
   * - R13
     - The port table adds up to 3,143 ports, not the 3,183 stated.
     - minor
     - Corrected.
     - the floorplan check's port count (3,143)
   * - R14
     - Tokens of 256 elements back to back. Token 0's buffer is released at
       its last activation read, and token 3's first beat arrives there at the
       same edge and latches its own length and bank. Token 0 still has five
       weight reads and its rescale to go, and reading the buffer's descriptor
       gives it token 3's bank and amax.
     - serious
     - At the token's last activation read, the descriptor and the bank's
       eight scales are copied into an engine context that travels with the
       token through its last weight reads and the rescaler.
     - test=lengths, test=chain_bank, test=random +seed=1, test=random +seed=2
   * - R15
     - Paths between ``clk`` and ``axi_clk`` are timed with the 10 ps hold and
       28 ps setup uncertainty alone. A parent that delivers ``axi_clk`` 30 ps
       after ``clk`` takes 30 ps from the hold of the STATUS copy and from the
       setup of the AXI values into the core, which sign-off never sees.
     - moderate
     - The pin skew between ``clk`` and ``axi_clk`` is limited to 30 ps in the
       Oise-MXU integration notes, and the functional constraints add 30 ps to the
       uncertainty between the two clocks (58 ps setup, 40 ps hold).
     - sign-off timing in ``func`` at SS and FF (pass in r1)
   * - R16
     - A token of 1,024 elements followed right away by one of 256. The short
       token's last beat comes at edge 16 of the long token's count, its first
       read can start only at edge 81, and its first operand arrives 71 cycles
       after its last beat.
     - serious
     - ``act_ready`` is held low for a token's last beat while more than 21
       activation reads are left ahead of it. The first operand then arrives
       at most 28 cycles after the last beat, and equal lengths are never
       held.
     - test=lengths, test=workload
   * - R17
     - With two core reset stages, ``rst_n`` sampled low at an ``axi_clk`` edge
       e resets the units at e + 2, but the flag, set from the pin register,
       rises only after e + 2, so an AXI transfer is accepted at e + 2. After a
       one-cycle pulse the pin register is high again by e + 2, and the flag is
       never set.
     - serious
     - A third core reset stage, so the units are reset at e + 3, and a flag
       set while any of the three stages is low. It is up after the first
       ``axi_clk`` edge after e in either phase.
     - test=core_reset, in both phases and with a one-cycle pulse

   * - R18
     - The base of the metal-only change is the RTL of release 1.0 laid out with
       spare cells. Adding them moves every cell, so the layout that the change
       is made on was never signed off as release 1.0 was.
     - serious
     - The base with its spares is a layout of its own. It is signed off on its
       own, with the changed block and the pair, in the release 1.1 run, and
       release 1.0 stays buildable from its commit. The specification says so.
     - sign-off of the base in the release 1.1 run
   * - R19
     - Only the two AXI slave groups hold ``axi_clk`` flops (three each) and
       one AO22 each, so the register side of a change like DONE fits twice,
       not three times as planned, and once more after DONE.
     - moderate
     - The specification gives the corrected capacity.
     - floorplan check (groups by region and their mix)
   * - R20
     - The count of spares left after DONE did not add up with the cells that
       the plan listed as used.
     - minor
     - The specification lists the cells that the change takes, group by
       group, and the 250 that remain.
     - the change's log and summary (cells used)
   * - R21
     - DONE takes ``res_ready`` from the port into a group far from the result
       pins, against the rule that the port reaches only flops beside it, and
       the port's timing model was once 14 ps off on a cone like this. The
       port reaches 8 register pins, exactly the limit.
     - moderate
     - The core side of the change is taken from the result port group nearest
       to ``res_valid`` and ``res_ready``, 13.5 um from them, and the port
       fanout and model checks run on the changed block.
     - ``make check-port-fanout`` and ``make check-models`` on the changed
       block
   * - R22
     - The crossing from DONE on ``clk`` to its copy on ``axi_clk`` goes
       through one inverter against 40 ps of hold uncertainty between the
       clocks, with no hold budget.
     - moderate
     - Every new path is timed at SS, TT and FF by the change's script. This
       one missed by 2.1 ps and takes a spare delay cell, and the other
       crossings and ``res_ready`` take delay cells and buffers too.
     - the change's report of new paths, sign-off timing of the changed block
   * - R23
     - The change names only RTL. The model and the bench of release 1.0
       expect bit 2 at 0.
     - moderate
     - The model and the bench are patched as the RTL is, and a run of the
       bench for DONE was added.
     - test=done, the model's tests
   * - R24
     - The rule that returns DONE's read data flop to 0 after a response, an
       AXI reset or power-up is unstated.
     - minor
     - The flop is loaded with the other read data flops and, like every read
       data bit, reaches ``axi_rdata`` only while ``axi_rvalid`` is high. The
       specification says so.
     - every run (AXI data zero while its valid is low)
   * - R25
     - The rescaler's region includes the divider, which stands apart, so a
       group could land between the two.
     - minor
     - No change. The groups are cut by x over the cells of both units and
       each stands at one of their cells (x = 124 and 179 um), and the
       floorplan check requires every spare among at least ten cells of its
       region.
     - floorplan check (spares among their region's cells)
   * - R26
     - "The read returns the bit as it was before the clear" leaves open
       whether a set at A + 2 is seen by a read accepted at A + 2.
     - minor
     - The interface says the read returns the bit as it stood after ``clk``
       edge A + 1.
     - test=done (a clear at A against sets at A + 0 to A + 4)
   * - R27
     - The specification named the wrong section of the interface for DONE's
       read rule.
     - minor
     - The reference names section AXI timing.
     - none needed

   * - R28
     - The macro's pin must stay 40 ps ahead of the registers, so the gate's
       clock input arrives about 70 ps ahead of their mean, below the 250 ps
       floor if the window counts the gate. Nothing said which pins the
       window counts, how the gate is hung, or how the advance is checked,
       and losing the advance would take thousands of hold buffers.
     - moderate
     - The specification says the window and skew apply to register clock
       pins, gives the gate's delay at SS and FF, and says the flow hangs each
       gate by query and aims at the macro's pin behind it. The clock tree
       report gives both arrivals for each SRAM at SS and FF.
     - clock tree report and our clock check of each layout run; delay
       cells by class in the release record
   * - R29
     - No test shows that a gate ever closes. A gate held open gives release
       1.1's behaviour, so every bench passes and such a mutant survives.
     - moderate
     - A check in the wrapper requires the macro's clock to rise at exactly
       the edges before which ``ce`` or ``test_enable`` is high, and ``make
       check-assertions`` requires it to fire on a copy with the gate held
       open. The power run takes the gated nets' activity from the workload.
     - check-assertions (sram_gate); sign-off power per macro in the release
       record
   * - R30
     - The enable timing had no budget: the gate's delay, its setup and the
       sources of ``ce`` were not given, and the hold plan's "straight from
       registers" does not describe ``ce``.
     - minor
     - The specification names the sources of ``ce`` in both buffers and the
       gate's delay, and the release record gives the sign-off slack of the
       seven enable pins next to release 1.1's ``ce_in``.
     - sign-off timing, func, SS and FF
   * - R31
     - "Every chip enable is low from the first edge of the internal reset"
       could be read to let a chain beat consumed one edge before the reset
       be written.
     - minor
     - The specification states that the gate passes exactly the edges at
       which release 1.1 accessed the macro, so each reset acts on the SRAMs
       as before, with the edges of the interface.
     - test=core_reset, test=chain_bank, and the wrapper's check in every run
   * - R32
     - Whether the test enable passes through the gate's latch was not said,
       so a change of ``scan_en`` with the clock running could cut a pulse.
     - minor
     - The kit's gate is of the latch, posedge, precontrol kind, so SE is
       latched with ENA. The specification says so.
     - kit's Liberty (clock_gating_integrated_cell)
   * - R33
     - Release 1.2 did not list the modules and ports it touches.
     - minor
     - A table of the three modules and the new ``test_enable`` input.
     - equivalence of every netlist with the RTL
   * - R34
     - The power claim gave no expected saving and rested on the abstract.
     - minor
     - The specification gives 2.87 mW a macro (both edges), about 8.6 mW
       expected at TT for three idle macros, marked as an estimate.
     - sign-off power of release 1.1 against release 1.2, per macro

   * - R35
     - The 256 data flops and the counter's flops are port registers, but the
       gated branch was only asked to be built like the other gated groups. A
       data flop 40 ps late at FF would need about 53 ps of hold on
       ``act_data``, more than the largest delay cell gives.
     - moderate
     - The flops were held to 25 ps of the mean at every corner like the
       other port registers.
     - run a1, our clock check (port registers within 16 ps at SS, TT and
       FF); change not kept
   * - R36
     - The gate's clock pin moves ahead of the mean by the new branch, so
       ``act_valid``'s path to its enable has less than the 415 ps the port
       table assumes, and no figure was given.
     - minor
     - Accepted. The change was not kept, so the path is release 1.1's.
     - change not kept, not run
   * - R37
     - Nothing showed that the data flops are gated, and "changes only with
       an accepted beat" was wrong during a core reset, when the gate is open.
     - minor
     - The rule names the reset too, and a simulation check in
       ``mxu_act_in`` requires the data to hold at every other edge.
       ``make check-assertions`` requires it to fire on a copy with the data
       flops on the free clock.
     - check-assertions with the act_in copy on run a1's RTL (fired as
       required); change not kept
   * - R38
     - Held data hide a running maximum or non-finite flag without its valid
       qualification from the benches, which saw random idle data before.
     - minor
     - Accepted as a weakness of the change, with no assertion on the
       qualification; the change was not kept, so release 1.2's benches still
       see random idle data.
     - change not kept
   * - R39
     - An activation beat accepted at e + 2 is written at e + 3, inside the
       internal reset, against the SRAM section's "no access while the
       internal reset is active".
     - minor
     - The SRAM section states the write at e + 3, as in release 1.1, whose
       token is dropped.
     - test=core_reset with the wrapper's check
   * - R40
     - In the abutted pair, ``act_*_ready``, then ``res_*_data`` and
       ``res_*_valid`` are timed from the launching register's late clock
       through a port buffer. Release 1.2's pair has +52.2 ps at 938 ps there,
       so about -53 ps at 833 ps, while the block alone shows about +30 ps on
       ``act_ready``.
     - serious
     - ``act_ready``, ``res_valid`` and ``res_data`` come straight from a
       register beside each pin, with the reset, fill, last-beat and select
       terms moved into the register's input one edge earlier. The baseline
       times the pair's ports too.
     - record 021 (-52.7 ps in r7's pair at 833 ps), ``mxu_pair_1200``
       sign-off
   * - R41
     - Forming the rescaler's channel scales early overwrites the scales of
       the token ahead: with two 256-element tokens back to back, token k's
       channels use their scales until about F + 29, and token k + 1's
       context is copied before that.
     - moderate
     - The rescaler keeps no copy of the context. It reads amax, the scales
       and the flags from the engine context up to the edge before the next
       copy (channel 7 at S + 5, the next copy no earlier than S + 6).
     - test=lengths, test=random, ``make check-lockstep``
   * - R42
     - "The base passes wherever the grade passes" fails when only the base
       carries goals: a layout of 7,750 um2 passes ``oise_mxu_1200`` and fails
       the base's area goal.
     - moderate
     - Both block configurations carry the cell area goal of 7,710 um2. The
       logic power goal is 35.4 mW at 938 ps and 39.9 mW at 833 ps, the same
       energy per cycle.
     - sign-off of all four configurations in the release run
   * - R43
     - Recoding r once per token saves no depth in the quantizer's product,
       because r's 24 bits give more partial products than x's 11.
     - minor
     - Only the carry-save route is taken, after stage 3's slack at 833 ps is
       known.
     - record 021 (stage 3 at -2.0 ps)
   * - R44
     - Moving only the port reset one edge earlier is not enough for the
       registered ``act_ready`` and ``res_valid``. After a one-cycle
       ``rst_n`` pulse while a last beat is held, ``act_ready`` stays low one
       edge too long, and a pulse two edges before a result enters the queue
       shows the dropped result, which is then taken and sets DONE.
     - serious
     - Each port register's input takes its own unit's reset as well as the
       early port reset.
     - ``make check-lockstep`` with resets steered onto a held last beat and a
       result entering the queue, and its damaged copy with the unit reset
       left out of ``res_valid``
   * - R45
     - Release 1.2 can change ``res_data`` to a dropped result while
       ``res_valid`` is low: a core reset two edges before a result enters the
       queue loads it at e + 2.
     - moderate
     - The ``res_data`` register is not loaded from the edge at which the port
       enters reset. This is the one place where the ports differ from
       release 1.2.
     - ``make check-lockstep`` (holds ``res_data`` between results on the
       current RTL; release 1.2 breaks it in about 300 cycles a seed)
   * - R46
     - Putting the result select into the ``res_data`` register's input would
       put ``res_ready`` on about 136 register pins, against our limit of 8.
     - moderate
     - The register's input comes only from registered state, and
       ``res_ready`` reaches only its clock gate's enable (6 pins in all).
     - ``make check-port-fanout``
   * - R47
     - The carry-save product moves the quantizer's failure into stage 3,
       which has about +5 ps at 833 ps, and stage 1 fails on the path from r.
     - moderate
     - The alignment to the integer point moves into stage 4, the low nine
       product bits are resolved in stage 2, the FP32 rounding increment is
       folded into a carry and a sticky bit, and stage 1 only registers x and r.
     - layout runs at 833 ps, ``oise_mxu_1200`` setup
   * - R48
     - Forming the scales early still leaves three channel stages failing:
       the accumulator product (-71 ps), its selection and normalization
       (-37 ps) and the FP16 rounding (-38 ps).
     - moderate
     - All channel stages are cut again without moving an edge: selection and
       normalization, a carry-save product, its add with the sticky bit, the
       rounding decision, and the increment.
     - layout runs at 833 ps, ``oise_mxu_1200`` setup
   * - R49
     - The scales alone are protected: the token's zero and non-finite flags
       and the non-finite scale flag must not be taken early, or channels 2
       to 7 of a token take the next token's flags and STATUS.NONFINITE is set
       16 edges early.
     - moderate
     - The flags travel with each channel from the first scale stage, and the
       scale flag keeps its edge.
     - test=numbers, test=random, ``make check-lockstep``
   * - R50
     - An early scale set can't be clocked through the rescaler's capture
       gate, which is closed at every edge where those writes fall.
     - minor
     - No early set is kept (R41), so the case does not arise.
     - none needed
   * - R51
     - The specification put the context copy at F + n - 7, where the RTL
       loads it at F + n - 8.
     - minor
     - The Back-end depth table gives F + n - 8.
     - document review

   * - R52
     - A die area limit with only a maximum leaves the outline free. A
       200.448 x 125.28 um outline (25,112 um2) passes a goal of at most
       26,808 um2 but does not abut at the tensor core's instance pitch. The
       floorplan check held starting utilization to 51 to 55%, which no
       1.6 : 1 outline under 26,808 um2 can reach, since the SRAMs alone need
       20,552 um2 of core at 53%.
     - serious
     - The derivative's outline is fixed at 203.904 x 127.44 um and locked as
       an exact die area (25,985.4 to 25,985.7 um2). The 53% belongs to
       release 1.3's outline, and the floorplan check reads each outline's
       own utilization from its make settings.
     - sign-off goals of ``oise_mxu_compact_1200``, the floorplan check in CI
       on both outlines
   * - R53
     - Above the weight stack the band stands 26 to 31 um below the north
       edge in place of 40 um, and each band input loses about 11 um of
       wire, 3 to 8 ps at FF. Record 007 found that 5 ps at these registers
       cost about 850 delay cells, 50 to 62 um2, against the 68 um2 left
       under the 7,710 um2 goal.
     - serious
     - The band's hold is budgeted against release 1.3's band. Run k1 has
       1,428 band delay cells (140.4 um2) against 1,482 (143.5 um2) in r9,
       and +6.6 ps of hold at FF in the flow, so the band stays on the
       clock's mean. The pass-through registers' clock advance is held in
       reserve (R66).
     - delay cells by class (k1 against r9), our clock window check,
       sign-off hold at FF
   * - R54
     - The logic keeps about 39 mW at 833 ps in 14,400 um2 of core in place
       of 21,800 um2, 1.52 times the density. On release 1.3's grid the
       block's 0.83% grows to about 1.26%, over its 1.0% share.
     - serious
     - M5 and M6 straps every 4.32 um, set before placement. With every cell
       at 0.1 activity, the grid after the tree reads 0.85% (VDD) and 0.79%
       (VSS) on the derivative at 5.4 um (run k0), 0.68% and 0.61% at
       4.32 um (k1), and 0.61% and 0.68% on release 1.3 (r9), so the closer
       straps bring the derivative back to release 1.3's drop at the same
       current.
     - ``make placed-ir`` on r9, k0 and k1, sign-off ir of
       ``oise_mxu_compact_1200`` and of ``mxu_pair_compact_1200`` (kp1,
       release run r11)
   * - R55
     - With about 1,340 um2 of halos, cells fill 53% of the placeable core at
       the start and 59% routed, not 48% and 53%. A0 keeps the north pins
       about 40 um from the west edge, so 1,310 bits share about 162 um
       (8.1 per um) and the band needs about 19 rows.
     - minor
     - Densities are stated over the placeable core, taken from the rows
       (12,756.3 um2 in k1, 20,425.6 um2 in r9), 54.4% at the start and
       60.5% in k1's final layout. The band is sized from the real pin span
       (19 rows), and the placement density target is set by outline.
     - the rows of k1's and r9's floorplans, summed once (specification,
       section Release 1.4); the floorplan check does not hold the rows'
       area. k1's placement and global route
   * - R56
     - In release 1.3 ``rst_engine_n`` to ``core_reset_seen`` (``clk`` to
       ``axi_clk``) has -5.6 ps of hold at FF in our flat timing of the block
       alone and -10.7 ps in the pair, where sign-off gives +6.8 ps or more
       at every FF endpoint. The crossing appears to miss the constraints'
       own 40 ps.
     - serious
     - Record 024 traced it to our flat timing, which timed gate inputs that
       carry one signal as switching together, the layout tool's default.
       Sign-off times them one at a time, and so does flat timing now. The
       crossing then meets its 40 ps: r9's block +14.3 ps (sign-off +12.3 ps
       on the path, +9.9 ps at the endpoint), r9's pair +9.2 and +7.2 ps at
       FF. Sign-off of k1 gives +8.4 ps at ``core_reset_seen`` at FF, worst
       from ``rst_weight_n``. The flat check judges every endpoint of the
       flat pair.
     - flat timing of both pairs at FF (r9's in run f1, the compact pair's
       in kp1 and r11), sign-off hold at FF, flat timing's self-test case without the
       timer hook
   * - R57
     - The pair's recorded figures did not exist when run r9 started, so its
       ``make`` was stopped and release 1.3's pair was signed off with
       ``--release`` one commit later on the same build, outside the
       release run.
     - moderate
     - Every configuration's figures are recorded before the release run,
       and release 1.4's one ``make signoff --release`` covers all six
       configurations.
     - release run r11 (record 026)

   * - R58
     - The pair flow has no compact outline. Its M5 straps stand at 5.4 um
       from release 1.3's offset, so over k1's blocks 34 of the north block's
       655 north M5 pins lie under a pair strap or within its spacing (none
       over r9's). With ``OUTLINE=compact`` the pair would read release 1.3's
       block views into release 1.3's pair folder, with release 1.3's latency
       table and no configuration of its own.
     - serious
     - The pair flow follows the outline, with its own build folder, the
       compact block's views, a latency table and the configuration
       ``mxu_pair_compact_1200`` of its own, and M5 straps at the x of the
       blocks' straps for either pitch.
     - the compact pair's floorplan, pair-latency, flat timing and sign-off
       of ``mxu_pair_compact_1200`` (kp1, release run r11)
   * - R59
     - The IR estimate scaled the whole drop by the square of the strap
       pitch. Only the rail drop between M5 straps grows that way, and at the
       worst node of r9's sign-off map 42% of the drop is already there where
       the rail is fed, so the derivative could read 0.74% to 1.00% in place
       of 0.81%. k1's drop was not measured.
     - serious
     - As R54. The specification gives the comparison of placed grids in
       place of the estimate, and the release record gives k1's sign-off
       figure.
     - as R54
   * - R60
     - The crossing of R56 was missing from the derivative's section. In k1
       the launching reset stages at FF arrive 6.0 to 6.9 ps earlier against
       ``core_reset_seen`` than in r9, and the flow's worst hold of the
       crossing class falls from +12.2 to +9.2 ps.
     - serious
     - As R56, with the crossing in the derivative's section and k1's
       sign-off figure of +8.4 ps at FF.
     - as R56
   * - R61
     - In the compact core A1 and A2 overlap by 15.65 um in height. The rows
       between their halos are 13.986 um long, under the taps' 14 um minimum,
       so 253 um2 between them holds no rows by accident. k1's rows add up to
       12,756.3 um2, not the 13,043.0 um2 stated, and the densities are 54.4%
       and 60.5%, not 53.2% and 59.2%.
     - moderate
     - The pocket is kept as a routing channel for the two facing pin walls.
       A1's east face and A2's west face escape their pins on M4 into it,
       and the congestion map's hottest column is at the pin face of A0 and
       A1. It is listed with the keep-outs, and the densities are stated
       from the rows.
     - the rows of k1's floorplan, summed once (specification, section
       Release 1.4); the floorplan check does not hold the rows' area
   * - R62
     - The floorplan and cell checks still hold release 1.3's values. On k1
       the cell check fails 70.54% against 54.5%, and the floorplan check
       fails the utilization, the band depth and the weight SRAMs' overlap,
       the last because 111.956 + 33.25 is not exactly 145.206 in floating
       point. Both outlines' checks write to one folder.
     - moderate
     - Both checks take the outline's utilization and band depth from make,
       compare boxes in database units, and keep each outline's results in
       a folder of its own.
     - floorplan-check and check-cells on both outlines, and their
       damaged-input cases
   * - R63
     - CI runs release 1.3's outline alone, and ``make signoff`` signs off
       release 1.3's four configurations. With ``OUTLINE=compact`` it would
       build the compact block but sign off ``oise_mxu_1200``, which names
       release 1.3's build.
     - moderate
     - CI runs the compact flow through placement, its equivalence and the
       early sign-off of both compact configurations beside release 1.3's.
       ``make signoff`` covers all six configurations.
     - CI, release run r11 (record 026)
   * - R64
     - Both outlines hand off a cell ``oise_mxu`` of different sizes, so a
       parent that picks up the wrong views folder gets no error. The Liberty
       area (18,266 um2 in k1) is 30% under the die, and k1's views carry the
       938 ps constraints.
     - moderate
     - Both outlines' views name the cell ``oise_mxu``, the RTL module that
       the pair and a parent instantiate. A parent reads one outline's views
       folder, which the folder's name and the LEF's size tell apart (the
       manifest names the run and the commit, not the outline). The compact
       views carry
       the 1,200 MHz grade's constraints alone. The Liberty area is that of
       the cells and SRAMs (18,266 um2 in k1, 18,264 um2 in r9), and the LEF
       gives the size.
     - check-views on both outlines, the Oise-MXU integration notes
   * - R65
     - The section gave 7,716.5 um2 of cells with the taps, which reads as
       over the 7,710 um2 goal, and neither the goal's own figure nor the
       SLVT share.
     - minor
     - k1's cell area by the goal's definition is 7,644.1 um2, 66 um2 under
       7,710 um2, with 9.9% SLVT. The release record gives the sign-off
       figures.
     - sign-off goal ``cell_area_um2``, check-cells-final
   * - R66
     - The room for the pass-through registers' clock advance was not
       stated. After routing they stand from 10.2 ps ahead of the mean of
       ``clk`` to 0.6 ps behind it at SS, and the advance is needed at FF,
       where the tree gives about 0.59 of its SS delay.
     - minor
     - The room is stated, about 14.8 ps at SS and 8.7 ps at FF, judged
       against the 25 ps port-register bound at every corner. The advance
       would be built as a leaf branch with fewer stages.
     - as R53
   * - R67
     - k1's congestion map has 62, 38 and 48 edges over all their tracks on
       M3, M5 and M7, where r9 has none, and the section did not say where.
     - minor
     - They lie at x > 200 um and y = 20 to 70 um, where the easternmost
       pass-through bits run down through the east strip, and the router
       closed them with no violation. The north span stays at 40 to
       201.8 um, because ending it at 197 um would raise the pin density to
       8.4 per um, and these are the pin positions handed off.
     - k1's routing (0 violations), the congestion map

   * - R68
     - The claim that the derivative matches release 1.3 cycle for cycle fails
       on TOKEN_LEN writes. With TOKEN_LEN at 1024, a write of 2048 gets
       SLVERR from release 1.3 and OKAY from the derivative, so
       ``axi_bresp`` differs although every token stays at 512 elements, and
       release 1.3's ``test=axi`` expects 1040, 2048 and a byte merge to
       0x0410 refused.
     - serious
     - The claim covers AXI traffic without TOKEN_LEN writes of 1,040 to
       4,096, the one register difference. The derivative's bench holds its
       own cases: 4,096 accepted, 4,112 and 8,192 refused, byte merges
       across bit 11.
     - derivative's bench ``test=axi``, check-lockstep-long
   * - R69
     - A2 closes the activation logic's corner. With A0 and A1 stacked
       against the west edge and A2 20 um east of them, the rows between
       their halos are 14.0 um long and dropped, and the 2,383 um2 where
       release 1.3's activation logic and worst drop stand shrink to
       379 um2.
     - serious
     - A2 stands 34.43 um east of A1, so the pocket holds at least 2,383 um2
       of rows next to A1's and A2's pins. The row of A2 and four weight
       SRAMs still fits. The specification states the region, and the drop
       there is read on the first placed run.
     - record 027 (pocket of 28.4 um of rows, grid drop after the tree
       0.50% and 0.51%), sign-off ``ir`` of ``oise_mxu_long`` on t3 (0.54%)
   * - R70
     - A chain map with ``addr[8]`` as the half and ``addr[7:0]`` as the row
       breaks release 1.3's weight images: channels 4 to 7 land in half 0
       rows 64 to 127, the scales in row 128, and address 169, which release
       1.3's ``test=chain_bank`` sends to a bank in use expecting no drop,
       would be dropped.
     - minor
     - ``addr[7]`` = 0 is a weight word with half ``addr[6]`` and row
       {``addr[9:8]``, ``addr[5:0]``}, 128 writes the scales, and every other
       address with ``addr[7]`` = 1 is ignored.
     - derivative's bench ``test=chain_bank``, check-lockstep-long
   * - R71
     - The outline was locked from a cell area synthesized for 833 ps, while
       release 1.2's RTL gave 6,266 um2 at 938 ps. Below 6,847 um2 of cells
       n = 82 starts nearer 53%, which an exact lock on n = 83 forbids.
     - minor
     - The derivative is synthesized for 938 ps, and its outline is whichever
       of n = 82 and 83 starts nearer 53% at its RTL freeze (n = 83 at
       6,907.1 um2). The lock admits both.
     - sign-off goal ``die_area_um2`` on t3, floorplan check (36 of 36 on
       t3, in CI)
   * - R72
     - CI has no threads left for a third outline: it took 19 min 34 s on 12
       of 15 threads, and the derivative adds synthesis, placement,
       equivalence, a bench with mutants and two early sign-off runs.
     - minor
     - The three outlines share the threads, no check is dropped, and the
       README gives the measured time.
     - CI time in the README: 24 min 59 s for 35 steps in a clean clone
   * - R73
     - The table of section Release 1.5 gave the result edge as n + 40 after
       the last beat, where the pipeline gives R = E + n + 38 (a 1,024-element
       token with its last beat at edge 0 raises ``res_valid`` after edge
       102). n + 40 is the edge at which the slot comes back.
     - serious
     - The row reads n + 38.
     - derivative's bench (latency of every token)
   * - R74
     - The activation pins were on M6, whose 64 nm pitch does not divide
       either admitted die height (179.28 um is 2,801.25 pitches), so the
       pins of stacked instances fall off one M6 track grid. M4 can't carry
       them in the strip below A1 (157 tracks for 258 pins).
     - serious
     - The pins stay on M4, as in release 1.3. A0 and A1 stand 3 um in from
       the west edge, and the wires rise to M5 and M6 in that strip and cross
       A1. 179.28 um is 3,735 M4 pitches.
     - t3's routing (0 router violations, DRC passes in sign-off)
   * - R75
     - A0 and A1 cover the west edge, so ``act_ready``'s register and the
       ``act_data`` port buffers can't stand beside their pins, and the text
       did not say where they go.
     - minor
     - ``act_ready``'s register stands at the first row east of A1 at the
       pin's height, about 43 um from the pin, and the port buffers at their
       registers. The Liberty check covers the port paths.
     - check-models on ``oise_mxu_long`` on t3: within 4.92 ps at TT, on
       ``act_data[174]``, of the 5 ps
   * - R76
     - With the east pins above the weight row and the clocks at mid-height,
       about 2.4 um would be left for the 33 scan pins, and the derivative
       had no table of pin spans.
     - minor
     - Section Release 1.5 gives each edge's span: scan at 90 to 110 um, the
       clocks at 111.5 to 112.5 um and results and AXI at 114 to 177 um.
     - floorplan check on ``oise_mxu_long``
   * - R77
     - "AXI transfers that release 1.3 accepts" still covers R68's write of
       2048, since the interface's "accepted" means the handshake, which
       release 1.3 makes before it answers SLVERR.
     - minor
     - The claim excludes TOKEN_LEN writes whose merged value is a multiple
       of 16 from 1,040 to 4,096. Refused writes stay in the traffic.
     - check-lockstep-long
   * - R78
     - The specification said that synthesis and the bench reject a wrong
       wrapper by its address width, but both connect an 8-bit signal to a
       6-bit port without a message (shown on a two-module test).
     - minor
     - The text names the guards that do act: the floorplan stops without
       seven macros of its outline's master, the sign-off configuration has
       no model for another macro, and the 64-row wrapper folds the long
       tokens' rows, which the derivative's bench shows.
     - floorplan stage's macro count, derivative's bench
   * - R79
     - The specification cited release 1.1's review rows R24 to R26 for the
       derivative's findings.
     - minor
     - The findings of release 1.5's plan are R68 to R72 here, and the text
       cites these.
     - this table
   * - R80
     - The activation region stopped at the band, while A0's write data,
       address and controls face the rows from the band to the north edge,
       46 to 90 um from the pocket.
     - minor
     - The region includes the rows east of A0 up to the north edge, and the
       text gives the distance, no more than release 1.3's.
     - first placed run's record (027)
   * - R81
     - The specification left out the check that release 1.3's netlist comes
       out of synthesis the same to the byte, and what follows where it does
       not.
     - minor
     - The text states the SHA-256 comparison against r11 and the fallback
       of recording and signing off releases 1.3 and 1.4 again.
     - record 027 (netlist), release record (layouts and views, not made
       yet)
   * - R82
     - The figures of 38% under macros and 24% larger held for n = 83 only,
       and the macro row's length left out bank 1 half 1's east halo.
     - minor
     - The outline is n = 83, the figures are given for it, and the row ends
       3.7 um short of the core's east edge with its halo.
     - floorplan record of the first placed run

The reviewers checked and found sound the latency table of 23 cycles, the 26
quotient bits and the correct rounding of r, FP32(1/127) = 0x3C010204, the
normal range of r, s_a and the scales, the unreachable clamp, the accumulator
headroom, the weight layout of 512 bits a cycle and 64 contiguous bits a
column, the 4-bit hop, the macro area and core size, the pin capacity of the
north edge at about 19% of the M5 and M7 tracks, and the SRAM read path with its
derate.

The review of release 1.1 worked through and found sound the 2:1 clock
phases and the copy rule, the write-1-to-clear pulse at A + 3, a set meeting
the clear, each reset alone with the first read after it, back-pressure on the
result port, the power-up state, and the counts and areas of the spares.

The review of release 1.2's SRAM clock gates worked through and found sound
the gated clock's freedom from glitches, hold at the gate's enable, the first
write and read of a token, the first chain write after an idle stretch, reads
and writes of one bank in adjacent cycles, the ping-pong banks, each reset
alone, scan timing and contents, crossings, equivalence, the hand-off views
and the pair, area and IR drop.

The review of the gated activation input register worked through and found
sound the capture of every beat, a token's first and last beats, gaps and
back-to-back tokens, the buffer write on the next edge, the magnitude tree,
amax and the non-finite flag, each reset alone, scan, the port cones of
``act_valid`` and ``act_data``, hold at FF, latency and throughput.

The review of the grade's retiming worked through and found sound the 23
edges, the back-end depth of 15 and W <= 21, the scale window for contexts 16
edges apart, the registered ``act_ready`` and ``res_valid`` with ``act_valid``
and ``res_ready`` toggling every cycle and a result taken in the cycle the next
one arrives, longer core resets, the AXI reset alone, the first beat after a
reset at f + 3, and output hold at FF.

The review of release 1.4's plan worked through and found sound the outline
arithmetic and the grids repeating at the die height, the fit of the two
94.08 um stacks and the misfit of a row of four, the pin capacity of every
edge, vertical routing over the SRAMs (about 8 crossing bits per um against
about 32 free M5 and M7 tracks per um), the chain budgets across the
abutment (430 ps inside each side at 833 ps), the flat pair's chain paths,
the clock window with the root already delayed to a 300 ps mean, and the
pair's drop of about 1.14% against 2.0%.

The review of the derivative's floorplan recomputed and found correct the
outline (77.5% of release 1.3's die, the next step over 80%, 3,736 sites and
70.54% starting utilization) and a lock that differs from
``oise_mxu_1200``'s only in the die area, the macro corners, the spine and
the strips, the pin order with all 1,310 south pins at the x and layer of
their inputs, the track use on the north edge (22.2%) and over the SRAMs
(21% of M5 and 31% of M7), the band of 19 rows and its delay cells, the
reasoning of the pass-through advance, the halo geometry and the placer's
figures, the grid's widths, pitches and offsets, the clock tree after the
tree stage and after routing (port registers within 13.6 ps of the mean at
SS), the timing, routing and congestion figures of r9 and k1, and k1's cell
area of 7,644.1 um2.

The review of release 1.5's derivative worked through and found sound the
chain map at addresses 127, 128, 129, 169, 255, 256, 383, 384, 511, 617 and
1,023 with the element 2,713 example, the seven TOKEN_LEN merges of the
interface and the read-back of bits 12 to 0, the last-beat hold with a
4,096-element token followed by one of 256 elements (the last beat held to
edge 251 and the first operand at 279, 28 cycles later), the bank-in-use
window at n = 256, the result slots and the 2n + 15 buffer rule, the
accumulator bound of 2^22, the 11-bit count of reads ahead, the outline table
with its crossover at 6,846.6 um2, the 28.4 um pocket and the weight
channels, and the 3,147 ports with 1,312 crossing bits.
