# Out-of-context timing of the cluster lanes and the candidate path

One `cluster_lane` and the rest of `cluster` were each synthesized with `synth_ecp5` and placed and routed alone for the LFE5U-85F, speed 8, CABGA554, with every clock constrained to 160 MHz and the static placer. The rest of `cluster` is the candidate table with its rank, the position unit with its geometry tables, the output framer, the port-B adders and the per-event bookkeeping. Its lanes are deleted after elaboration, their outputs become inputs (`expose -input`) and the signals that fed them become outputs (`expose`), so the two runs meet at the lane boundary and no logic of the rest is lost for want of a load. Both runs go side by side:

```
make -j2 -f mk/cluster.mk cluster-ooc
```

The target fails unless every clock of both runs reaches 160 MHz. Until the package named the record's cell index `cell_index`, the runs used a copy of `rtl/l1t_pkg.sv` (through `CLUSTER_PKG`) in which the reserved word `cell` was renamed. The last run of each part used the committed package, with the store of 20 read columns of 4 RAMs and the 180-bit lane field.

## Lane

The first lane formed the ring sum of a row in one cycle: EM plus HAD of every A and B slot, then a sum of four. The sum is now spread over three cycles, because the ring is needed only for the isolation products. Port-B words are summed once per RAM in `cluster` and reach the lanes a cycle after port A, so the B slot choice is 10 bits wide instead of 18. Compares became subtractions, whose borrow maps onto the carry chain alone, where `synth_ecp5` otherwise builds a carry chain and LUT logic beside it.

The candidate memory keeps the column energies, the core column mask and the flags. The mask is needed because a core cell with zero EM energy and a column without a core cell both read as zero, and the position unit must know which column holds the k-th core cell. Writing it from the join stage put the local-maximum decision in front of the write enable of 40 distributed RAMs (148.6 MHz), so it is written one cycle later from registers.

When the memory read port was registered for the position unit, Yosys moved both memories into five DP16KD. They are distributed RAM again through `ram_style`. The multiplier inputs then limited the lane: one `core_em` register fed four multipliers placed up to 22 rows apart, and a second copy only halved that. The four working points are now evaluated in successive cycles, so every operand register feeds one multiplier, and the flags are written six cycles after the key. Run 7 is the same lane for 20 columns of 4 RAMs, with a 4:1 slot choice.

| Run | Change | TRELLIS_COMB | TRELLIS_FF | RAMW | Fmax |
|---|---|---|---|---|---|
| 1 | first RTL | 8110 | 1944 | 216 | 109.9 MHz |
| 2 | ring over three cycles, B sums, narrower memory, compares as subtractions | 5633 | 1981 | 164 | 148.6 MHz |
| 3 | memory written from registers | 5633 | 1981 | 164 | 168.1 MHz |
| 4 | read port registered, memories in 5 DP16KD | 4355 | 2307 | 4 | 155.2 MHz |
| 5 | distributed RAM forced, two copies of `core_em` | 5633 | 2158 | 164 | 155.9 MHz |
| 6 | one working point a cycle | 5633 | 2395 | 164 | 164.1 MHz |
| 7 | 20 columns of 4 RAMs, 180-bit field | 6733 | 2846 | 204 | 169.3 MHz |

```
Info:   clk-to-q  0.40  0.40 Source other.Q
Info:    routing  1.09  1.48 Net other[48] (48,59) -> (50,58)
Info:      logic  3.07  4.55 Source right.P1
Info:    routing  1.54  6.09 Net right[1] (50,58) -> (50,44)
Info: Max frequency for clock 'clk_proc': 164.07 MHz (PASS at 160.00 MHz)
```

The worst path of run 6 is a multiplier between its operand and product registers, 3.07 ns of the 6.09 ns in the multiplier itself. In run 7 it is the core mask and the first two adder levels of the core sums, 5.91 ns.

## Table, rank, position and framer

