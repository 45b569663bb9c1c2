# Link recovery after a lost clock

Run outside CI on commit a13776a (the RTL of that commit with the testbench and
cases of its parent):

```
make -f mk/top.mk top-sim TOP_BUILD=build/top
build/top/node/Vtb_top +case=tests/cases/<case>
```

## Causes

In the Verilator runs the eye of a link is bounded only where its transitions
meet a sampling edge, where the sampled bit moves by one, and above about 83
taps, where the delay line model no longer works. Every tap between was a good
tap, yet the sweeps found runs of 10 to 30 good taps. The tap test restarted
the word search at every tap and allowed four frames for a lock. The payload
holds the sync pattern at random places, so a search that started on a false
one lost a frame, and one good tap in five to ten failed. The chosen tap was
the middle of whichever piece was widest.

A link whose piece lay on the other side of its slip point sampled one bit
later, which moves word 0 by a serdes cycle for one offset in four. In
`clock_loss_long` link 0, the phase reference, came back at tap 31 where it
had tap 41, across its slip point at tap 36. The event phase and with it every
release moved a cycle earlier. In `clock_loss` link 11 came back at tap 41,
inside the 19 taps that its 241 ps of drift sweeps its slip point across, and
counted four CRC errors. Every processing reset started a full sweep of every link,
0.41 ms, and no frame was sent until the reference link had aligned again.

## Fix

The word lock now runs on from tap to tap, and a tap is good when the link is
locked at the end of its evaluation and no frame ended with a CRC error while
it was locked. The tap of a centered window is kept through serdes resets, and
a link hunts at it first, sweeping only after 32 frames without a lock. No
sweep starts while the processing clock runs on the fallback, so the taps of
the link clock survive a loss. The realign toggle is no longer reset, since a
reset that turned it back was taken for a request. The output framer sends an
idle frame every 90 cycles from a processing reset to the first frame start,
and the node ties `return_windows` to 2.

## Results

| Case | Events passed, failed | Missing frames | Latency before (cycles) | Latency after |
|---|---|---|---|---|
| smoke | 4, 0 | | 136.93 | |
| lane_maxima | 3, 0 | | 137.00 | |
| overflow | 3, 0 | | 136.81 | |
| latency_skew | 4, 0 | | 136.76 | |
| full_rate | 120, 0 | | 136.79 | |
| compact_patch | 120, 0 | | 137.15 | |
| reload | 12, 0 | | 136.80 | |
| clock_loss | 10, 0 (was 6, 4) | 4 (was 774) | 136.77 | 136.77 |
| clock_loss_long | 4, 0 (was 2, 2) | 4 (was 1138) | 137.86 | 137.86 (was 136.86) |
| reset_sys | 6, 0 | 8 (was 767) | 136.85 | 136.85 |

```
back on the link clocks 36.9 us after the return
links aligned again 43.6 us after the return
0 links with another tap or position than before the stop
no frame from 483662499 to 485711667 ps (2.05 us, 2 frames missing)
no frame from 1319161666 to 1321479167 ps (2.32 us, 2 frames missing)
```

The lines are from `clock_loss_long`. During its 800 us loss 1,065 frames
went out, every one idle. Two frame slots stay empty at each clock move. In
`reset_sys` six more are missing while the oscillator is stopped, because the
fallback PLL stops with it. The latency of `clock_loss_long` is a cycle longer
than that of the other cases because of where link 0 samples its frame, and it
is the same before and after the loss. The previous record gave 137.04 and
137.16 for `lane_maxima` and `compact_patch`, where event 0 now meets the
drifting links at another point of their drift.

## Not run

The gate-level and four-state runs, line coverage, the full-device place and
route, and the primitive and control unit testbenches, whose inputs did not
change. The +iddr_window setting of the link testbench has no effect in
Verilator, so no run closes the eye around the sampling edge.
