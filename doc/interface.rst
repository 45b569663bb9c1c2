Interface
=========

The node is seen through its pins, its registers and tables, and the
datagrams that it exchanges over Ethernet. Every register and table sits on
one register bus in the system clock domain, which a host drives with register
datagrams over UDP. Registers of the processing domain are reached from that
bus through a handshake, and tables are written from it directly. Every
accepted event leaves the node as one DAQ datagram. Field layouts that the
specification already gives are referred to by chapter and section, and
every other number that verification needs is given here.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Direction
     - Standard
     - Function
   * - ``link_p[31:0]``, ``link_n[31:0]``
     - in
     - LVDS, 2.5 V
     - link frames at 480 Mb/s (Data formats, section Link frame). Links 0 to
       15 are on the left side, 16 to 31 on the right.
   * - ``out_p[3:0]``, ``out_n[3:0]``
     - out
     - LVDS, 2.5 V
     - candidate frames at 480 Mb/s (Data formats, section Candidate frame),
       zeros between frames
   * - ``bunch_clk``
     - in
     - LVCMOS33
     - 40 MHz bunch clock, reference of both link PLLs
   * - ``osc_25m``
     - in
     - LVCMOS33
     - 25 MHz oscillator, reference of the system and fallback PLLs
   * - ``l1a``
     - in
     - LVCMOS33
     - Level-1 accept, high for one bunch clock period
   * - ``bc0``
     - in
     - LVCMOS33
     - bunch counter reset, high for one bunch clock period
   * - ``ecr``
     - in
     - LVCMOS33
     - event counter reset, high for one bunch clock period
   * - ``busy``
     - out
     - LVCMOS33
     - high while fewer than BUSY_LEVEL record slots are free, and during a
       processing reset
   * - ``txc``, ``tx_ctl``, ``txd[3:0]``
     - out
     - LVCMOS33
     - RGMII transmit at 125 MHz, ``txc`` edge-aligned with the data.
       ``tx_ctl`` is low during a system reset.
   * - ``rxc``, ``rx_ctl``, ``rxd[3:0]``
     - in
     - LVCMOS33
     - RGMII receive at 125 MHz, with the clock delay added by the PHY
   * - ``mdc``
     - out
     - LVCMOS33
     - held low, because the node has no management master
   * - ``mdio``
     - inout
     - LVCMOS33
     - high impedance
   * - ``phy_reset_n``
     - out
     - LVCMOS33
     - low while the system domain is in reset

Pin locations are in the chapter "Pins and banks". The ``link_n`` and
``out_n`` pins are taken by the LVDS buffers in the device and are ports only
in simulation, where ``out_n`` is the complement of ``out_p``.

The L1A, BC0 and ECR pins change with the bunch clock. Each is taken into
``clk_proc`` through its own two-stage synchronizer, so all three arrive with
the same delay (Register protocol and readout, section Accepts). BC0 also
feeds BC0_COUNT through a second synchronizer that is reset with the
processing domain.

``phy_reset_n`` follows the system reset, so a reset of the system domain
also resets the PHY, and frames sent to the node before the PHY is up again
are lost.

A simulation build with ``L1T_TEST_PORT`` defined has a second master port
on the register bus: ``test_req_valid``, ``test_req_write``,
``test_req_addr[23:0]``, ``test_req_wdata[31:0]``, ``test_req_ready``,
``test_rsp_valid``, ``test_rsp_status[2:0]``, ``test_rsp_rdata[31:0]`` and
``test_clk_sys``, a copy of ``clk_sys``. The signals behave as those of the
master port in the chapter "Register access and configuration", section
Master port, except that ``test_req_ready`` is high only in a cycle in which
``test_req_valid`` is high and the bus is idle and out of reset. A master
therefore raises ``test_req_valid`` without waiting for ``test_req_ready``.
The device build has no test port.

Clock domains and resets
------------------------