The first run of the rest of `cluster` had two rotating copies of the 32 keys and failed badly on both clocks. The append found each lane's slot with a chain of eight adders behind the table count, and the geometry writes decoded the address, divided by 12 and added the base in one system clock cycle:

```
ERROR: Max frequency for clock  'clk_sys': 78.30 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock 'clk_proc': 53.73 MHz (FAIL at 160.00 MHz)
```

The append now takes three cycles: prefix counts of the key valid bits, then the slot of each lane and the write enables, then the entries and copies. The geometry write takes four system clock cycles. The rank uses four copies, so it takes four steps, and the sum of the counts is split over two cycles. The entry of rank 0 is the one whose counts are all zero, so it is chosen without the sum. With these changes the worst `clk_proc` path moved to the geometry read address (103.4 MHz), which is now the sum of two registers.

The geometry RAMs have a clock-to-output time of 4.26 ns without their output register, which left no room for the byte rotation behind them (134.4 MHz in a run of `position` alone). Both reads are registered before the rotation, which adds one cycle to the position latency. In the same runs, each product of the moments missed by its routing: the operand register and the product register both sat 15 to 20 columns from the multiplier (150.1 MHz). The energy and reciprocal registers are duplicated so that each multiplier has its own operand, but the placer still puts the multipliers far from their registers.

In the table alone, the comparisons of the four copies gathered into one count per entry, and the wires from four distant copies made the worst path (99.0 MHz). Each copy now keeps its own count next to its comparators, and the partial sums add one count of each kind. The rank controls then made the worst path (108.1 MHz), because a compare of the phase counter drove the clock enables of all 3,072 copy bits, so the controls are now registered. The counts still could not all be placed next to their comparators (112.5 MHz, 4.5 ns of routing from a comparator to its count), so the results of each step are registered and counted one cycle later, which adds one cycle to the rank.

With 20 columns the running count that gives each column its place among the core columns became a chain of twenty adders (run 10, 55.5 MHz). Each column's place is now the population count of the mask bits below it. That count of up to 19 bits is the worst path of `position` (run 11, 6.83 ns), ahead of the moment multipliers. The unit therefore misses 160 MHz by 8%, though it has 22% margin at the 120 MHz processing clock. Splitting the count over the lane read cycle, or registering the multipliers inside the DSP blocks (`REG_INPUTA_CLK`, `REG_OUTPUT_CLK` on an instantiated MULT18X18D, whose timing nextpnr models), are the next steps; neither was tried.

| Run | Part | Change | TRELLIS_COMB | TRELLIS_FF | `clk_proc` | `clk_sys` |
|---|---|---|---|---|---|---|
| 1 | all | first RTL, two copies | 13351 | 6042 | 53.7 MHz | 78.3 MHz |
| 2 | all | pipelined append and geometry writes, four copies | 18760 | 9422 | 103.4 MHz | 128.1 MHz |
| 3 | `position` | read address from two registers | | | 134.4 MHz | 196.6 MHz |
| 4 | `position` | RAM outputs registered | 4188 | | 148.5 MHz | 206.3 MHz |
| 5 | `position` | one operand register per multiplier | 4196 | 2472 | 150.1 MHz | 206.4 MHz |
| 6 | `out_framer` | CRC from the registered word | 911 | 338 | 205.8 MHz | |
| 7 | `cand_table` | four copies, one count per entry | 14493 | 7342 | 99.0 MHz | |
| 8 | `cand_table` | counts kept by each copy | 17537 | 8046 | 108.1 MHz | |
| 9 | `cand_table` | rank controls registered | 17519 | 8054 | 112.5 MHz | |
| 10 | all | counts one cycle after the compares, 20 columns | 21730 | 10862 | 55.5 MHz | 202.5 MHz |
| 11 | `position` | column places by population count | 4763 | 2578 | 146.5 MHz | 213.0 MHz |
| 12 | `cand_table` | counts one cycle after the compares | 18383 | 8312 | 117.8 MHz | |

## Size before the cut

