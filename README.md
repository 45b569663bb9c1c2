# Electron finder node

Firmware, model and flow of a time-multiplexed Level-1 trigger node for a
forward calorimeter endcap, on a Lattice LFE5U-85F, speed grade 8, CABGA554.
The node receives one 576-cell event every 750 ns on 32 LVDS links,
calibrates every cell, evaluates every cell through neighbor and ring lists
held in RAM, ranks up to 32 local maxima and sends the top eight with
energy-weighted positions on four LVDS pairs. Accepted events go to DAQ over
UDP, and the node is configured over a UDP register protocol.

The specification is `doc/specification.rst` with its chapters in
`doc/spec/`. What is seen at the pins and registers is in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, the
verification plan in `doc/verification.rst` and the planted-fault checks in
`doc/mutants.rst`. Run records are in `runs/`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the node, `rtl/files.f` lists it in order, `node_top` is the top |
| `sim/ecp5/` | behavioral models of the ECP5 primitives used, written from the device documentation |
| `constraints/` | pin table and the LPF generated from it by `flow/pinplan.py` |
| `python/l1trig/` | map generator, scheduler, bit-exact model, encoders, event generator, studies, test-case writer |
| `tb/` | unit testbenches, primitive tests and the top-level testbench |
| `tests/` | pytest suite, `tests/cases/` test inputs written by the project, `tests/mutants/` the planted-fault table |
| `proto/` | Murphi models of the register protocol and the readout slot ownership |
| `flow/`, `mk/` | flow scripts and make targets |

## Build and test

The test command is `make test`, which `.ci/run` calls (as `make -j6`) after installing what
it needs. It lints the whole node, runs the pytest suite, the primitive,
link and clock tests, every unit testbench (the column evaluation against
the model in `tb_columns`, and the proof that its hand-placed cells equal
their RTL), the gate-level runs of the gather unit, the equivalence proof of
the control unit's gate-level copy, a short top-level run (`smoke` with a CRC error, `reset_sys`
with a system reset, `udp_readout` with the readout registers and DAQ
datagrams over RGMII), the missing-frame and header checks on bad inputs
(`top-drop`, `header-check`), whole design synthesis and the nextpnr pack
step, and the planted-fault checks.

```
bash .ci/run          # as CI runs it, from a clean checkout
make test             # the same, with the tools already installed
make release          # full-size runs, outside CI
make model            # Murphi models, outside CI (Debian package rumur)
make first-route      # placement and the first router2 iteration, with the wire use
make units            # the whole node's synthesis by unit, in LUT4-equivalents
```

`make release` rebuilds every result in `runs/` from the committed files: the
clock crossing check of the netlist (`make cdc`), place and route on four
seeds side by side with the crossing bounds of each (a seed whose route has
not finished after `ROUTE_TIME`, 90 minutes, fails), the pack step and the
placement picture once every seed has passed, all twenty top-level cases,
coverage, the gate-level smoke test, four-state run and equivalence proof of
the node's netlist (`make gls-node`), the Murphi models, every unit out of
context, the input and output shell, and the scheduler and efficiency
studies. `make -k release` runs every part that does not depend on a failed
one. Results of a stage are reused
only while the content of its inputs is unchanged.

The tools are Yosys with `read_slang`, nextpnr-ecp5 (`--placer static`),
ecppack, Verilator, Icarus Verilog and Python 3.11 with numpy and pytest.

## Status

Release 1.0 is commit 2644ea1 (tag `v1.0`). Its release run from a clean
checkout is runs/release-1.0.md. The release does not meet timing closure:
the node does not route on the device (known issue 1), so it has no timing,
hold or routed crossing figure and no bitstream.

Each figure names the run record in `runs/` that holds it and the commit it
was run on. Figures on 8b365c4 are those of the event timing counted from each
release, the idle frames at their period and the stopped fallback clock at a
select change (runs/top-08-event-timing.md, runs/clock-01-forced-switch.md).
Figures on 99e5f2c are those of the position unit's core packing in three
stages (runs/ooc-core-pack.md, runs/ooc-units.md). Figures on 02f6cf1 are
those of the readout register port check and the CI time
(runs/ctrl-03-readout-port.md). The node evaluates beside the store (column
programs, column slices, reduction network, lane tails); figures of the first
arrangement are kept in the older run records.