Every domain has its own reset (Clocks and resets, section Resets). The table
gives what a reset of one domain alone does at the ports and registers. The
node has no reset pin. A stop of ``osc_25m`` resets the system domain, and a
move of the processing clock between the link and fallback clocks resets the
processing domain.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Domain
     - Reset
     - Seen at the ports and registers
   * - ``clk_proc``
     - ``rst_proc``
     - Processing register accesses end with IN_RESET (Register access and
       configuration, section Processing reset). Configuration registers,
       table sets, the switch state and the readout registers other than
       MISSED_ACCEPTS keep their values. The counters, LINK_ALIGNED, the
       CRC counts of LINK_STATUS, the event number and the phase
       synchronization are cleared. A requested or running switch completes.
       ``busy`` is high. Accepts in flight are dropped, every slot that is not
       QUEUED is freed, and queued records are still sent. Every link
       realigns at its kept tap, and the outputs send idle frames until the
       first released event.
   * - ``clk_sys``
     - ``rst_sys``
     - The register bus drops an access that was accepted but not yet sent
       to the processing side and a table write that has not reached its
       memory. An access already sent executes once and its response is
       lost. The session is closed, the receive buffer is cleared, the frame
       being sent is cut short and the DAQ record being sent is cut short and
       its slot returned. ``phy_reset_n`` is low, and ``rst_rx`` follows. The
       clock selection restarts on the fallback clocks and resets the
       processing domain.
   * - ``clk_rx``
     - ``rst_rx``
     - The frame being received is dropped. Frames already in the receive
       buffer and the session are kept. In the node ``rst_rx`` is requested
       only by ``rst_sys``.
   * - ``sclk_left``, ``sclk_right``
     - ``rst_sclk_left``, ``rst_sclk_right``
     - Requested only by the divider sequence after each processing reset.
       The links of the side stop writing their FIFOs and search for the
       word lock again. Register accesses are not affected.

The configuration registers, the table sets and the active set are cleared
only by power-on, which is the configuration of the device.

Output timing
-------------

One candidate frame leaves the node for every event, 20 cycles long,
followed by 70 cycles of zeros on every pair. The frame of an event starts a
fixed number of cycles after the event's release, so the latency from the
last input bit to the end of the frame is the same for every event while the
configuration and the link alignment are unchanged. The limit is 150 cycles.

While no event is released, on either clock, the pairs carry idle frames at
their period. The first one after a processing reset leaves 90 cycles after
the reset. While the processing clock runs on the fallback, frames keep their
period of 90 processing cycles and carry the idle flag. Every frame is followed
by at least 70 cycles of zeros. Releases are exactly 90 or at least 155
cycles apart (Register access and configuration, section Event timing), and
event frames are as far apart as their releases. Where the next event frame is
due 180 cycles or more after the last frame start, as after a reset, a pause of
the releases or a release skipped because the releases move later, idle frames
fill the gap at their period, and the idle frame before the event frame waits
for the midpoint between its neighbors, so no gap between frame starts there
exceeds 135 cycles (one and a half periods). Two event frames 155 to 179
cycles apart have no idle frame between them, since it would leave fewer than
70 cycles of zeros on one side. A release skipped because the releases move d
cycles earlier (a new RELEASE value, or a new synchronization, which a move of
the reference link also makes) leaves one such gap of 180 - d cycles between
frame starts, without an idle frame. RELEASE lies after the latest link's
position and at most 13 cycles after the earliest one's (Clocks and resets,
section Deskew and the release point), so d is at most 12 and that gap is 168
to 179 cycles.

At each move between the link and fallback clocks, at most four event periods
(3 us) pass between the start of the last frame before the move and the start
of the first frame after it. During a move the frame in progress can be cut
short, and a receiver discards it by its CRC. The limit does not cover a stop
of the oscillator, which also stops the fallback clocks (Clocks and resets,
section Lost clock and return).

