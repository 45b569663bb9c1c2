Planted faults
==============

CI plants faults in copies of the design and its constraints and fails unless
the unit checks catch every one. A fault is a single-line text rewrite, drawn
by ``flow/mutants.py`` and kept as a row of ``tests/mutants/table.csv``. The
target ``make mutants`` applies each row to its own copy of the tree under
``build/mutants/<id>/``, runs the unit target that reads the file, and fails
when a fault goes through. Files in the checkout are never edited.

Operators
---------

Every fault comes from the fixed list below. An operator may match a line at
several places (sites), and one site is rewritten.

.. list-table::
   :header-rows: 1

   * - Operator
     - Files
     - Rewrite
   * - ``invert_condition``
     - RTL
     - ``if (x)`` becomes ``if (!(x))``
   * - ``swap_relational``
     - RTL
     - ``<`` and ``<=`` swap, as do ``>`` and ``>=``. The nonblocking
       assignment of the line is never taken as a comparison.
   * - ``off_by_one``
     - RTL
     - a numeric literal n becomes n + 1, kept in its own base and width
       (``4'hF`` becomes ``4'h0``)
   * - ``swap_equality``
     - RTL
     - ``==`` and ``!=`` swap
   * - ``and_or``
     - RTL
     - ``&&`` becomes ``||`` and the reverse
   * - ``negate_assignment``
     - RTL
     - the right side of a nonblocking assignment to a one-bit signal is
       negated (``x <= y;`` becomes ``x <= !(y);``)
   * - ``drop_term``
     - RTL
     - one right operand of a binary ``|`` or ``&`` is removed with its
       operator
   * - ``change_site``
     - constraints
     - the ball of a pin row or of a ``LOCATE`` line takes the next number
       (``H3`` becomes ``H4``)
   * - ``change_io_type``
     - constraints
     - the I/O standard of a pin row or of an ``IO_TYPE`` setting changes
       (``LVDS`` to ``LVCMOS25``, ``LVCMOS25`` to ``LVCMOS33``, ``LVCMOS33``
       to ``LVCMOS25``)
   * - ``change_frequency``
     - constraints
     - a ``FREQUENCY`` value is halved, which loosens the constraint so that
       no timing run would notice it
   * - ``remove_line``
     - ``constraints/pins.csv``
     - a pin row is deleted

The ``FREQUENCY`` lines exist only in ``constraints/node.lpf``, so that file is
drawn from together with ``constraints/pins.csv`` for the constraint faults.

Checks
------

Each file that can be drawn has one check, the unit target whose testbench or
rule check reads it.

.. list-table::
   :header-rows: 1

   * - File
     - Check
   * - ``rtl/reg_cdc.sv``, ``rtl/event_timing.sv``, ``rtl/reg_bus.sv``,
       ``rtl/proc_regs.sv``
     - ``make ctrl-sim``
   * - ``rtl/tg_unit.sv``, ``rtl/col_program.sv``, ``rtl/table_net.sv``
     - ``make gather-sim``
   * - ``rtl/col_slice.sv``, ``rtl/reduce_net.sv``, ``rtl/lane_tail.sv``
     - ``make columns-sim``
   * - ``rtl/udp_regs.sv``, ``rtl/eth_rx.sv``
     - ``make eth-sim``
   * - ``rtl/link_rx.sv``
     - ``make io-link``
   * - ``constraints/pins.csv``, ``constraints/node.lpf``
     - ``make io-pins-check``

The targets run through the top-level ``Makefile`` of the copy, so their
prerequisites run too. A width warning from ``eth-lint`` or ``gather-lint``
therefore catches a fault, just as it stops CI on the real tree.

Drawing
-------

