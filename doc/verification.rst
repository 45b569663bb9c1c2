Verification
============

The node is verified at its pins against the bit-exact model in
``python/l1trig``. The model writes each test case as a set of text files: the
register and table writes of a configuration, the link frames of every event
and the candidate frame that the node must send for each. The top-level
testbench ``tb/top/tb_top.sv`` drives the serial links from those frames,
loads the configuration through the register test port, decodes the four
serial outputs and compares every frame bit for bit. Verilator runs it with
``--timing`` at a time resolution of 1 ps.

Testbench
---------

The testbench instantiates ``node_top`` with its real pins and the register
test port that ``node_top`` has when ``L1T_TEST_PORT`` is defined. It has no
other connection to the design, so the same testbench runs on the RTL and on
the stand-in node described below.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - clocks
     - bunch clock of 25,000 ps, 25 MHz oscillator, 125 MHz RGMII receive
       clock with the receive interface idle
   * - link drivers
     - one per link, sending frames back to back at 480 Mb/s, MSB first, with
       the link's phase, skew, drift and bit errors
   * - timing inputs
     - BC0 every orbit of 3564 crossings, the first in the crossing where an
       unskewed frame starts after the configuration is loaded. L1A and ECR
       stay low.
   * - register driver
     - one access at a time on ``test_clk_sys``, inputs changed and outputs
       sampled 1 ps after the falling edge
   * - output monitor
     - finds each frame on the output pairs and decodes it
   * - checker
     - assigns frames to events, compares them and measures the latency

Bit n of every link stream starts at ``origin + round(n * 25000 / 12)`` ps, so
the unit interval averages 2083.33 ps exactly and the streams stay locked to
the bunch clock. The origin is the start of crossing 8. Link k then adds its
static phase, its drift and its skew. Unskewed frame f starts at crossing
8 + 30f.

A link sends filler frames until the case's first event and after its last.
A filler frame has the sync byte, a bunch number, zero cells and a valid CRC.
Its bunch number continues the case's sequence of steps of 30 (modulo 3564)
once the first event's frame is known, so the bunch number of the frame before
event 0 never equals that of event 0.

Run sequence
------------

1. Load and check the case. Any missing file or line that does not parse ends
   the run.
2. Start the clocks and the filler frames, and wait for ``test_clk_sys``.
3. Read ID until it answers, retrying while the status is IN_RESET. The value
   must be ``0x4C315447``.
4. Write every line of ``config.txt`` in order. Each write must return OK.
   IN_RESET is retried, any other status ends the run.
5. Start BC0 two frames later.
6. Poll LINK_ALIGNED every microsecond until two reads in a row show every
   link enabled in LINK_ENABLE aligned.
7. Write 1 to PHASE_SYNC and poll it until bit 8 shows the event phase
   synchronized to the reference link again. The taps have settled by then,
   so the phase cannot move later.
8. Poll LINK_ALIGNED as in step 6 again, within 50 events. A new phase can
   send a link that arrives well before the reference link back to its word
   search for a few events.
9. Write CTRL with RUN set.
10. Send the case's events, starting a set number of frames later, then
    filler frames until the last event's frame is due at the outputs. A case
    with a clock stop sends its events in two parts around the stop, as
    described under Clock stops.
11. Check the frames and print the result.

The case's ``config.txt`` should not set CTRL, because RUN is written by the
testbench once the links are aligned. The last value written to LINK_ENABLE
in ``config.txt`` is the set of links the testbench waits for and measures.

Output decoding
---------------

Every pair is zero between frames, and pair 0 starts each frame with the
marker bit 1. A rising edge on pair 0 therefore marks bit 0 of a frame. The
monitor samples all four pairs in the middle of each of the next 80 bits,
builds the 320-bit frame from bit ``16t + 4k + i`` on pair k in bit time i of
cycle t, and checks that ``out_n`` is the complement of ``out_p`` at every
sample. A pair that is not zero a quarter bit after a frame ends, or any pair
that changes while pair 0 stays low, is an output stream error.

Event 0 is assigned to the first frame that ends within 2.5 us after event 0's
last input bit, is not idle and carries event 0's bunch number. Every later
frame must end on the 750 ns grid from there, within half a unit interval, and
frame e of that grid belongs to event e. Frames before event 0 must be well
formed (marker, CRC) with zero candidates. They are either idle frames, with
all flags and the bunch number zero, or frames of filler events.

Every frame that the monitor has seen since time zero, bring-up included, must
start at least 90 processing cycles (750,000 ps, less half a unit interval)
after the frame before it, because each frame is followed by 70 cycles of
zeros (Data formats, section Candidate frame). The check runs at the end of
every case and covers each processing reset and the hand-over from idle frames
to the frames of released events. A frame with a bad CRC that overlaps a clock
move seen through STATUS is taken as cut short by the move, and the gap after it
is not checked. The run prints the number of gaps checked and the shortest one
in cycles, and every gap under 90 cycles is an output stream error.