An event released while CTRL.RUN is 0 gives an idle frame without
candidates. Its readout record is still written and can be accepted.

Registers
---------

The register bus carries 32-bit words at 24-bit word addresses. The response
codes are in the chapter "Register and table map", section Response status,
and the response times in "Register access and configuration", section Master
port. Bits not listed read as zero and ignore writes. A write to a read-only
register, a read of a table address and an index outside a table's range
return BAD_ADDRESS and change nothing. The fields of every register are in
"Register and table map", section Control registers. The table below adds
reset values and side effects.

.. list-table::
   :header-rows: 1
   :widths: 12 16 7 12 14 39

   * - Address
     - Name
     - Access
     - Reset value
     - Cleared by
     - Side effects and notes
   * - 0x000000
     - ID
     - R
     - ``0x4C315447``
     - constant
     - answered in the system domain, also during a processing reset
   * - 0x000001
     - CTRL
     - RW
     - 0
     - power-on
     - Every write sets RUN to bit 0. Bit 1 requests a switch, bit 2 clears
       the counters, bit 3 restarts link alignment. A read returns RUN in
       [0] and the system side's pending flag in [1].
   * - 0x000002
     - STATUS
     - R
     -
     -
     - answered in the system domain, also while the processing clock is
       stopped
   * - 0x000003
     - RELEASE
     - RW
     - 0
     - power-on
     - A write whose bits [6:0] exceed 89 returns BAD_ADDRESS, and bits
       above [6:0] are ignored. A new value can skip one release.
   * - 0x000004
     - PHASE_SYNC
     - RW
     - [8] 0
     - processing reset ([8])
     - A write with [0] set makes the phase unsynchronized. No release is
       made until the next frame head of the reference link.
   * - 0x000005
     - SEED
     - RW
     - 0
     - power-on
     - read by every lane at each test of a center
   * - 0x000006 to 0x00000A
     - EMF0, EMF1, ISO0, ISO1, ISO2
     - RW
     - 0
     - power-on
     - read by every lane at each test. ISO2 has no effect before the field
       upgrade.
   * - 0x00000B
     - LINK_ENABLE
     - RW
     - all ones
     - power-on
     - A disabled link gives zeros from the cycle after the write. A change
       of the lowest enabled link makes the phase unsynchronized.
   * - 0x00000C
     - LINK_ALIGNED
     - R
     - 0
     - processing reset
     - updated in R + 90 of every event
   * - 0x00000D to 0x000010
     - EVENT_COUNT, OVERFLOW_COUNT, LINK_ERROR_COUNT, BC0_COUNT
     - R
     - 0
     - processing reset, CLEAR_COUNTERS
     - 32 bits, wrap
   * - 0x000020
     - ACCEPT_LATENCY
     - RW
     - 0
     - power-on
     - every value 0 to 255 is taken
   * - 0x000021
     - KEEP
     - RW
     - 6
     - power-on
     - A write of 0 or 7 changes nothing and returns OK.
   * - 0x000022
     - BUSY_LEVEL
     - RW
     - 9
     - power-on
     - 0 never raises ``busy``, 28 or more always does
   * - 0x000023
     - MISSED_ACCEPTS
     - R
     - 0
     - processing reset, CLEAR_COUNTERS
     - 32 bits, wraps
   * - 0x000100 + k, k = 0 to 31
     - LINK_STATUS k
     - R
     - 0
     - processing reset for [31:16] and [7], and CLEAR_COUNTERS for [31:16]
     - The CRC count saturates at 65535. The tap in [14:8] is valid only
       while [7] is set. [6:0] reads 0 from configuration until the link's
       first frame head, changes only when word 0 of the word-locked link reaches the
       read side of its FIFO, also while the link is disabled, and keeps its
       value when the lock is lost. At bring-up the host sets RELEASE from
       the positions once PHASE_SYNC[8] is set and every enabled link has had
       a full sweep (0.46 ms) to lock.

