`ifdef SYNTHESIS
// the slice multiplexer of the cell library, declared for the slot choice
(* blackbox *)
module PFUMX (input logic ALUT, input logic BLUT, input logic C0, output logic Z);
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

  // a subtraction maps onto the carry chain alone and a compare does not,
  // so compares are written as the borrow of a difference
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic at_least_10(input logic [9:0] left, input logic [9:0] right);
    logic [10:0] difference = {1'b0, left} - {1'b0, right};
    return !difference[10];
  endfunction

  function automatic logic at_least_24(input logic [23:0] left, input logic [23:0] right);
    logic [24:0] difference = {1'b0, left} - {1'b0, right};
    return !difference[24];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // slot choice
  logic                     evaluate;
  logic                     open_row;
  logic                     joined;
  logic [COLUMNS-1:0][2:0]  role;
  logic [COLUMNS-1:0][17:0] a_word;
  logic [COLUMNS-1:0]       core;
  logic [COLUMNS-1:0][1:0]  b_row1;
  logic [COLUMNS-1:0][9:0]  b_word;

  assign evaluate = active && field[179];
  assign joined   = evaluate && open_row && !row_start;

  always_comb
    for (int c = 0; c < COLUMNS; c++) begin
      role[c] = evaluate ? field[60 + 5 * c +: 3] : ROLE_NONE;
      core[c] = role[c] == ROLE_NB_LOSE || role[c] == ROLE_NB_WIN || (role[c] == ROLE_CENTER && !joined);
    end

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

    for (genvar b = 0; b < 10; b++) begin : b_bits
      logic low, high;

      assign low  = b_row1[c][0] ? port_b_sum[ROWS * c + 1][b] : port_b_sum[ROWS * c][b];
      assign high = b_row1[c][0] ? port_b_sum[ROWS * c + 3][b] : port_b_sum[ROWS * c + 2][b];
`ifdef SYNTHESIS
      PFUMX pair (.ALUT(high), .BLUT(low), .C0(b_row1[c][1]), .Z(b_word[c][b]));
