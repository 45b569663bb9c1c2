`ifdef SYNTHESIS
// cells of the library, declared for the slot choice and the carry chains
(* blackbox *)
module PFUMX (input logic ALUT, input logic BLUT, input logic C0, output logic Z);
endmodule

(* blackbox *)
module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (
  input logic A, input logic B, input logic C, input logic D, output logic Z
);
endmodule

(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input logic CIN,
  input logic A0, input logic B0, input logic C0, input logic D0,
  input logic A1, input logic B1, input logic C1, input logic D1,
  output logic S0, output logic S1, output logic COUT
);
endmodule
`endif

module cluster_lane
  import l1t_pkg::*;
#(
  parameter int SLOT_BITS = 4
) (
  input  logic                       clk_proc,
  input  logic                       rst_proc,

  input  logic [RAMS-1:0][17:0]      port_a,
  input  logic [RAMS-1:0][9:0]       port_b_sum,
  input  logic [LANE_FIELD_BITS-1:0] field,
  input  logic                       active,
  input  logic                       parity,
  input  logic                       row_start,

  input  logic [8:0]                 seed,
  input  logic [19:0]                emf0,
  input  logic [19:0]                emf1,
  input  logic [19:0]                iso0,
  input  logic [19:0]                iso1,

  output logic                       key_valid,
  output logic [KEY_BITS-1:0]        key,
  output logic [SLOT_BITS-1:0]       key_slot,
  input  logic                       free_valid,
  input  logic [SLOT_BITS-1:0]       free_slot,

  input  logic                       read_hit,
  input  logic [SLOT_BITS:0]         read_address,
  output logic [COLUMNS*10-1:0]      read_columns,
  input  logic                       flag_hit,
  input  logic [SLOT_BITS:0]         flag_address,
  output logic [FLAG_BITS-1:0]       read_flags
);

  localparam int COLUMN_BITS = COLUMNS * 10;
  localparam int QUADS      = COLUMNS / 4;
  localparam int SLOTS      = 1 << SLOT_BITS;
  localparam int SUM_GROUP  = 5;

  // a subtraction maps onto the carry chain alone and a compare does not,
  // so compares are written as the borrow of a difference
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic at_least_24(input logic [23:0] left, input logic [23:0] right);
    logic [24:0] difference = {1'b0, left} - {1'b0, right};
    return !difference[24];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Independent sums of a stage share carry chains, because nextpnr adds a
  // feed-in and a feed-out cell to every chain. Each term gets a leading bit
  // that stops the carry or borrow of its sum (zero in both operands of a sum,
  // one in the minuend of a difference). Yosys splits an adder at bits where
  // both operands are constant, so these bits come from LUT instances.
  logic chain_zero, chain_one;

`ifdef SYNTHESIS
  LUT4 #(.INIT(16'h0000)) zero_bit (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain_zero));
  LUT4 #(.INIT(16'hffff)) one_bit (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain_one));
`else
  assign chain_zero = 1'b0;
  assign chain_one  = 1'b1;
