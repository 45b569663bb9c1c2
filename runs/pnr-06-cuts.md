# Full device after the flip-flop cuts: the route still does not converge

Run outside CI on the netlist of 5831fe6 (`make synth`, 40,217 LUT4, 9,296
CCU2C, 969 DPR16X4, 58,024 flip-flops, 189 EBR, 100 multipliers), which
carries the center EM in the core words and reads the column programs
through the blocks' output registers. nextpnr packs it into 67,619 logic cells
(80%) and 58,024 flip-flops (69%), against 67,444 and 61,776 for a0f6760
(runs/pnr-05-columns.md). Every run used the flow's device, LPF and column
floorplan, router2, no `--timing-allow-fail`, `--threads 2` and the
router's heatmaps:

```
nextpnr-ecp5 --85k --speed 8 --package CABGA554 --lpf constraints/node.lpf --placer static \
  --pre-place flow/floorplan.py --router router2 --seed S --threads 2 --router2-heatmap heat ...
FLOORPLAN_REGIONS=1 nextpnr-ecp5 ... --placer static --seed 1 ...      # slices bound to their columns
nextpnr-ecp5 ... --placer heap --seed 1 ...                             # HeAP
nextpnr-ecp5 ... --placer static --seed 3 --no-tmdriv ...               # without timing weights
```

## Placement

| Run | Result |
|---|---|
| static, seeds 1 and 3 | legal in about 25 minutes, HPWL 994,552 and 1,000,426 after strict legalisation, 873,231 and 874,296 after annealing (a0f6760 seed 1: 1,191,334 and about 926,000) |
| HeAP, seed 1 | `Unable to find legal placement for cell 'clustering.table_unit.entry_TRELLIS_FF_Q_894'`, and on a second try `right.gen_link[0].receiver.tap_valid_TRELLIS_FF_Q` |
| static, seed 1, each slice bound to the fifth of its EBR row's band (`FLOORPLAN_REGIONS=1`) | analytic placement reached an HPWL of 795,233, and strict legalisation of 70,102 cells had not finished after 62 minutes and was stopped |
| static, seed 3, `--no-tmdriv` | legal, HPWL 974,217 after strict legalisation |

The masked center registers are gone from the slices, but HeAP still finds
no site for flip-flops elsewhere in the node, so it stays unusable at this
utilisation. The placer's estimate of clk_proc is 52.1 and 54.3 MHz and of
clk_sys 70.7 and 68.0 MHz on seeds 1 and 3.

## Routing

Overused wires by router2 iteration:

| Run | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| a0f6760, seed 1 (runs/pnr-05-columns.md) | 137,186 | 105,550 | 96,800 | 98,025 | 104,216 | |
| 5831fe6, seed 1 | 132,403 | 99,011 | 87,081 | 85,542 | 90,130 | |
| 5831fe6, seed 3 | 132,643 | 99,311 | 87,665 | 86,498 | 90,222 | 97,674 |
| 5831fe6, seed 3, `--no-tmdriv` | 135,115 | 102,667 | 94,944 | | | |

The cuts lower the overuse by about a tenth at every iteration, and the
fewest overused wires (85,542) come at the fourth iteration, as on every
earlier netlist, after which the overuse rises again. The runs were stopped
after the fifth and sixth iterations. Without the timing weights the router
does no better, so the stall does not come from critical nets that refuse
detours.

The device's general wires fill up. Counted with their span by
`flow/wire_use.py`, seed 3 takes:

| Iteration | Horizontal | Vertical | H06 | H02 | V02 | V06 |
|---|---|---|---|---|---|---|
| 1 | 73.8% | 62.0% | 87% | 59% | 72% | 57% |
| 4 | 86.0% | 76.6% | 89% | 85% | 87% | 69% |
| 5 | 89.1% | 80.3% | | | | |

The six-tile horizontal wires are 87% in use at the first iteration, when
every net still takes its shortest path. Overuse is spread evenly over the
die, a little lower at the edges, with no hot spot.

## Cause

`flow/net_spans.py` sums the bounding boxes of the placed nets of seed 3
(a placement-only run with the same flags, `--no-route --write`), in tiles:

| Group | Nets | Width | Share | Height | Share |
|---|---|---|---|---|---|
| column slices (inside) | 26,136 | 91,925 | 17.6% | 47,447 | 13.5% |
| column records into the reduction network | 4,800 | 80,306 | 15.4% | 21,563 | 6.1% |
| lane tails (inside) | 23,161 | 32,562 | 6.2% | 24,851 | 7.1% |
| candidate memory reads into the position unit | 1,600 | 28,063 | 5.4% | 2,021 | 0.6% |
| threshold and gain units | 5,799 | 25,941 | 5.0% | 20,614 | 5.9% |
| store port A words | 1,440 | 25,357 | 4.9% | 13,128 | 3.7% |
| column programs | 5,105 | 18,923 | 3.6% | 8,813 | 2.5% |
| core-word transport | 5,211 | 11,623 | 2.2% | 19,407 | 5.5% |
| whole node | 151,580 | 522,593 | | 351,157 | |

The slices with their port words, slot bits and programs take about 28% of
the horizontal extent and the records another 15%. A record crosses about 17
tiles on average, because the five columns of an EBR row span the die's
width and the pairs of the reduction network sit between them. No other
group exceeds 6%, so no single change of placement or of one unit removes
the quarter of the demand that the router would need, which is what
runs/pnr-04-floorplan.md estimated for the first arrangement as well. The
flip-flop cuts shortened placement and lowered the overuse, but the node's
logic, and above all the slot choice of 8 lanes in 20 columns that the
program format fixes, needs more wire than the LFE5U-85F offers at 80% of
its logic cells.

## Attempts on the column evaluation

| Attempt | Change and its reason | Best figure | Limit |
|---|---|---|---|
| 1, a0f6760 (runs/pnr-05-columns.md) | slots cleared in the choice LUTs, so that the slices' reset masks no longer kept the placer from legal sites | 96,800 overused wires at the third iteration | legalisation spread the slices away from their RAMs at 80% of the logic cells |
| 2, 5831fe6 | 3,752 flip-flops and the slices' last reset masks removed, so that legalisation moves less | 85,542 at the fourth iteration | 86% and 77% of the general wires in use |
| 3, 5831fe6 with `FLOORPLAN_REGIONS=1` | each slice bound to its column, so that its logic stays beside its RAMs | no legal placement within 62 minutes | the legaliser finds no room inside the bounds at this utilisation |

HeAP and a route without timing weights were tried beside the second
attempt and did no better.

## Placement picture

`pnr-06-placement.png` is the placement-only run of seed 3, drawn by
`flow/placement_png.py --columns` (slices of EBR rows 0 to 3 in yellow, blue,
orange and purple, the reduction network green, the lane tails red, every
other cell grey).

## Not run

No route finished, so no routed timing, hold or crossing figure exists, and
no bitstream was packed.
