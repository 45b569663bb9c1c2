# Event timing beyond one period

The specification times every unit from the release of its own event, and a
new RELEASE value, a new synchronization, a change of the reference link or a
pause of the releases (no link enabled) gives periods other than 90 cycles.
Several units took an event's timing from later releases instead:

- The cluster restarted one phase count at every release. The rows of an
  event were started two cycles after the next release and its frame thirteen
  cycles after the release two later, and its set, header and run flag
  stepped at each release. RELEASE raised from 3 to 10 delayed the rows and
  frame of the events in flight by seven cycles, a skipped release held a
  frame 89 cycles, and with no link enabled the last frame waited until the
  releases resumed (11.7 us).
- The event header was taken four cycles after the next release.
- The readout shifted its three per-event records at each release, so the
  header, window entry and frame of an event went to the record of another
  event once a period exceeded 93 cycles.
- The gather's port B reads are kept off the write rows of a release exactly
  90 cycles later, so a period of 91 to 154 cycles let the next event's
  writes replace ring cells of the last one.
- The framer sent idle frames only from a reset to the first frame start, so
  the pairs fell silent on the fallback once releases stopped, and the first
  event frame could follow a reset idle frame by 27 cycles.

## Fix

- `rtl/cluster.sv` counts from each release through three chained counts
  (release to R + 80, R + 80 to R + 169, R + 169 to the frame start at
  R + 193), each shorter than the shortest period, and hands the set, header
  and run flag on at R + 80 and R + 169.
- `rtl/node_top.sv` takes the header at R + 94 from a count started at the
  event's own release.
- `rtl/readout.sv` hands each record on at R + 89 and R + 179 and writes the
  first frame after that hand-off, which is the event's own. Frame words take
  the result port ahead of a header, which waits.
- `rtl/event_timing.sv` also skips a release that would end a period of 91 to
  154 cycles, so periods are 90 or at least 155 cycles.
- `rtl/out_framer.sv` sends an idle frame one period after every frame start
  while no event frame is due. When an event frame is due within two periods,
  the idle frame before it waits for the midpoint, so every frame is followed
  by at least 70 zero cycles and no gap exceeds 135 cycles where the frames
  move to the phase of the releases. The decision is registered a cycle
  ahead. The cluster gives the framer the wait to the oldest event's frame.

## Tests

The top-level cases `release_raise`, `release_lower`, `phase_sync_run`,
`reference_move`, `links_off` and `fallback_idle` and the frame spacing check
of every case were written from the specification beside the change. On
4533497 all six cases fail, and the spacing check fails every case at
bring-up (gaps of 46 to 52 cycles) and at clock moves (21 to 89 cycles). The
testbench's expectation of events lost at a RELEASE or reference move was
then set to the new skip rule (one event for a move of 1 to 64 cycles later
or 1 to 25 earlier, two for 26 or more earlier).

