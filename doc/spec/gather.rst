Gather
======

The gather reads the list of every center from the cell store by a fixed
program of 80 rows, one row per cycle, so its timing never depends on the
event. An offline scheduler (``python -m l1trig.cli schedule``) computes the
bank map and the program from the cell map and the cabling. The table and
program formats, the store numbering and the timing rules of the program are
given in the Data formats chapter (sections "Cell store and bank map" and
"Gather program").

Store organization
------------------

The 80 RAMs form 20 read columns of four RAMs. A lane has one A slot and one
B slot in each column, 40 slots for at most 21 list cells. The write groups
of ten RAMs do not align with the columns, so columns 2, 7, 12 and 17 each
hold two RAMs of one group and two of the next. The scheduler therefore
places every cell in a part, which is the set of RAMs that one column shares
with one group.

.. list-table::
   :header-rows: 1

   * - Write group g
     - Columns, with the RAMs held in the shared column
   * - even (0, 2, 4, 6)
     - 5g/2 and 5g/2 + 1, and RAMs 10g + 8 and 10g + 9 of column 5g/2 + 2
   * - odd (1, 3, 5, 7)
     - RAMs 10g and 10g + 1 of column (5g - 1)/2, and columns (5g + 1)/2 and
       (5g + 3)/2

Bank map
--------

A bank map gives every cabled cell one RAM and one slot. It must meet the
rules below. The scheduler never returns a bank map that breaks one of them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - A RAM holds at most 16 cells in each half.
     - Slot addresses are four bits.
   * - The eight cells of one write class go to eight different write groups.
       A write class is the set of cells at one position p and one link offset
       j, which all units write in the same cycle.
     - The write crossbar has one bus per group and does not check for a clash.
   * - The core cells of a center (the center and its neighbors) sit in
       distinct read columns.
     - A lane reads one core cell per column, and the geometry table and the
       candidate record list core cells in column order.

The hardware does not check the third rule. The self-check of the scheduler
(``scheduler.check``) rejects a bank map in which two core cells of a center
share a read column, and a program that reads a core cell of one evaluation in
both of its rows. In simulation the lane reports a column that carries a core
role in both rows of a split evaluation.

A fourth rule is a target rather than a requirement. A center's list should
have at most two cells in any column, because a lane has two slots per column.
An evaluation whose list breaks it is split over two rows (see below). A
column may hold at most four list cells of one center, since two rows give
four slots, and the scheduler rejects a map that needs more. With 20 columns
no list of the generated or the densest-list map (map seed 1) breaks the
target.

Read order
----------

In every row each of the eight lanes evaluates at most one center, so a lane
row carries the center role in at most one column. The self-check rejects a
lane row with the center role in more than one column, and in simulation the
lane reports one. A center may be evaluated on any lane, and the lanes need
not evaluate the same number of centers. The program must evaluate every
center exactly once, within rows 0 to 79. Rows after the last evaluation are
empty (valid = 0).

The evaluation order is the order in which evaluations complete, by the row
that carries last = 1 and within a row by ascending lane. The candidate table
is filled in this order, so the model takes it from the same program.

Slot organization
-----------------

The program format holds organization H.

.. list-table::
   :header-rows: 1

   * - Slot
     - Source
     - Roles
   * - A slot of (lane, column)
     - port A of one of the four RAMs of the column
     - center, neighbor (either tie role), ring
   * - B slot of (lane, column)
     - port B of one of the four RAMs of the column
     - ring only

A neighbor n of center c carries role 3 (the center wins a tie) when c < n,
and role 2 otherwise. A RAM port reads one address per row, and its word
reaches every lane slot that selects it, so nearby centers evaluated in the
same row share reads.

Port A only reads, so core cells never meet a write. Port B of a RAM is busy
in the rows given by the Data formats chapter, in which the next event (or, in
rows 0 to 4, the last cells of the present one) is written through it. A ring
cell whose RAM is busy in a row must then be read through the lane's A slot of
its column. That is possible only when the lane reads no core cell in the
column and port A of the RAM is free or already reads the same cell. A ring
cell in a column in which the lane already reads a core cell can only use the
B slot, even when port A of its RAM already reads the same cell for another
lane.