`else
      assign b_word[c][b] = b_row1[c][1] ? high : low;
`endif
    end
  end

  logic [COLUMNS-1:0][8:0]  em1, had1;
  logic [COLUMNS-1:0][8:0]  center_em1, core_em1, core_had1;
  logic [COLUMNS-1:0]       b_used1, core1, center1, ring1, neighbor1, wins1;
  logic                     valid1, last1, start1, parity1, joined1;
  logic [9:0]               cell1;

  always_ff @(posedge clk_proc) begin
    for (int c = 0; c < COLUMNS; c++) begin
      em1[c]        <= a_word[c][17:9];
      had1[c]       <= a_word[c][8:0];
      center1[c]    <= role[c] == ROLE_CENTER;
      ring1[c]      <= role[c] == ROLE_RING;
      core1[c]      <= core[c];
      neighbor1[c]  <= role[c] == ROLE_NB_LOSE || role[c] == ROLE_NB_WIN;
      wins1[c]      <= role[c] == ROLE_NB_WIN;
      b_row1[c]     <= field[3 * c +: 2];
      b_used1[c]    <= evaluate && field[3 * c + 2];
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
      core_em1[c]   = core1[c] ? em1[c] : 9'd0;
      core_had1[c]  = core1[c] ? had1[c] : 9'd0;
    end

  // center, first adder levels
  logic [8:0]               center_em;

  always_comb begin
    center_em = '0;
    for (int c = 0; c < COLUMNS; c++) center_em |= center_em1[c];
  end

  logic [8:0]               center_em2;
  logic [COLUMNS-1:0]       neighbor2, wins2;
  logic [COLUMNS-1:0][8:0]  column_em2;
  logic [COLUMNS-1:0]       mask2;
  logic [QUADS-1:0][10:0] core_em2, core_had2;
  logic [2*COLUMNS-1:0][9:0] ring2;
  logic                     valid2, last2, start2, parity2, joined2;
  logic [9:0]               cell2;

  always_ff @(posedge clk_proc) begin
    center_em2 <= center_em;
    column_em2 <= core_em1;
    mask2      <= core1;
    neighbor2  <= neighbor1;
    wins2      <= wins1;
    for (int c = 0; c < COLUMNS; c++) begin
      // the ring mask becomes the synchronous reset of the sum register
      ring2[2 * c]     <= ring1[c] ? 10'(em1[c]) + 10'(had1[c]) : 10'd0;
      ring2[2 * c + 1] <= b_used1[c] ? b_word[c] : 10'd0;
    end
    for (int j = 0; j < QUADS; j++) begin
      core_em2[j]  <= 11'(core_em1[4 * j]) + 11'(core_em1[4 * j + 1])
                    + 11'(core_em1[4 * j + 2]) + 11'(core_em1[4 * j + 3]);
      core_had2[j] <= 11'(core_had1[4 * j]) + 11'(core_had1[4 * j + 1])
                    + 11'(core_had1[4 * j + 2]) + 11'(core_had1[4 * j + 3]);
    end
    valid2  <= valid1;
    last2   <= last1;
    start2  <= start1;
    parity2 <= parity1;
    joined2 <= joined1;
    cell2   <= cell1;
    if (rst_proc) valid2 <= 1'b0;
  end

  // neighbor tests, row sums
  logic [COLUMNS-1:0]       beats3;
  logic                     seed_ok3;
  logic [1:0][12:0]         core_em3, core_had3;
  logic [2*QUADS-1:0][11:0] ring3;
  logic [COLUMNS-1:0][8:0]  column_em3;
  logic [COLUMNS-1:0]       mask3;
  logic                     valid3, last3, start3, parity3, joined3;
  logic [9:0]               cell3;

  always_ff @(posedge clk_proc) begin
    // {em, win} >= {neighbor em, 1} is the test with its tie break
    for (int c = 0; c < COLUMNS; c++)
      beats3[c] <= !neighbor2[c] || at_least_10({center_em2, wins2[c]}, {column_em2[c], 1'b1});
    seed_ok3   <= at_least_10({1'b0, center_em2}, {1'b0, seed}) && center_em2 != 9'd0;
    core_em3[0]  <= 13'(core_em2[0]) + 13'(core_em2[1]) + 13'(core_em2[2]);
    core_em3[1]  <= 13'(core_em2[3]) + 13'(core_em2[4]);
    core_had3[0] <= 13'(core_had2[0]) + 13'(core_had2[1]) + 13'(core_had2[2]);
    core_had3[1] <= 13'(core_had2[3]) + 13'(core_had2[4]);
    for (int j = 0; j < 2 * QUADS; j++)
      ring3[j] <= 12'(ring2[4 * j]) + 12'(ring2[4 * j + 1]) + 12'(ring2[4 * j + 2]) + 12'(ring2[4 * j + 3]);
    column_em3 <= column_em2;
    mask3      <= mask2;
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
  logic [12:0]              core_em4, core_had4;
  logic [COLUMNS-1:0][8:0]  column_em4;
  logic [COLUMNS-1:0]       mask4;
  logic [2:0][13:0]         ring4;
  logic                     joined4, maximum4, stored4, parity4;
  logic [9:0]               cell4;
  logic [SLOT_BITS-1:0]     index4;
  logic [SLOTS-1:0]         busy;

  logic                     beats_join;
  logic [12:0]              core_em_join, core_had_join;
  logic [COLUMNS-1:0][8:0]  column_em_join;
  logic [COLUMNS-1:0]       mask_join;
  logic                     maximum;
  logic [SLOTS-1:0]         busy_now;
  logic [SLOT_BITS-1:0]     free_first;

  always_comb begin
    beats_join     = &beats3 && (!joined3 || beats4);
    core_em_join   = core_em3[0] + core_em3[1] + (joined3 ? core_em4 : 13'd0);
    core_had_join  = core_had3[0] + core_had3[1] + (joined3 ? core_had4 : 13'd0);
    column_em_join = column_em3 | (joined3 ? column_em4 : '0);
    mask_join      = mask3 | (joined3 ? mask4 : '0);
    maximum        = valid3 && last3 && beats_join && seed_ok3;
    busy_now       = start3 ? '0 : busy;
    free_first     = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (!busy_now[i]) free_first = SLOT_BITS'(i);
  end

  always_ff @(posedge clk_proc) begin
    beats4     <= beats_join;
    core_em4   <= core_em_join;
    core_had4  <= core_had_join;
    column_em4 <= column_em_join;
    mask4      <= mask_join;
    ring4[0]   <= 14'(ring3[0]) + 14'(ring3[1]) + 14'(ring3[2]) + 14'(ring3[3]);
    ring4[1]   <= 14'(ring3[4]) + 14'(ring3[5]) + 14'(ring3[6]) + 14'(ring3[7]);
    ring4[2]   <= 14'(ring3[8]) + 14'(ring3[9]);
    joined4    <= joined3;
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
  logic [13:0] total5, ring5;
  logic        stored5, parity5;
  logic [SLOT_BITS-1:0] index5;

  always_ff @(posedge clk_proc) begin
    ring5     <= (ring4[0] + ring4[1]) + (ring4[2] + (joined4 ? ring5 : 14'd0));
    total5    <= 14'(core_em4) + 14'(core_had4);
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
  // the rank key and core_had and ring are not read after the flags, so only
  // the column energies, the core column mask and the flags are kept. A slot
  // is taken by every maximum and given back when the table drops its key,
  // so a half holds the chain of eight and the keys still in flight.
  (* ram_style = "distributed" *) logic [COLUMN_BITS-1:0] column_memory [2 * SLOTS];
  (* ram_style = "distributed" *) logic [FLAG_BITS-1:0]   flag_memory   [2 * SLOTS];
  logic [COLUMN_BITS-1:0] column_word;

  always_comb
    for (int c = 0; c < COLUMNS; c++)
      column_word[10 * c +: 10] = {mask4[c], column_em4[c]};

  always_ff @(posedge clk_proc) begin
    if (stored4)
      column_memory[{parity4, index4}] <= column_word;
    if (stored10)
      flag_memory[{parity10, index10}] <= flags;
  end

  always_ff @(posedge clk_proc) begin
    read_columns <= read_hit ? column_memory[read_address] : '0;
    read_flags   <= flag_hit ? flag_memory[flag_address] : '0;
  end

endmodule
