module reduce_net
  import l1t_pkg::*;
(
  input  logic                                              clk_proc,

  input  lane_record_t [COLUMNS-1:0][LANES-1:0]             record,
  input  logic [COLUMNS-1:0][LANES-1:0][CORE_WORD_BITS-1:0] core_word,

  output lane_record_t [LANES-1:0]                          lane_record,
  output logic [LANES-1:0][COLUMNS-1:0][CORE_WORD_BITS-1:0] words
);

  localparam int EBR_ROWS    = 4;
  localparam int ROW_COLUMNS = COLUMNS / EBR_ROWS;
  localparam int STAGES      = 4;

  // The key compares and sums of a level share carry chains, because nextpnr
  // adds a feed-in and a feed-out cell to every chain. The compares sit at
  // the bottom, so that their results leave after a short carry path. Yosys
  // splits an adder at bits where both operands are constant, so the stop
  // bits of the one inferred chain come from a LUT4.
  logic chain_zero;

`ifdef SYNTHESIS
  LUT4 #(.INIT(16'h0000)) zero_bit (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain_zero));
`else
  assign chain_zero = 1'b0;
`endif

  // core words, registers only
  logic [STAGES-1:0][LANES-1:0][COLUMNS-1:0][CORE_WORD_BITS-1:0] word_stage;

  always_ff @(posedge clk_proc) begin
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < COLUMNS; c++)
        word_stage[0][l][c] <= core_word[c][l];
    for (int s = 1; s < STAGES; s++)
      word_stage[s] <= word_stage[s - 1];
  end

  assign words = word_stage[STAGES-1];

  // center EM, from the one core word of a row with its center bit set,
  // registered with the whole record
  logic [LANES-1:0][8:0] center_now;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      center_now[l] = '0;
      for (int c = 0; c < COLUMNS; c++)
        if (word_stage[STAGES-2][l][c][10])
          center_now[l] |= word_stage[STAGES-2][l][c][8:0];
    end

  // a column's sums fit 9, 9 and 11 bits, and every level widens them by
  // what it adds
  lane_record_t [EBR_ROWS-1:0][LANES-1:0] pair_left, pair_right, single;
  lane_record_t [EBR_ROWS-1:0][LANES-1:0] row_record, row_far;

  for (genvar k = 0; k < EBR_ROWS; k++) begin : ebr_row
    for (genvar l = 0; l < LANES; l++) begin : lane
      // the records' center fields are zero below the last level
      /* verilator lint_off UNUSEDSIGNAL */
      lane_record_t first, second, third, fourth, fifth;
      /* verilator lint_on UNUSEDSIGNAL */

      assign first  = record[ROW_COLUMNS * k][l];
      assign second = record[ROW_COLUMNS * k + 1][l];
      assign third  = record[ROW_COLUMNS * k + 2][l];
      assign fourth = record[ROW_COLUMNS * k + 3][l];
      assign fifth  = record[ROW_COLUMNS * k + 4][l];

      // column pairs 5k + 0/1 and 5k + 2/3, two compares and six sums
      /* verilator lint_off UNUSEDSIGNAL */
      logic [85:0] pair_a, pair_b, pair_sum;
      /* verilator lint_on UNUSEDSIGNAL */

      assign pair_a = {1'b0, third.ring[10:0], 1'b0, first.ring[10:0],
                       1'b0, third.core_had[8:0], 1'b0, first.core_had[8:0],
                       1'b0, third.core_em[8:0], 1'b0, first.core_em[8:0],
                       1'b0, third.key, 1'b1, first.key};
      assign pair_b = {1'b0, fourth.ring[10:0], 1'b0, second.ring[10:0],
                       1'b0, fourth.core_had[8:0], 1'b0, second.core_had[8:0],
                       1'b0, fourth.core_em[8:0], 1'b0, second.core_em[8:0],
                       1'b0, fourth.key, 1'b1, second.key};

      carry_chain #(.WIDTH(86), .INVERT({65'd0, 10'h3ff, 1'b0, 10'h3ff}), .CARRY_IN(1'b1)) pair_chain (
        .left(pair_a), .right(pair_b), .sum(pair_sum)
      );

      always_ff @(posedge clk_proc) begin
        pair_left[k][l]  <= '{key: pair_sum[10] ? first.key : second.key,
                              center_em: '0,
                              core_em: 13'(pair_sum[31:22]), core_had: 13'(pair_sum[51:42]),
                              ring: 14'(pair_sum[73:62])};
        pair_right[k][l] <= '{key: pair_sum[21] ? third.key : fourth.key, center_em: '0,
                              core_em: 13'(pair_sum[41:32]), core_had: 13'(pair_sum[61:52]),
                              ring: 14'(pair_sum[85:74])};
        single[k][l]     <= '{key: fifth.key, center_em: '0,
                              core_em: 13'(fifth.core_em[8:0]), core_had: 13'(fifth.core_had[8:0]),
                              ring: 14'(fifth.ring[10:0])};
      end

      // EBR row record: the pairs are summed in a first chain, and the second
      // holds the three key compares below the sums with the fifth column.
      // The timing analysis follows the carry across stop bits, so a sum's
      // path runs from its place in the first chain to the top of the
      // second. With no compare in the first chain, that is about one chain.
      /* verilator lint_off UNUSEDSIGNAL */
      lane_record_t left, right, last;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [34:0]  join_a, join_b, join_sum;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [71:0]  row_a, row_b, row_sum;
      /* verilator lint_on UNUSEDSIGNAL */
      logic         left_over_right, left_over_last, right_over_last, left_first;

      assign left  = pair_left[k][l];
      assign right = pair_right[k][l];
      assign last  = single[k][l];

      assign join_a = {chain_zero, left.ring[11:0], chain_zero, left.core_had[9:0],
                       chain_zero, left.core_em[9:0]};
      assign join_b = {chain_zero, right.ring[11:0], chain_zero, right.core_had[9:0],
                       chain_zero, right.core_em[9:0]};
      assign join_sum = join_a + join_b;

      assign row_a = {2'b0, join_sum[34:22], 1'b0, join_sum[21:11], 1'b0, join_sum[10:0],
                      1'b0, right.key, 1'b1, left.key, 1'b1, left.key};
      assign row_b = {4'b0, last.ring[10:0], 3'b0, last.core_had[8:0], 3'b0, last.core_em[8:0],
                      1'b0, last.key, 1'b1, last.key, 1'b1, right.key};

      carry_chain #(.WIDTH(72), .INVERT({40'd0, 10'h3ff, 1'b0, 10'h3ff, 1'b0, 10'h3ff}),
                    .CARRY_IN(1'b1)) row_chain (
        .left(row_a), .right(row_b), .sum(row_sum)
      );

      assign left_over_right = row_sum[10];
      assign left_over_last  = row_sum[21];
      assign right_over_last = row_sum[32];

      // Left over both is a LUT4 of its own. Given to abc, it is merged into
      // every key bit, which maps the 3:1 choice onto six-input LUTs.
`ifdef SYNTHESIS
      LUT4 #(.INIT(16'h8888)) left_both (
        .A(left_over_right), .B(left_over_last), .C(1'b0), .D(1'b0), .Z(left_first)
      );
