module lane_tail
  import l1t_pkg::*;
#(
  parameter int SLOT_BITS = 4
) (
  input  logic                                   clk_proc,
  input  logic                                   rst_proc,

  input  lane_record_t                           record,
  input  logic [COLUMNS-1:0][CORE_WORD_BITS-1:0] words,
  input  logic                                   row_window,
  input  logic                                   row_start,
  input  logic                                   parity,

  input  logic [8:0]                             seed,
  input  logic [19:0]                            emf0,
  input  logic [19:0]                            emf1,
  input  logic [19:0]                            iso0,
  input  logic [19:0]                            iso1,

  output logic                                   key_valid,
  output logic [KEY_BITS-1:0]                    key,
  output logic [SLOT_BITS-1:0]                   key_slot,
  input  logic                                   free_valid,
  input  logic [SLOT_BITS-1:0]                   free_slot,

  input  logic                                   read_hit,
  input  logic [SLOT_BITS:0]                     read_address,
  output logic [COLUMNS*10-1:0]                  read_columns,
  input  logic                                   flag_hit,
  input  logic [SLOT_BITS:0]                     flag_address,
  output logic [FLAG_BITS-1:0]                   read_flags
);

  localparam int COLUMN_BITS = COLUMNS * 10;
  localparam int SLOTS       = 1 << SLOT_BITS;

  // tail field, bit c from the core word of column c
  logic [TAIL_FIELD_BITS-1:0] tail;
  logic                       valid, last;
  logic [9:0]                 center_cell;
  logic [COLUMNS-1:0]         core;

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      tail[c] = words[c][11];
      core[c] = words[c][9];
    end

  assign valid = row_window && tail[19];
  assign last  = tail[18];
  assign center_cell = tail[17:8];

  // The ring area in tail[7:0] is not used until the pileup subtraction.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] ring_area;
  assign ring_area = tail[7:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // first row of a split evaluation, zero unless the next row joins it
  logic                open;
  logic                joined;
  logic [9:0]          key_before;
  logic [8:0]          center_before;
  logic [12:0]         core_em_before, core_had_before;
  logic [13:0]         ring_before;

  assign joined = valid && open;

  always_ff @(posedge clk_proc) begin
    if (valid && !last) begin
      key_before      <= record.key;
      center_before   <= record.center_em;
      core_em_before  <= record.core_em;
      core_had_before <= record.core_had;
      ring_before     <= record.ring;
    end else begin
      key_before      <= '0;
      center_before   <= '0;
      core_em_before  <= '0;
      core_had_before <= '0;
      ring_before     <= '0;
    end
    open <= !rst_proc && valid && !last;
  end

`ifndef SYNTHESIS
  // core cells sit in distinct columns, which the join of the core words relies on
  logic [COLUMNS-1:0] core_before;

  always_ff @(posedge clk_proc) begin
    if (!rst_proc && joined && |(core & core_before))
      $error("core columns %b in both rows of a split evaluation", core & core_before);
    core_before <= valid ? core : '0;
  end
`endif

  // local maximum: 2 EM + 1 of the center above every neighbor key of both rows
  logic [8:0]           center_em;
  logic [9:0]           center_key;
  logic                 beats, beats_before, seed_ok;
  logic                 maximum;
  logic [SLOTS-1:0]     busy, busy_now;
  logic [SLOT_BITS-1:0] free_first;

  // the columns leave out the center of a second row, so the first row's is used
  assign center_em  = joined ? center_before : record.center_em;
  assign center_key = {center_em, 1'b1};

  // key compares below the sums of the joined rows, in one chain;
  // {em, SEED != 0} >= {SEED, 1} is em >= max(SEED, 1)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [75:0] key_a, key_b, key_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign key_a = {1'b0, record.ring, 1'b0, record.core_had, 1'b0, record.core_em,
                  1'b0, center_em, seed != 9'd0, 1'b1, key_before, 1'b1, record.key};
  assign key_b = {1'b0, ring_before, 1'b0, core_had_before, 1'b0, core_em_before,
                  1'b0, seed, 1'b1, 1'b1, center_key, 1'b1, center_key};

  carry_chain #(.WIDTH(76), .INVERT({44'd0, 10'h3ff, 1'b0, 10'h3ff, 1'b0, 10'h3ff}),
                .CARRY_IN(1'b1)) key_chain (
    .left(key_a), .right(key_b), .sum(key_sum)
  );

  always_comb begin
    beats        = !key_sum[10];
    beats_before = !key_sum[21];
    seed_ok      = key_sum[32];
    maximum      = valid && last && beats && beats_before && seed_ok;
    busy_now     = row_start ? '0 : busy;
    free_first   = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (!busy_now[i]) free_first = SLOT_BITS'(i);
  end

  // key stage, rows joined
  logic                       maximum1, stored1, parity1;
  logic [12:0]                core_em1, core_had1;
  logic [13:0]                ring1;
  logic [9:0]                 cell1;
  logic [SLOT_BITS-1:0]       index1;
  logic [COLUMNS-1:0][9:0]    column1;

  always_ff @(posedge clk_proc) begin
    core_em1  <= key_sum[45:33];
    core_had1 <= key_sum[59:47];
    ring1     <= key_sum[74:61];
    cell1     <= center_cell;
    maximum1  <= maximum;
    stored1   <= maximum;
    index1    <= free_first;
    parity1   <= parity;
    // A joined row loads only its own core columns and keeps the first
    // row's, which joins the core words without an OR.
    for (int c = 0; c < COLUMNS; c++)
      if (!joined || core[c])
        column1[c] <= words[c][9:0];
    if (rst_proc) begin
      maximum1 <= 1'b0;
      stored1  <= 1'b0;
      busy     <= '0;
    end else begin
      busy <= (busy_now | (maximum ? SLOTS'(1) << free_first : '0))
              & ~(free_valid && !row_start ? SLOTS'(1) << free_slot : '0);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_proc)
    if (!rst_proc && maximum && &busy_now)
      $error("no free candidate slot");
