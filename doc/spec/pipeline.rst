Processing pipeline
===================

Every unit in the processing domain counts from the release cycle R of an
event. R is the cycle in which the event phase counter equals the RELEASE
register, and the event timing unit asserts ``release`` in it. Consecutive
events are released exactly 90 cycles apart, or at least 155 cycles apart
after a new RELEASE value or a new synchronization (Register access and
configuration, section Event timing). Each count runs from the event's own release, so a longer period, or
no further release at all, changes nothing in the processing of an event
already released. Events are numbered from the last reset of the processing
domain, and event n is stored in half ``n mod 2``.

Cycle plan
----------

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - R + w
     - word w of every released link frame at the link receiver outputs,
       w = 0 to 89; a link that is not enabled or not aligned gives zeros
   * - R + w_p + j + 6
     - the cell of link 4u + j, position p, at port B of its RAM with write
       enable (all units u at once)
   * - R + 90
     - CRC and bunch number result of every link for the event. The event
       header reads the results up to R + 92, and the receivers shift in the
       next event's bunch number from the end of R + 93, which leaves the
       header one cycle of margin
   * - R + 90 + t
     - program row t's addresses at the RAM ports, t = 0 to 79
   * - R + 92 + t
     - RAM data and slot bits of row t at the column slices, zero slot bits
       outside rows 0 to 79
   * - R + 94
     - event header formed from the link results (bunch number, link error and
       link down flags, error bit of every link), taken by the cluster,
       readout and control units with ``header_release``
   * - R + 94 + t
     - partial records and core words of row t at the reduction network
   * - R + 98 + t
     - reduced record and the 20 core words of row t at the lane tail
   * - R + 99 + t
     - local maximum of row t written to its lane's candidate memory and its
       key to the candidate table
   * - R + 180
     - last key admitted to its lane's sorted chain
   * - R + 194 to R + 213
     - candidate frame words at the output serializer input

Unit boundaries
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - link receiver k
     - threshold and gain unit k div 4
     - ``word[3:0]`` (bit 3 earliest), ``aligned``, ``crc_error`` and
       ``bunch[11:0]`` valid at R + 90
   * - threshold and gain unit u
     - write crossbar
     - ``valid``, ``group[2:0]``, ``ram[3:0]``, ``slot[3:0]``, ``data[17:0]``
   * - write crossbar
     - RAM group g
     - one write bus per group, the RAM within the group selects the write
       enable
   * - column program c
     - RAMs 4c to 4c + 3
     - port A and port B slot addresses, and the half being read
   * - cell store
     - column slice c
     - ``port_a`` and ``port_b`` of RAMs 4c to 4c + 3, 18 bits each
   * - column program c
     - column slice c
     - ``slot_bits[c][l][8:0]`` of every lane l
   * - column program 0
     - cluster
     - ``row_parity``, the half of the event being gathered, held from R + 92
       to R + 171
   * - column slices
     - reduction network
     - one partial record (``lane_record_t``) and one 12-bit core word for
       each lane and column
   * - reduction network
     - lane tail l
     - the reduced record and the 20 core words of lane l
   * - lane tails
     - candidate table
     - up to eight keys a cycle with lane and lane-local index
   * - output framer
     - output serializer
     - ``frame_word[15:0]`` a cycle, pair k's four bits in
       ``[15 - 4k : 12 - 4k]``, first bit sent in the highest

Table sets and the switch
-------------------------

The write side (threshold and gain, bank map) reads the table set in its
register ``write_set``. The read side reads program area ``0`` or ``1`` for the
set of the event it gathers, or area ``2`` for the transition, and the position
unit reads the geometry of the event's set. Each event carries the set it was
written with.

A switch requested through CTRL.SWITCH is sampled at the next release. Say that
release belongs to event n. Event n is written with the old set s. Event n + 1
is written with the new set, so its writes follow the new bank map while event
n is gathered. Event n is therefore gathered with the transition program (area
2), which reads with set s's placement and keeps port B reads off the new
map's write rows. Event n + 1 and later are gathered with the new set's area.
CTRL.SWITCH reads 0 again from the release of event n + 3. By then the read
side has moved and the position unit has finished event n, the last user of set
s's geometry, so from then on set s and area 2 are free for the host.

Configuration and reset
-----------------------

The table sets, the active set and every configuration register (RELEASE,
SEED, working points, LINK_ENABLE, CTRL.RUN) are cleared only by
power-on and keep their values through a reset of the processing domain,
including the reset that follows a clock recovery. Only the pipelines, the
event count and the handshakes are reset.