Evaluation split
----------------

An evaluation is split over two consecutive rows of one lane when its list
does not fit one row. With 20 columns that happens almost only when a port
that a cell needs is busy or reads another address in the row. Both rows
carry the same center, the first with last = 0 and the second with last = 1.
The center is read with role 1 in both rows and counted once, because the
second row tests the neighbors against it. The self-check rejects a split
evaluation that misses the center in either row, and in simulation the lane
reports such a row. Every other list cell is read in exactly one of the two
rows. An evaluation never spans more than two rows.

Lane cost
---------

The lane LUT4 figure of organization H is derived from the element counts of
one lane. An n:1 multiplexer costs ceil(2(n - 1)/3) LUT4 a bit, an adder or a
magnitude comparator one LUT4 a bit, and gating a word by its role one LUT4 a
bit. Ring cells are summed as EM plus HAD (10 bits) before their adder tree.

.. list-table::
   :header-rows: 1

   * - Element of one lane
     - Count
     - LUT4
   * - slot multiplexers, 4:1 on 18 bits
     - 40
     - 1440
   * - center select, 20:1 on 18 bits
     - 1
     - 234
   * - neighbor comparators, 9 bits and tie
     - 20
     - 200
   * - core gating, 18 bits
     - 20
     - 360
   * - core adder trees, EM and HAD, 20 inputs of 9 bits
     - 2
     - 412
   * - ring gating and pair sums
     - 40
     - 760
   * - ring adder tree, 40 inputs of 10 bits
     - 1
     - 464
   * - two-row accumulators
     - 1
     - 40
   * - total
     -
     - 3910

The 16 x 5 store gave 3693 LUT4 a lane. The 20 x 4 store costs 217 more,
because the cheaper 4:1 multiplexers do not make up for eight more slots and
the wider trees. The eight lanes come to 31,280 LUT4 before pipelining. The
same elements, moved into the column slices, reduction network and lane
tails, are derived again per unit in the Budgets chapter (section Logic).
There, port A and port B words are pre-added (EM + HAD) once per RAM, so the
ring slots choose 10-bit sums, and the center select becomes a maximum of
keys and an OR of one column's center EM.

Transition program
------------------

The last event written with the old table set is gathered with the
transition program (area 2). It reads with the old bank map, while the next
event is written with the new one. The transition program must therefore
never read port B of a RAM in a row in which it is written. In rows 0 to 4
those are the RAMs in which the old map writes the last cells of the event
itself, and from row 15 on the RAMs in which the new map writes the next
event.

The scheduler makes the old program itself valid as the transition program.
Given the old schedule (``previous``), it never writes a cell of the new map
to a RAM whose port B the old program reads in the cell's write row. A RAM
that the old map wrote in the same row is always free, so every cell has at
least one allowed RAM in each group. The area 2 load is then a copy of the old
program, and the model uses the old evaluation order for that event. The new
map is computed in one of three ways, the first that applies. With
``keep_bank_map=False`` (``--new-bank-map``) the first two are skipped, which
gives a new program for an unchanged map.

.. list-table::
   :header-rows: 1

   * - Case
     - New bank map
     - New program
   * - same cabling, every new list within the old one (a dead cell)
     - old bank map
     - old rows with the dropped cells cleared, never longer than the old
   * - same cabling, the new lists meet the bank map rules on the old map
     - old bank map
     - played anew on the old bank map, taken only if it fits the window
   * - otherwise
     - full search, each cell kept off the RAMs that the old program reads in
       its write row
     - full search