| Requirement | State | Figure and record |
|---|---|---|
| bit-exact against the model, full rate, every link loaded | met in simulation | 20 top-level cases, 528 events, every frame equal, among them RELEASE, PHASE_SYNC and LINK_ENABLE writes while events run, on 8b365c4 (runs/top-08-event-timing.md), and again with the core packing of 99e5f2c (runs/ooc-core-pack.md), and the column slices, reduction network and tails against the model in 10 named cases (`tb_columns`) |
| latency at most 150 cycles, the same for every event, skew up to two crossings | met in simulation, one cycle may move with an alignment (known issue 12) | 139.8 to 140.9 cycles, full-skew case 139.76, 147.8 in the cases run at RELEASE 11, spread below 0.4 ns within a case, the same before and after a clock loss, and the events released before a RELEASE, PHASE_SYNC or LINK_ENABLE write at their usual latency, on 8b365c4 (runs/top-08-event-timing.md) |
| no event lost on the map's worst bank cases | met in simulation; a RELEASE, PHASE_SYNC or reference change loses at most one event (known issue 26) | 120 of 120 on the compact-patch cabling and 120 of 120 on the densest-list map, on 8b365c4 (runs/top-08-event-timing.md) |
| gather window of at most 80 rows on the generated, densest-list and compact-patch maps | met | 73 to 77 rows for three map seeds (runs/scheduler-study.md) |
| live table switch without mixing configurations | met in simulation | reload case, 12 of 12 on 8b365c4 (runs/top-08-event-timing.md) |
| idle frames and automatic realignment on a lost bunch clock | met in simulation, two frame slots empty at each clock move (known issue 6) | clock_loss, clock_loss_long, fallback_idle and reset_sys pass on 8b365c4, with an idle frame every 750 ns on the fallback also with no link enabled, at least 90 cycles between frame starts in every case, and no processing clock pulse shorter than 4.17 ns or cycle shorter than 8.33 ns at any move of the clock unit's testbench (runs/top-08-event-timing.md, runs/clock-01-forced-switch.md) |
| every port has its pin and I/O standard | met | 93 pins checked against the package database (flow/pinplan.py) |
| every clock crossing listed, synchronized and bounded | listed and synchronized; routed bounds not checked (known issue 1) | 1,778 crossings of the netlist in 38 rows of constraints/crossings.csv, every one matched and structurally checked, on 8b365c4 (`make cdc`; rules in runs/cdc-01-netlist.md) |
| timing budget of every external interface | written, some margins unknown (known issue 18) | doc/spec/io_budgets.rst |
| protocols model-checked | met | register protocol and readout ownership pass, the planted protocol faults fail, on 2644ea1 (runs/release-1.0.md, runs/model-check.md) |
| register protocol and readout over RGMII at the pins | met in simulation | udp_registers, udp_readout, udp_reset on 8b365c4 (runs/top-08-event-timing.md), and udp_readout in CI on 02f6cf1 with the readout register port checked in `tb_ctrl` (runs/ctrl-03-readout-port.md) |
| every clock met on the full device, hold too, four seeds | not met, no route finishes (known issue 1) | four seeds placed at 80% of the logic cells and 69% of the flip-flops, and router2's overuse is lowest at the fourth iteration (83,741 wires on seed 4) with 85% and 76% of the horizontal and vertical wires in use, and then rises. The placer's estimate of clk_proc is 50.1 to 54.3 MHz, on 2644ea1 (runs/release-1.0.md, runs/pnr-06-cuts.md) |
| 90% line coverage | met | 98.2% of `rtl/` lines (2,618 of 2,665) over the 20 cases on 8b365c4 (runs/top-08-event-timing.md) |
| gate-level smoke test and four-state run of the node | met on the synthesized netlist, not on a routed one | on the netlist of 99e5f2c the smoke case passes bit-exact at 139.93 cycles, the four-state run shows no unknown output from 20 us through the processing reset of the move to the link clocks, which STATUS shows at 34.7 us, to 39.7 us, with SEED written and read back on the link clocks through the test port (known issue 29), and the simulated copy is proven equivalent to the netlist by ABC in 871.5 s (runs/ooc-core-pack.md, runs/gls-04-four-state.md); 8b365c4 gave the same figures with a proof in 1,054 s (runs/top-08-event-timing.md). The four-state run of 2644ea1 checked only 20 to 25 us, on the fallback clocks before the move |
| bitstream packs | not met (known issue 1) | no seed routed, so ecppack had nothing to pack, on 2644ea1 (runs/release-1.0.md). CI packs the netlist with nextpnr's pack step |
| every unit out of context a third above its clock (160 MHz) | met, with little margin in two units (known issue 17) | all 13 units pass on seed 1 of 99e5f2c, the lane tail also on seeds 2 to 4 and the rest of the cluster on seeds 2 and 3 (runs/ooc-units.md, runs/ooc-core-pack.md) |
| field upgrade | not started | known issue 8 |
| CI in about twenty minutes | met | 10 min 57 s from a fresh clone with an empty HOME on 02f6cf1 (runs/ctrl-03-readout-port.md), 9 min 14 s on 99e5f2c beside the out-of-context runs of runs/ooc-units.md |