| Case or check | 4533497 | this change |
|---|---|---|
| `release_raise` (3 to 10, then 11) | events 3 and 4 seven cycles late | 12 passed, 1 event lost at each write |
| `release_lower` (11 to 4, then 3) | event 3 at 1923 ns latency, a frame in event 5's slot | 14 passed, 1 event lost at each write |
| `phase_sync_run` (three writes) | event 8's slot holds event 7's frame | 14 passed |
| `reference_move` (link 1, 3 cycles later) | events 3 and 4 three cycles late | 11 passed, 1 event lost |
| `links_off` (10 us without a link) | event 4 at 11.67 us latency | 10 passed |
| `fallback_idle` (LINK_ENABLE 0 and 0xFFFF0000 on the fallback) | no frame in 10 us | 13 or more idle frames in each 10 us window |
| frame spacing, every case | fails at bring-up and at moves | shortest 90.00 cycles in every case |
| `tb_cluster` with periods of 90, 99 and 178 cycles and a pause | 242 mismatches | passes, 2,929 cycles |
| `tb_readout_period`, periods 90 to 178 and a pause with idle frames | fails from 94 cycles on (header of event 5 in event 6's slot, a slot left EXPIRED) | 11 of 11 pass |
| `tb_ctrl`, every release gap and the middle gaps counted | "releases 92 cycles apart" | 3 seeds pass, 6 to 8 middle gaps skipped |

The `tb_readout_period` figures on 4533497 come from the same testbench with
the old record names. Every existing top-level case passes with the same
latency as before (139.77 cycles in `clock_loss`, 1,164.8 ns). The events
released before each write leave at their usual latency (1,164.8 ns at
RELEASE 3, 1,231.4 ns at RELEASE 11).

One gap of exactly 135 cycles was seen, in `udp_reset` on the fallback, where
the frames moved to the phase of the first release after the oscillator stop
(a grid move of 375 ns). The testbench's slot count rounded one and a half
periods up to a missing frame, and now counts a gap of up to one and a half
periods as a moved grid. A frame cut short by the reset of a clock move is
now accepted at a move, as the specification allows (`clock_loss`, 762.52 us).

At the pins the pairs carry no frame word for 1.73 to 2.23 us at a bunch
clock move (`clock_loss`, `clock_loss_long`, `fallback_idle`,
`udp_registers`), two frame slots at each move, as before.

## Timing and size

Out of context at 160 MHz, the rest of the cluster first reached 143.0 MHz
on seed 1, with the idle decision's compare on the path to the frame
registers. With the decision registered a cycle ahead it reaches 154.5,
162.6 and 155.9 MHz on seeds 1 to 3, each limited by a multiplier of the
position unit and the register that takes its product (1.8 to 1.9 ns of
route), which this change does not touch.

```
ERROR: Max frequency for clock 'clk_proc': 154.46 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock 'clk_proc': 162.58 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock 'clk_proc': 155.93 MHz (FAIL at 160.00 MHz)
```

Line coverage over the 20 cases is 98.2% of `rtl/` (2,618 of 2,665 lines,
`make -f mk/top.mk top-coverage`), with `cluster.sv` at 102 of 102.

The readout reaches 172.0 MHz (processing) and 180.6 MHz (system), and the
control unit 186.0 and 252.5 MHz. The node's netlist (`gls-netlist`) has
40,049 LUT4 and 58,127 flip-flops against 40,185 and 58,024 before. Its
four-state run passes from 20 to 39.7 us, across the move to the link
clocks at 34.7 us, its smoke case passes bit-exact at 139.93 cycles, as on
2644ea1, and ABC proves the simulated copy equivalent to the netlist
("Networks are equivalent", 1,053.7 s).

## Not checked

No case lowers RELEASE by 26 cycles or more (two events lost) or raises it
by 65 or more (none lost), and no case moves the reference to an earlier
link. The full-device route was not run with this change.

## Correction: gaps after a release skipped at a shortened period

The Fix list above says that no gap exceeds 135 cycles where the frames move
to the phase of the releases. That holds only where the next event frame is
due 180 cycles or more after the last frame start (after a reset, a pause or
a release moved later). When the releases move d cycles earlier, the release
that would end a period of 90 - d cycles is skipped, the next event frame
starts 180 - d cycles after the last one, and an idle frame between them
would leave fewer than 70 zero cycles on one side, so none is sent. The
design is unchanged; Interface, section Output timing, now states both cases.

Run on a214e5e with the documentation change (the RTL differs only in a
comment of `rtl/out_framer.sv`), `make -f mk/top.mk top-run TOP_CASE=...`:

| Case | Write | Gap between the frame starts around the skipped release |
|---|---|---|
| `release_lower` | RELEASE 11 to 4, release 7 cycles earlier | 173 cycles (grid moved by -58,333 ps, one empty slot) |
| `release_lower` | RELEASE 4 to 3, release 1 cycle earlier | 179 cycles (grid moved by -8,334 ps, one empty slot) |
| `release_raise` | RELEASE 3 to 10, release 7 cycles later | 187 cycles split by an idle frame (grid moved by +4 and +3 cycles) |
| `reference_move` | reference 3 cycles later | 183 cycles split by an idle frame (+2 and +1 cycles) |

All four cases pass as before (release_lower 14 passed, release_raise 12,
reference_move 11, phase_sync_run 14). The testbench prints the empty slot
at a write and does not fail on it. No case moves the reference link
earlier, and no testbench check bounds the gap at 179 cycles.