Every register other than ID and STATUS is a processing register, reached
through the handshake of "Register access and configuration", section
Handshake. CLEAR_COUNTERS clears EVENT_COUNT, OVERFLOW_COUNT,
LINK_ERROR_COUNT, BC0_COUNT, MISSED_ACCEPTS and the CRC counts of every
LINK_STATUS word.

Tables
------

Tables can only be written. A read of a table address returns BAD_ADDRESS, so
a table is checked through the results that the node computes with it. A
table write is answered in the cycle after its acceptance and reaches its
memory through a few register stages, in the order in which the writes were
accepted. The data of every table is bits [17:0] of the write data, except
the geometry entry of a center (k = 0), which uses bits [19:0].

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Address
     - Table
     - Index range
     - Entry format
   * - 0x010000 + 2048 set + 256 u + 2 i + h
     - threshold and gain
     - set 0 or 1, unit u 0 to 7, i = 18 j + p 0 to 71, h = 0 for entry
       bits [17:0] and 1 for [35:18]
     - Data formats, section Calibration
   * - 0x020000 + 2048 set + 128 u + i
     - bank map
     - set 0 or 1, u 0 to 7, i = 18 j + p 0 to 71
     - Data formats, section Cell store and bank map
   * - 0x040000 + 16384 set + 16 c + k
     - geometry
     - set 0 or 1, center c 0 to 575, k 0 to 9
     - Register and table map, section Tables, and Data formats, section
       Geometry
   * - 0x100000 + 4096 col + 1024 m + 2 (128 a + t) + h
     - gather program
     - column col 0 to 19, memory m 0 to 2, area a 0 to 2, row t 0 to 127,
       h = 0 for bits [17:0] and 1 for [35:18]
     - Gather, section Column program word

Memory m of column col holds bits [36m + 35 : 36m] of that column's 108-bit
word of program row t in area a. Memory 0 holds the fields of RAMs 4 col to
4 col + 3, memories 1 and 2 the slot bits of lanes 0 to 3 and 4 to 7. Areas 0
and 1 are the programs of table sets 0 and 1, and area 2 is the transition
program. Rows 80 to 127 of an area are kept but never played. Column 20 and
above, memory 3 and area 3 hold no memory and return BAD_ADDRESS. The host
loader (``l1trig.program.program_writes``) writes every row of an area in
this map.

A write to a table set or program area that the node may read returns
SET_IN_USE and changes nothing (Register and table map, section Tables, and
Register access and configuration, section Tables). The cases are in the
section on requests that meet below.

Datagrams
---------

The frames that the node takes and sends are given in "Register protocol and
readout", sections Ethernet and IP, Register datagrams, Sessions and sequence
numbers, Readout record and DAQ datagram. ARP replies follow the usual
Ethernet ARP format with the node's addresses. The following points are as
built.

* A register reply goes to the MAC address, IP address and UDP port of the
  request that caused it, from UDP port 19505. Responses go to any host that
  sends a valid request, because the node does not tie the session to an
  address.
* A repeat of the last number is answered with the stored response, whatever
  command the repeat carries. An OPEN that repeats the last number of the
  current session after an ACCESS therefore gets that ACCESS response
  (command 0x82 with its count and access words), and an ACCESS that repeats
  the number of the OPEN gets the OPEN response.
* Words 2 and 3 of the STATUS response are the session identifier, the last
  sequence number and the open flag. A system reset clears only the open
  flag, so word 2 keeps the last identifier and number. Word 2 has no reset
  value before the first OPEN after configuration.
* A DAQ datagram goes to the MAC and IP addresses of the OPEN that opened the
  current session, on UDP port 19506. The destination is taken at the start
  of each datagram.
* A record consumed without a session does not advance the datagram count
  of the DAQ payload.