Latency
-------

The latency of event e is measured from the end of the last bit of event e
on the latest enabled link, skew, phase and drift included, to the end of bit
79 of its frame on the output pairs. It must not exceed 1,250,000 ps (150
processing cycles). Every event's latency must equal event 0's within a
tolerance of twice the largest drift amplitude plus 2 ps, because the output
is locked to the bunch clock and only the inputs drift. A change of one cycle
(8333 ps) therefore fails unless a drift amplitude exceeds 4 ns. The run prints the latency of event 0 in ps and in
processing cycles, and the spread over all events.

Result
------

An event passes when its frame exists, matches the expected frame bit for bit
and meets both latency rules. For a mismatch the testbench prints the header
fields of both frames and every candidate and CRC that differs. The last line
of the output is always ``N passed, M failed``, followed by the count of
missing frames in a case with a clock stop (below). The exit status is 0 only
when no event failed and no output stream, setup or register error occurred. A run
that cannot complete (missing case, no system clock, no register response,
links not aligned within the time-out, no frame at all, or the overall
time-out) prints the error, reports every event it has read as failed and
exits with 1. A
simulation that stops without reaching the result exits with 2.

Writes during the run
---------------------

A case can write RELEASE, PHASE_SYNC or LINK_ENABLE while events are
released. Each write is presented a set number of processing cycles after the
unskewed input frame of its event starts. That event is released 5 to 48
cycles after its frame starts and the next one no earlier than 95 cycles
after it, so a write presented at 70 cycles falls between the two releases.
A RELEASE or LINK_ENABLE write whose response comes later than 95 cycles fails
the run. Writes follow event 1 or a later one, at least three events apart and
with three events after the last, and cannot be combined with a clock stop or
a table switch.

Before RUN is written, the testbench reads LINK_STATUS of every enabled link
and takes each word alignment position as a phase from -45 to 44 around the
reference link. Each RELEASE value of the case, with each reference link that
it meets, must release after the latest link's position and at most 13 cycles
after the earliest one's (Clocks and resets, section Deskew and the release
point). Otherwise the run ends with an error before any event is sent.

The testbench derives from the event timing (Register access and
configuration, section Event timing) how far each write moves the release of
the events after it, against event 0, and how many of the first of them can
be lost because their release is skipped. Here p is the position of the new
reference link less that of the old one. A release that would end a period
shorter than 90 cycles, or of 91 to 154 cycles, is skipped, so a move of 1 to
64 cycles later or 1 to 25 cycles earlier loses exactly one event, a move of
26 or more earlier two, and a move of 65 or more later none. Within the window
for RELEASE every move is at most 12 cycles.

.. list-table::
   :header-rows: 1

   * - Write
     - Release moved by
     - Events lost
   * - RELEASE raised by d cycles
     - d
     - exactly one
   * - RELEASE lowered by d cycles
     - -d
     - exactly one
   * - PHASE_SYNC
     - 0
     - none or one, as the write meets the head of the reference link
   * - LINK_ENABLE, reference link p cycles later
     - p
     - exactly one
   * - LINK_ENABLE, reference link p cycles earlier
     - -p
     - exactly one
   * - LINK_ENABLE, new reference link at the same position
     - 0
     - none or one, as the write meets the head of the reference link
   * - LINK_ENABLE, same reference link
     - 0
     - none

Every event that is not lost, including each event released before a write
whose frame leaves after it, must end in its slot on the grid of event 0
moved by the release, within half a unit interval, match its expected frame
bit for bit and have the latency of event 0 plus the move, within the
tolerance given under Latency and under the limit. Any other frame between
event 0 and the last event must be idle. A frame that equals an expected frame
is printed with its distance from that event's slot. Empty frame slots
between a write and the first event after it that cannot be lost are printed
and do not fail the run.

``links_off`` writes LINK_ENABLE with 0 in the frame after event EVENT - 1,
so that a filler event is released between that event and the write. The
write cuts the filler event's words, so its frame is only required in its
slot, well formed, not idle and without candidates. PHASE_SYNC must read 0
1 us after the write. Once the configured LINK_ENABLE is written back,
PHASE_SYNC and LINK_ALIGNED are polled as in steps 7 and 8 of the run
sequence, but with no write to PHASE_SYNC, and events EVENT and later are sent
``lead_frames`` frames later. They must come back on the grid of event 0 with
its latency. Frames in between must be well formed with zero candidates, and
missing ones do not fail the run.

Clock stops
-----------

A case with ``clock_loss`` or ``oscillator_stop`` sends events 0 to EVENT - 1
as usual. The clock is stopped once the last of them has left the node, at
least 1.25 us after its last input bit and 100 ns after the end of the next
output frame. The link PLL model stops its outputs as soon as the bunch clock
stops, while the device's VCO would run on, so the stop is placed between two
output frames to keep a frame from being cut. The links keep sending filler
frames on the testbench's own time base throughout, and the pipeline is busy
with them at the stop.