``transition_program(old, new)`` returns ``old`` itself when none of the old
program's port B reads falls in a write row of the new map, which always holds
when ``new`` was scheduled with ``previous=old``. Otherwise, for instance when
the new map was scheduled alone, it plays the old centers on the old bank map
against the write rows of both maps and fails when the result does not fit the
window. A rescheduled transition program can complete its evaluations in a
different order from the old one, so the model must then take the evaluation
order of the transition program for that event. When the new map does not fit
the window with the old program in view, the ``transition`` command schedules
it alone and uses the rescheduled transition program.

Scheduler
---------

The scheduler works in the following steps.

1. The map and the cabling are checked against the rules of the Algorithm
   chapter. Every neighbor offset must also fit eight signed bits.
2. The centers are ordered along a Hilbert curve over the cell coordinates,
   so that consecutive centers are close. The order is rotated so that the
   first six rows read no cell at positions 16 and 17, which are written too
   late for them.
3. Every cell gets a part. A tabu search reduces core clashes and write-class
   clashes. Each write class is then reassigned as a whole to the eight
   groups by an exact assignment over the other cells, which removes every
   write-class clash, and simulated annealing removes the remaining core
   clashes and list cells beyond two per column without breaking a class.
4. Every cell gets a RAM within its part. Cells are kept apart when they are
   core cells read in the same row, when one is a ring cell read in the row in
   which the other is written, and when they are close in the map. The rows
   come from the previous round, or from the sweep order in the first round.
5. Cells then move, alone or by swaps, between the ten RAMs of their write
   group, columns included, by the same cost. A move is taken only when no
   core shares a column and no list gets more cells beyond two a column.
6. The rows are played in order. In each row every free lane takes, among the
   first 48 pending centers in sweep order, one whose cells fit the row's
   free ports whole, preferring the fewest new reads. A ring cell takes port
   B unless a port already reads it or port B is busy in the row. When a
   lane is left without a center, the row is filled again up to 15 times
   with a random choice among the four best centers of each lane, and the
   filling with the most whole evaluations is kept. A lane still free then
   splits the first center whose remaining cells fit the next row.
7. Evaluations in the last row are moved into free lanes of earlier rows
   where their cells fit.
8. Steps 5 to 7 are repeated in six rounds, each starting from the RAMs of
   the round before, and the program with the fewest rows is kept.
9. Steps 2 to 8 run for the search seeds 1 to 4 in order (``--attempts``),
   and the first that fits the window is taken. ``--workers`` runs seeds in
   parallel processes without changing the result.
10. The slot addresses, slot rows and roles are written into the rows, and the
    geometry entries and the core cells in column order are derived from the
    bank map.

One seed uses 17 to 22 s of processor time on the generated map and 29 to 44 s
on the densest-list map in CPython, measured on a heavily loaded host.

The self-check (``scheduler.check``) replays the program row by row from the
slot addresses and the bank map. It confirms that every evaluation receives
exactly its center, neighbors and ring cells with the right roles, that no
port B is read in a row in which it is busy, that no cell is read before it
is written, that the cells of one write class go to distinct groups, that no
two cells share a RAM slot, and that the evaluation order matches the
program. It reports every fault it finds. With ``upcoming`` it takes the
write rows from the new bank map, which is how a transition program is
checked.

Scheduler errors
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Message
     - Meaning
   * - ``cells a (link l position p) and b (...) are written in the same cycle
       and both need write group g``
     - no part assignment keeps the write classes in distinct groups
   * - ``center c: core cells a and b share read column k ...``
     - no part assignment keeps every core in distinct columns
   * - ``cell k (link l position p): the previous program reads the write
       port of every RAM that its read column and write group allow ...``
     - no part assignment keeps the new map off the old program's reads
   * - ``center c: i core and j ring cells in read column k need more than two
       rows ...``
     - the list of c cannot be read in two rows
   * - ``read column k holds n cells of write group g, more than its m slots``
     - a part is full
   * - ``cell k ... finds no RAM in read column c of write group g that the
       previous program leaves free in its write row w``
     - the RAM choice could not keep the new map off the old program's reads
   * - ``the gather needs n rows, more than the window of w: ...``
     - the program is longer than the window, and the first late center is named
   * - ``n centers could not be placed in 160 rows, center c is blocked: ...``
     - the play found no row for c, and the last reason is given
   * - ``transition: ...``
     - the rescheduled transition program failed in the same way
   * - ``check failed: ...``
     - the self-check found the listed faults