* The IPv4 identification counts register replies and DAQ datagrams from zero
  after each system reset.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one address or
resource, or state that the order is free. The test column names the unit
testbench and its section (the section string of ``tb/unit/tb_ctrl.sv``, the
comment heading in ``tb/unit/tb_eth.sv`` and ``tb/unit/tb_gather.sv``, the
phase name in ``tb/unit/tb_readout.sv``), the top-level case (Verification,
sections Directed cases and Ethernet cases) or the Murphi model
(``proto/register.m`` is the register model, ``proto/readout.m`` the readout
model). "None" means that no test exercises the meeting.

Register bus
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - test port and UDP engine request in the same cycle (simulation build)
     - The test port is served first. One access is outstanding at a time.
     - none
   * - two accesses to one register
     - executed in the order of acceptance, a read after a write returns the
       written value
     - ``tb_ctrl`` "registers", "processing reset in traffic"
   * - processing register access while the processing clock is stopped
     - TIMEOUT after 1025 cycles. Later processing accesses wait and time out
       until the acknowledge arrives or a processing reset closes the
       handshake.
     - ``tb_ctrl`` "timeout"

Table switch
~~~~~~~~~~~~

A switch is pending from the cycle in which the CTRL write with SWITCH set is
sent to the processing side until the system side sees the new set idle,
three releases after the release that takes the request (Register access and
configuration, section Event timing).

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - CTRL read while a switch is pending
     - [1] reads 1
     - ``tb_ctrl`` "switch sequence", ``reload``
   * - CTRL written while a switch is pending
     - Response OK. RUN takes bit 0, CLEAR_COUNTERS and REALIGN act, and
       SWITCH is ignored, so no second switch starts.
     - none
   * - SEED, a working point, LINK_ENABLE, RELEASE, PHASE_SYNC or a readout
       register written while a switch is pending
     - executed at once, the switch goes on
     - none
   * - PHASE_SYNC written, or the lowest enabled link moved, while a switch is
       pending
     - No release is made until the phase is synchronized again, and the
       switch waits for those releases.
     - none
   * - RELEASE written while a switch is pending
     - A skipped release delays the switch by one release.
     - none
   * - RUN cleared while a switch is pending
     - The switch completes, because releases do not depend on RUN. Tables
       are free once the node is stopped.
     - ``tb_ctrl`` "tables while stopped"
   * - processing reset with a switch requested or running
     - The switch completes and STATUS[0] shows the new set.
     - ``tb_ctrl`` "processing reset during a switch"
   * - system reset with a switch pending
     - The system side's view is kept and SET_IN_USE stays in force until
       the switch is done.
     - ``tb_ctrl`` "system reset during a switch"
   * - CTRL write with SWITCH ending with TIMEOUT
     - Tables stay locked until the access executes or a processing reset
       drops it.
     - ``tb_ctrl`` "timeout"

Table writes
~~~~~~~~~~~~

