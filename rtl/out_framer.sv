module out_framer
  import l1t_pkg::*;
(
  input  logic        clk_proc,
  input  logic        rst_proc,

  input  logic        clear,
  input  logic        candidate_valid,
  input  logic [2:0]  candidate_rank,
  input  logic [35:0] candidate,

  input  logic        start,
  input  logic        idle,
  input  logic        overflow,
  input  logic        link_error,
  input  logic        link_down,
  input  logic [7:0]  bunch,

  output logic [15:0] frame_word,
  output logic        frame_active
);

  localparam logic [4:0] DONE = 5'd31;

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value = crc;
    for (int i = 15; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ (value[15] ^ word[i] ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  logic [TOP-1:0][35:0] store;
  logic [15:0]          header;
  logic [15:0]          header_now;
  logic                 idle_frame;
  logic [4:0]           word_count;
  logic [15:0]          crc;
  logic [18:0][15:0]    payload;
  logic [15:0]          next_word;

  // From a processing reset to the first start, idle frames go out every event
  // period, the first 90 cycles after the reset, once the output buffer has
  // restarted. The first start is dropped if it meets one of them, which loses
  // nothing because the first frames after a reset are idle.
  logic       started;
  logic [6:0] since_start;
  logic       idle_start;
  logic       idle_now;
  logic       begin_frame;

  assign idle_start  = !started && since_start == 7'(EVENT_CYCLES - 1);
  assign idle_now    = idle || !start;
  assign begin_frame = start ? (word_count == DONE || !idle) : idle_start;

  always_ff @(posedge clk_proc) begin
    if (rst_proc || idle_start)
      since_start <= '0;
    else if (!started)
      since_start <= since_start + 1'b1;

    if (rst_proc)
      started <= 1'b0;
    else if (start)
      started <= 1'b1;
  end

  assign header_now = idle_now ? 16'hA800 : {4'b1010, 1'b0, overflow, link_error, link_down, bunch};

  logic [18:0][15:0]    ordered;

  always_comb begin
    payload = {header, idle_frame ? 288'd0 : store};
    for (int t = 0; t < 19; t++) ordered[t] = payload[18 - t];
    next_word = ordered[word_count];
  end

  always_ff @(posedge clk_proc) begin
    if (clear) store <= '0;
    if (candidate_valid) store[TOP - 1 - 32'(candidate_rank)] <= candidate;

    if (rst_proc) begin
      word_count   <= DONE;
      frame_word   <= 16'd0;
      frame_active <= 1'b0;
    end else if (begin_frame) begin
      header       <= header_now;
      idle_frame   <= idle_now;
      frame_word   <= header_now;
      crc          <= 16'hFFFF;
      frame_active <= 1'b1;
      word_count   <= 5'd1;
    end else if (word_count <= 5'd18) begin
      frame_word   <= next_word;
      crc          <= crc_update(crc, frame_word);
      frame_active <= 1'b1;
      word_count   <= word_count + 5'd1;
    end else if (word_count == 5'd19) begin
      // the check word folds in word 18 on the way out
      frame_word   <= crc_update(crc, frame_word);
      frame_active <= 1'b1;
      word_count   <= DONE;
    end else begin
      frame_word   <= 16'd0;
      frame_active <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // a candidate must be stored before its first frame word is loaded
  always_ff @(posedge clk_proc)
    if (!rst_proc && candidate_valid && word_count != DONE && !begin_frame
        && 32'(word_count) >= 1 + 9 * 32'(candidate_rank) / 4)
      $error("candidate of rank %0d arrived after its frame word", candidate_rank);
`endif

endmodule
