..  ---------------------------------------------------------------------------
..  design_review.rst : faults found in the plan and their fixes
..  ---------------------------------------------------------------------------

========================
Riftia-DOA Design Review
========================

1. Findings
===========

The plan of Riftia-DOA was checked against its requirements by working concrete
cases through it before design work began, and a second check covered the design
as it stood later. Every fault that could be shown with a failing case is listed in
the following table, with its fix and the test or run that covers it. Rows DR-1 to
DR-12 come from the first check and rows R-1 to R-6 from the second. Rows R-7 to
R-14 record later changes to the architecture and faults of the design as it
stands, each with the case that shows it. Rows R-15 to R-20 come from a review of
*Riftia-DOA Engine Revision 2*, the planned engine for the cycle budget, which
worked the cases of bank conflicts between two overlapped detections, a reset of
each domain alone, back-pressure at the results, a sweep-limit detection followed
by a normal one, N = 0 beside N = 4 and the budget by phase through the revision
and the requirements alone. Revision 2 is the built block from commit ``84e5fbe``, and
its top-level bench runs for these cases in the sign-off bench check. Rows R-22 to R-32
record faults that writing the units of the revision found in its cycle model and in
revision 1, and rows R-33 to R-36 faults of the revision built as the block.

Bench runs are named by their ``+test`` argument. The model checks are those of the
bit-exact model and its budget report, and the flow checks run in CI on the placed
and routed design. A row is open while its fault or a covering test remains, and
passed once all its covering tests have passed on the complete RTL at two lanes and
on its layout. Row DR-12 is replaced by row R-9, and row R-14 by row R-34.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - In the first Householder step the lanes own columns 1, 3, 5 and 7 and all
       sit on row 1. Their mirrored writes to (1,1), (3,1), (5,1) and (7,1) all
       land in bank 0 in one cycle, which has one write port.
     - serious
     - Only the upper triangle is kept. Each lane accumulates its own p(j) and
       sends a(i,j)v(j) to a reduction tree that sums p(i).
     - Model check of at most one read and one write per bank and cycle. Bank array
       assertion, live in every bench run.
     - passed
   * - DR-2
     - Rotating columns p and p+1 of the eigenvector matrix reads 32 words from one
       bank, 32 cycles against a 14-cycle Givens loop.
     - serious
     - The banks hold W, the transpose of the real eigenvector matrix, so a
       rotation reads two words from each bank.
     - Model bank port check. ``workload``.
     - passed
   * - DR-3
     - QR was costed at 12 cycles a rotation and without shifts. At 14 cycles a
       detection needs 8,290 cycles at four lanes and 11,117 at two, over budget.
     - serious
     - QR is costed with its shifts and its deflation. The Givens loop takes 14
       cycles, and QR takes about 1,520 cycles a detection in the cycle model,
       against the 3,580 first planned. The total budget is row R-8.
     - Model budget report at loops of 12, 14 and 15 and at LANES 2, 4 and 6.
       ``workload`` figure detection_cycles.
     - passed
   * - DR-4
     - With two sources at 10 dB the first Householder step makes a diagonal seven
       times the old column maximum, which needs three bits of headroom against
       one. Such detections saturate.
     - serious
     - The new diagonal of a block is computed first, and each column exponent is
       set from the bound sqrt(max a(i,i) a(j,j)).
     - Model saturation count per Householder step over a two-source sweep.
       ``saturation`` (flag only where the model sets it, and no input found sets
       it).
     - passed
   * - DR-5
     - The rotation matrix of one axis is complex and not normal when the steering
       vectors are not orthogonal, and no unit could diagonalise it.
     - moderate
     - The weighted sum of both rotations is brought to triangular (Schur) form by
       complex Givens rotations with a fixed number of shifted QR iterations, and
       the same rotations transform both rotation matrices.
     - Model cycle count for two, three and four sources. ``sources``.
     - passed
   * - DR-6
     - A threshold written before a ring reset is still read after it, because the
       closed clock gate hides the reset. Control flops of the compute domain stay
       unknown after reset.
     - serious
     - Every clock gate is held open while its domain is in reset, and each reset
       is held for at least four cycles.
     - Four-state reset run. ``ring_reset`` (registers written, ring reset, reset
       values read).
     - passed
   * - DR-7
     - After a ring reset, a counter held in both domains returns 0 or the old
       count by timing. After a compute reset the compute copy of the threshold is
       lost.
     - serious
     - Counters live only in the ring domain and only increments cross. The compute
       domain polls the configuration and keeps det_ready low until the first poll
       has completed.
     - ``ring_reset`` (DETECTIONS at 1,000, read in the first packet).
       ``compute_reset`` (written threshold used after the reset).
     - passed
   * - DR-8
     - A compute reset at beat 7 leaves the sender's beat 7 to be taken as beat 0,
       and every later detection is misframed without a flag.
     - serious
     - ``det_first`` marks beat 0, beats are dropped until it arrives, and the port
       handshakes close on the first reset edge.
     - ``compute_reset`` at beat 7 and on an edge offering beat 0. ``framing``.
     - passed
   * - DR-9
     - With ``res_ready`` low, two four-source detections fill the result queue and
       the third detection's words and tag are lost.
     - serious
     - The schedule waits before each result phase until four words are free.
     - ``backpressure`` (30 us with the input queue full, every tag once and in
       order).
     - passed
   * - DR-10
     - An all-zero snapshot gives zero Householder norms, the reciprocal seed is
       undefined, and the detection saturates.
     - serious
     - A zero or negative input gives zero with no flag, a zero norm selects the
       identity reflector, and a zero column keeps the lowest exponent.
     - ``no_source`` (zero snapshot, identical channels, identical channels at full
       scale).
     - passed
   * - DR-11
     - A write cut by a ring reset in its data bytes reaches the next slice with
       zero bytes and writes 0.
     - moderate
     - A slice in reset sends no-operation frames, every frame bit restarts the
       byte count, and a write is made only on its byte 5.
     - ``ring_reset`` at each byte position of a write, as the slice in reset and
       as the next slice.
     - passed
   * - DR-12
     - The number of scan chains was open, and the small ring domain cannot be
       balanced with the compute chains.
     - moderate
     - 17 chains, 16 on ``clk`` within 10% of each other and at most 600
       flip-flops, and one on ``ring_clk``.
     - Flow chain check on the scan-inserted netlist. Scan shift simulation through
       every chain.
     - replaced
   * - R-1
     - Two targets at the same azimuth give a repeated eigenvalue of the azimuth
       rotation. Its eigenvectors are then arbitrary, and the elevations are paired
       with the wrong sources.
     - serious
     - One fixed weighted sum of both axes' rotations, with a complex weight, is
       triangularised, and both codes are read from the diagonals of the two
       rotations in the same basis.
     - ``sources`` with shared azimuth and with shared elevation.
     - passed
   * - R-2
     - With two detections in process, the next detection's threshold, limit, tag
       or flags replace those that the current detection still needs for its source
       count and result words.
     - serious
     - Threshold, limits, tag and flags are captured per detection and carried to
       its result words.
     - ``registers`` (configuration written while a detection is processed).
     - passed
   * - R-3
     - The eigenvalue exponent in a result word was taken from whatever the angle
       unit held last, which need not belong to that word's source or detection.
     - moderate
     - The field is the exponent of the detection's largest covariance eigenvalue,
       repeated in every word.
     - Every bench run compares whole result words with the model.
     - passed
   * - R-4
     - For a strong clean target, the rounded matrix after a Householder step is
       not positive semidefinite and a new diagonal entry is zero or negative, so
       the column exponent bound fails.
     - serious
     - The new diagonal is floored at 2^-12 of the largest before the bound is
       taken. A floor of 2^-24 still let a four-source detection saturate.
     - ``sources`` (one source 60 dB above noise).
     - passed
   * - R-5
     - A ring read of a counter that is incremented between its data bytes, with a
       carry across a byte, returns a value the counter never held.
     - moderate
     - A holding register is loaded when the address byte arrives, and the data
       bytes are sent from it.
     - ``registers`` (RESULTS at 0x00FFFFFF, a word released at eight phases of a
       read).
     - passed
   * - R-6
     - Power vias through M7 land on the tracks reserved for the SoC buses, which
       blocks or shorts them.
     - serious
     - M7 via pads of the grid stand only on the tracks between reserved ones, and
       the reserved tracks are checked against every final M7 shape.
     - Flow floorplan check of the reserved M7 tracks on the routed layout.
     - passed
   * - R-7
     - No input found needs more than 30 QR sweeps (1,200 random detections and a
       search for slow cases), so the sweep-limit flag and the SWEEP_LIMITS counter
       could never be reached by a test.
     - moderate
     - The limit became the ring register SWEEP_LIMIT, reset to 40 and captured per
       detection with the other configuration.
     - ``sweep_limit`` (limit 3). ``registers`` (reset value 40).
     - passed
   * - R-8
     - The planned overlap of the next covariance with the current QR cannot be
       issued in order. A long covariance block holds the Givens chain behind it,
       the W rotations use the accumulators that the covariance needs, and the
       second detection has no context of its own.
     - serious
     - Detections run one after another. The cycle model then gives 22,936 cycles a
       detection at two lanes, 18,639 at four and 18,710 at six, 2.1 to 2.6 times
       the budget, bound by the scalar chain of each Householder column. An
       overlapped schedule with lane sub-programs, a second context and look-ahead
       (cycle-budget record, attempt 4) gives 19,947 at two lanes in the model and
       needs 10,601 lane cycles a detection with no lane idle, so it was not built.
     - Model budget report at LANES 2, 4 and 6. ``workload`` figure
       detection_cycles.
     - open
   * - R-9
     - The first synthesis has 21,662 flip-flops on clk. On the 16 chains of DR-12
       that is about 1,354 a chain, and 16 chains of at most 600 hold only 9,600.
     - moderate
     - The 17 scan ports stay, since they are part of the interface. The clk chains
       stay balanced within 10%, and their limit becomes the flip-flop count on clk
       divided by 16, rounded up to the next multiple of 50, derived by the flow
       from the netlist. At about 17,000 flip-flops that is 1,100, which shifts in
       11 us a pattern at 100 MHz.
     - Flow chain check against the derived limit on the scan-inserted netlist.
       Scan shift simulation through every chain.
     - passed
   * - R-10
     - The first synthesis at four lanes has 144,637 cells, against a plan of
       80,000 and a sign-off capacity of about 110,000 cells in one level on the
       build machine. The rotation unit alone has about 60,700.
     - serious
     - LANES is 2 by default, and the Givens datapath shares one multiplier and has
       fewer register ports. Synthesis then gives 106,751 cells, within the
       sign-off capacity, and the first layout 122,856 placed cells, still over the
       plan of 80,000.
     - Flow synthesis cell count. Sign-off run at full size.
     - open
   * - R-11
     - The planned pairing step found the eigenvectors of the weighted sum M by
       back substitution and then inverted them. Back substitution divides by the
       differences of the eigenvalues of M, which are small for close sources, and
       the inverse costs a further Gauss-Jordan pass, although the codes need only
       the diagonals of both rotations in one basis.
     - moderate
     - M is brought to Schur form by complex Givens rotations, which are applied to
       both rotations, and the codes are read from their diagonals. The float study
       showed the same accuracy.
     - ``sources`` (two to four sources, shared azimuth and elevation). Model
       accuracy against the floating-point reference, median 0 to 1 code.
     - passed
   * - R-12
     - Sign-off's electrical check found 127 ports that meet logic with no buffer
       between, det_data among them, so the timing and the load at those pins
       depend on the logic behind them.
     - moderate
     - Every signal port gets a buffer at its pin before placement, scan_en
       included, and each scan input and output meets its chain through its own
       buffer. The route check fails on a port that meets logic unbuffered.
     - Flow route check (every port buffered) on the routed block. Sign-off
       electrical check.
     - passed
   * - R-13
     - Full-scale random and checkerboard snapshots, one channel at full scale, a
       single LSB, clipped two-source inputs, near-coincident sources and 240
       random detections all leave the saturation flag clear once the floor of R-4
       is in place, so the flag and the SATURATIONS counter had no test. A random
       search of the model over sparse inputs of a few LSB then found one that
       sets it: channel 27 at -1 + j and channel 52 at +1, all others zero. Four
       sources are counted, and the Wilkinson shift of the pairing step meets a
       denominator of about 2^-64, so the reciprocal of its squared magnitude
       (79956 * 2^-145) clips at exponent 127.
     - moderate
     - The detection is case two_lsb_channels of the saturation case file. In
       engine revision 2 its pairing shift takes no reciprocal that clips, and it
       returns saturation 0, as the model does. The case three_lsb_channels of the
       same file (channel 11 at -1, channel 47 at +1, channel 61 at 1 + j) sets the
       flag in revision 2, where the reciprocal of abs(h + sigma root)^2 in the
       Wilkinson shift of the pairing clips at exponent 127. The saturation run
       checks the result words of both, flag included, and the SATURATIONS
       counter against the model, and passed on the RTL at two lanes. The flag
       comes from the rotation unit's reciprocal, so the saturation report of the
       lanes' normalisers still has no input that sets it.
     - ``saturation``.
     - open
   * - R-14
     - Four mutants of the sign-off draw survive every bench run at two lanes. In
       mutant 28 any lane read sets the address of eigenvector bank 2, and in
       mutant 100 matrix bank 0 is read in every cycle. In mutant 97 the lane
       control keeps its own write counts while idle, and in mutant 99 a VLR
       leaves its last slot while it is held.
     - minor
     - No test at the ports can catch them with the two-lane schedule. Mutant 97
       changes nothing that is seen: while idle, the count of earlier writes takes
       the larger of both counts, so the own count never exceeds it and every later
       merge and hold is unchanged. Mutant 100 adds reads of bank 0 at address 0
       whose data no requester takes, because each lane and scalar read uses the
       word of its own read in the next cycle. Mutant 28 needs a read of that bank
       beside a read of another bank at another address. At two lanes both lanes
       read eigenvector banks at one address, and the scalar loads from them come
       in the back-transform, while the lanes are idle. Mutant 99 needs a held VLR,
       which the two-lane schedule never has. Outside the QR loop, which holds no
       VLR or scalar load, the schedule's timing depends only on the source count.
       A probe of both conditions in a copy of the RTL saw none in any bench run,
       at every source count from zero to four, nor with sweep limits of 0 and 1.
       The mutant check runs only benches of the block's top, so the engine unit
       bench, with its own schedule, cannot count. Unit benches at two lanes drive
       the conditions directly (run record *Surviving mutants and unit tests*).
     - Mutant check of revision 1: 29 of 30 caught (one proved equivalent) and 17 of
       20 in control logic (two proved equivalent). Unit benches of the revision-1
       bank array and lane control killed mutants 28, 100, 99 and 97; each was seen to
       fail on a copy of the RTL with the mutation written in. They left the
       repository with revision 1, whose bank array and lane control they drive.
     - replaced by R-34
   * - R-15
     - After a reset one detection arrives and nothing follows. It reaches the
       load of the next detection (lcov) after its back-transform, no slot of the
       input queue is ready, and an instruction that waits there holds its least
       squares, pairing and results until another detection arrives; at N = 0 its
       single word waits too. Skipping the load instead leaves the next wait
       (wcov) waiting for a covariance that never started.
     - serious
     - lcov never waits: the load starts when a slot is ready, up to wcov. wcov
       takes the covariance if it has ended, waits if it runs, and otherwise
       waits for a slot and runs the load and the whole covariance. After a reset
       the program starts at wcov (Engine Revision 2, section 2.5).
     - Revision-2 cycle model with a single detection after a gap; bench run
       ``single`` (one detection after reset) on the built block.
     - passed
   * - R-16
     - At four sources and two lanes, [G | C] of both axes needs all 64 words 24
       to 31 of the eigenvector banks, and the map first given put rows 0 and 1
       into one bank's eight words, with both axes at the same addresses. The
       elevation Gram passes then overwrote the azimuth rows while the azimuth
       elimination read them. A covariance that took the free slot of one lane
       only would need two loader reads and could meet the other lane's write at
       one bank in one cycle.
     - serious
     - Entry c of row r of axis a stands in bank 4a + c/2 at word 24 + 2r + c%2;
       the pivot row is copied to VR before each elimination; lane cycles are
       shared between the detections and between passes by whole cycles only
       (sections 2.4 and 4.1).
     - Bank-port and ownership assertions of the revision-2 cycle model, held in
       every run of its checks (cycle-budget run record, attempt 5); the bank array
       assertions, live in every bench run of the built block.
     - passed
   * - R-17
     - The Wilkinson shift of the pairing with one reciprocal square root: for h =
       0.3j and bc = 0.02, z = h^2 + bc = -0.07, the core returns zero for a
       negative input, and the root comes out 0 against 0.2646j. Shifts near the
       unit circle often have Re z < 0, and the pairing then ends short of Schur
       form with the fixed iteration count.
     - serious
     - The shift takes two reciprocal square roots and one reciprocal, with a new
       exact sign operation for the two signs (section 2.3). The one reciprocal
       square root first planned cannot give a complex root.
     - Revision-2 cycle model against the floating-point reference, 40 detections
       at each of five noise levels: median 0 to 1 code, passed (cycle-budget run
       record, attempt 5); every bench run of the built block bit-exact against that
       model.
     - passed
   * - R-18
     - Detections A and B are queued. While A is in its least squares, after B's
       load has started, the threshold is set to 0xFFFF. The Interfaces document
       lets a detection capture its configuration after the previous one has
       queued its last word, so B must return one source; a capture at B's load
       gives it four.
     - serious
     - Threshold, source limit and sweep limit are captured at wcov, which follows
       the previous detection's last result word; the tag stays captured at the
       end of the load (section 4.3). The sentence of the Interfaces document on
       the start of the load changes with the revision.
     - Bench run ``registers`` on the built block.
     - passed
   * - R-19
     - The first budget formulas counted one product an off-diagonal entry in the
       Householder product, where each needs two, and left out the pass that adds
       the lane parts into VA, the squares of the look-ahead row, the chain that
       is longer than the second update pass for m <= 10, and about 12 cycles of
       latency a step. A recount gives about 9,230 cycles a detection at two lanes
       with four sources, against about 8,080 from the first formulas.
     - serious
     - The formulas of section 7.1 count these terms. The revision's cycle model,
       not the formulas, decides the budget before any RTL changes.
     - Budget report of the revision-2 cycle model from its encoded tables: 9,067,
       7,983 and 7,961 cycles at two, four and six lanes; the workload run of the built
       block, 8,873 cycles a detection at two lanes.
     - passed
   * - R-20
     - Lesser points of the same review: DMAX per lane with no rule joining the
       lanes or covering the finished columns; no producer of step 0's row in
       VR; one VA exponent for two reflectors in flight; no interlock on bank
       words written by the lanes; a QR figure not derived; pairing counts
       ambiguous; the covariance's diagonal share overstated; ownership at N = 0;
       wcov defined two ways; a tridiagonal load path that the register ports do
       not allow; VR full at step 0; the sweep count's clear point; no path for
       the side words.
     - moderate
     - One DMAX fed by all lanes and started from DFIN; a row-0 prologue; an
       exponent per VA entry; per-bank counts of lane writes in flight; QR from
       revision 1's model; counts of section 3.5; 400/L and 3,200/L; ownership to
       lcov; wcov waits for the covariance only; the load in two groups of 16; x
       and p' overwritten in place; sweep count cleared at QR start; side words by
       a lane micro-op.
     - The revision-2 cycle model and its checks; every bench run of the built
       block bit-exact against it.
     - passed
   * - R-21
     - A study of the revision-2 arithmetic against the floating-point reference
       (200 detections at each noise level of the accuracy check) found detection
       174 of the lowest noise level, 3, with one source 734 to 897 codes from the
       reference in both revision 1, which the block implements, and revision 2,
       while the reference itself moves by 1 code when its covariance is perturbed
       by one rounding. The accuracy check of 40 detections a level does not
       contain it.
     - moderate
     - Not investigated. The median and 90th percentile of the accuracy check are
       met at every level.
     - None yet (cycle-budget run record, attempt 5, accuracy study).
     - open
   * - R-22
     - The cycle model lets a scalar instruction that reads operand b and a lane
       group that reads a scalar onto the broadcast use read port B of the 32-word
       file in one cycle; four workload detections at two lanes hold 41 such cycles,
       all smul of the pairing beside a shift or rotation pass.
     - moderate
     - First the group kept the port and the instruction waited a cycle, which joined
       the lane control's issue decision to the sequencer's issue and to the scalar
       file's read port B in one cycle, and the whole block missed the clock by 540 ps
       on that path. The broadcast now has a read port C of its own, loaded for every
       presented group that reads a scalar (Engine Revision 2, section 2.3.1), and the
       rule is gone from the model and the sequencer. The mean at two lanes goes from
       9,068 to 9,067 cycles, and the port adds 1,097 cells to the rotation unit
       synthesized alone (31,866 to 32,963).
     - Rotation unit bench (tests/unit/r2), with broadcasts beside instructions that
       read b and extra loads of the broadcast register; engine store trace bench;
       revision-2 top-level bench, 17 runs.
     - passed
   * - R-23
     - A VA return (on the bus in t + 6) and a scalar broadcast of the scaled
       product's tau fall in one cycle 136 times in four workload detections, while
       the lane has one broadcast input.
     - serious
     - Each lane takes the returned word on an input of its own, and the field
       ``vr_load_return`` selects it for the VR load in place of the broadcast
       (Engine Revision 2, section 2.1.1). The model is unchanged.
     - Lane bench (tests/unit/r2): a directed run in which the return lands in the
       cycle that carries tau, and random returns, at 2, 3 and 4 lanes; revision-2
       top-level bench, 17 runs.
     - passed
   * - R-24
     - The model records no scalar reads for strld1, so a lane write into S[a] to S[a
       + 15] during its 16-cycle copy is not prevented, and strld without strld1
       reads a 64-word file.
     - moderate
     - strld1 is removed. The program loads the diagonal into S16 to S31 and the
       off-diagonal into S1 to S15 and issues one strld, which waits until no lane
       write to any scalar register is in flight (Engine Revision 2, section 2.3.2),
       in the model and in the sequencer.
     - Rotation unit bench and sequencer bench (tests/unit/r2); revision-2 top-level
       bench, 17 runs.
     - passed
   * - R-25
     - The model normalises each covariance entry twice, the second time after the
       next entry has begun to accumulate, which one ACC2 cannot hold.
     - moderate
     - An ACC2 result register in each lane (Engine Revision 2, section 2.1.2), 96
       flip-flops a lane.
     - Lane bench, covariance pass (tests/unit/r2).
     - passed
   * - R-26
     - Synthesis of the revision-2 units alone gives +4,458 cells a lane, -2,704 in
       the rotation unit and 3,410 in the column bound unit, 9,622 more at two lanes
       than the release netlist of 108,047 before the lane control and sequencer are
       counted, against the sign-off capacity of about 110,000.
     - serious
     - The rotation unit's register files moved to a clock gate a word (49,480 cells
       of revision 1 to 39,524), and its later cuts took it to 31,866 alone. The lane
       control takes its passes from its word buffer and keeps landing pipes (33,093
       to 15,620 cells alone). The loader gates each beat's channels, and the lanes
       use a three-product multiplier. Clock gates in nine units, registers free to
       merge and high-effort synthesis took the block to 100,629 cells and 16,968.8
       um2, whose die at 63% utilization is 28,927 um2 against the goal of 29,044
       (run R19).
     - Unit synthesis, Engine Revision 2, sections 8 and 9; runs R12, R16, R18 and
       R19; the sign-off size check and die-area goal.
     - passed
   * - R-27
     - In revision 1, after a compute-domain reset det_ready rose 5.7 ns after its
       release, sooner than a configuration round trip through the crossing, because
       the crossing takes the acknowledge and held copy left from before the reset
       instead of requesting again as the Interfaces document, section 9, says.
     - lesser
     - Revision 2: the compute side raises its first request only from
       the third cycle after the reset, once the acknowledge synchronizer shows the
       ring side, and so waits for a stale acknowledge to fall. Revision 1 is
       unchanged.
     - Unit bench ``run_config_crossing.sh`` (tests/unit/r2): compute resets of 4 to
       20 cycles at 24 points of the transfers and 10 ring clock phases, with the
       ring's value changed at the last ring edge of each reset. The revision-2
       crossing loads the new value in all 6,240 trials, with a restart of at most 22
       cycles after the reset ends. The revision-1 crossing loads a stale value in
       520 of them. The revision-2 bench run compute_reset_overlap passes.
     - passed
   * - R-28
     - A pairing group that sends up to four words to scalar registers, one a cycle
       (iteration_end), normalises in t + 2 to t + 5, but the cycle model holds only
       t + 1 against the next detection's covariance. In the workload at two lanes the
       covariance takes cycles 7148 and 7149 beside the group of cycle 7146, which
       normalises in 7148 to 7151. Only products were placed there, so no word met.
     - moderate
     - A group holds every cycle whose next cycle carries one of its normalises, in
       the model (mean unchanged at two lanes) and in the lane control, which gives
       the covariance control a hold for each cycle.
     - Covariance control bench (tests/unit/r2), which drives the model's held cycles,
       the new ones included, and checks that no covariance field falls in one;
       engine assertions that the two controls never share a normaliser. The holds
       of the lane control are not compared with the model's cycle by cycle.
     - passed
   * - R-29
     - The sequencer counts the column bound unit's pending bounds among the exponent
       registers that ``result`` and ``vrot`` wait for, but after ``lcov`` they belong to
       the next detection's covariance. In the overlap run detection a002 (N = 1) gave its
       results 137 cycles late (4,739 cycles against the model's 4,602).
     - moderate
     - The sequencer counts the bounds of the current detection's own ``xbnd`` runs and
       lets ``result`` and ``vrot`` wait only for them, as the model does (Engine
       Revision 2, section 2.5). The engine passes the unit's pending bits unchanged.
     - Sequencer bench (tests/unit/r2), whose third run replays detections a002 (N = 1)
       and a003 of the overlap case file with the unit's pending bits and bound writes
       driven from the model. A result word of a002 issues while a003's covariance bounds
       are pending, and the earlier sequencer issues it 136 cycles late. The bench also
       checks the count of own bounds in every cycle. No ``result`` or ``vrot`` of the
       program waits for its own bounds (186 cycles of slack at least), so that wait is
       covered only by the count. Revision-2 bench run ``overlap``, which checks each
       detection's cycles against the model.
     - passed
   * - R-30
     - For the Gram row pass's VA return into a scalar register (delay 8), the model's
       rule of R-28 holds the cycle before the group (t - 1), although a VA return uses
       no lane normaliser, and no hardware can hold a cycle that has passed.
     - lesser
     - The model holds no cycle for the scalar write of a VA return, as the lane control
       does not. In the workload at two, four and six lanes and in the revision-2 case
       files, the group before the VA return already held each of these cycles, so no
       covariance moves and the means stay at 9,058, 7,977 and 7,956 cycles.
     - Engine store trace bench and covariance control bench (tests/unit/r2), which
       drives the model's held cycles; budget report and model checks unchanged.
     - passed
   * - R-31
     - The rule that keeps sva and the normalising scalar operations out of the cycle
       of a VA return took the lane control's issue decision into the sequencer's
       issue, and the return's read select, read register enable and clock gate into
       the rotation unit, in the same cycle. The synthesized block missed the clock
       by 540 ps on these paths, while the lane control alone meets it with 6 ps.
     - serious
     - A pass that returns VA entries (va_return, gram_row) holds the VA read port
       and the normaliser in every cycle in which it stands in the pass state, a
       hold the lane control forms from registers. The rotation unit takes the return
       one cycle after its issue (Engine Revision 2, sections 2.3.1 and 2.6.6). Model
       means and worst cases unchanged at two, four and six lanes.
     - Sequencer bench (tests/unit/r2), which drives the model's held cycles and adds
       a run with every hold lengthened by 40 cycles, which moves the issue of 2,641
       words and fails with the hold taken out of the sequencer; rotation unit bench
       with holds of one to four cycles around each return; engine assertion that
       every VA return falls in a held cycle; revision-2 top-level bench, 17 runs.
     - passed
   * - R-32
     - The lane control counts the scalar registers, VA entries and banks that queued
       sub-programs read or write per sub-program, from a table of each start word's
       stores, and releases them when the sub-program ends, while the cycle model
       releases each after its last pass. The sequencer then holds some instructions
       longer than the model: the engine store trace runs 1 to 8 cycles behind the
       model where it ran level, and the top-level workload run gives 8,894 cycles a
       detection against 8,887 with the exact release.
     - lesser
     - None yet. Values stay exact, and the bench holds the detection cycles to the
       model within 1% and 40 cycles. The model's rule must follow the lane control,
       or the lane control must release per pass.
     - Engine store trace bench (tests/unit/r2), which compares values and reports
       cycles; revision-2 top-level bench, 17 runs.
     - open
   * - R-33
     - Built as the block, revision 2 missed setup by 734 ps in every unit (run R16),
       its equivalence check ran out of its budget, and the sign-off command's RTL
       reader was killed, while each unit met the clock alone. The lane control called
       the Gram-row round scheduler with run-time axis and part bits, so that the whole
       search was built as logic: 112,357 coarse cells against 2,500 or fewer for every
       other unit. The synthesis of the flat block could not meet that path and slowed
       every other path to the same miss.
     - serious
     - The run-time calls of the round, column, group, skip and pivot functions became
       tables built at elaboration (9,952 coarse cells), the pairing control's round
       selection is formed slot by slot in parallel, and the loader registers its port
       address ahead of the channel index. The flat block then met the clock by the
       synthesis estimate to within 14 ps.
     - Runs R18 and R19; lane control and pairing control unit benches; the
       equivalence check of the routed netlist in CI; the sign-off RTL reader and
       mutant check, which completed on the built block in S5 (the RTL check itself
       fails there on merged registers, as the README lists).
     - passed
   * - R-34
     - Eight mutants of the sign-off draw survive every bench run of the built block
       (S5): in the column bound's run start, the sequencer's lane saturation input,
       the scalar file's word 27 clock gate, a product bit of the scalar multiplier,
       the pairing control's fresh condition, and in the lane control a VR read
       interlock, a bank read enable of matrix bank 0 and a scalar write slot
       interlock. The top-level runs never saturate a lane, never hold a pairing pass
       word, and never read a bank word again from a port that another read has
       moved.
     - minor
     - Unit benches in ``tests/unit/mutants``, run by ``make ci``: bank read ports,
       the column bound's pending bits across overlapping runs, the scalar file's
       writes, exact scalar products, held pairing passes, the lane control trace
       with the pairing passes compared, and forced lane saturations at the block
       top. Each passes on the RTL and was seen to fail on a copy with its mutation
       written in by hand.
     - ``tests/unit/mutants/run_mutant_tests.sh``. The mutant check counts benches of
       the block's top only, so the survivors stay in its count. The run-start mutant
       of the column bound makes both column bound benches fail (``column_bound_pending``
       with 76,912 mismatches, ``column_bound_run_start`` with 170,589), and 25 of 48
       single-instance forms of the scalar write slot interlock are killed by no
       bench. No bench drives a covariance end that arrives while a bound run still
       reads, other than at its column-15 read. Read from the RTL and not tested, the
       column bound then starts no covariance run and keeps no record of the end; the
       program is not known to allow that overlap.
     - open
   * - R-35
     - A snapshot that carries array column 1 alone, with rows 0 to 7 at
       25019+30690j, 5969-19836j, 24690+17923j, 12520+20410j, -12181-9397j,
       -24492-16824j, 26506-8254j and 8461-30418j, returns at the reset
       configuration four words with exponent 0, where the largest covariance
       eigenvalue of 0.38239 gives -1, and elevation codes of 11838 to 12208,
       where the floating-point reference gives 11855 for all four. Channels 1, 54
       and 60 alone, at 25151-27428j, -19435-22545j and -11327-12996j, stop the
       model at a negative alignment shift in the product pass of step 3, and in
       the RTL the lane assertion that the product exponent stays at or below the
       accumulator exponent fails at two and at six lanes. The squares of a row
       were aligned at twice its largest column exponent, a bound from the
       diagonal, while rows of a covariance with repeated eigenvalues are rounding
       residue far below it, so alpha came out low or zero and tau did not match v.
       The form abs(x0) = x0^2/abs(x0 + tiny) put tau off v by up to tiny/alpha in
       the same rows.
     - serious
     - The squares pass aligns at twice the largest exponent of the row's own
       words, which the lane control takes from the VR writes of the row, and the
       chain takes x0 conj(ph) for abs(x0), which keeps the reflector unitary for
       any phase. The other exponents of a step keep their bounds, which hold once
       alpha comes from the row (Engine Revision 2, section 6).
     - Bench run ``householder``, which checks the words of both snapshots and of
       the column at half scale, and holds every word's exponent field to that of
       the largest eigenvalue of the exact covariance with no flag;
       ``tests/unit/test_householder_similarity.py`` (244 snapshots, eigenvalues
       within 2e-4 of lambda_max, no negative shift). Both passed on the RTL at two
       lanes, and the bench run on both netlists of the R21 layout (sign-off run S7).
     - passed
   * - R-36
     - With the squares of a row aligned at the row's own exponent, the squares
       pass of every Householder step waits until the last word x(j) of the row
       can be read, and no group issued in that wait. The budget report gave
       9,185, 8,075 and 8,045 cycles a detection at two, four and six lanes,
       against 9,089, 8,005 and 7,983 listed before, and the engine store trace
       of the same detections 8,098 and 8,067 at four and six lanes.
     - moderate
     - The first update pass also takes the row below row k+1 (two rows from five
       lanes on), whose groups fill the wait; the program queues the product pass
       as soon as v0 and its exponent are set; the columns of v_k that the second
       update pass leaves go in a pass of their own under the next step's K chain.
       The alignment rule and every value stay as they were (Engine Revision 2,
       sections 3.2 and 7.3).
     - ``tests/unit/test_cycle_budget.py`` (budget report at or under 9,089, 8,005
       and 7,983: 9,026, 7,950 and 7,940) and ``tests/unit/r2/run_engine_cycles.sh``
       (RTL at or under 8,005 and 7,983 at four and six lanes: 7,974 and 7,963).
       Both fail on the RTL and program before the fix, and pass in CI on the RTL of
       sign-off run S9.
     - passed