While the bunch clock is stopped, STATUS is read every 100 ns and must show the
bunch clock lost and the fallback clocks. Once STATUS[7] is 0 and 2 us have
passed, SEED is read on the fallback clock and must return OK and its value.

The node has no reset pin. Stopping the oscillator is the only way to reset
the system domain from the pins. The system PLL loses lock, and the system
domain is reset once its clock runs again. The clock selection restarts with
it, so the processing domain is reset as well and the node moves through the
fallback clocks back to the link clocks. The testbench waits for eight system
cycles in a row with ``test_req_ready`` low, because a restarting clock can
show a single low cycle before the reset. It then presents a read of ID, which
must be taken in the first cycle with ready high again and return OK and the
ID. STATUS, SEED and STATUS again are read next. The clock selection holds the
processing reset that the system reset starts for at least 64 system cycles
after it (Clocks and resets, section Lost clock and return), so the SEED read
must be taken within 64 cycles of the reset and end with IN_RESET and zero
data. When STATUS[7] reads 1 before and after it, the IN_RESET must come in
the cycle after the acceptance.

After either stop the testbench only reads registers:

1. STATUS every microsecond until it shows the link clocks after the fallback
   clocks, then back to back until STATUS[7] is 0.
2. SEED at once, which must return OK and its value.
3. LINK_ALIGNED and PHASE_SYNC as in steps 6 to 8 of the run sequence, but
   with no write to PHASE_SYNC.
4. RELEASE, SEED, the working points and LINK_ENABLE, which must hold the
   values last written in ``config.txt``, CTRL.RUN, which must be set, and the
   active set in STATUS[0], which must be 1 in a case with a switch and 0
   otherwise.

Events EVENT and later are then sent, ``lead_frames`` frames later. The tap and
word position of every enabled link are read before the stop, after the
recovery and at the end, and every change is printed with the CRC error
counts.

Event frames are assigned and compared as in any other case, on the grid of
event 0, so the events after the recovery must come back on the same grid with
the same latency. Frames between the stop and the first event after it follow
no fixed grid. Each must be well formed with zero candidates, and a frame that
starts while the bunch clock is stopped must be idle. The monitor samples the
pairs at the testbench's own 480 Mb/s from each frame's first edge, so it does
not depend on the node's clocks. Every stretch without a frame from the last
frame before the stop on is printed with its length and the number of 750 ns
frame slots that it leaves empty, and so is every shift of the frame grid.
Missing frames do not fail the run by themselves. Their total is added to the
last line as ``N passed, M failed, K frames missing``.

Link enables on the fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the processing clock runs on the fallback, frames keep their period and
carry the idle flag (Interface, section Output timing), also when no event is
released. A case with ``fallback_enable`` checks this during its bunch clock
loss, after the SEED read on the fallback clock.

1. PHASE_SYNC is read every microsecond until bit 8 is set, and EVENT_COUNT
   must then rise within 2 us. Both must happen early enough in the loss for
   the windows below, or the run ends with an error.
2. The frames of a first window of US microseconds are counted with the
   configured LINK_ENABLE, as a reference.
3. For each ``fallback_enable`` line, LINK_ENABLE is written with MASK,
   PHASE_SYNC and EVENT_COUNT are read and printed, and the frames that start
   in the US microseconds after the write response are counted. EVENT_COUNT is
   printed again at the end of the window.
4. The configured LINK_ENABLE is written back, so the recovery finds it kept.

In every window at least one frame per 750 ns must start (13 in 10 us), each
well formed, idle and without candidates, and each must start 750 ns after
the frame before it within half a unit interval, the last frame before the
window included. Every shortfall is an output stream error.

Case format
-----------

A case is a directory ``tests/cases/<name>/`` with four text files. Blank lines
and text after ``#`` are ignored in ``config.txt`` and ``params.txt``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``config.txt``
     - one register or table write per line, a 24-bit address and a 32-bit
       data word in hex (``010000 0003fe01``)
   * - ``links.hex``
     - 32 lines per event, link 0 first, each a 360-bit link frame as exactly
       90 hex digits, the first bit sent in the most significant digit
   * - ``expected.hex``
     - one line per event, the 320-bit candidate frame as exactly 80 hex
       digits, the first bit sent in the most significant digit
   * - ``params.txt``
     - link conditions and run options, one keyword per line, values in
       decimal

The number of events is the number of lines in ``expected.hex``, and
``links.hex`` must hold 32 times as many. The frames in ``links.hex`` are
those the source sends. Bit errors are applied by the testbench, and the
expected frames are computed by the model from the corrupted frames.

