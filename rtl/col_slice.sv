module col_slice
  import l1t_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                                   clk_proc,

  input  logic [ROWS-1:0][17:0]                  port_a,
  input  logic [ROWS-1:0][17:0]                  port_b,
  input  logic [LANES-1:0][SLOT_FIELD_BITS-1:0]  slot_bits,

  output lane_record_t [LANES-1:0]               record,
  output logic [LANES-1:0][CORE_WORD_BITS-1:0]   core_word
);

  // Independent sums of a stage share carry chains, because nextpnr adds a
  // feed-in and a feed-out cell to every chain. Each term ends in a bit that
  // is zero in both operands, which takes the term's carry out and stops it.
  // Yosys splits an adder at bits where both operands are constant, so the
  // zero comes from a LUT4. The timing analysis still follows the carry across
  // the stop bits, so a chain takes at most four lanes.
  logic chain_zero;

`ifdef SYNTHESIS
  LUT4 #(.INIT(16'h0000)) zero_bit (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain_zero));
`else
  assign chain_zero = 1'b0;
`endif

  logic [LANES-1:0][17:0] a_word;
  logic [LANES-1:0][9:0]  ring_a, b_word;

  // first stage: EM + HAD of every RAM's port A and port B word, formed once
  // for all lanes, because ring cells count only as their sum
  logic [2*ROWS-1:0][9:0] first_left, first_right, first_sum;

  always_comb
    for (int r = 0; r < ROWS; r++) begin
      first_left[r]         = {chain_zero, port_b[r][17:9]};
      first_right[r]        = {chain_zero, port_b[r][8:0]};
      first_left[ROWS + r]  = {chain_zero, port_a[r][17:9]};
      first_right[ROWS + r] = {chain_zero, port_a[r][8:0]};
    end

  assign first_sum = first_left + first_right;

  logic [ROWS-1:0][9:0] b_sum, a_sum;

  always_ff @(posedge clk_proc) begin
    b_sum <= first_sum[ROWS-1:0];
    a_sum <= first_sum[2*ROWS-1:ROWS];
  end

  // second stage: ring sums, four lanes a chain
  logic [LANES-1:0][10:0] second_left, second_right, second_sum;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      second_left[l]  = {chain_zero, ring_a[l]};
      second_right[l] = {chain_zero, b_word[l]};
    end

  assign second_sum[LANES/2-1:0] = second_left[LANES/2-1:0] + second_right[LANES/2-1:0];
  assign second_sum[LANES-1:LANES/2] = second_left[LANES-1:LANES/2] + second_right[LANES-1:LANES/2];

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [1:0]  a_row;
    logic [2:0]  role;
    logic        core_role;

    assign a_row     = slot_bits[l][7:6];
    assign role      = slot_bits[l][5:3];
    assign core_role = role == ROLE_CENTER || role == ROLE_NB_LOSE || role == ROLE_NB_WIN;

    // Synthesis maps a 4:1 choice onto a six-input LUT of four LUT4, so the
    // last level is a PFUMX placed by hand, which halves the LUT4 count. The
    // spare input of each LUT4 clears the word unless the slot holds a core
    // cell, so that no register needs the role as its reset.
    for (genvar b = 0; b < 18; b++) begin : a_bits
      logic low, high;

      assign low  = core_role && (a_row[0] ? port_a[1][b] : port_a[0][b]);
      assign high = core_role && (a_row[0] ? port_a[3][b] : port_a[2][b]);
`ifdef SYNTHESIS
      PFUMX pair (.ALUT(high), .BLUT(low), .C0(a_row[1]), .Z(a_word[l][b]));
`else
      assign a_word[l][b] = a_row[1] ? high : low;
`endif
    end

    // slot choice
    logic [8:0] em1, had1;
    logic [1:0] a_row1, b_row1;
    logic       ring1, b_used1, tie1, center1, core1, tail1;

    always_ff @(posedge clk_proc) begin
      em1     <= a_word[l][17:9];
      had1    <= a_word[l][8:0];
      a_row1  <= a_row;
      ring1   <= role == ROLE_RING;
      b_row1  <= slot_bits[l][1:0];
      b_used1 <= slot_bits[l][2];
      tie1    <= role == ROLE_NB_LOSE;
      center1 <= role == ROLE_CENTER;
      core1   <= core_role;
      tail1   <= slot_bits[l][8];
    end

    // the A ring and B slots choose among the RAMs' sums, and the spare input
    // of the choice LUTs clears a slot that holds no ring cell
    for (genvar b = 0; b < 10; b++) begin : sum_bits
      logic a_low, a_high, b_low, b_high;

      assign a_low  = ring1 && (a_row1[0] ? a_sum[1][b] : a_sum[0][b]);
      assign a_high = ring1 && (a_row1[0] ? a_sum[3][b] : a_sum[2][b]);
      assign b_low  = b_used1 && (b_row1[0] ? b_sum[1][b] : b_sum[0][b]);
      assign b_high = b_used1 && (b_row1[0] ? b_sum[3][b] : b_sum[2][b]);
`ifdef SYNTHESIS
      PFUMX a_pair (.ALUT(a_high), .BLUT(a_low), .C0(a_row1[1]), .Z(ring_a[l][b]));
      PFUMX b_pair (.ALUT(b_high), .BLUT(b_low), .C0(b_row1[1]), .Z(b_word[l][b]));
`else
      assign ring_a[l][b] = a_row1[1] ? a_high : a_low;
      assign b_word[l][b] = b_row1[1] ? b_high : b_low;
`endif
    end

    // partial record and core word. The center counts in the key with its
    // tie bit clear, which never beats it. Its EM reaches the tail in the core
    // word with the center bit, which keeps a masked register out of the
    // slice. The center of a second row (role 5) is no core cell, so it adds
    // nothing, and the tail keeps the first row's.
    logic [8:0]  em2, had2;
    logic [10:0] ring2;
    logic        tie2, core2, center2, tail2;

    always_ff @(posedge clk_proc) begin
      em2     <= em1;
      had2    <= had1;
      center2 <= center1;
      tie2    <= tie1;
      core2   <= core1;
      ring2   <= second_sum[l];
      tail2   <= tail1;
    end

    assign record[l] = '{key: {em2, tie2}, center_em: '0, core_em: 13'(em2),
                         core_had: 13'(had2), ring: 14'(ring2)};
    assign core_word[l] = {tail2, center2, core2, em2};
  end

endmodule
