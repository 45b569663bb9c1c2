Interface
=========

This document specifies what is seen at the node's pins and registers. The
formats of link frames, candidate frames and tables are in the specification
chapter "Data formats", the register and table map in "Register and table
map", and the UDP protocols in "Register protocol and readout". Pin locations
and I/O standards are in "Pins and banks".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - ``link_p[31:0]``, ``link_n[31:0]``
     - in
     - LVDS, 2.5 V banks
     - link frames at 480 Mb/s, links 0 to 15 on the left side, 16 to 31 on
       the right
   * - ``out_p[3:0]``, ``out_n[3:0]``
     - out
     - LVDS, left side
     - candidate frames at 480 Mb/s
   * - ``bunch_clk``
     - in
     - LVCMOS33
     - 40 MHz bunch clock
   * - ``osc_25m``
     - in
     - LVCMOS33
     - 25 MHz local oscillator
   * - ``bc0``
     - in
     - LVCMOS33
     - bunch counter reset, one bunch clock period wide; resets the bunch
       counter of the readout and is counted, but does not move the event
       phase
   * - ``l1a``
     - in
     - LVCMOS33
     - Level-1 accept, one bunch clock period wide
   * - ``ecr``
     - in
     - LVCMOS33
     - event counter reset, clears the readout's event counter
   * - ``busy``
     - out
     - LVCMOS33
     - readout buffer nearly full
   * - ``txc``, ``tx_ctl``, ``txd[3:0]``
     - out
     - LVCMOS33
     - RGMII transmit, 125 MHz
   * - ``rxc``, ``rx_ctl``, ``rxd[3:0]``
     - in
     - LVCMOS33
     - RGMII receive, 125 MHz from the PHY
   * - ``mdc``, ``mdio``
     - out, inout
     - LVCMOS33
     - PHY management
   * - ``phy_reset_n``
     - out
     - LVCMOS33
     - PHY reset, asserted low

Output timing
-------------

One candidate frame leaves the node for every event, 20 cycles long, followed
by 70 cycles of zeros on every pair. The frame of an event starts a fixed
number of cycles after the event's release, so the latency from the last
input bit to the end of the frame is the same for every event while the
configuration is unchanged. The limit is 150 cycles. While the processing
clock runs on the fallback, frames keep their period and carry the idle flag.
From every processing reset until the first released event, an idle frame
leaves every 90 cycles, the first 90 cycles after the reset. About two frame
slots stay empty at each move between the link and fallback clocks.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write to a set or program area the node may read
     - SET_IN_USE, nothing written
   * - table write while a switch is pending and CTRL.RUN is 1
     - SET_IN_USE, nothing written
   * - table write while CTRL.RUN is 0 and 270 cycles have passed since the
       last release made with RUN set
     - OK for every set and area, also while a switch is pending
   * - table write and a CTRL write that changes RUN
     - the SET_IN_USE rule applies to every table write accepted after the
       CTRL write that sets RUN, and after RUN is cleared it applies until the
       270 cycles have passed
   * - CTRL.SWITCH written while a switch is pending
     - no second switch, response OK
   * - register access while the processing domain is in reset
     - IN_RESET at once, nothing written
   * - processing reset while an access is pending
     - IN_RESET, the access is not executed later
   * - register access in the first cycle after either reset
     - executed normally
   * - write to LINK_ENABLE, SEED or a working point during an event
     - takes effect at the next release; the event in progress uses the old
       value
