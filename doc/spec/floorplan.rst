Floorplan
=========

The LFE5U-85F has four EBR rows of 52 blocks (tile rows 22, 46, 70 and 82)
and three DSP rows (tile rows 10, 34 and 58), each across the whole width of
the die. The floorplan fixes only RAM and multiplier sites and leaves all logic
to the placer, which then gathers each unit's logic around its fixed blocks.
The script is ``flow/floorplan.py``, run by nextpnr with ``--pre-place`` in
every full-device run (``FLOORPLAN=`` turns it off). With
``FLOORPLAN_REGIONS=1`` it also binds the cells of each column slice to its
column's fifth of its EBR row's band, the band reaching halfway to the next
EBR row. The static placer's analytic step does not honor those regions, and
its strict legaliser did not finish within an hour with them
(runs/pnr-06-cuts.md), so the flow does not set it.

.. list-table::
   :header-rows: 1

   * - Blocks
     - Sites
     - Reason
   * - store RAMs of read column c (RAMs 4c to 4c + 3)
     - EBR row c div 5 (from the top), side by side in the (c mod 5)-th fifth
       of the row
     - the column slice sits beside its four RAMs, so a RAM word never leaves
       its column, and the reduction network runs along the row
   * - the three program RAMs of column c
     - the same fifth of the same row, one before and two after the store RAMs
     - the RAM fields reach the four address registers and the slot bits the
       slice without crossing the row
   * - the eight multipliers of lane tail l
     - DSP row 34 for tails 0 to 3 and row 58 for tails 4 to 7, eight sites
       side by side, the four tails of a row in the middle of the row
     - these are the DSP rows nearest the middle of the EBR rows, and each tail
       takes words from all 20 columns across the width of the die
   * - every other RAM and multiplier (threshold-and-gain tables and
       multipliers, position unit, readout buffer, Ethernet buffers)
     - placer's choice among the sites left over
     - 17 EBR sites remain in each row, more than these units need

A column takes 7 of the 10 or 11 sites in its fifth of a row, so every row
keeps three or four free sites between columns for the other units' RAMs.
