# Readout register port under test

A decode fault in `rtl/proc_regs.sv` passed every check of CI on 5eff249:

```
old: assign readout_write   = write && exec_addr[8:2] == 7'b0_0010_00;
new: assign readout_write   = write && exec_addr[8:2] != 7'b0_0010_00;
```

With it, writes of ACCEPT_LATENCY, KEEP and BUSY_LEVEL never reach the
readout unit, and every other processing write lands in the readout register
named by its two low address bits. `tb_ctrl` tied `readout_rdata` to a
constant and never looked at `readout_write`, and the two top-level cases
that write the readout registers ran only in the release run.

## Checks

- `tb_ctrl` compares `readout_write`, `readout_address` and `readout_wdata`
  at the ports of `ctrl` with the access that it launched, in every
  processing cycle. An executed write of 0x20, 0x21 or 0x22 must give one
  pulse with its register number and data bits [7:0], and nothing else may
  give one. The testbench answers each readout register with a value of its
  own. The new section "readout registers" writes the three registers with a
  SEED write after each, writes MISSED_ACCEPTS, reads all four, and writes
  BUSY_LEVEL into a processing reset at its arrival and just before one.
- `top-smoke`, the top-level run of CI, adds `udp_readout`, which writes and
  reads the readout registers over RGMII and checks every DAQ datagram and
  the `busy` pin.
- Row m011 of the planted-fault table holds the fault under `ctrl-sim`, so
  every CI run shows that the check still catches it (doc/mutants.rst).

## Runs

| Run | Tree | Result |
|---|---|---|
| `make ctrl-sim`, seeds 1 to 3 | working tree on 5eff249 | pass, 4 readout writes on each seed |
| `udp_readout`, `udp_registers`, `udp_reset` on the RTL simulation | 5eff249, RTL unchanged since | pass in 33, 48 and 28 s |
| `bash .ci/run` from a fresh clone, empty HOME | 02f6cf1 | pass in 10 min 57 s, `udp_readout` 46 of 46 events, m011 caught by `ctrl-sim` in 293 s |

The fault was applied to copies of the tree, which are not kept.

| Check on the fault | Outcome |
|---|---|
| `tb_ctrl`, seed 1 | fails, first error `[registers] readout_write 1 with exec 1 and access 1/003`, stopped after too many errors |
| `udp_readout` | fails with 9 Ethernet errors: ACCEPT_LATENCY reads 1 where 60 was written, KEEP 1 where 6, no DAQ datagram for the three records, `busy reads 0, expected 1` at BUSY_LEVEL 28 |
| `udp_registers` | fails with 2 Ethernet errors: KEEP reads 5 where 6 is its reset value, after the SEED write of 0x55 |
| `smoke`, `reset_sys`, `udp_reset` | pass, because none of them writes or reads a readout register or a DAQ datagram |

Four other decodes of the port in copies of `rtl/proc_regs.sv` fail
`tb_ctrl` as well: data from `exec_wdata[15:8]`, the register number from
`exec_addr[2:1]`, a pulse for reads too, and a decode that never matches.

## Not checked

The random traffic of `tb_ctrl` writes no readout register, so only the
directed section writes them, and it meets processing resets but no system
reset or switch. A readout register written while a switch is pending has no
test (Interface,
section Table switch). The pulse is expected in the execution cycle, as the
port is driven now. A write of 0x23 is kept from the readout unit only by the
BAD_ADDRESS decode of the bus, which the monitor would report if it ever
launched one.
