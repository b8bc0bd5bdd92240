Design review
=============

The block plan was reviewed against the requirements before any design work, by reading and by arithmetic on concrete cases. A second review of the plan added three cases (S1 to S3). The change after RTL freeze, which brings every rank to 8 cycles per unit of rank, was reviewed the same way before its RTL was written (C1 to C5), and so were the forward-off control of release 1.2 (E1 to E3), the 1.25 GHz grade of release 2.0 (S1 to S5), the schedule of release 3.0 (T1 to T5) and the power recovery of release 3.1 (P1 to P5). The table keeps each fault that was found, with the fix that the specification now carries and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With V(p+1) scheduled before U(p), a buffer was freed 128 cycles before the weighting of the offset after next needed it, against about 290 cycles for credits and a load, so the lanes idled 95 to 135 cycles an offset.
     - high
     - Pairs run in order, V(p) then U(p). The buffer is free 384 cycles before it is needed.
     - bench ``workload``: FIGURE pair_cycles at rank 32, two pairs an offset, offsets alternating buffers
   * - R2
     - With the interleaved order, one drain register took t[0..15], then t[16..31], then L of the previous pair before the scale unit had read t.
     - high
     - In-order pairs. Each V drain is read before the next drain, and one ``s`` buffer is enough.
     - bench ``review``: back-to-back pairs at ranks 32 and 16, bit-exact
   * - R3
     - Nothing carried ``res_ready`` back to the lanes, so 40 beats overflowed any FIFO, and at rank 4 a U pass ended before its drain had left.
     - high
     - A U pass starts only with room in the result FIFO for its beats and those still in the drain.
     - bench ``random`` (``res_ready`` low for 1,000 cycles, random ``res_ready``) and ``review`` (ranks 1 to 7)
   * - R4
     - With the interleaved order, the last pair of offset A on buffer 0 followed by a pair of offset C on buffer 0 deadlocked.
     - high
     - In-order pairs, and no stage waits on a later pair.
     - bench ``review``: that queue order completes
   * - R5
     - An engine with no pair for an offset never gave the credit for its buffer, so the row never reloaded it.
     - high
     - A release-only descriptor, one charge beat with ``chg_desc[18]``, frees the buffer after the earlier pairs.
     - bench ``review``: offset freed by a release
   * - R6
     - A core reset in mid-load cut the forward stream for the engines downstream, a reset in a charge vector misframed every later vector, ``chg_ready`` stayed high in the first edge of reset, and a dropped beat hung the row.
     - high
     - The header closes every load, a short load sets an error and still runs, ``chg_first`` frames vectors, ready and acknowledge outputs are cleared asynchronously, and a core reset goes with the row's reset.
     - bench ``resets`` and ``errors``
   * - R7
     - Register-file flops behind a clock gate saw no edge during reset and held X after it.
     - medium
     - The clock gate wrapper opens its gate during its domain's reset.
     - four-state run with no unknown control output after reset (``make xcheck``, and ``xcheck-bad`` without reset fails)
   * - R8
     - A core reset alone cleared the read data after the cfg side had caught the acknowledge, and a cfg reset alone cleared the address and data that the core side was sampling.
     - medium
     - The held address, data and write flag of the bridge have no reset. Only the request and acknowledge levels reset.
     - bench ``resets``: each reset alone at its minimum length, in each cycle of a control transfer
   * - R9
     - At 12 lanes a bank would serve three lanes and a 16-factor word would not divide, and a pair would take 384 cycles against 341.
     - medium
     - LANES was 8 or 16, and elaboration stopped on any other value. Since the change after RTL freeze the pass shapes are built on four groups of four lanes, so only 16 elaborates.
     - ``make lanes-check``: LANES = 12 and LANES = 8 stop elaboration, 16 elaborates
   * - R10
     - Two scale beats 10 cycles apart overwrote the staging register, and the load still became ready with wrong weights and no error.
     - medium
     - A scale beat that arrives while the staging register is busy is not written, sets ERROR.SPACING and marks the load short.
     - bench ``errors``: two scale beats 10 cycles apart
   * - R11
     - A pair took ``64 ceil(r / 16) + 16 ceil(r / 4)`` cycles, so ranks other than 16 and 32 missed 8 cycles a unit of rank (rank 20: 208 against 160, rank 24: 224 against 192), and below rank 16 the interval was bound at 200 cycles.
     - high
     - First listed as a known limitation, which eased a requirement that is a rate at every rank. Fixed by the change after RTL freeze: sliced V passes take 16 cycles a block of four ranks, so a pair takes ``32 ceil(r / 4)`` cycles from rank 9 up. Release 3.0 takes every rank from 10 to 32 to exactly ``8 r`` (rows T1 to T5).
     - bench ``ranks``: every rank 1 to 32 against the specification's table, bit-exact, with FIGURE rankN_pair_cycles at every rank
   * - R12
     - Every macro input needs 55 ps of hold at every corner, and macro clocks hung on the tree after it was built would need about 2,200 delay cells.
     - medium
     - The macro clock pins are sinks of the register tree, about 40 ps ahead of the registers.
     - hold at FF after clock tree synthesis and the hold cells at memory inputs: 616 with memory clocks late (run r02), 62 with them on the register tree (runs r03 to r05)
   * - R13
     - Banks flush north and south leave a 40.4 um middle band, and a charge macro stacked over the scale macro reached 17 um into it.
     - low
     - The bands follow from the macro sizes, and the charge and scale macros sit side by side, flush north.
     - floorplan check in CI
   * - R14
     - Counted from the clock pin, ``fac_out`` would arrive 94 ps late with 350 ps of insertion delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the registers, and the port registers sit near that mean.
     - sign-off port budgets and port skew (18.1 ps, run r05), and the abutted-pair timing from the Liberty views (``make abut``)
   * - S1
     - A pair meant for a buffer's next load could start on the old load's weights and factors, when a release of the other buffer let it reach the head while the buffer was still loaded and in use.
     - high
     - A last-use pair or a release retires its buffer, and later descriptors for it wait for its next header.
     - bench ``review``: P1 (tag 0, last use), release of tag 1, P2 (tag 0, next load) gives P2 the new load's results
   * - S2
     - At ranks 1 to 4 a U pass ended before the previous pass's beats had left the drain register, which checked only FIFO space, so results were overwritten.
     - high
     - A U pass starts only when the FIFO has room for its beats and for those still in the drain.
     - bench ``review``: rank 4, empty FIFO, ``res_ready`` high, all results intact
   * - S3
     - Opening clock gates during reset let the bridge's read data register, which has no reset, load changing values while the cfg side was about to copy it.
     - medium
     - The held registers of the bridge use a clock gate that does not open in reset, and their load enables are blocked during their own domain's reset.
     - bench ``resets``: core reset alone in each cycle of a control read
   * - C1
     - At rank 12 the last V pass's ranks are read from U cycle 8, but the first build's path from the last V issue through drain, t register, narrowing, multiplier and s buffer to the operand register delivered at U cycle 9 or 10 before any reduction stage, so rank 12 would take 98 to 99 cycles.
     - high
     - The first rank of each V pass is taken from the accumulators in the cycle in which the drain loads, which leaves a stage for the reduction, and a scaled value is bypassed into the operand registers as it is written. ``s[k0]`` of the last pass is ready exactly in the cycle of U cycle 8, and an assertion in the scale unit holds every U read to a written or bypassed value.
     - bench ``review`` C1: ranks 12 to 16 back to back with differing s values, 96 and 128 cycles, bit-exact; bench ``ranks``
   * - C2
     - The result FIFO rule reserved a U pass's 8 beats at its start. With 12-cycle U passes at rank 12 the third pass waited about 4 cycles for the first pass's beats to leave a 16-beat FIFO, so the pair took at least 100 cycles.
     - high
     - The result FIFO holds 24 beats. The rule still reserves every beat of a pass at its start, so no beat is lost under backpressure.
     - bench ``review`` C2: rank 12 at 96 cycles with ``res_ready`` high, and ``res_ready`` dropped inside U passes at ranks 4, 12 and 16, bit-exact with no beat lost
   * - C3
     - The drain moved one lane for each value taken, from lane 0, while a rank's partial sums lie 4 lanes apart, so at rank 20 a rank was ready after the U cycle that read it, and at rank 12 the next drain reloaded the chain after 11 of 16 partial sums.
     - high
     - The scale unit reads the drain at lanes 1, 5, 9 and 13 (and the accumulators at 0, 4, 8 and 12 for the first rank), so each shift delivers every partial sum of one rank, and a pass of R ranks is drained in R cycles, before the next drain.
     - bench ``review`` C3: ranks 12, 20 and 28 at 96, 160 and 224 cycles, bit-exact; bench ``ranks``
   * - C4
     - At 160 cycles a pair, two pairs per offset at rank 20 last 320 cycles against about 290 from a buffer's release to its next header plus the next weighting, so the engine would idle about 50 cycles an offset, and at rank 12 two pairs are shorter than the 263 beats alone.
     - medium
     - The specification gives, for every rank, the pairs per offset that hide a load, and the rank figures are measured with that many.
     - bench ``ranks``: every rank with its pairs per offset, intervals across offsets within the bound; bench ``review`` C4: two pairs per offset at rank 20, 160 cycles within offsets and 204 across
   * - C5
     - The 7.5-track library has no multiplexer cell, so a reset synchronizer's bypass that synthesis infers comes out as OA222 with a consensus term, through which the timer sees the raw reset in func mode; the layout flow rebuilt it.
     - medium
     - m2l_reset_sync builds the bypass from an instantiated OA22 and an inverter on scan_mode, kept from optimization, and the scan stage edits no logic.
     - sign-off crossings, equiv and rtl checks, and the scan stage, which stops if a clock gate's test enable is off scan_en or a reset bypass is built as OA222
   * - E1
     - The first plan for FWD_OFF stopped the centre stage. The bank writes take their tag, address and data from the centre stage while the west stage decides the write, so with FWD_OFF at 1 the next load would write all 256 bank beats to the last centre address, the buffer would still become READY with no error, and its pairs would compute on old factors.
     - high
     - Only the east stage stops: ``east_valid`` and the enables of the four east slice gates are ``centre_valid`` and not FWD_OFF. The saving is then the east stage and its output drivers, about 0.51 mW in the release 1.1 workload, against a goal of 0.40 mW.
     - bench ``review``: FWD_OFF set while idle, a load of each buffer with two pairs on it, bit-exact, with BEATS and ERROR unchanged; bench ``workload_fwd_off``: the sustained workload with FWD_OFF at 1, bit-exact, whose activity gives the power saving. A design that stops the centre stage fails both, and ``control`` and ``resets`` too.
   * - E2
     - FWD_OFF on an engine that is not the east-most cuts the stream. An east neighbour's buffer stays FILLING without a header, no error bit is set, its descriptors wait, ``res_free`` never pulses and the row scheduler waits for ever. The plan had claimed that the neighbour sees this under the existing buffer rules.
     - medium
     - The interface specification states that FWD_OFF is for the east-most engine only, that elsewhere it hangs the row until a row reset, how that shows in TABLE0, TABLE1 and STATUS, and what ``fac_out`` carries when FWD_OFF changes in mid-load.
     - bench ``review``: eight loads on a continuous stream, FWD_OFF set in mid-load in four (a load cut before its header) and cleared in four (a short load closed by its header), with ``fac_out`` checked as the neighbour sees it: old value before ``ctl_req`` rises, new value after ``ctl_ack`` rises, one switch point in arrival order, no beat repeated or reordered, and the pins held while off
   * - E3
     - The planned test with two engines cannot run in the sign-off bench, which takes the design once, as dut, in at most twelve runs, eleven of which were in use.
     - low
     - The bench checks ``fac_out`` itself, as the east neighbour would. The workload with FWD_OFF at 1 is the twelfth run, and the directed cases join the runs ``control``, ``resets`` and ``review``.
     - the patched bench: twelve runs, passing on the patched RTL and on the netlist of the ECO in the sign-off of level ``bilby_m2l_eco1``