.. list-table:: ``params.txt`` keywords
   :header-rows: 1

   * - Keyword and values
     - Meaning
     - Default
   * - ``skew LINK BITS``
     - link delayed by 0 to 24 bits (up to two crossings)
     - 0
   * - ``phase LINK PS``
     - static phase, 0 to 2082 ps
     - 0
   * - ``drift LINK AMPLITUDE_PS PERIOD_NS``
     - sinusoidal phase drift. The slope is limited to 1e-4, so 2 pi times
       the amplitude must stay below a tenth of the period in ns.
     - none
   * - ``error LINK EVENT BIT``
     - bit BIT (0 to 359, in sent order) of the event's frame inverted
     - none
   * - ``switch EVENT``
     - CTRL with RUN and SWITCH written 70 cycles after the input frame of
       event EVENT - 2 starts, between the release of that event (5 to 48
       cycles after its frame starts) and the next, so that events from EVENT
       on use the new table set
     - none
   * - ``release_write EVENT VALUE [CYCLES]``
     - RELEASE written with VALUE CYCLES processing cycles (50 to 130) after
       the input frame of event EVENT starts, as described under Writes
       during the run. The keyword can be repeated.
     - CYCLES 70
   * - ``phase_sync_write EVENT [CYCLES]``
     - the same with 1 written to PHASE_SYNC
     - CYCLES 70
   * - ``enable_write EVENT MASK [CYCLES]``
     - the same with MASK (not 0) written to LINK_ENABLE
     - CYCLES 70
   * - ``links_off EVENT NS``
     - LINK_ENABLE written with 0 in the frame after event EVENT - 1 and
       with its configured value NS (1000 to 1,000,000) later. Events from
       EVENT on are sent after that.
     - none
   * - ``lead_frames N``
     - frames between the RUN write and event 0, at least 2
     - 3
   * - ``bc0_period CROSSINGS``
     - BC0 period, 0 for a single pulse
     - 3564
   * - ``boot_timeout_us N``
     - time allowed for the system clock and the first register answer
     - 200
   * - ``align_timeout_us N``
     - time allowed for link alignment
     - 3000
   * - ``timeout_us N``
     - overall simulated time limit
     - 20000
   * - ``clock_loss EVENT NS``
     - bunch clock stopped for NS (100 to 2,000,000) before event EVENT,
       which is sent after the recovery, as described under Clock stops
     - none
   * - ``oscillator_stop EVENT NS``
     - the same with the 25 MHz oscillator, which resets the system domain
     - none
   * - ``fallback_enable MASK US``
     - with ``clock_loss``, LINK_ENABLE written with MASK on the fallback
       clock, as described under Link enables on the fallback. The keyword can
       be repeated, and the writes follow in order.
     - none

An unknown keyword or a value out of range ends the run, so a case written for
a feature the testbench lacks fails instead of passing unchecked.

Writing cases
-------------

``python -m l1trig.cases --out tests/cases [name ...]`` writes the directed
cases from the model, with ``PYTHONPATH=python`` until the package is
installed. The ``config.txt`` and ``params.txt`` that it writes begin with
a comment line that names the generator. Each case builds the generated map
(``dense_map`` the densest-list map), a cabling and its schedule,
random thresholds and gains with three dead channels, SEED 8 and working
points EMF (10, 9) and (10, 8), ISO (10, 2) and (10, 4). The configuration
holds the threshold and gain table, the bank map, geometry and program of set
0, the control registers and RELEASE. Each case also draws a random phase and
skew for every link and a drift on four links.

The event phase is 0 in the cycle in which link 0's word 0 reaches the head
of its FIFO, so RELEASE depends on the skews. The case writer sets it to the
number of cycles by which the latest link trails link 0, rounded up, plus two
cycles for phase, drift and the clock crossing, and stops with an error when a
link would have to wait more than 13 cycles. The ``--release`` option sets one
value for every case instead. A RELEASE that is too small keeps every link
from aligning, and one that is too large shows up as a latency over the
limit.