## Known issues

Each item is open, with its reason. Items found by a review, a probe or a
test are listed as well as targets not met.

1. Timing closure on the full device is not shown: no node route has
   finished, after three attempts on each arrangement. The first arrangement
   placed at 78% of the logic cells but never routed, because every RAM word
   reached all eight lanes and the first router2 iteration took 65 to 75% of
   the device's wires on every placement (runs/pnr-03-route.md,
   runs/pnr-04-floorplan.md). The column evaluation replaced that crossbar
   with point-to-point buses. Its first attempt (a0f6760, 80% of the logic
   cells, 73% of the flip-flops) placed once the slots were cleared in the
   choice LUTs, and its routes stalled near 97,000 overused wires
   (runs/pnr-05-columns.md). The second (5831fe6) removed 3,752 flip-flops
   and the slices' last reset masks: the overuse fell by a tenth, to 85,542
   at the fourth iteration, and rose again. The third bound each slice to its
   column's share of its EBR row, which kept the analytic placement's
   wirelength at 795,000 but left the strict legaliser unfinished. HeAP and
   a route without timing weights did no better (runs/pnr-06-cuts.md). The
   release run placed all four seeds of 2644ea1, and the best, seed 4,
   reached 83,741 overused wires at the fourth iteration with 85% of the
   horizontal and 76% of the vertical wires in use (runs/release-1.0.md).
   The overuse is spread evenly over the die. The slices with their port words,
   slot bits and programs take 28% of the placed nets' horizontal extent and
   the column records 15%, and no group beyond them more than 6%, so the
   quarter of the wire demand that the router needs cannot come from one
   unit or from the placement. The placer's estimate of clk_proc is 52 to 54
   MHz. No routed timing, hold or crossing bound of the whole node exists,
   and no bitstream of the node has been packed.
2. Hold: nextpnr reports hold and minimum-delay violations, and the flow
   fails on any; only the I/O shell run has been checked (no violation).
3. The ship image misses its budget of about 57,000 LUT4-equivalents: 5831fe6
   measures 62,685 (a carry cell counted as two, a distributed RAM as four),
   a0f6760 62,510, and 60,010 before the slots' reset masks moved into LUTs
   (cdcc66e). Three
   attempts cut it: the candidate table, rank and position from 11,355 to
   9,264 (runs/ooc-rank-position.md), shared carry chains in the column
   evaluation (4,851 logic cells, runs/ooc-columns.md), and the reduction
   network's two hop registers (5,900 flip-flops). The column evaluation
   measures 34,974 against 26,800 derived, most of the excess in carry-chain
   end cells and the tails' 816 distributed RAMs (Budgets chapter, section
   Logic). With the upgrade's estimated 910 LUT4 the node would pack into
   about 82% of the logic cells. The customer's 48,500 stays an estimate.
4. Every node built from one image answers on the same MAC and IPv4
   address (parameters `NODE_MAC` and `NODE_IP` of `node_top`), and the
   specification gives no per-node address source. The Ethernet cases also
   left open which frame is lost when the receive buffer overflows and what
   word 2 of a STATUS reply holds without a session.
5. The gate-level runs of the node simulate a rewritten copy of the
   synthesized netlist (flow/lean_netlist.py), because Icarus could not
   elaborate the library flip-flops of the node. The copy is proven
   sequentially equivalent to the netlist with Yosys and ABC on the node of
   a0f6760 (and of 26ec189, runs/gls-03-equivalence.md), of the release
   2644ea1 (runs/release-1.0.md) and of 8b365c4 (runs/top-08-event-timing.md),
   and CI repeats the proof on `ctrl`, but in
   two-valued logic only. The
   four-state behaviour of the rewrite rests on random small netlists, and
   the primitives without a rewrite are paired by name and parameters
   rather than proven.