Release 2.0
-----------

The plan of release 2.0, the 1.25 GHz speed grade on one layout signed off at both clocks, was reviewed by reading and arithmetic before its layout was built. Its findings are numbered S1 to S5 within this release, apart from the rows S1 to S3 of the second review of the block plan above.

.. list-table:: Findings of release 2.0
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Both levels named one design file whose bench runs carry no ``+period_ns``, so the bench clocked at its default of 889 ps, and the 1.25 GHz level would take power, idle share, drop and gate-level activity at 1.125 GHz (release 1.2's layout would read 24.28 mW there against a true 26.98 mW).
     - high
     - Level ``bilby_m2l_1250`` names ``design_1250.json``, which ``scripts/grade_design.py`` writes from ``design.json`` with core_clk at 0.800 ns and every one of the twelve runs at ``+period_ns=0.800``. Its power run names the workload at that period, and CI checks that the file is current.
     - sign-off of ``bilby_m2l_1250``: power ``period/core_clk`` item (the workload runs core_clk at 0.8 ns, the mode signs off at 0.8 ns), workload window 1,190 to 6,105.2 ns, 6,144 cycles of 0.800 ns; ``make idle-power`` at both grades
   * - S2
     - The bench and the rtl check cannot show that a retimed module behaves as in release 1.2. An east enable computed a cycle ahead from FWD_OFF lets one more beat leave than the take-effect rule allows, and a counter with a registered carry can misread after a CLEAR in a cycle that no run reaches.
     - medium
     - Each RTL module that differs from release 1.2 is proved cycle-equivalent at its ports by a sequential equivalence run of ``make signoff``, and an undecided proof fails it. No module changed for timing in release 2.0, because synthesis against the 800 ps constraints closed every path class (run r17).
     - own check ``seq-equiv`` (no module differs from commit 917c6e5), and ``seq-equiv-selftest`` with a planted one-cycle shift that must fail
   * - S3
     - The plan's cost budget fails release 1.1's ceilings of 24.59 mW and 44,000 routed cells, which ``make signoff`` still checked.
     - medium
     - The budget of release 2.0 replaces them: workload power at most 29.7 mW at 1.25 GHz and 26.7 mW at 1.125 GHz, standard-cell area at most 7,826 um2, at most 46,000 routed cells with the spares. The floorplan check bounds utilization from the fixed outline.
     - ``make cell-census`` and ``make idle-power`` with those limits, and the README's table with release 1.2's figures beside them
   * - S4
     - The integration notes gave the block 1.94% of the 3% drop and the array 1.06%. At 1.25 GHz every current rises about 1.13 times, so the array's share reads about 1.2%, and a block at 2.2% brings the total over 3%.
     - medium
     - The block holds its static drop to 1.8% per rail at 1.25 GHz with 3.34 mW a memory. In release 2.0 the sign-off command refused a tighter ``ir_drop_pct`` than the locked file's, so an own check held the figure to 1.8%. From release 3.0 the locked limits of ``bilby_m2l_1250`` state 1.8%, and the sign-off's ir check holds it. The integration notes give both shares at both clocks.
     - sign-off ``ir`` of ``bilby_m2l_1250`` at 1.8% (run r18: 2.15% before the memories' straps, 1.71% after)
   * - S5
     - At 800 ps many ends close near zero in groups of 16 lanes, and routing repaired setup on an extraction that gives vias no resistance, so a few ends under zero on the sign-off extraction would take the ECO stage past its 50 cells.
     - low
     - Routing repairs setup to 10 ps past zero, as it pads hold, and the ECO stage aims at zero.
     - ``make cell-census`` (ECO changes at most 50) and the ECO report's setup ends (none under zero in runs r17 and r18)


Release 3.0
-----------

The plan of release 3.0, one pair every 8 cycles per unit of rank at every rank from 10 to 32, was reviewed by reading and arithmetic before its RTL was written. Its findings are numbered T1 to T5.

.. list-table:: Findings of release 3.0
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - At rank 10 the next pair's weighting starts one cycle after the current pair, and the one multiplier must also scale the current pair's 10 values before the U stage reads them: 74 products in cycles 1 to 79, so the last weighted charge is in place about cycle 84, after the next pair should start in cycle 80. Singular values held in registers reach rank 11 but not rank 10.
     - medium
     - The weighting runs up to two pairs ahead: a holding buffer of 64 x 16 bits between the staging and operand buffers, and a second descriptor slot in the sequencer, so that a pair's weighting starts as soon as the weight reads of the pair before it are issued.
     - ranks run: ranks 10 and 11 at exactly 80 and 88 cycles between pairs of one offset, bit-exact against the model (messages marked T1)
   * - T2
     - The first plan gave each lane its own four ``wq`` values and dropped the group buses. The values of the next pair could then be written only during the U stage of the pair before, 40 cycles at rank 10, while the one bus left, which also carries ``s[0]`` to ``s[9]``, needs 74.
     - medium
     - The group buses stay. Only the eighth and sixteenth passes give members 1 to 3 of a group operands of their own, read from the operand buffer in the same cycle and carried on wider group buses to an operand register in each lane.
     - review run: ranks 10 to 32 in one queue in mixed order, with rank changes between offsets, bit-exact, every interval within an offset and into the next one at exactly 8r; the synthesis figures of run r21 in the plan
   * - T3
     - The output formatter keeps the target IDs of two pairs by parity. If results wait in the engine beyond the next pair, a ``res_ready`` pattern at rank 10 lets pair p+2 take pair p's entry while 24 beats of p are still in the FIFO, and they leave with p+2's target ID.
     - high
     - The plan states that a pair enters the MAC array only after every result beat of the pair two before it has left the engine. The U passes still drain each pass as in release 2.0, and the FIFO credit of the last U pass of pair p+1 keeps the rule under any ``res_ready`` pattern.
     - review run: ten pairs at rank 10 and five at rank 11 with distinct target IDs, ``res_ready`` held low at 11 points across U(p+1), target ID and data checked on every beat (marked T3)
   * - T4
     - Four U accumulators with the drain in place need 2,560 flops, a second path out of the lanes 640 and a third ``wq`` buffer 1,024: about 1,540 um2 against the 1,036 um2 that the 8,300 um2 budget leaves above release 2.0.
     - high
     - The U passes are packed back to back with pass boundaries inside a word, so U adds no accumulator. The look-ahead adds the 1,024 flops of the holding buffer. Synthesis of the RTL gave its cells and area before the bench was finished, and the plan records them.
     - run r21 (synthesis: 41,276 cells and 705 um2 above release 2.0) and ``make cell-census`` on the routed layout against 50,000 cells and 8,300 um2
   * - T5
     - Rotating accumulators need a selection in the one-cycle accumulate loop, an AO22 level in a loop that closed with about +31 ps at 800 ps in release 2.0.
     - low
     - No selection enters the loop: every pass, V or U, restarts the lane's one accumulator, and the lane module is unchanged from release 2.0.
     - run r21: accumulation loop class at placement +18.4 ps at 800 ps against +28.0 ps for release 2.0's placement timed the same way; sign-off slack on the routed layout

Release 3.1
-----------

The plan of release 3.1, the workload power of release 2.0 at the function of release 3.0, was reviewed by reading and arithmetic before any RTL change. Its findings are numbered P1 to P5.

.. list-table:: Findings of release 3.1
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The first plan named as sources the member operands, the taps and the operand buses, which run r22 had already gated, and the holding buffer, whose one load a pair costs about 0.01 mW. At rank 32 the MAC array takes an operand in every cycle, so a held bus has no cycle to hold in. The named fixes could not reach the 1.5 mW, and 0.19 mW of it shows at idle.
     - high
     - The target is release 2.0's workload power plus the idle rise (27.7 and 24.9 mW). Before any RTL change, releases 2.0 and 3.0 were measured by unit and group from the same stage and activity, and a fix was written only for a source that the report shows.
     - run r25: both releases by unit and group, the four sources found with their power, and each trial's saving
   * - P2
     - A bypass of the holding buffer whenever staging is free never fires in steady state. Keyed on rank, a rank-12 offset followed by a rank-10 offset starts the second rank-10 pair about 4 cycles late (84 cycles against 80).
     - high
     - No bypass. No pipeline stage is skipped or merged, and the weighting keeps its two-pair look-ahead at every rank. The changes hold data and clocks only.
     - locked bench: review run (ranks 10 to 32 mixed, exact intervals) and ranks run, every interval equal to release 3.0's (run r26)
   * - P3
     - Ceilings at release 3.0's own figures made any gate, selection or hold cell break them. A selection after the member registers cost about 2,000 cells of setup repair in run r22.
     - high
     - The ceilings are release 3.0's budget, 50,000 routed cells and 8,300 um2. The member selection was tried again (trials B and D) and dropped for its cells.
     - ``make cell-census`` on every routed trial (run r25) and on the release layout (run r26)
   * - P4
     - The idle target at release 3.0's own figure failed any added clock gate, at about 2.7 uW each.
     - medium
     - Idle at most release 3.0's figure plus 0.05 mW. No new clock gate is kept: the write data hold and the index holds use logic, not gates.
     - ``make idle-power`` at both clocks on every trial (run r25) and on the release layout (run r26)
   * - P5
     - A mutant that forces a new enable on changes power only, so the locked bench cannot catch it, and four such survivors would give 25 of 30.
     - medium
     - The sign-off replaces a mutant that a proof shows to change no output. The release adds no enable.
     - sign-off ``mutants`` on the release 3.1 RTL: 29 of 30 and 19 of 20, the two survivors of release 3.0 (run r26)

Release 3.2
-----------

The records of release 3.1 were read against the requirements before release 3.2. Its findings are numbered Q1 to Q3.

.. list-table:: Findings of release 3.2
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - The README was not in the form that the requirements give: about 22 KB, with the stories of releases 3.0 and 3.1 ahead of the targets, a 32-row rank table and 20 limitations of a paragraph each.
     - medium
     - The README gives the design, the layout picture, the targets against results with the run, building and testing, the documents and one-line limitations with pointers. The release stories and the rank table are in the release notes.
     - reading the README and the release notes
   * - Q2
     - The sign-off record of release 3.1 had no excerpt of the worst paths, so a reader could not see what limits setup at 800 ps.
     - medium
     - ``make timing-ends`` writes the worst path of each class, and the sign-off record of release 3.2 gives them with their cause.
     - run r29 record, worst setup paths by class
   * - Q3
     - The idle figure at TT sat 0.06 mW under its target, and the clock tree above the gates moved it by up to 0.22 mW between layouts (run r25).
     - medium
     - The threshold-voltage swap keeps the clock tree, the clock gates and the memory clock buffers, and runs after the tree is built, so the clock root stays as built. Each trial records its root buffers.
     - runs r28 and r29: the clock root's buffers in each trial, ``make idle-power`` at every corner