The node is stopped when RUN is 0 in both domains and 270 processing cycles
have passed since the last release made with RUN set.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - write to the active set or its program area, no switch pending, node
       not stopped
     - SET_IN_USE, nothing written
     - ``tb_ctrl`` "tables", ``udp_readout``
   * - write to the other set, its area or area 2, no switch pending
     - OK
     - ``tb_ctrl`` "tables", ``udp_readout``
   * - any table write while a switch is pending, node not stopped
     - SET_IN_USE, nothing written
     - ``tb_ctrl`` "switch against table write"
   * - CTRL write with SWITCH set in the first cycle after a table write's
       response
     - the switch uses the written entry, which is in its memory before the
       processing side executes the CTRL write
     - ``tb_gather`` (network latency of every copy); the order itself has no
       test
   * - system reset in the cycle of a table write's response or in the three
       system cycles after it (seven for a geometry entry)
     - the write can be lost although it was answered OK
     - none
   * - any table write while the node is stopped
     - OK for every set and area, also while a switch is pending and while
       the phase is unsynchronized
     - ``tb_ctrl`` "tables while stopped"
   * - table write accepted after a CTRL write with RUN set was sent
     - SET_IN_USE rule
     - ``tb_ctrl`` "tables while stopped"
   * - table write after a CTRL write with RUN clear completed
     - SET_IN_USE rule until 270 cycles after the last release with RUN set,
       then OK (at most 12 processing cycles later in the testbench)
     - ``tb_ctrl`` "tables while stopped"
   * - CTRL write with RUN clear ending with TIMEOUT or IN_RESET, or with its
       response lost
     - The system side keeps RUN set, and the SET_IN_USE rule stays, until a
       later CTRL write completes.
     - ``tb_ctrl`` "RUN cleared by a timed-out write"
   * - table write and a system reset
     - A write that has not reached its memory is dropped. Over UDP the host
       gets no response, because the reset also closes the session.
     - ``tb_gather`` (system reset)
   * - two writes to one table address
     - The later write holds.
     - none

Register protocol
~~~~~~~~~~~~~~~~~

The engine handles one request at a time, in the order of arrival in the
receive buffer, and starts a register request only after the previous
register reply has been sent.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - retry of the last ACCESS of the current session
     - the stored response again, not executed
     - ``tb_eth`` "review case", ``udp_registers``, register model
   * - retry that arrives while its own ACCESS executes
     - waits in the receive buffer, then the stored response, executed once
     - ``tb_eth`` "a retry queued behind a long access", ``udp_registers``
   * - OPEN of a newer identifier that arrives before the retry of an ACCESS
       of the old session
     - The new session opens. The retry is dropped without a response and
       never executed.
     - ``tb_eth`` "late open of an earlier session", register model
   * - retry that arrives before the OPEN of a newer identifier
     - The retry gets the stored response, then the new session opens.
     - register model
   * - OPEN of a newer identifier while an ACCESS executes
     - waits in the receive buffer and opens after the ACCESS reply has been
       sent
     - none
   * - OPEN of a newer identifier whose number equals the stored last number
     - opens, with a new OPEN response, not the stored one
     - ``tb_eth`` "restart, open with the stored number"
   * - OPEN of the current identifier with the last number (a retried or
       delayed OPEN)
     - the stored response again, nothing changes
     - ``tb_eth`` "late open of the current session", ``udp_registers``,
       register model
   * - OPEN of the current identifier with another number, or of an
       identifier that is not newer
     - dropped
     - ``tb_eth`` "identifier that is not newer", ``udp_registers``
   * - ACCESS ahead of the next number or behind the last
     - dropped
     - ``udp_registers``
   * - ARP reply, register reply and DAQ datagram ready together
     - The frame on the wire is finished, then the ARP reply, the register
       reply and the DAQ datagram are sent in this order.
     - ``tb_eth`` "a reply waits for at most one datagram"
   * - register reply requested while a DAQ record is consumed without a
       session
     - sent after the last byte of the record has been taken, and at most one
       datagram time (11.3 us) later than it would be sent alone
     - ``tb_eth`` "a reply waits for a record without a session"
   * - more frames than the receive buffer holds (4096 bytes)
     - A frame that does not fit is dropped whole, and the host must retry.
     - none

Two hosts
~~~~~~~~~

The node keeps one session. Two hosts with different identifiers therefore
share it, and the newer identifier wins.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - host B opens a newer identifier while host A's session is open
     - B's session replaces A's. A's later requests with its identifier are
       dropped without a response, and STATUS shows B's identifier to both.
     - ``udp_registers``
   * - host A sends a request with B's identifier and the next number
     - executed, reply to A
     - ``udp_registers``
   * - DAQ datagrams after B's OPEN
     - sent to B from the next datagram on, a datagram already started still
       goes to A
     - none
   * - STATUS from both hosts
     - each answered to its sender, nothing changes
     - ``udp_registers``