6. At each move between the link and fallback clocks the pairs carry no
   frame word for about 2 us (1.73 to 2.23 us in the bunch clock cases,
   runs/top-08-event-timing.md), because the clock switch and the processing
   reset leave no room for a frame. The specification allows at most four
   event periods between the frame starts around a move. The top-level
   testbench fails a case that loses more slots at a move than the two it
   declares, which is stricter than the specification, or any slot outside
   a move. Where the frames move to the phase of the releases after a
   reset, a pause or a release moved later, one gap can last up to 135
   cycles, one and a half periods, which the testbench counts as a moved
   grid and not as a missing frame; `udp_reset` shows one such gap. A
   release skipped because the releases move earlier leaves one gap of 168
   to 179 cycles without an idle frame (Interface, section Output timing),
   which the testbench prints as an empty frame slot between the write and
   the first event that cannot be lost, and does not fail. No testbench
   check bounds the longest gap between frame starts. A stopped oscillator also stops the
   fallback PLL, and the specification gives no figure for the time without
   frames that follows. In reset_sys and udp_reset a 1 us stop leaves six slots
   (5.07 us) empty, which the testbench prints without a limit
   (runs/top-05-frames.md). The node has no reset pin, so a reset of one
   domain alone is covered only by the unit testbenches.
7. The link tap is not tracked after lock. Taps are kept through resets, so
   a link that drifts slowly out of its eye is centered again only by
   `CTRL.REALIGN` or after 32 frames without a word lock.
8. The field upgrade (pileup subtraction, third isolation working point) is
   not started. The pileup stage is in the lane tails' pipeline without a
   subtraction, the ring area reaches the tails in the tail field, and the
   formats keep the isolation flag 2 of the candidate and the ISO2 register.
9. The behavior of the ECP5 primitive models (IDDRX2F and ODDRX2F bit order,
   DCSC modes, DP16KD modes) was written from the device documentation as
   understood, not checked against the documentation text, because the
   search of the documentation did not return those pages. Among them, the
   column programs' 36-bit blocks set the output register of both ports
   (`program_block` in `rtl/col_program.sv`), on the understanding that the
   wide arrangement reads both halves through port B. The clock selection
   stops the fallback clock across a change of the DCSC mode with a DCCA
   enable, on the understanding that the DCCA takes its enable at a falling
   edge of its clock, as the model does (runs/clock-01-forced-switch.md).
   Under Verilator
   the `+iddr_window` setting of the IDDRX2F model has no effect, so no
   Verilator run closes the eye around the sampling edge.
10. The PHY management interface (MDC, MDIO) has no master; the PHY runs from
    its strap settings. The PHY reset follows every system reset, and the
    testbench's PHY model has no reset or link-up time.
11. The Murphi models leave out sequence number wrap and a system-domain
    reset (register protocol) and busy (readout), and the readout model runs
    at three slots; four did not finish in ten minutes.
12. The event phase follows the word boundary of the reference link, so the
    latency is the same for every event while the links stay aligned, but a
    new alignment (power-up, `CTRL.REALIGN`, a link that loses its lock) can
    move it by one cycle.
13. The efficiency study uses the project's own simple shower and pileup
    generator, with energies in counts.
14. The planted-fault table's first run was made before the table was
    committed; every run since reads the committed table.
15. The out-of-context runs cut each unit at its ports, so paths that cross
    unit boundaries are timed only in the full-device runs. The reduction
    network's levels cross the die (five columns of an EBR row span its
    width) without hop registers since cdcc66e, which no routed run has timed.
16. The column evaluation relies on three rules of the gather programs
    (core cells in distinct columns, one center per lane and row, the
    center of a split evaluation in both rows, with role 5 in the second),
    which the specification sets for every program. The scheduler's check
    rejects a program that breaks any of them, and simulation-only checks in
    the cluster and the lane tails stop a run on each of them, but the
    synthesized hardware does not check them, and a program that breaks them
    gives wrong sums.
