# Full device, third attempt: placed, routing does not converge

Run outside CI on three netlists: the one of c5093e7 (RTL unchanged up to
3074592, `build-r5`), the one of 8affc5a (`build-r7`) and the one of e1e185d
(`build-r9`). Each seed ran
nextpnr with the flow's flags and, to keep a failing result for diagnosis,
`--timing-allow-fail`:

```
nextpnr-ecp5 --85k --speed 8 --package CABGA554 --lpf constraints/node.lpf --placer static \
  --router router2 --timing-allow-fail --seed S --json node_top.json ...        # c5093e7, seeds 1-3
make route-seed FLOW_BUILD=... SEED=S ROUTE_FLAGS="--router router2 --timing-allow-fail"   # 8affc5a, seeds 1, 2, 4
make route-seed FLOW_BUILD=... SEED=3 ROUTE_FLAGS="--router router1 --timing-allow-fail"   # 8affc5a, seed 3
make route-seed FLOW_BUILD=... SEED=S ROUTE_FLAGS="--router router2 --timing-allow-fail"   # e1e185d, seeds 1-3
make route-seed FLOW_BUILD=... SEED=4 ROUTE_FLAGS="--router router1 --timing-allow-fail"   # e1e185d, seed 4
```

No run finished routing, so no routed timing, hold or crossing figure of the
node exists yet. The placement is shown in `pnr-03-placement.png` (8affc5a,
seed 1, placed without routing), one dot per placed cell colored by top-level
instance, the cluster in red.

## Routing

Router2 lists the overused wires after every iteration. On the first two
netlists the overuse fell by a quarter in the second iteration and then stalled near
90,000 to 105,000 wires, with iterations of 10 to 20 minutes.

| Netlist | Seed | Iteration 1 | 2 | 3 | 4 | 5 |
|---|---|---|---|---|---|---|
| c5093e7 | 1 | 134,803 | 107,752 | 99,794 | 102,510 | 104,039 |
| c5093e7 | 3 | 127,698 | 97,685 | 87,827 | 86,583 | |
| 8affc5a | 1 | 125,891 | 99,824 | 93,570 | 97,294 | 103,441 |
| 8affc5a | 2 | 127,366 | 103,908 | 98,077 | | |
| 8affc5a | 4 | 131,011 | 107,333 | 102,754 | | |

Router1 routes arc by arc and slows down as the die fills. On the seed-3
placement of c5093e7 it had 242,565 of 327,266 arcs left after 48 minutes,
routing about 250 arcs per 1,000 iterations. After 111 minutes it still
had 231,080 left when it was stopped. On the seed-3 placement of 8affc5a it
had 222,724 of 306,617 arcs left after 92 minutes.

## Cause

On the first two netlists the node packs into 88 to 92% of the logic cells,
and the lanes, which are
two thirds of the cells, spread over the whole die. A wire-demand estimate
from the placement (net bounding boxes, cells of c5093e7, seed 3) puts the
demand in the middle of the die at about four times that at the edges, and
gives the lanes 32% of it. Next come the candidate memory address of the
lanes (11%), the gather sequencers (7%), the candidate table (5%) and the RAM
outputs of the read crossbar (4%). The widest nets of the c5093e7 netlist
were the candidate memory address (5 bits, 4,805 loads), the processing reset
(1,433) and the release strobe (816).

The placer's estimate of `clk_proc` on them is 17 to 35 MHz on every seed. A
logic depth count of the netlist finds no path much deeper than 15 LUT levels,
and the units reach 146 to 180 MHz alone (runs/ooc-*.md), so the long paths
are the ones that cross the die between units. The event header in `node_top` is one of them: the first
aligned link's bunch is chosen among 32 links at the two die edges, compared
with every link's bunch, and the OR of the errors reaches the control, the
cluster and the readout in the cycle after the link results change.

## Changes in 8affc5a

| Change | Effect |
|---|---|
| each lane reads its candidate memory through a request register of its own, loaded with the table's select registers | no 4,805-load net, same read cycle, an assertion in the cluster compares the copies with the position unit's request |
| last reset stage and release register copied per side, gather and cluster, as library flip-flops | loads per copy 150 to 400 |
| multi-term sums kept as carry-chain adder trees (`maccmap -unmap` after `alumacc`) | 52,867 to 42,951 LUT4, 7,077 to 9,530 CCU2C |
| ring mask as the synchronous reset of the ring sum | 337 LUT4 less per lane |

Packed, the node went from 77,135 to 73,837 logic cells (92% to 88%). The
placer's estimate did not improve, and router2 started from about 5% fewer
overused wires. The candidate memory address still spans each lane, because
a lane's memories are spread as widely as the lane (its share of the wire
demand stayed at 11%).

## Changes in 1010ca4 and e1e185d

The lanes were cut by a fifth (runs/ooc-cluster.md, section Lane logic
cells) and the event header was formed in four register stages. The node
packs into 65,776 logic cells (78%). The thirteen top-level cases, the
cluster and readout testbenches and the lint pass on e1e185d with the same
frames and latencies as before. Four seeds of this netlist were placed
and routed in the same way (router2 on seeds 1 to 3, router1 on seed 4).

| Placer estimate (MHz) | clk_proc | clk_sys | sclk_left | sclk_right | rxc |
|---|---|---|---|---|---|
| 8affc5a, seeds 1 to 4 | 16.7 to 34.9 | 54.0 to 79.4 | 121.3 to 138.0 | 88.6 to 133.2 | 103.6 to 117.9 |
| e1e185d, seeds 1 to 4 | 46.5 to 63.7 | 61.5 to 76.0 | 68.4 to 133.1 | 122.2 to 142.8 | 128.6 to 139.7 |

The placer's estimate of `clk_proc` rose from 17 to 35 MHz to 46 to 64 MHz,
and `rxc` and `sclk_right` now pass it, but routing did not improve.
Router2 stopped at about 110,000 overused wires (seed 1: 130,744, 114,661,
112,512 in the first three iterations; seeds 2 and 3: 129,374 and 128,599,
then 111,468 and 112,417), and router1 still had 267,973 of 305,650 arcs
after 35 minutes. A quarter fewer logic cells did not make the node
routable, so the congestion comes from the long nets rather than from the
cell count: the read crossbar from the RAM outputs to all eight lanes, and
each lane's own nets, since every lane spreads over the whole die. The next
attempt should give the lanes a floorplan and register the crossbar beside
the RAM columns.

A fifth run of seed 1 with `--router2-heatmap` wrote the congestion after
router2's first iteration (the option is not honored when a placed netlist
is routed without placing it again). By net, the overuse falls on the lanes'
own nets (34.5%), the RAM outputs of the read crossbar (`port_a` 9.8%,
`port_b_sum` 4.5%, `port_b` 1.8%), the gather sequencers (8.2%), the lane
fields from the sequencers to the lanes (3.5%) and the threshold and gain
units (3.2%). By wire type it is on the length-2 and length-6 wires, of
which 53 to 65% are in use. By place it covers the whole die, densest in
the middle (columns 40 to 100, rows 24 to 88) at two to three times the
level near the edges.

## Not run

Timing, hold and crossing checks of a routed node, the pack step of a routed
node and its bitstream. The picture comes from a placement without routing.