Resets during a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - processing reset asserted in or before the cycle in which the request
       arrives in the processing domain
     - IN_RESET, never executed
     - ``tb_ctrl`` "processing reset at the execution"
   * - processing reset from the cycle after the execution
     - OK, executed once
     - ``tb_ctrl`` "processing reset at the execution"
   * - processing access accepted while STATUS[7] is 1
     - IN_RESET in the next cycle
     - ``tb_ctrl`` "processing reset, first cycle after"
   * - processing access accepted in the first cycle in which STATUS[7] is 0
     - held until the handshake has reopened, then OK
     - ``tb_ctrl`` "processing reset, first cycle after"
   * - processing reset in mid-traffic, over UDP
     - every access of the request ends with OK or IN_RESET, the session is
       kept
     - ``tb_ctrl`` "processing reset in traffic", ``udp_registers`` (probe)
   * - system reset while an access waits for acceptance
     - not accepted
     - ``tb_ctrl`` "system reset in traffic"
   * - system reset after a processing access was sent
     - executed once, response lost
     - ``tb_ctrl`` "system reset in traffic"
   * - response due in the first cycle of a system reset
     - still given
     - ``tb_ctrl`` "system reset at a response", "system reset in traffic"
   * - system reset during a UDP request
     - The accesses after the current one are not executed, no reply is sent
       and the session is closed. The host reads STATUS and opens a new
       session.
     - ``tb_eth`` "system reset in mid-request closes the session",
       ``udp_reset``
   * - access in the first cycle after a system reset
     - Accepted at once. ID, STATUS and table writes execute once, and a
       processing register answers IN_RESET until the processing reset that
       the system reset starts has ended.
     - ``reset_sys`` and ``udp_reset`` (ID read, then a SEED read four
       cycles after the reset that must end with IN_RESET),
       ``udp_reset`` (STATUS), ``tb_eth`` "first frame right after a system
       reset". ``tb_ctrl`` "system reset, odd toggle" resets the system
       domain alone.
   * - both resets together
     - each reset acts as it does alone, and the handshake reopens once
     - ``tb_ctrl`` "both resets"
   * - receive reset while a request is being received
     - The request is dropped. Frames already received and the session are
       kept, and a request in execution completes.
     - ``tb_eth`` "receive reset in mid-frame keeps the session"
   * - frame that starts in the first cycle after a receive reset
     - taken
     - ``tb_eth`` "a frame that starts in the first cycle after a receive
       reset"
   * - serdes reset during an access
     - not affected. LINK_ALIGNED and LINK_STATUS return the values of the
       processing side, cleared by the processing reset before it.
     - none

Counters read while counting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - read of a counter, MISSED_ACCEPTS or LINK_STATUS while it counts
     - The read returns all 32 bits as they are in the processing cycle in
       which the access executes, so a value is never torn. An increment in
       that cycle shows in the next read.
     - none checks the value (``udp_readout`` reads the counters during
       events without comparing them)
   * - reads of two counters
     - taken in different cycles, at least one access time apart, so they are
       not one snapshot
     - none
   * - CLEAR_COUNTERS and an increment in the same cycle
     - The counter is 0 from the next cycle and the increment is lost.
     - none
   * - STATUS bits
     - each bit synchronized into ``clk_sys`` on its own, so bits can come
       from different cycles
     - none

Configuration during events
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - SEED or a working point written while events are processed
     - Every center uses the value in the register when its lane tests it.
       An event whose centers are tested across the write can use both
       values.
     - none
   * - LINK_ENABLE written during an event
     - A disabled link presents zeros from the cycle after the write, so a
       cell that is being received then keeps only its earlier bits. A change
       of the lowest enabled link makes the phase unsynchronized.
     - ``tb_ctrl`` "phase sync" (reference link)
   * - RELEASE written
     - used from one cycle after the write, a release that would end a period
       early is skipped
     - ``tb_ctrl`` "phase sync"
   * - CTRL.RUN written
     - taken at the next release, which decides whether that event's frame
       carries candidates
     - none
   * - CTRL.REALIGN while the processing clock runs on the fallback
     - The sweep waits for the return.
     - none

