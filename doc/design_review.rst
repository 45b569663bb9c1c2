Design review
=============

The plan was reviewed before design work began, and the review was repeated on
a second reading of the plan and the requirements. Each fault below came with a
concrete failing case. The fix is in the specification, and the last column
names the test or run that covers it. A test that has not run yet, or that
fails, is listed in the known issues of the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A cell's RAM was tied to the threshold-and-gain unit it arrives on. With
       each unit's four links cabled as one compact patch, about 20 centers per
       unit need all 21 list cells from that unit's ten RAMs, which needs 92
       cycles a lane against a 90-cycle event.
     - high
     - 8 x 8 write crossbar set by the bank map, so any cell can go to any
       group. The scheduler runs on compact-patch cabling and rejects maps it
       cannot schedule within the window.
     - scheduler study on the generated, densest-list and compact-patch maps
       (runs/scheduler-study.md); top-level case ``compact_patch`` at full
       rate
   * - 2
     - Four candidates per lane dropped ranked maxima. Nine maxima, five on
       lane 3 (400, 350, 300, 250, 200) and four at 60 elsewhere, lose the 200.
     - high
     - per-lane candidate memories of 32 entries and one shared 32-entry
       table in evaluation order, overflow only beyond 32 and flagged
     - top-level cases ``lane_maxima`` and ``overflow``; model tests
   * - 3
     - The bank map and the read program switched together, so on a live
       reload one event was read with the wrong program and not flagged.
     - medium
     - the write side switches at a release, each event carries its set, the
       event before the switch is gathered with a transition program, and the
       host sees the switch done only after the read side and the position
       unit have moved
     - top-level case ``reload`` at full rate, every frame compared
   * - 4
     - Positions did not fit. Eight positions need 160 products, four
       multipliers in twelve cycles give 48, so the last position came about
       28 cycles late. A one-cycle rank of 32 keys costs about 11,000 LUT4.
     - high
     - position unit with its own geometry tables and about 20 multipliers,
       one candidate per cycle; rank serialized over a few cycles
     - latency measured on every event of ``latency_skew``; out-of-context
       timing of the cluster unit (runs/ooc-cluster.md)
   * - 5
     - One table RAM per threshold-and-gain unit was too narrow: four cells
       every 4.5 cycles need 37.3 bits a cycle against 36 from one port.
     - medium
     - two table RAMs per unit, thresholds and gains in one, the bank map in
       the other
     - top-level case ``full_rate`` with every link loaded
   * - 6
     - The register handshake fell out of step across a processing reset. A
       write during the reset timed out yet ran after release, and a second
       access returned stale data.
     - medium
     - processing reset state synchronized into the system domain, immediate
       IN_RESET without a toggle, pending access ended with IN_RESET, toggles
       realigned at release
     - unit testbench ``tb_ctrl`` reset cases
   * - 7
     - A PLL relock left the outputs undefined on clock loss and return, and a
       CLKDIVF restart on either 240 MHz edge moved the frame end by 8.3 ns.
     - medium
     - always-locked fallback PLL, glitch-free processing clock select,
       divider restart sequence, output frames read at a fixed count
     - top-level case ``clock_loss``; non-idle window recorded if the device
       limits it
   * - 8
     - One link PLL could not drive both sides, because the left edge clocks
       take only the left PLLs and the right edge clocks only the right PLLs.
     - medium
     - a link PLL on each side, the right one fed the bunch clock over the
       primary network
     - first full-device place and route (runs/io-shell-pnr.md)
   * - 9
     - The LUT rows were below what the mechanism needs, about 54,000 in all.
     - medium
     - rows derived from multiplexer, adder and comparator counts, measured
       figures reported beside the estimates
     - synthesis report per unit and for the whole design (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 10
     - With 32 maxima, two in each of the last 16 evaluation rows, a drain of
       one entry a cycle from per-lane FIFOs ends 16 cycles after the last row
       and overruns the latency or leaks into the next event.
     - high
     - candidate data stays in per-lane memories and only rank keys enter the
       table, up to eight a cycle in lane order; leftovers are cleared at each
       event boundary
     - unit testbench ``tb_cluster`` with 32 maxima in the last rows;
       top-level case ``overflow``
   * - 11
     - With the bunch clock lost the right edge clock fell to 187.5 MHz, so
       the two right output pairs ran at 375 Mb/s and the striped frames
       failed their CRC where idle frames were required.
     - high
     - all four output pairs on the left side, whose fallback edge clock is
       exactly 240 MHz from the oscillator (25 MHz / 5 x 48)
     - pin plan check (flow/pinplan.py); top-level case ``clock_loss``
       decoding at 480 Mb/s from an independent clock
   * - 12
     - Recovery from a lost clock reset the processing domain, which held the
       active table set and the configuration, so the node resumed on set 0
       and default settings.
     - medium
     - the active set and every configuration register are cleared only by
       power-on, never by the recovery reset
     - ``tb_ctrl`` processing reset with set 1 active and non-default
       settings; top-level case ``clock_loss`` with set 1 active
   * - 13
     - The transition program had no buffer and was never selected, so a
       switch to a new bank map read the last old event with a program whose
       port-A reads could hit the new map's writes.
     - medium
     - a third program area holds the transition program, played for the last
       event written with the old set
     - ``tb_ctrl`` area sequence; top-level case ``reload`` with a changed
       bank map
   * - 14
     - After a system-only reset with both toggles at 1 the processing side saw
       a new request and ran stale address and data, and the next access could
       be reported done without running.
     - medium
     - after either reset both toggles are realigned before the port accepts
       an access, and nothing is executed by the realignment
     - ``tb_ctrl`` odd-toggle system reset case
   * - 15
     - A delayed duplicate of register write 7 arrived after write 8 and was
       executed again, and a restarted host whose first number matched the
       stored one got an old response.
     - medium
     - only the next sequence number of the open session runs, the last one is
       replayed, all others are dropped, and a session-open request with a
       fresh identifier sets the start
     - Murphi model of the register protocol (``make model``); ``tb_eth``
       directed cases

Review of the specification
---------------------------

The specification was reviewed once more after its formats, algorithm,
pipeline, register map and protocols were written, by reading them alone and
working each rule through with numbers. The store organization and the write
port changed after this review, and those changes are rows 30 and 31.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - An orbit is 118 event periods and 72 cycles, so a BC0 that set the
       event phase moved every release 18 cycles against the link frames in
       four orbits of five, and every link gave zeros.
     - high
     - the phase locks to the reference link's frame head and then runs
       freely; BC0 is synchronized, made a pulse and only counted
     - ``tb_ctrl`` six orbits of BC0 with every release 90 cycles apart
   * - 17
     - With 16 read columns the densest-list map forced 150 split
       evaluations, 726 lane-rows against the 640 of 80 rows.
     - high
     - 20 columns of four RAMs (row 30)
     - scheduler study, 20 columns (runs/scheduler-study.md)
   * - 18
     - The candidate record could not tell a core cell of zero energy from an
       empty column, so a moment paired energies with the wrong offsets.
     - high
     - a core column mask in the record
     - ``tb_cluster`` and pytest zero-energy core cell
   * - 19
     - A record completes near R + 212, so with KEEP = 1 an event left the
       window while its slot was still being written, and one slot leaked
       every event.
     - medium
     - an expired state frees such a slot when it completes
     - Murphi readout model; ``tb_readout`` KEEP 1 with pinned records
   * - 20
     - The latency with the release at its latest legal setting and the
       simulated output path came to about 151 cycles.
     - medium
     - the frame now starts at R + 191, and the output path is measured at
       the pins
     - top-level latency on every event, 141 cycles on the cluster that
       framed from R + 195 (runs/top-01-cases.md)
   * - 21
     - The readout registers had no address, so accepts could not be set up.
     - medium
     - addresses 0x20 to 0x23 with reset values
     - ``tb_readout`` register accesses; decode in ``reg_bus``
   * - 22
     - One transition program needed 85 rows, so some centers of the last old
       event would not be evaluated.
     - medium
     - the new bank map is chosen with the old program in view, so the old
       program serves as the transition; a rescheduled transition is the
       fallback and the scheduler rejects one over 80 rows
     - scheduler transitions on five switches; top-level case ``reload``
   * - 23
     - The last five writes of an event fall after the next release, when the
       event's half and set outputs have already changed.
     - medium
     - the write side latches half and set with each event
     - ``tb_gather`` writes checked by half across consecutive events
   * - 24
     - The lane logic was derived twice with different results.
     - medium
     - one derivation in the gather chapter, measured figures beside it
     - runs/ooc-cluster.md
   * - 25
     - Random payload holds a false 0xBC in about three frames of four, and
       two false hits push word lock past the 360-cycle tap test, so good taps
       are marked bad and the eye looks fragmented.
     - medium
     - The word lock runs on from tap to tap, and a tap is good when the
       link is word-locked at the end of its evaluation and no frame ended
       with a CRC error while it was locked (Clocks and resets, section Bit
       and word alignment).
     - ``tb_link_side`` on random payload, every link's tap at least 16 taps
       from a bit slip (``io-link`` in CI with steps of four taps,
       ``io-link-full`` with single taps); ``clock_loss`` and
       ``clock_loss_long`` come back at the same taps and positions
       (runs/top-03-recovery.md)
   * - 26
     - During a clock move the outputs carry no frame for about 2 us at the
       node's pins, which a receiver sees as missing, not idle, frames.
     - low
     - not removed, because the output buffer would have to keep running from
       the fallback edge clock through the move. The specification limits the
       gap to four event periods between frame starts (Interface, section
       Output timing), and the node leaves two frame slots empty.
     - the top-level cases with a clock move count the empty slots at each
       move (two allowed) and check the frame spacing; listed in the known
       issues
   * - 27
     - The moment bound was stated as 127 E, which dx = -128 breaks.
     - low
     - the bound is 128 E with the ranges given
     - pytest position tests
   * - 28
     - Port names differed between the interface and the pin plan, and the
       pins chapter was not part of the specification.
     - low
     - names aligned, chapter included
     - ``flow/pinplan.py`` check
   * - 29
     - Several figures disagreed between chapters.
     - low
     - corrected
     - none needed
   * - 30
     - Architecture change: 20 read columns of four RAMs instead of 16 of
       five, for the densest lists.
     - change
     - programs grow to eight memories per sequencer, 64 EBR
     - scheduler study; ``tb_gather``; top-level cases
   * - 31
     - Architecture change: the incoming event is written through port B.
       With writes on port A the densest-list map needed 81 to 82 rows,
       because writes blocked core reads in about half of the pending centers
       every row.
     - change
     - port A only reads, so core cells never meet a write; 75 to 77 rows
     - scheduler study; ``tb_gather``; top-level cases
   * - 32
     - Architecture change: the event header (first aligned link's bunch,
       link errors, link down) was formed from the results of 32 links at
       both die edges in the cycle of the release, some 15 logic levels and
       two die crossings.
     - change
     - formed in four register stages and taken at R + 94, so the earliest
       accept latency grows by one crossing
     - ``tb_readout`` (latency 51 misses, 52 finds); top-level cases
   * - 33
     - Architecture change: every lane read its candidate memory through one
       address from the position unit, 4,800 loads across the die.
     - change
     - a request register per lane, loaded with the table's select
       registers, same read cycle
     - assertion in ``cluster``; ``tb_cluster``; top-level cases

Review of the column evaluation
-------------------------------

The first arrangement chose every lane's slots inside the lane, so every RAM
port word reached all eight lanes, and the full device never routed
(runs/pnr-03-route.md, runs/pnr-04-floorplan.md). The change to column
evaluation (Gather chapter, section Column evaluation) was reviewed against
the requirements and the plan alone, with cases worked in operation, at limits
and mode changes, and against the budgets. The tie-rule
key, the record widths, the program slicing into three 36-bit memories a
column, the latency sums (140 cycles, 146 with the full skew window), the
multiplier count and the time at which the upgrade's pileup density is ready
were recomputed and found sound. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 34
     - Candidate core words kept in the columns did not fit. All 32 maxima can
       fall on one lane, and the next event's first key is admitted (about
       R + 194) while the position unit still reads the last event (to about
       R + 202), so each of the 160 column-lane memories needed 32 entries
       for two events, about 3,200 distributed RAMs, and the columns had to
       hold about 34,600 bits until the tail's decision came back.
     - high
     - the columns keep nothing; the core word of each column and lane
       travels to the tail through pipeline registers beside the reduced
       record, and the tails keep the candidate memories of the first
       arrangement, whose slots the candidate table hands out and frees
     - ``tb_columns`` cases with 32 maxima on one lane's centers and the next
       event admitted while the position unit reads; top-level cases
       ``lane_maxima``, ``overflow`` and ``full_rate``; the first router2
       iteration against the earlier full-device records
   * - 35
     - No logic room for the field upgrade. The first arrangement measured
       about 60,000 LUT4-equivalents, the column evaluation adds a 20-input
       maximum tree per lane (about 1,500) and pipeline registers, and a tenth
       more for the upgrade reaches about 79% of the LUT4 and more of the logic
       cells, which the router will not take.
     - high
     - the ship image is budgeted at about 57,000 LUT4-equivalents (a carry
       cell counts two, a distributed RAM four), derived per unit in the
       Budgets chapter, with the savings first in the candidate table, rank
       and position (about 11,400 measured against 7,000 derived)
     - synthesis of the whole node with each unit's measured row beside its
       derived row, the logic-cell use of the full-device runs, and an
       estimate of each unit's growth under the upgrade (Budgets chapter)