.. list-table:: Directed cases
   :header-rows: 1

   * - Case
     - Events
     - What it checks
   * - ``smoke``
     - 4
     - random events with two electrons, a jet and pileup, and one inverted
       cell bit on link 5 in event 1, which must set the link error flag
   * - ``full_rate``
     - 120
     - every link enabled and carrying cells in every event, with noise on
       every channel and pileup alternating between 20 and 400 deposits, so
       that about half the events overflow. No event may be lost, and the
       latency must stay constant.
   * - ``compact_patch``
     - 120
     - as ``full_rate`` on the compact-patch cabling, the worst bank case
   * - ``dense_map``
     - 120
     - as ``full_rate`` on the densest-list map (8 neighbors and 12 ring
       cells for every cell), the map's worst bank case
   * - ``lane_maxima``
     - 3
     - an empty event, then five maxima (400 down to 200) on lane 3's
       centers and four of 60 elsewhere, all nine in the table and the top
       eight sent, then tied neighbor pairs
   * - ``overflow``
     - 3
     - 40, 33 and 32 separated maxima rising in evaluation order, so the
       dropped ones are the highest, with the overflow flag set in the first
       two events only
   * - ``latency_skew``
     - 4
     - eight candidates in every frame, link 0 unskewed and link 31 at the
       full skew of 24 bits
   * - ``reload``
     - 12
     - table set 1 (new thresholds and gains, bank map, geometry and program
       from another scheduler seed) and the transition program in area 2 are
       loaded before the run, and the switch is requested during event 4, so
       events 0 to 5 use set 0, event 5 is gathered with the transition
       program and events 6 to 11 use set 1
   * - ``clock_loss``
     - 10
     - table set 1 loaded as in ``reload`` and switched in from event 2, SEED
       12, EMF (10, 8) and (10, 7), ISO (10, 3) and (10, 6). The bunch clock
       is stopped for 5 us before event 6, and events 6 to 9 follow the
       recovery.
   * - ``clock_loss_long``
     - 4
     - the bunch clock is stopped for 800 us before event 2, long enough for
       the left links to realign on the fallback clock, so that idle frames
       are sent during the loss
   * - ``fallback_idle``
     - 4
     - the bunch clock is stopped for 100 us before event 2. Once events are
       released on the fallback clock, LINK_ENABLE is written with 0 and then
       with 0xFFFF0000, whose reference link 16 stops with the bunch clock, so
       that no event is released for 10 us after each write.
   * - ``reset_sys``
     - 6
     - the oscillator is stopped for 1 us before event 3, and events 3 to 5
       follow the recovery
   * - ``release_raise``
     - 14
     - RELEASE raised by 7 cycles after event 4 and by one more after event 9
   * - ``release_lower``
     - 16
     - RELEASE set 8 cycles above the case's value, then lowered by 7 cycles
       after event 4 and by one more after event 10, so that events 5 and 11
       are lost
   * - ``phase_sync_run``
     - 16
     - PHASE_SYNC written 70 cycles into event 4, 98 cycles into event 8 and
       102 cycles into event 12, with RELEASE 8 cycles above the case's value,
       so that the later writes can fall between a frame head and the release
       after it
   * - ``reference_move``
     - 12
     - link 0 disabled after event 4, so that link 1, 12 bits behind it,
       becomes the reference link. Link 0 carries no cell in events 4 and 5,
       which the write can cut, and events 5 and later are expected without
       it.
   * - ``links_off``
     - 10
     - no link enabled for 10 us from the frame after event 4, and events 5
       to 9 sent once the phase is synchronized again

The last five cases send events loaded as in ``full_rate``. Links 0 and 1 do
not drift, link 0 is not skewed, and every other link but link 1 in
``reference_move`` trails link 0 by at most 4 bits, which leaves RELEASE room
to move.

A case carries its own bank map and program, so it stays valid when the
scheduler changes. It must be written again when a format or the model
changes. A case that cannot be built (for example because the scheduler
rejects the map) is reported, the others are still written, and the command
exits with 1.

The case writer checks the property that each directed case is built for
(nine maxima with all five of lane 3 sent, the overflow flags, eight
candidates, a new set that changes at least half the frames after the switch,
a SEED and working points in ``clock_loss`` that change at least one frame
after the recovery) on the model's result and stops with an error when it does
not hold.

Header check
------------

A simulation check in ``node_top`` stops the run with "link results changed
before the header was formed" when a link result changes in the two cycles
after the next release, while the event header still reads it. Verilator then
exits with status 1. The plusarg ``+bunch_early=N`` (N from 0 to 2) adds a
bunch strobe in the link receivers N cycles before the first one. This moves
the first change of the bunch numbers without changing their value.
``make header-check`` runs ``smoke`` with N = 0, 1 and 2 and passes only when
the first two runs pass without the message and the third fails with it,
which shows both the check and the cycle of margin.

Stand-in node
-------------

``tb/top/stub_node.sv`` is a behavioral node with the same pins, used to test
the testbench before and apart from the design. It recovers each link's bits
from its edge spacing, locks on a frame with a good sync byte and CRC, sets its
event phase from the head of link 0's frame, follows PHASE_SYNC and RELEASE,
gathers each link's frame at the release, and sends the result 210 cycles
after event phase 0, so its latency does not depend on RELEASE. It ignores
BC0. STATUS reads 4 (fallback clocks) once the bunch clock has been silent
for 100 ns and 8 (bunch clock present) otherwise. Candidate m of its frame is
the exclusive or of the nine 36-bit cell groups of links 4m to 4m + 3, so every cell bit of
every link reaches the output, and its header follows the specification's
flag rules.
``python -m l1trig.cases --stub`` writes cases whose expected frames follow
that rule, and ``--stub-from tests/cases`` copies the written cases with their
expected frames replaced by the stand-in's, so that the inputs of every case
(configuration, link frames, skew, drift, bit errors, switch) run through the
testbench before the design exists. Register accesses return IN_RESET for the
first 5 us.

The plusarg ``+stub_fault=NAME`` breaks the stand-in on purpose. The
self-test runs each fault and each bad case and requires the run to fail with
the stated message.