A map or cabling that breaks the rules of the Algorithm chapter gives a
``ValueError`` that names the cell and the rule.

Results
-------

The scheduler meets the 80-row window on every case below at search seed 1,
so the other search seeds were not needed. Figures are rows of the program.
Random cabling uses cabling seed 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Map seed 1
     - Map seed 2
     - Map seed 3
   * - generated map, default cabling
     - 73
     - 75
     - 74
   * - generated map, compact-patch cabling
     - 74
     - 74
     - 73
   * - generated map, random cabling
     - 74
     - 74
     - 75
   * - densest-list map, default cabling
     - 77
     - 76
     - 77
   * - densest-list map, compact-patch cabling
     - 76
     - 75
     - 76

Every program passed the self-check. Port use stays between 41 % and 47 %, so
rows are lost to conflicts and not to read count. Because port A is never
written, the next event never blocks a core cell. A write blocks only a ring
cell that would take port B, and that cell can move to the lane's A slot when
the column holds no core cell of the center. Split evaluations fell from 30 to
77 a program with writes on port A to between 1 and 35.

.. list-table:: Table switches on map seed 1
   :header-rows: 1

   * - Switch
     - New program
     - Transition program
   * - default to compact-patch cabling
     - 74 rows
     - old program
   * - compact-patch to default cabling
     - 75 rows
     - old program
   * - one dead cell (cell 300)
     - 73 rows, old bank map
     - old program
   * - generated to densest-list map
     - 78 rows
     - old program
   * - densest-list to generated map
     - 74 rows, old bank map
     - old program
   * - same map, new bank map (search seed 5)
     - 75 rows
     - old program
   * - default to compact-patch cabling, new map chosen alone
     - 74 rows
     - 75 rows, rescheduled

Column evaluation
-----------------

The slot choice and the first part of every sum and compare are done beside
the store, in one column slice per read column, so that a RAM word never
travels further than its own column. The program format of the scheduler and
the model do not change. The host-side loader (``l1trig.program``) cuts every
program row into 20 column words, and every sum and compare below is an exact
re-association of the lane arithmetic of the Algorithm chapter.

Column program word
~~~~~~~~~~~~~~~~~~~

Column c (RAMs 4c to 4c + 3) keeps its share of every program row in three
36-bit memories, 108 bits a row. Each is one 512 x 36 block, written 18 bits
at a time from the system clock and read on the processing clock through the
block's output register and one fabric register beside the loads, so a row is
read three cycles after its address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Memory
     - Content
   * - [8k + 7 : 8k], k = 0 to 3
     - 0
     - field of RAM 4c + k: port A slot address in [7:4], port B slot address
       in [3:0], as in the program row
   * - [35:32]
     - 0
     - zero
   * - [36 + 9l + 8 : 36 + 9l], l = 0 to 3
     - 1
     - slot bits of lane l
   * - [72 + 9(l - 4) + 8 : 72 + 9(l - 4)], l = 4 to 7
     - 2
     - slot bits of lane l

The 9 slot bits of (lane l, column c) are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [1:0]
     - B slot RAM row (0 to 3) in the column
   * - [2]
     - B slot used
   * - [5:3]
     - A slot role: 0 none, 1 center, 2 neighbor that wins a tie, 3 neighbor
       that loses a tie (the center wins), 4 ring, 5 center of the second row
       of a split evaluation
   * - [7:6]
     - A slot RAM row (0 to 3) in the column
   * - [8]
     - bit c of the lane's tail field