`make -f mk/cluster.mk cluster-synth` on the whole of `cluster` reports the figures below. The derived rows are those of the budgets chapter. That chapter counts the 5:1 slot choice of the lanes in the read crossbar row, 1,728 LUT4 per lane, and a carry chain as one LUT4 per bit, which is two per CCU2C.

| Unit | Derived LUT4 | LUT4 | CCU2C | Distributed RAM | FF | EBR | Multipliers |
|---|---|---|---|---|---|---|---|
| one lane, with its slot choice | 4,128 | 4,249 | 475 | 204 x 16x4 | 2,846 | 0 | 8 |
| `cluster` | 40,024 with 8 lanes | 45,314 | 7,582 | 1,632 x 16x4 | 34,104 | 13 | 84 |

Counting a CCU2C as two LUT4, one lane of 20 columns needs 5,199 against 4,128, and all of `cluster` 60,478 against 40,024, which is 72% of the device's 83,640 LUT4 for these units alone. Synthesis of 16-column lane copies with one part removed each gave the main costs of a lane: the A slot choice about 900 LUT4, the ring sum with the B slot choice about 980 LUT4 and 155 CCU2C, the HAD sum, totals and working points about 840 LUT4 and 95 CCU2C.

The rest of `cluster` is far above its derived 7,000. The table with four copies alone synthesizes to 9,763 LUT4, 3,105 CCU2C and 8,312 FF: every copy bit needs a 2:1 choice between loading and rotating, the 128 comparisons take 13 CCU2C each, and every copy keeps its own counts. With two copies it synthesizes to 6,461 LUT4, 1,691 CCU2C and 5,592 FF (`read_slang -G COPIES=2`), and the rank takes eight steps instead of four. The position unit takes 3,878 LUT4, 273 CCU2C, 20 multipliers and 13 EBR: twelve 2048 x 9 RAMs hold both geometry sets as 21 bytes per center, and one holds the reciprocal table.

The rank then took 16 / `COPIES` steps and the frame started at F = 191 + 16 / `COPIES`, which is 195 with four copies.

## Cutting the cluster to the device

The rest of the node needs about 21,000 LUT4 of the device's 83,640, so the cluster must stay near 40,000 LUT4 with a CCU2C counted as two. A fresh synthesis of the committed RTL before the cut gave 45,878 LUT4, 7,574 CCU2C and 1,632 distributed RAMs, slightly more than the figures above, and nextpnr packed it into 76,208 of the 83,640 LUT sites. The cut was made in the four steps below, with `cluster-lint` and `cluster-sim` passing after each.

### Table and rank

The table of 32 entries and its pairwise rank were replaced by one sorted chain of eight keys per lane. A key is admitted when its place among the event's maxima, in evaluation order, is below 32. The place is the count of keys in lower lanes of the same cycle plus the running total of the event, and the total beyond 32 sets the overflow flag. An admitted key goes into its lane's chain in one cycle, because a lane finds at most one maximum a cycle. A key that falls below a full chain, or the last entry it pushes out, is dropped. The top eight of the kept set are always among the best eight of their own lanes, so the chains hold all of them and the result is exactly the specification's table and rank.

After the last row the chains are merged. Two four-way merges each take the largest head of four lanes every cycle and write it to a list of eight. The chain of a winner shifts one cycle after the decision, and the next decision uses that lane's second entry as its head, which keeps the compares off the shift enables. A two-way merge of the two lists then sends a candidate every second cycle, the rate at which the position unit takes them. All eight pops end before the first key of the next event reaches the chains.

A single eight-way merge was tried first. With the pop in the same cycle as the compares it reached 112.1 MHz in the run of the rest, and with the delayed pop 139.7 MHz for the table alone. The two-level merge has one compare level fewer behind each pop.

### Lane memory

Every maximum takes a free slot of its lane's candidate memory, and the slot is given back when the table drops its key. A half then holds at most the eight keys of the chain and three in flight, so each half has 16 slots and the memory is 32 deep instead of 64. A simulation assertion stops the run when an admitted key reuses a slot that a chain entry still holds, and another when a lane finds no free slot.

