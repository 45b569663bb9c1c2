# Top-level cases after the flip-flop cuts, and the densest-list map

The thirteen top-level cases were run on 5831fe6, in which the center EM
travels in the core words and the column programs are read through the
blocks' output registers, with `make -f mk/top.mk top-all`. The case files
did not change. The new case `dense_map` (85bbd43) was run alone on the same
RTL with `make -f mk/top.mk top-run TOP_CASE=dense_map`. Every frame of every
case was equal to the model's, and no frame slot was empty outside a clock
move.

| Case | Frames compared | Latency on a0f6760 | Latency on 5831fe6 (cycles) | Result |
|---|---|---|---|---|
| smoke | 4 | 139.93 | 139.93 | pass |
| lane_maxima | 3 | 140.02 | 140.02 | pass |
| overflow | 3 | 139.81 | 139.81 | pass |
| latency_skew | 4 | 139.76 | 139.76 | pass |
| full_rate | 120 | 140.79 | 140.79 | pass |
| compact_patch | 120 | 140.12 | 140.12 | pass |
| dense_map | 120 | | 139.92 | pass |
| reload | 12 | 139.78 | 139.78 | pass |
| clock_loss | 10 | 139.77 | 139.77 | pass |
| clock_loss_long | 4 | 140.86 | 140.86 | pass |
| reset_sys | 6 | 139.85 | 139.85 | pass |
| udp_registers | 6 | 139.94 | 139.94 | pass |
| udp_readout | 46 | 139.96 | 139.96 | pass |
| udp_reset | 5 | 139.84 | 139.84 | pass |

The latencies are those of a0f6760 to the hundredth of a cycle, since
neither change moves a register stage. Within each case the spread was at
most 376 ps (compact_patch). The clock-loss cases show the same latency
before the stop and after the return, and the same empty slots at each move
as in runs/top-05-frames.md.

`dense_map` loads every link with 120 events on the densest-list map, where
every cell has eight neighbors and twelve ring cells, with the default
cabling. The scheduler fits its program in 77 of the 80 rows, and 49 of the
120 events have more than 32 maxima. A copy of the case with one bit of
event 57's expected frame flipped failed on that event (119 passed, 1
failed).

Not run here: coverage, which the release run repeats with `dense_map` in
the list.