.. list-table:: Self-test
   :header-rows: 1

   * - Run
     - Required result
   * - ``stub_smoke``, 4 events, two bit errors, drift
     - pass
   * - ``stub_skew``, 20 events, full skew
     - pass
   * - ``stub_wrong``, one expected bit inverted
     - fail, frame mismatch
   * - ``stub_unknown``, unknown keyword in ``params.txt``
     - fail, cannot use
   * - ``stub_missing``, no such directory
     - fail, cannot open
   * - fault ``silent``, no output frames
     - fail, no output frame seen
   * - fault ``slow``, 20 cycles added to the output delay
     - fail, latency over the limit
   * - fault ``late``, every third frame one cycle late
     - fail, off the event grid
   * - fault ``late``, the frame after a late one
     - fail, 89 cycles after it, fewer than 70 cycles of zeros
   * - fault ``stray``, a one-bit pulse on pair 2 between frames
     - fail, output pairs outside a frame
   * - fault ``unaligned``, link 7 never locks
     - fail, links not aligned
   * - fault ``noclock``, no system clock
     - fail, no system clock
   * - ``stub_loss``, bunch clock stopped for 5 us, frames go on
     - fail, not idle
   * - ``stub_loss`` with fault ``forget``, RELEASE cleared while the bunch
       clock is silent
     - fail, register after the recovery
   * - ``stub_oscillator``, oscillator stopped for 1 us, no system reset
     - fail, no system reset seen

Four-state check
----------------