The flags of a maximum are written six cycles after its key, which can be after its candidate leaves the table. The position unit therefore reads the flags four cycles after the columns, on a port and address of their own.

### Lane logic

Every role mask of the first lane stage is now the synchronous reset of the register it selects (center EM, core EM, core HAD, ring EM and ring HAD of each slot), so the masks take no LUTs in front of the adders. The neighbor compare reads the core EM registers, which hold a neighbor's EM unmasked. Yosys maps a 4:1 choice as a six-input function in four LUT4, so the last level of each A and B slot choice is a PFUMX instantiated under `SYNTHESIS`, which gives two LUT4 per bit.

### Position

The column places are counted within groups of five in the stage that takes the record, and the groups below are added in the next stage. Only the lane addressed loads its read register, so the position unit combines the eight records with an OR instead of an 8:1 choice.

### Results

The cluster after each step, from `cluster-synth`. The last column is the LUT sites of `nextpnr-ecp5 --pack-only`, which include the distributed RAMs and the route-through LUTs.

| Step | LUT4 | CCU2C | Distributed RAM | FF | LUT4 + 2 CCU2C | LUT sites |
|---|---|---|---|---|---|---|
| before | 45,878 | 7,574 | 1,632 | 34,099 | 61,026 | 76,208 |
| chains and merge, slots reused | 39,011 | 5,565 | 816 | 28,235 | 50,141 | |
| masks as resets | 36,501 | 5,566 | 816 | 31,123 | 47,633 | 55,859 |
| PFUMX slot choice, records by OR | 31,677 | 5,565 | 816 | 31,121 | 42,807 | 51,033 |
| two-level merge, registered strobes and candidate | 31,636 | 5,397 | 816 | 31,471 | 42,430 | 50,596 |

Each unit alone, from `cluster-units`, and its out-of-context run at 160 MHz. The Fmax before the cut is that of lane run 7 and of runs 12, 11 and 6 of the rest.

| Unit | Run | LUT4 | CCU2C | Distributed RAM | FF | EBR | DSP | Fmax |
|---|---|---|---|---|---|---|---|---|
| `cluster_lane` | before | 4,249 | 475 | 204 | 2,846 | 0 | 8 | 169.3 MHz |
| `cluster_lane` | after | 3,000 | 472 | 102 | 3,208 | 0 | 8 | 178.8 MHz |
| `cand_table` | before | 9,763 | 3,105 | 0 | 8,312 | 0 | 0 | 117.8 MHz |
| `cand_table` | after | 4,554 | 952 | 0 | 2,689 | 0 | 0 | 161.6 MHz |
| `position` | before | 4,039 | 265 | 0 | 2,578 | 13 | 20 | 146.5 MHz |
| `position` | after | 3,520 | 263 | 0 | 2,663 | 13 | 20 | 159.2 MHz |
| `out_framer` | both | 899 | 3 | 0 | 338 | 0 | 0 | 205.8 MHz |
| rest of `cluster` | after | 8,713 | 1,221 | 0 | 5,729 | 13 | 20 | 162.9 MHz |

The last `make -j2 -f mk/cluster.mk cluster-ooc` passed, with the lane at 178.8 MHz and the rest of `cluster` at 162.9 MHz on `clk_proc` and 205.9 MHz on `clk_sys`. The position unit was also run alone, outside the target, and its `clk_sys` side reached 225.1 MHz. The worst path of the table is now the insertion, from the incoming key through a compare and the place decode to a chain entry (6.19 ns). That of the lane is a working point multiplier between its operand and product registers (5.59 ns, 3.07 ns of it in the multiplier).