Review of the center EM move and the program output registers
-------------------------------------------------------------

Two changes of the column evaluation were reviewed against the requirements
and the plan alone: the center EM leaves the partial record and reaches the
reduced record from the core words, which gain a center flag, and the column
programs are read through the output registers of their blocks instead of a
second fabric register. The center EM of the named unit cases, the alignment
of the core words with the record levels, the widths at maximum energy, the
latency of both changes, the program switch and the effect of a processing
reset on the block output register were worked through and found sound. Two
faults of the wording were shown. Both rules now stand in the Gather chapter,
section Column evaluation.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 36
     - A rule that the core word is zero except for core roles also clears
       its tail bit. A lane row whose center has eight neighbors holds core
       cells in nine columns, so eleven of the twenty tail-field bits would
       read zero whatever the program holds.
     - medium
     - bits [10:0] are zero unless the A slot holds a core cell, and bit [11]
       carries the column's tail bit in every row
     - ``tb_columns`` and the top-level cases, whose frames carry each
       candidate's cell index from the tail bits of all 20 columns
   * - 37
     - With the center field gone, the second row of a split evaluation
       carries center EM 0. A tail that tested each row against its own
       center would lose a real maximum (center 200 read again in the
       second row beside a neighbor key of 300: 1 > 300 fails).
     - medium
     - the tail tests both rows of a split evaluation against the center EM
       of the first row, which it keeps
     - ``tb_columns`` case ``split_center``; top-level cases