``tb/top/x_check.v`` runs a synthesized netlist of ``node_top`` in Icarus with
four-state values. It drives the clocks, a 1010 pattern on every link and one
BC0, waits a settling time for the PLLs and the reset synchronizers, and then
checks every output (serial pairs, RGMII transmit, MDC, PHY reset, busy and
the test port's ready, valid and clock) for an unknown or floating value,
both on every change and every nanosecond over a window. Any unknown value
ends the run with ``$fatal`` and a non-zero exit status. A passing run prints
the number of output changes in the window, which shows whether the design
left reset at all.

The plusargs ``+settle_us`` and ``+window_us`` set the two times (20 us and
5 us by default). A synthesized top has no ``link_n`` and ``out_n`` ports,
because the LVDS buffers carry them, so the check connects them only when
``X_CHECK_N_PINS`` is defined. The netlist is simulated with Yosys's
``cells_sim.v`` and ``simcells.v`` (for the tristate buffer on MDIO) and the
project's models in ``sim/ecp5``. Yosys's library includes its flip-flop
wrappers from two files, so ``NO_INCLUDES`` is defined to keep one copy out.
The netlist is read with ``read_slang -v`` on Yosys's ``cells_bb.v``, so that
the ECP5 primitives keep their parameters. Every primitive left in the
netlist needs a simulation model. Yosys's library has none for MULT18X18D,
so the check also reads the Verilog models in ``sim/ecp5`` except the block
RAM, which ``cells_sim.v`` already covers.

``tb/top/x_probe.sv`` is a small synthesizable module with the node's pins.
The self-test synthesizes it twice and requires the check to pass on the
complete module and to fail on the copy whose ``busy`` output is left
undriven.

Ethernet cases
--------------

A case with a file ``ethernet.txt`` also drives the RGMII receive pins and
decodes the transmit pins. The PHY model sets each nibble up a quarter period
before its ``rxc`` edge, sends seven preamble bytes and the start delimiter,
and leaves a gap of 12 bytes after each frame. The frames themselves, FCS
included, are written by ``l1trig.ethernet``, so a case can also send a frame
with a bad FCS, a runt or a frame with ``rx_er`` set on one byte.

The receiver samples ``txd`` and ``tx_ctl`` a quarter period after each
``txc`` edge. Every frame of the node must have seven preamble bytes and the
start delimiter, a gap of at least 12 bytes before it, 64 to 1522 bytes and a
correct FCS, and come from the node's MAC address. An IPv4 frame must carry an
unfragmented UDP datagram with header ``0x4500``, the don't-fragment flag, a TTL
of 64, a correct header checksum, the node's IP address, a UDP length that
matches the IPv4 length, a UDP checksum of zero and zero padding, and exactly
the length that the IPv4 length and the padding to 60 bytes give. The
identification must count up by one over all datagrams from zero. Datagrams
from port 19505 are register replies, datagrams from port 19506 to port 19506
DAQ datagrams, and ARP frames are kept whole.

.. list-table:: ``ethernet.txt`` keywords
   :header-rows: 1

   * - Keyword and values
     - Meaning
   * - ``node MAC IP``
     - the node's addresses, in hex
   * - ``boot``, ``run``, ``end``
     - the steps below run after the ID read once the node is on the link
       clocks (before ``config.txt``), from the RUN write on, or after the last
       event's frame is due
   * - ``send HEX``
     - send the frame, destination MAC through FCS
   * - ``send_error BYTE HEX``
     - the same with ``rx_er`` on byte BYTE of the frame
   * - ``reply MAC IP PORT PATTERN``
     - the next register reply must go to that host and carry the UDP payload
       PATTERN, in which an ``x`` digit matches anything
   * - ``arp PATTERN``
     - the next ARP frame must equal PATTERN, FCS included
   * - ``record MAC IP PATTERN``
     - the next DAQ datagram must go to that host and carry PATTERN
   * - ``quiet``, ``silent US``
     - no register reply or ARP frame is pending, at once or after US us
   * - ``wait US``, ``at EVENT``
     - wait, or wait until the unskewed frame of EVENT starts
   * - ``busy VALUE``
     - the busy pin must show VALUE within 5 us
   * - ``accept EVENT CROSSINGS``
     - L1A in the crossing CROSSINGS after the first crossing of EVENT
   * - ``ecr EVENT``
     - ECR 12 crossings before the first crossing of EVENT, between the
       release of the event before and that of EVENT, so EVENT gets number 0
   * - ``probe HEX``
     - with ``clock_loss``, the frame is sent 1 us before the bunch clock stops
   * - ``probe_reply MAC IP PORT PATTERN``
     - as ``reply``, but each access may also end with IN_RESET and zero data,
       the first must complete, and at least one must meet the reset

Every reply waits at most 100 us. A case with ``accept`` or ``ecr`` sends its
first BC0 at the RUN write instead, in the crossing that makes the bunch count
at the first crossing of every event equal to its bunch number, so the bunch
number of event 0 must be smaller than 30 times ``lead_frames``. Any frame
left unclaimed at the end fails the run, and the last line but one reports the
steps, the frames and the Ethernet errors.

.. list-table:: Ethernet cases
   :header-rows: 1

   * - Case
     - Events
     - What it checks
   * - ``udp_registers``
     - 6
     - at boot, ARP, STATUS, OPEN, replay and drop of requests, the register
       map's answers, identifier order across the wrap, two hosts, 25 framing
       faults each followed by a STATUS whose reply must come next, frames of
       64 and 1522 bytes, and the threshold and gain table of set 0 in 18
       requests. A probe of 64 SEED reads crosses the processing reset of a
       5 us bunch clock loss, and the session survives it.
   * - ``udp_readout``
     - 46
     - accepts of a record without a session, of records under write (latency
       60) and a waiting record (latency 120, KEEP 6), of no event and of an
       event past KEEP 1, with KEEP and the latency written over UDP during
       the run, each DAQ datagram against the model's record, MISSED_ACCEPTS,
       busy at BUSY_LEVEL 28 and 9, and SET_IN_USE on the active set

Column evaluation
-----------------

``tb/unit/tb_columns.sv`` tests the column slices, the reduction network and
the lane tails inside the cluster against the model, and was written from
the specification alone. ``tb/unit/column_cases.py`` takes a scheduled map
and program, writes every event's calibrated cells into a model of the store
at their bank-map places, plays the program row by row into port words and
slot bits (the slot bits from the loader ``l1trig.program``), recomputes each
evaluation from those words with the column rules and checks it against
``Node.evaluate`` before it writes the inputs. The testbench compares every
candidate frame word with the model's and requires the same frame delay for
every event.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ``ties``
     - a center and a neighbor of equal EM, with each tie role
   * - ``split_center``
     - split evaluations whose center column is read in both rows, the tie
       decided in either row
   * - ``neighbor_b_column``
     - a neighbor in the column of a B-slot ring cell, the ring at the limit
       of a working point
   * - ``idle_lane``
     - lanes with no evaluation in a row
   * - ``last_rows_32``
     - 32 maxima in the last 16 rows
   * - ``one_lane_32``
     - 32 maxima on one lane's centers, with the next event's first maximum
       admitted while the position unit reads the last event
   * - ``overflow_33``
     - 33 and 40 maxima, the overflow bit and the kept set
   * - ``saturated``
     - every energy at its maximum, no sum wraps
   * - ``transition``
     - the transition program's rows read with the old bank map while the
       new map writes
   * - ``random``
     - showers, jets, noise and pileup from ``l1trig.events``

After the clean run the target plants a flipped bit in a copy of the expected
frames and requires exactly that case to fail (``make columns-sim``).
``make cluster-cells`` proves with Yosys that the units with library cells
placed by hand equal their RTL without them, and that a planted carry-chain
fault is found.

Release periods
---------------

Three unit testbenches cover periods other than 90 cycles. In
``tb/unit/tb_cluster.sv`` the stimulus of ``tb/unit/cluster_cases.py``
releases the last events of its third segment 90, 99 and 178 cycles apart
after a pause, gives each event's header at its own release, and the
expected frames follow the framer's idle rule cycle by cycle.
``tb/unit/tb_readout_period.sv`` (``make readout-period``) drives the readout
with the header at R + 94 and the frame at R + 194 of each event and one
period of 93 to 178 cycles or a pause of 1,260 cycles, with and without idle
frames in the pause, and checks the header and frame in every event's slot,
the bunch in the accept window and that no slot is left WRITING, PINNED or
EXPIRED. ``tb_ctrl`` checks that consecutive releases are 90 or at least 155
cycles apart and counts the releases skipped for a period of 91 to 154
cycles, which must be at least one.

Register access
---------------

``tb_ctrl`` derives the cycle in which each response is due from the register
map and from the handshake as the bus sees it. ID, STATUS, table writes,
BAD_ADDRESS and a processing access taken while STATUS[7] is 1 are due in the
cycle after the acceptance. Any other processing access is due in the cycle
after the bus sees the acknowledge or the closed flag, or 1025 cycles after
the acceptance. Every response must come in exactly that cycle, also when it
is the first cycle of a system reset, and a response without an outstanding
access fails. The section "system reset at a response" starts a system reset
of one to four cycles in the cycle of a response to ID, STATUS, BAD_ADDRESS,
a table write, a SEED write and read, and IN_RESET at once and after the
closure. The run fails unless at least one response falls in the first cycle
of a system reset.

``tb_ctrl`` also checks the readout register port of the control unit against
the accesses that it launched. Every executed write of ACCEPT_LATENCY, KEEP or
BUSY_LEVEL must give exactly one ``readout_write`` pulse, in its execution
cycle, with the register number and bits [7:0] of the data, and no other
access may give one. The section "readout registers" writes the three
registers with a SEED write after each, writes MISSED_ACCEPTS (BAD_ADDRESS,
nothing launched), reads all four while the testbench answers each with a
value of its own, and writes BUSY_LEVEL once into a processing reset at its
arrival and once just before a reset. At the pins, ``udp_readout`` writes and
reads the readout registers over RGMII, and it runs in CI.

``tb_eth`` offers a DAQ record without a session and sends a STATUS request
100 cycles later. The record must be taken whole within one datagram time
(1418 byte times with preamble and gap). The reply must start after the last
record byte has been taken, and at most one datagram time later after its
request than a reply sent without a record.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``top-cases``
     - write every directed case into ``tests/cases``
   * - ``top-run TOP_CASE=name``
     - build the RTL simulation if needed and run one case, log in
       ``build/top/logs``
   * - ``top-smoke``
     - run ``smoke`` (a CRC error), ``reset_sys`` (a system reset and a
       move through the fallback clocks) and ``udp_readout`` (the readout
       registers and DAQ datagrams over RGMII), the run in CI
   * - ``top-run-list TOP_LIST="a b"``
     - run a list of cases, default ``smoke lane_maxima overflow latency_skew``
   * - ``top-full``
     - run ``full_rate``, ``compact_patch``, ``dense_map``, ``reload`` and
       the cases of ``top-resets`` (release runs)
   * - ``top-resets``
     - run ``clock_loss``, ``clock_loss_long``, ``fallback_idle`` and
       ``reset_sys``
   * - ``top-ethernet``
     - run ``udp_registers``, ``udp_readout`` and ``udp_reset``
   * - ``top-writes``
     - run ``release_raise``, ``release_lower``, ``phase_sync_run``,
       ``reference_move`` and ``links_off``, also part of ``top-all``
   * - ``top-coverage``
     - run the short, the release and the Ethernet cases with line coverage,
       list the coverage of every file and fail below 90% of the lines under
       ``rtl/``
   * - ``top-selftest``
     - build the stand-in simulation and run the self-test
   * - ``top-selftest-cases``
     - run the cases of ``TOP_LIST`` on the stand-in with its expected frames
   * - ``top-netlist``
     - synthesize ``node_top`` and write its netlist
   * - ``top-xcheck``
     - run the four-state check on that netlist
   * - ``top-xcheck-selftest``
     - run the four-state check on the probe module, complete and broken
   * - ``gls-node``
     - synthesize ``node_top`` with the flow's script, run the four-state
       check, the ``smoke`` case and the equivalence proof of the simulated
       copy on its netlist (release runs)
   * - ``columns-sim``
     - the column evaluation against the model, with the planted frame fault
   * - ``cluster-cells``
     - equivalence of the hand-placed library cells with their RTL

The targets run from the repository root, through the top-level Makefile or
with ``make -f mk/top.mk``. The RTL file list is ``rtl/files.f`` when it
exists, and otherwise every file in ``rtl/`` except ``io_shell_top.sv``, with
the package first.

Not covered yet
---------------

No case exercises the following yet.

* A system reset without a processing reset, and a processing reset without
  a clock move. The node has no reset pin, so both are left to the unit
  testbenches.
* A reset of the MAC receive domain alone. It follows the system reset in
  ``udp_reset``, which has no pin of its own.
* Links that lose alignment during a run (link down flag).
* Tables other than the threshold and gain table of set 0 loaded over UDP.
  The other tables are loaded through the test port.
* Which frame is lost when the MAC receive buffer overflows, the TIMEOUT
  status of an access, a DAQ datagram cut short by a system reset, and the
  readout across a system reset.
* Gate-level runs of any case but ``smoke`` on the synthesized netlist.
* Readout register writes in the random traffic of ``tb_ctrl``, which
  writes them only in its section "readout registers".