Readout
~~~~~~~

An accept selects the window entry whose bunch number matches the crossing it
names (Register protocol and readout, sections Slot ownership and Accepts).

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Case
     - Outcome
     - Test
   * - accept of an event whose record is still written
     - pinned, queued when the frame is complete
     - ``tb_readout`` "keep 6, pinned", "keep 1, pinned", ``udp_readout``
   * - accept in the cycle in which a record completes
     - held for one cycle
     - ``tb_readout`` "keep 6, held"
   * - accept of an event whose record is QUEUED (in the send queue or being
       sent)
     - nothing changes, no second datagram, MISSED_ACCEPTS unchanged
     - none
   * - accept of an event whose record was cut short by a system reset, with
       its slot already taken by a newer event in the window
     - The accept acts on the slot as it is, because it does not check the
       slot's release tag. The newer event's record is pinned or queued and
       sent without an accept of its own.
     - none
   * - accept and release in one cycle
     - The accept acts on the window before the release ages it.
     - readout model. ``tb_readout`` "directed" has the accept in the cycle
       after the release.
   * - accept of an event that got no slot, or that left the window
     - nothing sent, MISSED_ACCEPTS counts it
     - ``tb_readout`` "full queue", "keep 1, late", ``udp_readout``
   * - KEEP written while records wait
     - applies to accepts at once, the next release ages every event beyond
       it
     - ``udp_readout``
   * - ACCEPT_LATENCY written
     - used by accepts sampled after the write executes
     - ``udp_readout``
   * - ECR and an accept
     - The order is free. ECR renumbers only events released in or after
       the cycle in which the synchronized ECR rises. Accepts select by
       bunch number, and a record keeps the number given at its release.
     - ``tb_readout`` "keep 6, late", ``udp_readout``
   * - ECR in the cycle of a release
     - That event gets number 0.
     - none
   * - L1A in consecutive crossings
     - one accept for each crossing, none lost behind an accept held for a
       completion
     - none
   * - BC0 in step with the crossing count and an accept
     - The order is free, nothing changes.
     - none
   * - BC0 out of step with the crossing count and an accept
     - The count restarts at the rise. An accept names its crossing by the
       count of the cycle in which it is sampled. If the rise falls in the
       sampling cycle of the old count, an L1A in the same crossing is sampled
       twice, once on each count.
     - none
   * - L1A during a processing reset
     - dropped. The crossing count keeps running and follows BC0.
     - ``tb_readout`` "resets"
   * - processing reset with records in the slots
     - every slot that is not QUEUED is freed, queued records are sent
     - ``tb_readout`` "resets"
   * - system reset while a record is being sent
     - The datagram is cut short and its slot returned in the first cycle
       after the reset. Queued records are sent after it.
     - ``tb_readout`` "resets", "directed"

The rise of a BC0 can fall in that sampling cycle only after power-up or
after a move of the processing clock, because the pins change with the bunch
clock, to which the processing clock is locked. Between such a move and the
next BC0 the count need not match the pins either, so accepts can name the
wrong crossings.

Open points
-----------

The specification and the RTL disagree in the point below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Specification
     - RTL
   * - ``por`` is released while ``rst_sys`` and ``rst_proc`` are still
       asserted (Register access and configuration, section Power-on).
     - ``node_top`` drives ``por`` from ``por_proc``, which falls in the
       first processing cycle after the first release of ``rst_proc``, at
       least 64 system cycles after ``rst_sys`` is released. Until then
       STATUS[6:2] reads 0 whatever the clocks are, and it stays 0 if the
       processing clock never starts.