``python3 flow/mutants.py draw N --seed S --files F...`` adds N rows. A line
is eligible when at least one operator applies to it. Blank lines, comments,
preprocessor lines, the header of the pin table and every line between
```ifdef`` or ```ifndef`` and its ```endif`` are left out, the last because a
unit testbench compiles only one branch. A line whose file and text are
already in the table is not drawn again.

The eligible lines are listed file by file, in the order the files are
named, and a generator seeded with S picks N of them without replacement. For
each line the same generator then picks one of the operators that apply, in
the order of the table above, and one of that operator's sites. Without ``--seed`` the
seed is one above the largest seed in the table, and without ``--files`` the
13 RTL files of the checks table are drawn from. A draw never changes or
removes a row that is already there. It depends on the text of the files and
on the operator list at the time, so an old seed does not give its rows again.

A fault found outside a draw can be written as a row by hand. It takes seed
0, the check of its file and a rewrite that its operator gives, so the run
judges it like a drawn row.

Each row holds the fields below.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``id``
     - ``m`` and a three-digit number, in drawing order
   * - ``file``, ``line``
     - the file and the line number at the draw
   * - ``original``
     - the line as drawn, used to find the line again
   * - ``operator``, ``mutated``
     - the operator and the rewritten line (empty for ``remove_line``)
   * - ``seed``
     - the seed of the draw, 0 for a row written by hand
   * - ``check``
     - the make target expected to catch the fault
   * - ``outcome``
     - written by the last run: ``caught``, ``missed``, ``equivalent``,
       ``not built`` or ``line gone``
   * - ``reason``
     - why a fault is equivalent, written by hand

Judging a fault
---------------

``python3 flow/mutants.py run`` reads the table and compares every row, apart
from its outcome, with the table of the last commit. A row that is not there
is refused, so the table must be drawn and committed before it is run. A row
whose ``mutated`` text is not what its operator gives on ``original`` is
refused as well. Option ``--uncommitted`` takes the rows from the working
tree for a trial run and is never used by ``make mutants``.

For each remaining row the line is looked up at its number. If the text there
differs, a single exact copy elsewhere in the file is taken as the moved line.
With no copy or more than one, the outcome is ``line gone``. The tree is then
copied without ``build/`` and ``.git``, the line is rewritten in the copy and
the rewritten RTL file is parsed by Verilator with its lint warnings off. A
file that does not parse gives ``not built``. Rows marked ``not built`` or
``line gone`` have left the table. They stay in the file as a record and are
never run again.

Every check in use is first run on an unchanged copy
(``build/mutants/baseline``) and must pass there. A row is then judged as follows.

.. list-table::
   :header-rows: 1

   * - Result of the check on the copy
     - Outcome
   * - fails
     - ``caught``
   * - passes, no reason written
     - ``missed``
   * - passes, reason written
     - ``equivalent``
   * - cannot run (no make rule, missing command, time-out) or the baseline
       fails
     - ``missed``

The time-out is 900 s a check (``MUTANTS_TIMEOUT``) and four checks run at a
time (``MUTANTS_JOBS``). The logs are kept as ``build/mutants/<id>.log``.

``make mutants`` fails when any row is refused or missed, when fewer than three
rows are caught, when no caught row lies in the constraints, or when an
equivalent row has no row of a later draw after it. A fault shown to be
equivalent keeps its row and its reason, and another row is drawn.

Current table
-------------

Six draws and one row written by hand make the table. Seeds 1, 3 and 4 drew
over ``rtl/eth_rx.sv``, ``rtl/udp_regs.sv``, ``rtl/link_rx.sv`` and
``rtl/tg_unit.sv`` (seeds 3 and 4 over the last two only), seed 2 over the
two constraint files, seed 11 in the column evaluation and seed 12 in the
LPF. Row m007 was drawn after m006 was shown to be equivalent. Row m011 is a
decode fault of the readout register port that went through CI before
``tb_ctrl`` checked that port. It is the only row under ``ctrl-sim``, whose
testbench is built as a single function and is the slowest check.

The outcomes below come from ``make mutants`` in the CI run of 02f6cf1 from a
fresh clone, with four checks at a time. ``ctrl-sim`` took 265 s on the baseline and
293 s on m011, most of it in the build.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Check
     - Outcome
     - First failure
   * - m001
     - ``udp_regs.sv``, ``position`` declared ``[10:1]``
     - ``eth-sim``
     - caught
     - ``WIDTHEXPAND`` in ``eth-lint``
   * - m002
     - ``eth_rx.sv``, ``clear_echo_sync[2:1]`` in the shift
     - ``eth-sim``
     - caught
     - ``WIDTHEXPAND`` in ``eth-lint``
   * - m003
     - ``udp_regs.sv``, last access index compared with ``7'd2``
     - ``eth-sim``
     - caught
     - ``write 7: no reply`` in ``tb_eth``
   * - m004
     - ``pins.csv``, ``link_p[7]`` moved from V3 to V4
     - ``io-pins-check``
     - caught
     - ``pin V4 is used 2 times``
   * - m005
     - ``tg_unit.sv``, ``write_set`` negated
     - ``gather-sim``
     - caught
     - ``tb_gather`` stopped after 20 errors
   * - m006
     - ``link_rx.sv``, ``word_index`` declared ``[7:0]``
     - ``io-link``
     - equivalent
     - none, the reason is in the table
   * - m007
     - ``tg_unit.sv``, ``write_half`` negated
     - ``gather-sim``
     - caught
     - ``tb_gather`` stopped after 20 errors
   * - m008
     - ``lane_tail.sv``, ``core_em2`` stored in ``energy[1]`` in place of
       ``energy[0]``
     - ``columns-sim``
     - caught
     - case ``ties``, event 0 word 2 expected ``1fed``, got ``1fec``
   * - m009
     - ``col_program.sv``, slot memory field at ``19 * k``
     - ``gather-sim``
     - caught
     - ``tb_gather`` stopped after 20 errors
   * - m010
     - ``node.lpf``, ``link_p[7]`` set to ``LVCMOS25``
     - ``io-pins-check``
     - caught
     - the LPF differs from the one generated from the pin table
   * - m011
     - ``proc_regs.sv``, ``readout_write`` decoded with ``!=``
     - ``ctrl-sim``
     - caught
     - ``readout_write 1 with exec 1 and access 1/005`` in ``tb_ctrl``

Row m006 widens the 7-bit frame word counter to 8 bits. The new bit is loaded
only with zero and both compares zero-extend, so the receiver behaves exactly
as before and ``io-link`` passes. ``make io-lint`` reports the change as
``WIDTHEXPAND``, but ``io-link`` builds with lint warnings off. This was
argued from the source. A Yosys induction over 12 steps found no difference
but did not close, so no formal proof was made.

Note that m001 and m002 are caught by lint alone. A fault in
``constraints/node.lpf`` can only be caught by the comparison with the
generated LPF, whether or not it would harm the board. No row has been drawn
in the register files yet, so ``ctrl-sim`` has been judged only by m011.