The position unit alone missed by 0.5%, because one moment multiplier was placed 1.94 ns of routing from its operand register. The run before the candidate register was added reached 161.0 MHz, with the moment sum and its shift as the worst path (6.21 ns). In the run of the rest the unit met 160 MHz, and the worst path there is the table insertion (6.14 ns). Before the candidate was registered, the rounding and clamp behind the division product fed the framer's store directly and limited the rest to 153.4 MHz. The register delays the candidate by a cycle, so the first one now arrives in the cycle the frame starts, which the framer accepts.

A lane is 3,944 LUT4 with its CCU2C counted as two, against about 3,500 planned, and the table 6,458 against about 4,000. In the table, 64 compares of 23 bits and the chain entries, which load from either neighbor, take most of it. The cluster as a whole is 42,430 LUT4 with CCU2C counted as two, plus 816 distributed RAMs, which is 6% above the 40,000 planned. It packs into 50,596 LUT sites, against 76,208 before.

### Frame delay

The first candidate leaves the table at R + 180 and the frame starts at F = 191, four cycles earlier than before. The frame reaches the pins five cycles after F + 19 and the latest input bit arrives at R + 81, so the latency is F - 57 = 134 cycles against the limit of 150, or F - 51 = 140 when the release point is set for the full skew window.

| Version | F | Latency | Full skew window |
|---|---|---|---|
| four rank copies | 195 | 138 | 144 |
| chains, eight-way merge in one cycle | 189 | 132 | 138 |
| chains, eight-way merge with delayed pop | 190 | 133 | 139 |
| chains, two-level merge | 191 | 134 | 140 |

## Not checked

nextpnr does not analyse hold, so hold was not checked. It does not time the ports of an out-of-context design, so the paths that cross the cut between the lane run and the run of the rest are timed in neither: the store ports into the slot choice, the lane keys into the admission count, the slot returns into the lanes, and the read hits and addresses into the lane memories with their records back. Each run used the default placer seed only. The geometry RAMs are written in `clk_sys` and read in `clk_proc`, and no path between the two clocks passes outside the RAMs. The PFUMX of the slot choice is checked in simulation only through its behavioral form, and no gate-level simulation of the cluster was run.

## Lane logic cells

The node packed into 88% of the logic cells and the router did not converge, with the lanes at about 60% of the logic. One lane, synthesized with the flow's script and packed with `nextpnr-ecp5 --pack-only`, took 5,003 logic cells. Apart from the slot choice (1,120 LUT4, set by the organization) and the candidate memory (612 cells, since every TRELLIS_DPR16X4 blocks six logic-cell sites), the largest parts were the role masks in front of the adders, the OR that joins the two rows of a split evaluation, and 504 cells that nextpnr adds to the carry chains. nextpnr gives every chain a feed-in cell for its carry-in, even a constant one, and a feed-out cell for its carry-out, even one without a load. That costs four logic cells per chain, and the lane had 126 chains.

The changes keep the cycle of every port and the lane results. Three of them rely on the Gather chapter (Bank map, Read order and Evaluation split): core cells sit in distinct columns, a lane evaluates at most one center per row, and the center of a split evaluation is read in both rows. On a program that breaks these rules the lane now gives other results than before. The changes are:

- The ring and core masks are the synchronous resets of the registers that take a column (column EM, column total, A ring word). They are registered inverted, so no inverter LUT sits in front of a reset.
- The second row of a split evaluation loads only its own core columns through the clock enable, instead of an OR of 200 bits.
- The core total is summed as EM plus HAD per column, from the same adders as the ring, so HAD has no masked copy and no adder tree of its own.
- Independent sums of a stage share carry chains, each term with a leading stop bit. Yosys splits an adder at bits where both operands are constant (`opt_expr -fine` inside `synth_ecp5`), so the stop bits come from two LUT4 instances. The lane has 46 chains instead of 126.
- The neighbor tests take the low role bit as the tie bit. A column without a core cell reads zero and passes whenever EM >= 1, which the seed test now checks together with EM >= SEED.
- The roles are not gated by the valid bit, an unused B slot is zeroed by the spare input of its choice LUTs, and the candidate memory keeps the core mask inverted, which the read LUTs undo.
- The core EM, ring and total of a first row are kept in registers that are reset unless the next row joins, which takes the join gating out of the key path.
- The mask of the left term of every core EM pair is folded into hand-placed CCU2C cells (INIT 16'hC6CC, D high), whose halves propagate (!clear & left) ^ right and generate right.

Chain length shows in the timing, because the analysis follows the carry through the stop bits. One chain for the four working-point compares drew the product registers away from their multipliers (155.9 MHz, 1.89 ns of routing from a multiplier to its register), and pair and quad chains of 28 to 33 cells gave 157.9 and 160.3 MHz. The compares are again one chain each, and every pair chain (at most 22 cells) feeds one quad chain (at most 12 cells).

| Step | Change | LUT4 | CCU2C | FF | Logic cells |
|---|---|---|---|---|---|
| 0 | before | 2,365 | 760 | 2,708 | 5,003 |
| 1 | ring and B masks registered inverted | 2,325 | 760 | 2,708 | 4,963 |
| 2 | row join by clock enable | 2,143 | 760 | 2,708 | 4,781 |
| 3 | core total from EM plus HAD | 1,987 | 765 | 2,922 | 4,631 |
| 4 | neighbor and seed tests on shared chains | 1,968 | 757 | 2,882 | 4,524 |
| 5 | ring, total and join sums on shared chains | 1,943 | 742 | 2,882 | 4,205 |
| 6 | core EM sums on shared chains, chains shortened | 1,958 | 739 | 2,882 | 4,230 |
| 7 | roles ungated, B slot zeroed in the choice, core mask inverted | 1,891 | 739 | 2,862 | 4,163 |
| 8 | tie bit from the role, first-row registers | 1,837 | 739 | 2,902 | 4,113 |
| 9 | left core EM mask in the carry cells | 1,750 | 739 | 2,902 | 4,026 |

The figures of the table are those of the flow's script, as are the first two rows below. The other two are from `make -j2 -f mk/cluster.mk cluster-ooc CLUSTER_BUILD=build/h-lane`, whose lane synthesis runs `synth_ecp5` alone. Every row has 582 to 583 PFUMX (763 in `cluster-ooc` before), 102 TRELLIS_DPR16X4 and 8 multipliers.

| Lane | LUT4 | CCU2C | FF | Logic cells | `clk_proc` |
|---|---|---|---|---|---|
| before, flow script | 2,365 | 760 | 2,708 | 5,003 | 177.5 MHz |
| after, flow script | 1,750 | 739 | 2,902 | 4,026 | 176.8 MHz |
| before, `cluster-ooc` | 3,312 | 472 | 2,708 | 5,174 | 176.6 MHz |
| after, `cluster-ooc` | 1,793 | 726 | 2,902 | 4,035 | 169.4 MHz |

```
Info: 	        TRELLIS_COMB:    4035/  83640     4%
Info: Max frequency for clock 'clk_proc': 169.38 MHz (PASS at 160.00 MHz)
```

The worst path of the final lane run goes from the neighbor test registers through the local-maximum decision to the busy bits of the candidate slots (5.90 ns, 4.48 ns of it routing). In the run of the flow-script netlist it is a working-point multiplier, as before. The final lane netlist of `cluster-ooc` reached 167.5 MHz with placer seed 2. Over eight lanes the change saves about 7,800 logic cells. The node netlist of the present working tree, which also holds changes to other units, has 968 carry chains, so feed-ins and feed-outs take about 3,900 logic cells there. Removing the nets of unused carry-outs in the flow would save the feed-outs, half of that. It was not tried.

`cluster-lint` and `cluster-sim` pass, both case sets. The synthesized lane (flow script, with the Yosys cell models and the multiplier model of `sim/ecp5`) was compared cycle by cycle with the previous RTL on 60,000 cycles of random rows that keep the rules above, and with its own RTL on 40,000 cycles of unconstrained rows. The RTL was compared with the previous RTL on two runs of 300,000 cycles (about 23,000 maxima each). That bench is not in the repository. It failed, as it must, on a netlist with one CCU2C INIT changed and on one with a wrong stop bit.

The run of the rest of `cluster` in the same target failed at 147.9 MHz, at a moment multiplier of the position unit (1.68 ns of routing from the multiplier to its register). That part was not changed here. The CCU2C fold rests on the Yosys model of the cell (propagate from the LUT4 with D high, generate from INIT[3:0]), and the INIT gives the same generate if the low byte is read as a LUT3 of A, B and C. No hardware was run. Hold, seeds other than 1 and 2 and a routed run of the node were not checked.

## Position multipliers, not kept

On 8edb5e3 the run of the rest of `cluster` failed at 147.9 MHz on `clk_proc` and reached 205.8 MHz on `clk_sys`. Its worst path was a moment multiplier between its fabric registers, placed 16 rows from the operand register and 17 rows from the product register:

```
Info:   clk-to-q  0.40  0.40 Source position_unit.offset_y5_TRELLIS_FF_Q.Q
Info:    routing  1.62  2.02 Net position_unit.offset_y5[64] (52,50) -> (50,34)
Info:      logic  3.07  5.09 Source position_unit.product_y6[0]_TRELLIS_FF_Q_144_DI_MULT18X18D_P9.P6
Info:    routing  1.68  6.76 Net position_unit.product_y6[0]_TRELLIS_FF_Q_144_DI[6] (50,34) -> (50,51)
ERROR: Max frequency for clock 'clk_proc': 147.91 MHz (FAIL at 160.00 MHz)
```

The 18 moment multipliers were then instantiated as MULT18X18D cells that use their own input registers on A and B and their output register (`REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` on `CLK0`) in place of the fabric operand and product registers, which keeps the unit's depth. Simulation builds kept the fabric registers under the same generate block.

| Run | Change | TRELLIS_COMB | TRELLIS_FF | `clk_proc` | `clk_sys` |
|---|---|---|---|---|---|
| before | 8edb5e3 | 11,671 | 5,737 | 147.9 MHz | 205.8 MHz |
| 1 | operand and product registers in the multipliers | 11,693 | 5,107 | 160.4 MHz | 220.4 MHz |
| 2 | run 1, core columns decoded one stage earlier | 11,581 | 5,350 | 159.1 MHz | 212.6 MHz |
| 3 | run 2, energies scaled by 2^(5 - shift) so that the shift is a fixed slice | 12,602 | 5,450 | 154.1 MHz | 197.5 MHz |
| 4 | run 1, cell declarations from the Yosys library | 11,689 | 5,107 | 158.4 MHz | 205.1 MHz |
| 5 | run 4, energies scaled one stage earlier, division multipliers registered | 13,037 | 5,141 | 156.3 MHz | 222.7 MHz |

In runs 1 and 4 the core column selection, the table admission, the moment sum with its shift and a division product each came within 2.5% of 160 MHz, so the result depended on the placement. The change was not kept, for three reasons. nextpnr 0.11.1 times the registered cell only at its pins (0.04 ns setup at A and B, 0.58 ns clock to output at P) and not the multiplication between its registers, since a registered multiplier alone was reported at 658 MHz, so the figures of runs 1 to 5 leave out the multiplier's own delay. The multiplier model in `sim/ecp5` has no registered mode and stops with a fatal error on one, so the gate-level runs of the node could not run. And the two-cycle behavior of the registered cell was taken from its parameter names and the timing model, not from a device document. The cluster testbench and the top-level cases smoke, full_rate, lane_maxima and overflow gave the same frames and latencies on runs 3 to 5. `rtl/position.sv` keeps the fabric registers, and the unit stays at 147.9 MHz. A register between the core column selection and the multipliers, at the cost of one cycle of latency unless a cycle is found elsewhere in the unit, was not tried.
