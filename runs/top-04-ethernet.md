# Ethernet cases and line coverage

Line coverage of `rtl/` was 82.3% over the ten top-level cases, because the
testbench loaded every table through the test port and left the RGMII pins
idle. The testbench now has a PHY model on the receive pins and a decoder on
the transmit pins, and three cases drive the register protocol, the readout
and a system reset over them. Every request and expected payload is written by
`l1trig.ethernet` and `l1trig.cases`, and each DAQ datagram is compared with
the model's readout record.

```
make -f mk/top.mk top-ethernet
make -f mk/top.mk top-coverage
```

The first run, on commit 0ca64d7 with the testbench of 0f9dcba, failed in
`udp_registers`:

| Case | Result |
|---|---|
| udp_registers | 6 passed, 0 failed, 4 frames missing, 1 ethernet errors |
| udp_readout | 46 passed, 0 failed, 0 ethernet errors |
| udp_reset | 5 passed, 0 failed, 8 frames missing, 0 ethernet errors |

A retry of an ACCESS that arrived while the ACCESS executed got no response,
where the register protocol says that it waits in the receive buffer and is
answered from the stored response. When a frame ended with its last access,
`frame_done` was set before DRAIN, but `frame_ready` stayed high in DRAIN, so
the first byte of the frame waiting behind it was taken and lost. Its header
was then read one byte late and failed the checks. Any request queued behind
an ACCESS of two or more accesses was lost in the same way. Commit 123f440
holds `frame_ready` low in DRAIN once the frame is consumed, and the Ethernet
unit testbench now sends a 21-access request and its retry back to back. That
check fails on 0ca64d7 and passes on 123f440.

Each new check of the testbench was shown failing once on a wrong
expectation in a scratch copy of a case: reply payload and port, ARP frame,
record payload and destination, busy pin, the probe rule, reply time-out,
unclaimed replies and datagrams, event numbering, session state after the
reset, an unknown keyword and the BC0 placement. Sixteen framing rules of the
receiver were each broken in a scratch testbench and each failed with its own
message.

## Coverage

The ten earlier cases and the three Ethernet cases on commit 69194c6, all
passing, give 2394 of 2440 lines of `rtl/` (98.1%), against 1982 of 2408
(82.3%) over the ten earlier cases on c4adf62. Files below 100%:

| File | Lines covered | Before (c4adf62) |
|---|---|---|
| reg_bus | 89.7% (122 of 136) | 87.5% |
| async_fifo | 90.6% (29 of 32) | 68.8% |
| eth_rx | 94.3% (115 of 122) | 43.4% |
| clock_reset | 96.8% (91 of 94) | 96.8% |
| link_rx | 96.8% (149 of 154) | 96.5% |
| udp_regs | 97.4% (148 of 152) | 13.8% |
| link_side | 97.5% (158 of 162) | 97.6% |
| event_timing | 98.0% (98 of 100) | 98.0% |
| reg_cdc | 98.8% (80 of 81) | 97.5% |
| readout | 99.1% (228 of 230) | 87.0% |
| eth_tx | 99.4% (167 of 168) | 36.3% |

Still not covered: the IN_RESET and TIMEOUT endings of an access that was
already waiting and the switch-view step of `reg_bus`, the read-side reset of
`async_fifo` (tied off), a frame without a preamble, the buffer-full drop and
one case of the two-entry hold of `eth_rx`, and a frame under 50 bytes in
`udp_regs`, which cannot reach the engine.

## Not run

The Ethernet cases on the gate-level netlist, a reset of the receive domain
alone (no pin), which frame is lost when the receive buffer overflows (the
specification does not say), the TIMEOUT status, a DAQ datagram cut short by
a system reset, and the readout across a system reset. Only the threshold and
gain table of set 0 is loaded over UDP, the other tables through the test
port.