`endif

  // slot choice
  logic                     evaluate;
  logic                     open_row;
  logic                     joined;
  logic [COLUMNS-1:0][2:0]  role;
  logic [COLUMNS-1:0][17:0] a_word;
  logic [COLUMNS-1:0]       core;
  logic [COLUMNS-1:0][1:0]  b_row1;
  logic [COLUMNS-1:0]       b_used1;
  logic [COLUMNS-1:0][9:0]  b_word;

  assign evaluate = active && field[179];
  assign joined   = evaluate && open_row && !row_start;

  // The roles are not gated by the valid bit. The results of a row without
  // an evaluation are never used, and a joined row always follows a valid one.
  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      role[c] = field[60 + 5 * c +: 3];
      core[c] = role[c] == ROLE_NB_LOSE || role[c] == ROLE_NB_WIN || (role[c] == ROLE_CENTER && !joined);
    end

`ifndef SYNTHESIS
  // program rules that the sums rely on
  logic [COLUMNS-1:0] center_role, core_before;

  always_comb
    for (int c = 0; c < COLUMNS; c++) center_role[c] = role[c] == ROLE_CENTER;

  always_ff @(posedge clk_proc) begin
    if (!rst_proc && evaluate && |(center_role & (center_role - 1'b1)))
      $error("center role in columns %b, one center per lane and row", center_role);
    if (!rst_proc && evaluate && (joined || !field[178]) && center_role == '0)
      $error("row %0d of a split evaluation without its center", joined ? 2 : 1);
    if (!rst_proc && joined && |(core & core_before))
      $error("core columns %b in both rows of a split evaluation", core & core_before);
    core_before <= evaluate ? core : '0;
  end
`endif

  // Synthesis maps a 4:1 choice onto a six-input LUT of four LUT4, so the
  // last level is a PFUMX placed by hand, which halves the LUT4 count.
  for (genvar c = 0; c < COLUMNS; c++) begin : choice
    logic [1:0] a_row;

    assign a_row = field[60 + 5 * c + 3 +: 2];

    for (genvar b = 0; b < 18; b++) begin : a_bits
      logic low, high;

      assign low  = a_row[0] ? port_a[ROWS * c + 1][b] : port_a[ROWS * c][b];
      assign high = a_row[0] ? port_a[ROWS * c + 3][b] : port_a[ROWS * c + 2][b];
`ifdef SYNTHESIS
      PFUMX pair (.ALUT(high), .BLUT(low), .C0(a_row[1]), .Z(a_word[c][b]));
`else
      assign a_word[c][b] = a_row[1] ? high : low;
`endif
    end

    // an unused B slot is zeroed by the spare input of the choice LUTs
    for (genvar b = 0; b < 10; b++) begin : b_bits
      logic low, high;

      assign low  = b_used1[c] && (b_row1[c][0] ? port_b_sum[ROWS * c + 1][b] : port_b_sum[ROWS * c][b]);
      assign high = b_used1[c] && (b_row1[c][0] ? port_b_sum[ROWS * c + 3][b] : port_b_sum[ROWS * c + 2][b]);
`ifdef SYNTHESIS
      PFUMX pair (.ALUT(high), .BLUT(low), .C0(b_row1[c][1]), .Z(b_word[c][b]));
`else
      assign b_word[c][b] = b_row1[c][1] ? high : low;
`endif
    end
  end

  logic [COLUMNS-1:0][8:0]  em1, had1;
  logic [COLUMNS-1:0][8:0]  center_em1, core_em1;
  logic [COLUMNS-1:0][9:0]  cell_sum1;
  logic [COLUMNS-1:0]       core_clear1, center1, ring_clear1, tie_won1;
  logic                     valid1, last1, start1, parity1, joined1;
  logic [9:0]               cell1;

  always_ff @(posedge clk_proc) begin
    for (int c = 0; c < COLUMNS; c++) begin
      em1[c]        <= a_word[c][17:9];
      had1[c]       <= a_word[c][8:0];
      center1[c]    <= role[c] == ROLE_CENTER;
      ring_clear1[c] <= role[c] != ROLE_RING;
      core_clear1[c] <= !core[c];
      tie_won1[c]   <= role[c][0];
      b_row1[c]     <= field[3 * c +: 2];
      b_used1[c]    <= field[3 * c + 2];
    end
    valid1  <= evaluate;
    last1   <= field[178];
    cell1   <= field[177:168];
    start1  <= row_start;
    parity1 <= parity;
    joined1 <= joined;
    if (rst_proc) begin
      open_row <= 1'b0;
      valid1   <= 1'b0;
    end else begin
      open_row <= evaluate && !field[178];
    end
  end

  // A masked slot choice drove up to three flip-flops with three different
  // resets from one PFUMX, a group with no legal site, so the choice is
  // registered once and the role masks are applied after the register.
  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      center_em1[c] = center1[c] ? em1[c] : 9'd0;
      core_em1[c]   = core_clear1[c] ? 9'd0 : em1[c];
    end

  logic [COLUMNS-1:0][9:0]  em_terms1, had_terms1;

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      em_terms1[c]  = {chain_zero, em1[c]};
      had_terms1[c] = {chain_zero, had1[c]};
    end

  for (genvar g = 0; g < COLUMNS / SUM_GROUP; g++) begin : cell_chain
    assign cell_sum1[SUM_GROUP * g +: SUM_GROUP] =
      em_terms1[SUM_GROUP * g +: SUM_GROUP] + had_terms1[SUM_GROUP * g +: SUM_GROUP];
  end

  // center, first adder levels
  logic [8:0]               center_em;

  always_comb begin
    center_em = '0;
    for (int c = 0; c < COLUMNS; c++) center_em |= center_em1[c];
  end

  // core EM quads, short chains because the masks are in front of them
  logic [2*QUADS-1:0][9:0]  core_pair_left, core_pair_right, core_pairs;
  logic [QUADS-1:0][10:0]   core_quad_left, core_quad_right, core_quads;

  always_comb
    for (int p = 0; p < 2 * QUADS; p++) begin
      core_pair_left[p]  = {chain_zero, core_em1[2 * p]};
      core_pair_right[p] = {chain_zero, core_em1[2 * p + 1]};
    end

`ifdef SYNTHESIS
  // The mask of the left term is folded into the carry cells. With D high a
  // half propagates (!clear & left) ^ right and generates right, for either
  // value of C, so only the right term needs a masking LUT. The stop bit has
  // clear set and both terms zero.
  for (genvar j = 0; j < QUADS; j++) begin : core_pair_chain
    logic [19:0] left, right, clear, sum;
    logic [10:0] carry;

    for (genvar k = 0; k < 2; k++) begin : terms
      assign left[10 * k +: 10]  = {1'b0, em1[4 * j + 2 * k]};
      assign clear[10 * k +: 10] = {1'b1, {9{core_clear1[4 * j + 2 * k]}}};
      assign right[10 * k +: 10] = core_pair_right[2 * j + k];
    end

    assign carry[0] = 1'b0;

    for (genvar i = 0; i < 10; i++) begin : bit_pair
      CCU2C #(.INIT0(16'hc6cc), .INIT1(16'hc6cc), .INJECT1_0("NO"), .INJECT1_1("NO")) add (
        .CIN(carry[i]),
        .A0(left[2 * i]), .B0(right[2 * i]), .C0(clear[2 * i]), .D0(1'b1),
        .A1(left[2 * i + 1]), .B1(right[2 * i + 1]), .C1(clear[2 * i + 1]), .D1(1'b1),
        .S0(sum[2 * i]), .S1(sum[2 * i + 1]), .COUT(carry[i + 1])
      );
    end

    assign core_pairs[2 * j +: 2] = sum;
  end
`else
  for (genvar j = 0; j < QUADS; j++) begin : core_pair_chain
    assign core_pairs[2 * j +: 2] = core_pair_left[2 * j +: 2] + core_pair_right[2 * j +: 2];
  end
`endif

  always_comb
    for (int j = 0; j < QUADS; j++) begin
      core_quad_left[j]  = {chain_zero, core_pairs[2 * j]};
      core_quad_right[j] = {chain_zero, core_pairs[2 * j + 1]};
    end

  assign core_quads[1:0] = core_quad_left[1:0] + core_quad_right[1:0];
  assign core_quads[2]   = core_quad_left[2] + core_quad_right[2];
  assign core_quads[4:3] = core_quad_left[4:3] + core_quad_right[4:3];

  logic [8:0]               center_em2;
  logic [COLUMNS-1:0]       tie_won2;
  logic [COLUMNS-1:0][8:0]  column_em2;
  logic [COLUMNS-1:0]       core_clear2;
  logic [QUADS-1:0][10:0] core_em2;
  logic [COLUMNS-1:0][9:0]  column_total2;
  logic [2*COLUMNS-1:0][9:0] ring2;
  logic                     valid2, last2, start2, parity2, joined2;
  logic [9:0]               cell2;

  always_ff @(posedge clk_proc) begin
    center_em2 <= center_em;
    core_clear2 <= core_clear1;
    tie_won2   <= tie_won1;
    for (int c = 0; c < COLUMNS; c++) begin
      // The ring and core masks are the synchronous resets of the registers
      // that take a column. They are registered inverted, which saves an
      // inverter LUT on every reset. The core total is summed as EM plus HAD
      // per column, so HAD needs no masked copy of its own.
      column_em2[c]    <= core_clear1[c] ? 9'd0 : em1[c];
      column_total2[c] <= core_clear1[c] ? 10'd0 : cell_sum1[c];
      ring2[2 * c]     <= ring_clear1[c] ? 10'd0 : cell_sum1[c];
      ring2[2 * c + 1] <= b_word[c];
    end
    core_em2   <= core_quads;
    valid2  <= valid1;
    last2   <= last1;
    start2  <= start1;
    parity2 <= parity1;
    joined2 <= joined1;
    cell2   <= cell1;
    if (rst_proc) valid2 <= 1'b0;
  end

  // neighbor tests, row sums
  localparam int TESTS = COLUMNS + 1;
  localparam int TEST_GROUP = 7;

  logic [TESTS-1:0][10:0]   test_left, test_right, test_difference;

  // {em, tie won} >= {column em, 1} is the test with its tie break. The low
  // role bit is the tie bit, set for the center and a winning neighbor and
  // clear for a losing one. Every other column is masked to zero and passes
  // whenever em >= 1, which the last test requires together with em >= SEED.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      test_left[c]  = {chain_one, center_em2, tie_won2[c]};
      test_right[c] = {chain_zero, column_em2[c], 1'b1};
    end
    test_left[COLUMNS]  = {chain_one, center_em2, seed != 9'd0};
    test_right[COLUMNS] = {chain_zero, seed, 1'b1};
  end

  for (genvar g = 0; g < TESTS / TEST_GROUP; g++) begin : test_chain
    assign test_difference[TEST_GROUP * g +: TEST_GROUP] =
      test_left[TEST_GROUP * g +: TEST_GROUP] - test_right[TEST_GROUP * g +: TEST_GROUP];
  end

  // ring and core total quads, ten of the ring and five of the core total
  localparam int QUAD_SUMS = 3 * QUADS;

  logic [QUAD_SUMS-1:0][3:0][9:0] quad_terms;
  logic [2*QUAD_SUMS-1:0][10:0]   pair_left, pair_right, pair_sums;
  logic [QUAD_SUMS-1:0][11:0]     quad_left, quad_right, quad_sums;

  assign quad_terms = {column_total2, ring2};

  always_comb
    for (int p = 0; p < 2 * QUAD_SUMS; p++) begin
      pair_left[p]  = {chain_zero, quad_terms[p / 2][2 * (p % 2)]};
      pair_right[p] = {chain_zero, quad_terms[p / 2][2 * (p % 2) + 1]};
    end

  // The stop bits make a carry across terms a false path, which the timing
  // analysis still follows, so a chain of pairs feeds one chain of quads and
  // both stay short.
  for (genvar g = 0; g < QUAD_SUMS / 2; g++) begin : pair_chain
    assign pair_sums[4 * g +: 4] = pair_left[4 * g +: 4] + pair_right[4 * g +: 4];
  end

  assign pair_sums[2 * QUAD_SUMS - 1 -: 2] = pair_left[2 * QUAD_SUMS - 1 -: 2] + pair_right[2 * QUAD_SUMS - 1 -: 2];

  always_comb
    for (int j = 0; j < QUAD_SUMS; j++) begin
      quad_left[j]  = {chain_zero, pair_sums[2 * j]};
      quad_right[j] = {chain_zero, pair_sums[2 * j + 1]};
    end

  for (genvar g = 0; g < QUAD_SUMS / 2; g++) begin : quad_chain
    assign quad_sums[2 * g +: 2] = quad_left[2 * g +: 2] + quad_right[2 * g +: 2];
  end

  assign quad_sums[QUAD_SUMS - 1] = quad_left[QUAD_SUMS - 1] + quad_right[QUAD_SUMS - 1];

  logic [COLUMNS-1:0]       beats3;
  logic                     seed_ok3;
  logic [1:0][12:0]         core_em3;
  logic [QUADS-1:0][11:0]   core_total3;
  logic [2*QUADS-1:0][11:0] ring3;
  logic [COLUMNS-1:0][8:0]  column_em3;
  logic [COLUMNS-1:0]       core_clear3;
  logic                     valid3, last3, start3, parity3, joined3;
  logic [9:0]               cell3;

  always_ff @(posedge clk_proc) begin
    for (int c = 0; c < COLUMNS; c++)
      beats3[c] <= test_difference[c][10];
    seed_ok3   <= test_difference[COLUMNS][10];
    core_em3[0]  <= 13'(core_em2[0]) + 13'(core_em2[1]) + 13'(core_em2[2]);
    core_em3[1]  <= 13'(core_em2[3]) + 13'(core_em2[4]);
    ring3       <= quad_sums[2 * QUADS - 1:0];
    core_total3 <= quad_sums[QUAD_SUMS - 1:2 * QUADS];
    column_em3 <= column_em2;
    core_clear3 <= core_clear2;
    valid3     <= valid2;
    last3      <= last2;
    start3     <= start2;
    parity3    <= parity2;
    joined3    <= joined2;
    cell3      <= cell2;
    if (rst_proc) valid3 <= 1'b0;
  end

  // two-row join, local maximum, key
  logic                     beats4;
  logic [12:0]              core_em4;
  logic [1:0][13:0]         core_total4;
  logic [COLUMNS-1:0][8:0]  column_em4;
  logic [COLUMNS-1:0]       core_clear4;
  logic [2:0][13:0]         ring4;
  logic                     maximum4, stored4, parity4;
  logic [9:0]               cell4;
  logic [SLOT_BITS-1:0]     index4;
  logic [SLOTS-1:0]         busy;

  logic [6:0][12:0]         join_left, join_right, join_pairs;
  logic [2:0][13:0]         join_quad_left, join_quad_right, join_quads;

  // core total 0 + 1, 3 + 4, then + 2; ring quads 0 to 3 and 4 to 7, 8 + 9
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      join_left[p]  = {chain_zero, core_total3[3 * p]};
      join_right[p] = {chain_zero, core_total3[3 * p + 1]};
    end
    for (int p = 0; p < QUADS; p++) begin
      join_left[p + 2]  = {chain_zero, ring3[2 * p]};
      join_right[p + 2] = {chain_zero, ring3[2 * p + 1]};
    end
  end

  assign join_pairs[1:0] = join_left[1:0] + join_right[1:0];
  assign join_pairs[3:2] = join_left[3:2] + join_right[3:2];
  assign join_pairs[6:4] = join_left[6:4] + join_right[6:4];

  always_comb begin
    join_quad_left[0]  = {chain_zero, join_pairs[0]};
    join_quad_right[0] = {chain_zero, 1'b0, core_total3[2]};
    for (int q = 1; q < 3; q++) begin
      join_quad_left[q]  = {chain_zero, join_pairs[2 * q]};
      join_quad_right[q] = {chain_zero, join_pairs[2 * q + 1]};
    end
  end

  assign join_quads = join_quad_left + join_quad_right;

  logic                     beats_join;
  logic [12:0]              core_em_join, core_em_carry4;
  logic                     maximum;
  logic [SLOTS-1:0]         busy_now;
  logic [SLOT_BITS-1:0]     free_first;

  always_comb begin
    beats_join     = &beats3 && (!joined3 || beats4);
    core_em_join   = core_em3[0] + core_em3[1] + core_em_carry4;
    maximum        = valid3 && last3 && beats_join && seed_ok3;
    busy_now       = start3 ? '0 : busy;
    free_first     = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (!busy_now[i]) free_first = SLOT_BITS'(i);
  end

  always_ff @(posedge clk_proc) begin
    beats4     <= beats_join;
    core_em4   <= core_em_join;
    // the first row of a split evaluation is kept only for the row that joins it
    core_em_carry4 <= joined2 ? core_em_join : 13'd0;
    core_total4[0] <= join_quads[0];
    core_total4[1] <= 14'(join_pairs[1]);
    // Core cells sit in distinct columns, so a column is core in at most one
    // row of a split evaluation. The second row loads only its own core
    // columns and keeps the others, which joins the rows without an OR.
    for (int c = 0; c < COLUMNS; c++)
      if (!joined3 || !core_clear3[c]) begin
        column_em4[c]  <= column_em3[c];
        core_clear4[c] <= core_clear3[c];
      end
    ring4[0]   <= join_quads[1];
    ring4[1]   <= join_quads[2];
    ring4[2]   <= 14'(join_pairs[6]);
    maximum4   <= maximum;
    stored4    <= maximum;
    index4     <= free_first;
    parity4    <= parity3;
    cell4      <= cell3;
    if (rst_proc) begin
      maximum4 <= 1'b0;
      stored4  <= 1'b0;
      busy     <= '0;
    end else begin
      busy <= (busy_now | (maximum ? SLOTS'(1) << free_first : '0))
              & ~(free_valid && !start3 ? SLOTS'(1) << free_slot : '0);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_proc)
    if (!rst_proc && maximum && &busy_now)
      $error("no free candidate slot");
`endif

  assign key_valid = maximum4;
  assign key       = {core_em4, ~cell4};
  assign key_slot  = index4;

  // ring join, totals
  logic [12:0] core_em5;
  logic [13:0] total5, ring5, total_carry5, ring_carry5;
  logic        stored5, parity5;
  logic [SLOT_BITS-1:0] index5;

  logic [2:0][14:0] last_left, last_right, last_pairs;
  logic [1:0][14:0] total_left, total_right, totals;

  // ring 0 + 1 and 2 + first row, core total 1 + first row, then the sums;
  // both totals are kept modulo 2^14
  always_comb begin
    last_left[0]  = {chain_zero, ring4[0]};
    last_right[0] = {chain_zero, ring4[1]};
    last_left[1]  = {chain_zero, ring4[2]};
    last_right[1] = {chain_zero, ring_carry5};
    last_left[2]  = {chain_zero, core_total4[1]};
    last_right[2] = {chain_zero, total_carry5};
  end

  assign last_pairs = last_left + last_right;

  always_comb begin
    total_left[0]  = {chain_zero, last_pairs[0][13:0]};
    total_right[0] = {chain_zero, last_pairs[1][13:0]};
    total_left[1]  = {chain_zero, core_total4[0]};
    total_right[1] = {chain_zero, last_pairs[2][13:0]};
  end

  assign totals = total_left + total_right;

  always_ff @(posedge clk_proc) begin
    ring5     <= totals[0][13:0];
    total5    <= totals[1][13:0];
    ring_carry5  <= joined3 ? totals[0][13:0] : 14'd0;
    total_carry5 <= joined3 ? totals[1][13:0] : 14'd0;
    core_em5  <= core_em4;
    stored5   <= stored4;
    index5    <= index4;
    parity5   <= parity4;
    if (rst_proc) stored5 <= 1'b0;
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
  logic [0:0]       collected8;
  logic [1:0]       collected9;
  logic [2:0]       collected10;
  logic [4:0]       stored_delayed;
  logic [4:0]       parity_delayed;
  logic [4:0][SLOT_BITS-1:0] index_delayed;

  // one chain per working point, near its own multipliers
  always_comb
    for (int w = 0; w < 4; w++)
      passed[w] = at_least_24(24'(left[w]), right[w]);

  always_ff @(posedge clk_proc) begin
    left_coefficient  <= {iso1[19:10], iso0[19:10], emf1[19:10], emf0[19:10]};
    right_coefficient <= {iso1[9:0], iso0[9:0], emf1[9:0], emf0[9:0]};

    energy[0]       <= core_em5;
    other[0]        <= total5;
    ring_delayed[0] <= ring5;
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

    collected8  <= passed[0];
    collected9  <= {collected8, passed[1]};
    collected10 <= {collected9, passed[2]};

    stored_delayed <= {stored_delayed[3:0], stored5};
    parity_delayed <= {parity_delayed[3:0], parity5};
    index_delayed  <= {index_delayed[3:0], index5};
    if (rst_proc) stored_delayed <= '0;
  end

  logic [FLAG_BITS-1:0] flags;
  logic                 stored10;
  logic                 parity10;
  logic [SLOT_BITS-1:0] index10;

  assign flags    = {collected10, passed[3], 1'b0};
  assign stored10 = stored_delayed[4];
  assign parity10 = parity_delayed[4];
  assign index10  = index_delayed[4];

  // candidate memory, one half per event parity; cell and core_em travel in
  // the rank key and the totals are not read after the flags, so only
  // the column energies, the core column mask and the flags are kept. A slot
  // is taken by every maximum and given back when the table drops its key,
  // so a half holds the chain of eight and the keys still in flight.
  (* ram_style = "distributed" *) logic [COLUMN_BITS-1:0] column_memory [2 * SLOTS];
  (* ram_style = "distributed" *) logic [FLAG_BITS-1:0]   flag_memory   [2 * SLOTS];
  logic [COLUMN_BITS-1:0] column_word;

  // The memory keeps the core mask inverted, as it comes from the reset of
  // the core total, and the read LUTs invert it back at no cost.
  localparam logic [COLUMN_BITS-1:0] MASK_BITS = {COLUMNS{10'h200}};

  always_comb
    for (int c = 0; c < COLUMNS; c++)
      column_word[10 * c +: 10] = {core_clear4[c], column_em4[c]};

  always_ff @(posedge clk_proc) begin
    if (stored4)
      column_memory[{parity4, index4}] <= column_word;
    if (stored10)
      flag_memory[{parity10, index10}] <= flags;
  end

  always_ff @(posedge clk_proc) begin
    read_columns <= read_hit ? column_memory[read_address] ^ MASK_BITS : '0;
    read_flags   <= flag_hit ? flag_memory[flag_address] : '0;
  end

endmodule