`else
      assign left_first = left_over_right && left_over_last;
`endif

      always_ff @(posedge clk_proc)
        row_record[k][l] <= '{key: left_first ? left.key : right_over_last ? right.key : last.key,
                              center_em: '0,
                              core_em: 13'(row_sum[44:33]), core_had: 13'(row_sum[56:45]),
                              ring: row_sum[70:57]};
    end
  end

  // The row records go to the next level without a register of their own,
  // because 5,900 registers of two hops left the device without room to
  // place (runs/pnr-05-columns.md).
  assign row_far = row_record;

  // EBR rows 0 and 1, 2 and 3, then all four
  lane_record_t [1:0][LANES-1:0] half;
  lane_record_t [LANES-1:0]      whole, lane_far;

  for (genvar l = 0; l < LANES; l++) begin : lane
    for (genvar h = 0; h < 2; h++) begin : half_chain
      /* verilator lint_off UNUSEDSIGNAL */
      lane_record_t left, right;
      logic [51:0]  half_a, half_b, half_sum;
      /* verilator lint_on UNUSEDSIGNAL */

      assign left  = row_far[2 * h][l];
      assign right = row_far[2 * h + 1][l];

      assign half_a = {1'b0, left.ring, 1'b0, left.core_had[11:0], 1'b0, left.core_em[11:0],
                       1'b0, left.key};
      assign half_b = {1'b0, right.ring, 1'b0, right.core_had[11:0], 1'b0, right.core_em[11:0],
                       1'b0, right.key};

      carry_chain #(.WIDTH(52), .INVERT(52'h3ff), .CARRY_IN(1'b1)) chain (
        .left(half_a), .right(half_b), .sum(half_sum)
      );

      always_ff @(posedge clk_proc)
        half[h][l] <= '{key: half_sum[10] ? left.key : right.key, center_em: '0,
                        core_em: half_sum[23:11], core_had: half_sum[36:24], ring: half_sum[50:37]};
    end

    /* verilator lint_off UNUSEDSIGNAL */
    lane_record_t left, right;
    logic [53:0]  whole_a, whole_b, whole_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign left  = half[0][l];
    assign right = half[1][l];

    assign whole_a = {1'b0, left.ring, 1'b0, left.core_had, 1'b0, left.core_em, 1'b0, left.key};
    assign whole_b = {1'b0, right.ring, 1'b0, right.core_had, 1'b0, right.core_em, 1'b0, right.key};

    carry_chain #(.WIDTH(54), .INVERT(54'h3ff), .CARRY_IN(1'b1)) whole_chain (
      .left(whole_a), .right(whole_b), .sum(whole_sum)
    );

    always_ff @(posedge clk_proc)
      whole[l] <= '{key: whole_sum[10] ? left.key : right.key, center_em: center_now[l],
                    core_em: whole_sum[23:11], core_had: whole_sum[37:25], ring: whole_sum[52:39]};
  end

  assign lane_far    = whole;
  assign lane_record = lane_far;

endmodule