Roles 0 to 4 are those of the program format. The loader writes role 5 for
the center of a row whose lane continues a split evaluation (valid = 1 in this
row, and valid = 1, last = 0 in the previous row of the same program). A role
5 slot contributes nothing in the column, because the first row already
counted the center, and the tail compares with the center EM of the first
row. This is the row-start bit of the column: it costs no memory bit. The loader writes zero slot bits (roles 0,
B unused) for a lane row with valid = 0.

The lane's 20-bit tail field is bits [179:160] of its program lane field:
valid in [19], last in [18], the center cell index in [17:8] and the ring area
in [7:0]. Bit c of it is stored in column c, so it reaches the tail with the
column's core word and needs no memory of its own.

Column partial record
~~~~~~~~~~~~~~~~~~~~~

Every column slice forms, for every lane and row, one partial record
(``lane_record_t`` in ``l1t_pkg``) and one core word. The A word is the EM
(bits [17:9]) and HAD ([8:0]) of the port A word that the A slot chooses,
zero unless the slot holds a core cell (roles 1, 2 and 3). The A ring sum is
EM + HAD of that port A word when the slot holds a ring cell (role 4), and the
B sum is EM + HAD of the port B word that the B slot chooses, zero when the B
slot is unused. Both sums are formed once per RAM and chosen like the words,
and every slot is cleared by the spare input of its choice LUTs, not by a
register reset, because a device tile takes the flip-flops of at most two
reset nets.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Column value
     - Combination
   * - ``key``
     - 10
     - 2 EM + 1 for role 2, 2 EM for roles 1 and 3, 0 otherwise
     - maximum
   * - ``core_em``
     - 13
     - EM for roles 1, 2 and 3, 0 otherwise
     - sum
   * - ``core_had``
     - 13
     - HAD for roles 1, 2 and 3, 0 otherwise
     - sum
   * - ``ring``
     - 14
     - the A ring sum plus the B sum
     - sum

The core word of (lane, column) is 12 bits: the tail bit in [11], the center
flag in [10] (role 1), the core flag in [9] (roles 1, 2 and 3) and the EM in
[8:0], with [10:0] zero when the A slot holds no core cell. The center EM is
not a field of the partial record. It reaches the reduced record from the
core word with the center flag, in the last level of the reduction network,
so that no column register needs the role as a reset.

A center is a local maximum when 2 EM + 1 of the center is greater than the
largest key of its evaluation (both rows of a split evaluation), which is the
pairwise test of the Algorithm chapter with its tie rule: a neighbor of role 3
is beaten by an equal center, one of role 2 is not. The center's own key, 2 EM,
never beats it. It must also pass the seed test, EM at least max(SEED, 1). The
center of a second row (role 5) contributes nothing in its column, and the
tail uses the center EM that it kept from the first row, so the center is
compared in both rows and summed once.

Reduction network
~~~~~~~~~~~~~~~~~

A registered reduction network combines the 20 partial records of a lane,
first across the five columns of each EBR row (columns 5k to 5k + 4 sit in
EBR row k), then across the four rows, into one reduced record per lane and
row, with the combination of the table above. Every level ends in a register.
The last level also takes the center EM of the row, the EM of the one core
word whose center flag is set (zero when none is).
Beside the record, the 20 core words of the lane travel to the lane tail
through pipeline registers only, without any logic, and arrive together with
the reduced record. Only the reduced records with their core words (about 280
bits a lane, each bit to one tail), the write crossbar and the table-write
network cross between EBR rows.

Lane tail
~~~~~~~~~

The lane tail takes the reduced record, the 20 core words and the tail field
of each row. It joins the two rows of a split evaluation (maximum of the keys,
sums of the energies, the center EM from the second row, the core words of
both rows, which occupy distinct columns), tests the local maximum and the
seed, passes the ring energy through the pileup stage (a register stage that
subtracts nothing until the field upgrade), and tests the two EM fraction and
the two isolation working points by cross-multiplication. The key of each
local maximum goes to the candidate table, and its core words (core flag and
EM of every column) go into the lane's candidate memory, whose slots the
candidate table hands out and frees as in the first arrangement.