`endif

  assign key_valid = maximum1;
  assign key       = {core_em1, ~cell1};
  assign key_slot  = index1;

  // totals; the ring register is the pileup stage, which will subtract the
  // pileup density times the ring area
  logic [12:0]          core_em2;
  logic [13:0]          total2, ring2;
  logic                 stored2, parity2;
  logic [SLOT_BITS-1:0] index2;

  always_ff @(posedge clk_proc) begin
    core_em2 <= core_em1;
    total2   <= 14'(core_em1) + 14'(core_had1);
    ring2    <= ring1;
    stored2  <= stored1;
    index2   <= index1;
    parity2  <= parity1;
    if (rst_proc) stored2 <= 1'b0;
  end

  // Working points by cross-multiplication, one per cycle: the multipliers
  // of a lane are placed far apart, and a register that fed several of them
  // missed 160 MHz on routing, so every operand register feeds one multiplier.
  logic [3:0][9:0]  left_coefficient, right_coefficient;
  logic [3:0][12:0] energy;
  logic [3:0][13:0] other;
  logic [1:0][13:0] ring_delayed;
  logic [3:0][22:0] left;
  logic [3:0][23:0] right;
  logic [3:0]       passed;
  logic [0:0]       collected5;
  logic [1:0]       collected6;
  logic [2:0]       collected7;
  logic [4:0]       stored_delayed;
  logic [4:0]       parity_delayed;
  logic [4:0][SLOT_BITS-1:0] index_delayed;

  // The four working-point compares share one chain. The bit above each
  // compare, one in the minuend and zero in the subtrahend, holds
  // left >= right and gives the next compare its carry in. Yosys splits an
  // adder at bits where both operands are constant, so these bits come from
  // LUT4s.
  logic chain_zero, chain_one;

`ifdef SYNTHESIS
  LUT4 #(.INIT(16'h0000)) zero_bit (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain_zero));
  LUT4 #(.INIT(16'hffff)) one_bit (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain_one));
`else
  assign chain_zero = 1'b0;
  assign chain_one  = 1'b1;
`endif

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][24:0] point_a, point_b, point_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb
    for (int w = 0; w < 4; w++) begin
      point_a[w] = {chain_one, 1'b0, left[w]};
      point_b[w] = {chain_zero, right[w]};
    end

  assign point_difference = point_a - point_b;

  always_comb
    for (int w = 0; w < 4; w++)
      passed[w] = point_difference[w][24];

  always_ff @(posedge clk_proc) begin
    left_coefficient  <= {iso1[19:10], iso0[19:10], emf1[19:10], emf0[19:10]};
    right_coefficient <= {iso1[9:0], iso0[9:0], emf1[9:0], emf0[9:0]};

    energy[0]       <= core_em2;
    other[0]        <= total2;
    ring_delayed[0] <= ring2;
    energy[1]       <= energy[0];
    other[1]        <= other[0];
    ring_delayed[1] <= ring_delayed[0];
    energy[2]       <= energy[1];
    other[2]        <= ring_delayed[1];
    energy[3]       <= energy[2];
    other[3]        <= other[2];

    for (int w = 0; w < 4; w++) begin
      left[w]  <= left_coefficient[w] * energy[w];
      right[w] <= right_coefficient[w] * other[w];
    end

    collected5 <= passed[0];
    collected6 <= {collected5, passed[1]};
    collected7 <= {collected6, passed[2]};

    stored_delayed <= {stored_delayed[3:0], stored2};
    parity_delayed <= {parity_delayed[3:0], parity2};
    index_delayed  <= {index_delayed[3:0], index2};
    if (rst_proc) stored_delayed <= '0;
  end

  logic [FLAG_BITS-1:0] flags;
  logic                 stored7;
  logic                 parity7;
  logic [SLOT_BITS-1:0] index7;

  assign flags   = {collected7, passed[3], 1'b0};
  assign stored7 = stored_delayed[4];
  assign parity7 = parity_delayed[4];
  assign index7  = index_delayed[4];

  // candidate memory, one half per event parity; cell and core_em travel in
  // the rank key and the totals are not read after the flags, so only the
  // core words and the flags are kept. A slot is taken by every maximum and
  // given back when the table drops its key, so a half holds the chain of
  // eight and the keys still in flight.
  (* ram_style = "distributed" *) logic [COLUMN_BITS-1:0] column_memory [2 * SLOTS];
  (* ram_style = "distributed" *) logic [FLAG_BITS-1:0]   flag_memory   [2 * SLOTS];

  always_ff @(posedge clk_proc) begin
    if (stored1)
      column_memory[{parity1, index1}] <= column1;
    if (stored7)
      flag_memory[{parity7, index7}] <= flags;
  end

  always_ff @(posedge clk_proc) begin
    read_columns <= read_hit ? column_memory[read_address] : '0;
    read_flags   <= flag_hit ? flag_memory[flag_address] : '0;
  end

`ifndef SYNTHESIS
  // the flags are written six cycles after the core words
  logic [2*SLOTS-1:0] flags_pending;

  always_ff @(posedge clk_proc) begin
    if (!rst_proc && flag_hit && flags_pending[flag_address])
      $error("flags of slot %0d read before they are written", flag_address);
    if (rst_proc)
      flags_pending <= '0;
    else
      flags_pending <= (flags_pending | (stored1 ? (2 * SLOTS)'(1) << {parity1, index1} : '0))
                       & ~(stored7 ? (2 * SLOTS)'(1) << {parity7, index7} : '0);
  end
`endif

endmodule
