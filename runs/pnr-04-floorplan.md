# Full device, fourth attempt: floorplan and placer, routing still does not converge

Run outside CI on the netlist of e1e185d (the same as the third attempt,
runs/pnr-03-route.md), to find out whether the placement, rather than the
netlist, keeps the node from routing. Every run used the flow's device, LPF
and router2 flags with `--timing-allow-fail` and `--router2-heatmap`:

```
nextpnr-ecp5 --85k --speed 8 --package CABGA554 --lpf constraints/node.lpf --placer static \
  --router router2 --timing-allow-fail --seed S --pre-place flow/floorplan.py ...    # regions, seeds 1, 2
nextpnr-ecp5 ... --placer heap --pre-place flow/floorplan.py ...                      # regions, HeAP, seed 1
FLOORPLAN=columns nextpnr-ecp5 ... --placer static --pre-place flow/floorplan.py ...  # store by column, seeds 1, 2
nextpnr-ecp5 ... --placer heap --placer-heap-beta 0.8 ...                             # no floorplan, seed 1
```

## Floorplans

In the third attempt every lane spread over the whole die (a standard
deviation of 26 to 30 columns and 17 to 19 rows for each lane's cells), and
the program RAMs of one sequencer sat in different RAM rows. Two floorplans
were tried, both by fixing blocks and leaving the logic free, because the
static placer's analytic step does not honor region constraints.

`flow/floorplan.py` (`make route-seed FLOORPLAN=1`) divides the die into
eight regions of 32 columns by half the rows, one per gather group, and fixes
in region g the ten store RAMs that sequencer g addresses, the sequencer's
program RAMs, the two table RAMs and two multipliers of threshold-and-gain
unit g, and the eight multipliers of lane g (240 blocks). The second
(`FLOORPLAN=columns`, run from a scratch copy of the same code before it was
added to the script) fixed only the 80 store RAMs, the four RAMs of a read column side by side and five columns to a RAM
row in a snake order, so that the columns that each lane adds first lie close
together.

`pnr-04-placement.png` shows the regions run (seed 1), one color for each
lane and grey for every other cell. The lanes now keep to their regions
(standard deviation 13 to 18 columns and 10 to 13 rows), and the placed
wirelength fell by 7%.

| Placement | Seeds | Placed wirelength | Overused wires, iteration 1 | 2 | 3 |
|---|---|---|---|---|---|
| static, no floorplan (third attempt) | 1, 2, 3 | 892,172 to 921,791 | 128,599 to 130,744 | 111,468 to 114,661 | 112,512 |
| static, group regions | 1 | 855,008 | 130,580 | 105,685 | 102,283 |
| static, group regions | 2 | 852,015 | 130,061 | 107,000 | |
| HeAP, group regions | 1 | 939,513 | 131,575 | 108,636 | |
| static, store by column | 1 | 852,825 | 127,111 | | |
| static, store by column | 2 | 871,778 | 127,923 | 109,172 | |
| HeAP, density at most 0.8, no floorplan | 1 | 1,045,004 | 135,465 | | |

The routes were stopped after the iterations shown, since none moved below
100,000 overused wires.

## Cause

Both floorplans moved the congestion between the lanes and the read
crossbar without reducing it. With compact lanes every RAM output must reach
all eight regions, and the crossbar's share of the first iteration's overuse
rose from 16% to 27% while the lanes' own nets fell from 35% to 28%:

| Share of overuse, iteration 1 | No floorplan | Group regions | Store by column |
|---|---|---|---|
| lanes' own nets | 34.5% | 27.6% | 32.7% |
| `port_a`, `port_b_sum`, `port_b` | 16.1% | 27.2% | 19.8% |
| gather sequencers | 8.2% | 4.4% | 6.7% |
| table and position unit | 10.3% | 11.1% | 9.4% |

The first router2 iteration routes nearly every net on its shortest path.
Counting each wire by its length (1, 2 or 6 tiles), those routes already
take 65 to 75% of the device's horizontal and vertical wires in every run:

| Run | Horizontal | Vertical |
|---|---|---|
| no floorplan, seed 1 | 74% | 67% |
| group regions, seed 1 | 70% | 70% |
| store by column, seed 2 | 75% | 65% |

A quarter of the wires in use are overused, and a quarter of the overuse
falls on the tiles' own input wires. Spreading the cells more evenly (HeAP
with a maximum placement density of 0.8) left that part unchanged (33,932
wires) and lengthened the rest. The placer's choice changes the figures by a
few percent. The wire demand of the netlist therefore has to fall by about
a quarter before the node can route, which a floorplan cannot do.

Each RAM word reaches every lane by design (Gather, section Slot
organization), so 2,240 bits of RAM output fan out to eight lanes, and each
lane then adds terms from all 20 read columns. A column-major arrangement
would turn this around: a unit beside each read column chooses, masks and
compares the slots of all eight lanes, and each lane's sums are added along
the RAM rows, five columns to a row and then four rows, with only the
center's EM sent back to the columns. Counted as bits times tiles, the
crossbar now needs about 540,000 (2,240 bits, each over a tree of about 240
tiles that reaches eight lane regions). Column-major, the 31 bits of each
lane's partial sums would take 16 steps of about 25 tiles along the rows and
3 of about 30 between them, and the 9-bit center word a tree of about 300
tiles, about 140,000 for the eight lanes. It changes the lane pipeline
and the specification's slot organization, adds two or three cycles of
latency for the center word, and needs a review of its own before any RTL.
It was not tried.

## Not run

Timing, hold and crossing checks of a routed node, its pack step and its
bitstream.