17. Every unit passes 160 MHz out of context on 99e5f2c (runs/ooc-units.md),
    but with little margin in two: the lane tail reaches 162.4, 169.9, 166.8
    and 164.3 MHz on seeds 1 to 4 (it missed at 155.4 MHz on one of three
    seeds of a0f6760, runs/ooc-columns.md), and the rest of the cluster
    167.2, 161.6 and 163.4 MHz on seeds 1 to 3, 0.06 ns inside the clock on
    seed 2, limited by the moment sums and the rounding of the position unit
    (runs/ooc-core-pack.md). The
    table is exact only while no key is admitted between the start of its
    merge and the next fill, and the position unit needs its candidates at
    least two cycles apart; simulation assertions check both, and the
    synthesized hardware does not.
18. The interface timing budgets (doc/spec/io_budgets.rst) give no margin
    for RGMII receive (`rxc` reaches the input registers through the global
    network and the data has no delay cell), the LVDS outputs, and the pins
    of L1A, BC0 and busy against the bunch clock, because nextpnr's LPF
    reader takes no input or output delay and no run times a pin against an
    external clock. The eye, PLL jitter and LVDS figures are assumed.
19. An accept does not check the slot's release tag: after a system reset
    cuts a datagram short and a newer event takes the freed slot, a second
    accept of the old event pins the newer record, which is then sent
    without its own accept (shown by a modified copy of `tb_readout`, not
    kept).
20. A BC0 whose rise falls in the old count's sampling cycle samples one L1A
    twice; this can happen only after power-up or a move of the processing
    clock (doc/interface.rst).
21. `por` is released after the first release of the processing reset, not
    while both domain resets are held as the specification says, so
    STATUS[6:2] reads 0 until the processing clock has started
    (doc/interface.rst, Open points). The system side now leaves power-on
    through a two-flop chain.
22. A system reset within three system cycles (seven for a geometry entry)
    after a table write's response can drop that write although it was
    answered OK, because the write is still in the table-write network.
23. Several meetings on one resource have no test (doc/interface.rst lists
    them): a second SWITCH or other register writes while a switch is
    pending, an OPEN during an ACCESS, DAQ datagrams after a second host
    opens a session, a counter read while it counts, CLEAR_COUNTERS with an
    increment, an accept of an already queued record, a BC0 during accepts,
    an ECR in the release cycle, SEED or working points changed during an
    event, and a serdes reset during an access.
24. The position unit uses 13 block RAMs against the 12 of the plan's memory
    table; the node's total of 189 stays within the 191 planned.
25. The column programs and the cell store instantiate their blocks, and the
    position unit its moment multipliers with their output registers, only in
    synthesis. The RTL simulations run a behavioral memory in their place, so
    only the gate-level runs (`make gls`, `make gls-node`) exercise the
    instances, and the planted fault m009 lies in the behavioral branch.
26. A new RELEASE value loses one event, and a move of the reference link
    or a new synchronization at most one, because a release that would end a
    period shorter than 90 cycles, or of 91 to 154 cycles, is skipped; the
    second rule keeps the next event's cell writes off the gather's port B
    reads (Register access and configuration, section Event timing).
    The requirements ask for no lost event; the loss falls only at such a
    change of the configuration. RELEASE lies within 13 cycles (Clocks and
    resets, section Deskew and the release point), so a move is at most 12
    cycles and never reaches the 26 cycles earlier that would lose two
    events. No testbench case moves the reference to an earlier link.
27. A table switch completes at the third release after it is sampled, so
    while no event is released (no link enabled) CTRL.SWITCH stays pending.
28. At a bunch clock loss the clock selection forces the DCSC only once the
    processing clock has been silent for 32 system cycles. A link PLL that
    runs on after the loss with a period longer than about 0.4 us could
    still have one high phase cut short by the forced switch, and one that
    runs faster than its lock frequency clocks the processing domain too fast
    for about 0.1 us before the loss is seen. Neither was simulated, because
    the PLL model stops its outputs with its reference.
29. The node's four-state run reaches STATUS and SEED through the test port,
    which the device build does not have, so the checked netlist differs from
    the device's by the port and its arbiter input, and the run drives no
    link traffic and covers only the first move to the link clocks
    (runs/gls-04-four-state.md).
30. `tb_ctrl` writes the readout registers only in its section "readout
    registers", not in its random traffic, so no readout write meets a
    system reset or a switch there, and no test writes one while a switch is
    pending (runs/ctrl-03-readout-port.md).