Review of event timing beyond one period
----------------------------------------

The processing pipeline was worked through for release periods other than 90
cycles, which a new RELEASE value, a new synchronization, a change of the
reference link or a pause of the releases (no link enabled) give. Every unit
was read for counts that start at a later release, for registers that step
at each release, and for rules that take the next release as exactly 90 cycles
later. The clock moves were worked through for pulses shorter than the
processing clock constraint.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 38
     - The cluster restarts one phase count at every release and takes the
       rows of an event from the next release and its frame from the one
       after. RELEASE raised from 3 to 11 evaluates the rows eight rows late,
       a skipped release holds a frame 89 cycles, and a pause holds the last
       frame until releases resume.
     - high
     - the cluster counts every strobe from the event's own release through
       three chained counts, each shorter than the shortest period, and the
       event header is taken at R + 94 of the event's own release
     - ``tb_cluster`` segment with periods of 90, 99 and 178 cycles;
       top-level release timing cases
   * - 39
     - The readout shifts its three per-event records at each release, so
       with a header at R + 94 of its own event the header and window entry
       of an event go to the event before once a period exceeds 93 cycles,
       and a frame lands in an older slot, which may be QUEUED, after a
       longer period or a pause.
     - high
     - records are handed on by counts from the event's own release (header
       stage from R + 89, frame stage from R + 179, armed for the first frame
       after it), and frame words take the result port ahead of a header
     - ``tb_readout_period`` with periods of 90 to 178 cycles and a pause
       with idle frames
   * - 40
     - Port B of a RAM is kept free of reads only in the write rows of a
       release exactly 90 cycles later. With a period of 91 to 154 cycles the
       next event's writes meet port B reads of the last one and replace its
       ring cells without a flag.
     - high
     - a release that would end a period of 91 to 154 cycles is skipped, so
       periods are 90 or at least 155 cycles
     - ``tb_ctrl`` model and check of every release gap, with the middle
       gaps counted
   * - 41
     - The framer sends idle frames only from a reset to the first frame
       start, so the pairs fall silent on the fallback once releases stop,
       and the first event frame after reset idle frames follows one by 27
       cycles.
     - medium
     - an idle frame leaves one period after every frame start while no
       event frame is due, and waits for the midpoint when one is due within
       two periods and a period or more remains; an event frame due 155 to
       179 cycles after the last frame start follows it without an idle frame
     - ``tb_cluster`` expected frames; top-level idle frame cases and the
       frame spacing check
   * - 42
     - At a bunch clock loss the forced switch of the processing clock
       passes the fallback at once from any phase, before the processing
       reset can pass its stopped synchronizer, so registers kept through the
       reset see a 1.8 ns pulse and a 6 ns cycle.
     - high
     - the fallback input of the DCSC passes a DCCA, which stops it across
       every change of the select mode
     - ``tb_clock_reset`` shortest high time, low time and period at every
       move, 48 loss phases
