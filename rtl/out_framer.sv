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
  input  logic        frame_pending,
  input  logic [7:0]  frame_wait,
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
      value = {value[14:0], 1'b0} ^ ({16{value[15] ^ word[i]}} & 16'h1021);
    return value;
  endfunction

  logic [TOP-1:0][35:0] store;
  logic [TOP-1:0]       load;
  logic [4:0]           word_count;
  logic [15:0]          crc;
  logic [15:0]          crc_next;
  logic [17:0][15:0]    words;
  logic [17:0]          word_select;
  logic [15:0]          next_word;

  // An idle frame goes out an event period after the last frame start while
  // no event frame is due, so the frames keep their period whether or not
  // events are released. When an event frame is due in less than two
  // periods but a period or more remains, the idle frame before it waits for
  // the midpoint, which keeps both gaps at most one and a half periods. An
  // event frame due 155 to 179 cycles after the last frame start follows it
  // with no idle frame between, as after a release skipped because the
  // releases move earlier.
  // The decision is registered a cycle ahead, off the path to the frame
  // registers. frame_wait lags the wait by a cycle, so against the next cycle
  // it is two more, and since_frame one less.
  logic [7:0] since_frame;
  logic       idle_due;
  logic       idle_now;
  logic       begin_frame;

  assign idle_now    = idle || !start;
  assign begin_frame = start || idle_due;

  always_ff @(posedge clk_proc) begin
    if (rst_proc || begin_frame)
      since_frame <= '0;
    else if (since_frame != '1)
      since_frame <= since_frame + 1'b1;

    idle_due <= !rst_proc && !begin_frame && since_frame >= 8'(EVENT_CYCLES - 2)
                && (!frame_pending || frame_wait >= 8'(2 * EVENT_CYCLES + 2)
                    || (frame_wait >= 8'(EVENT_CYCLES + 2) && 9'(since_frame) + 9'd4 >= 9'(frame_wait)));
  end

  // candidates by rank, the clear as the synchronous reset of each word
  always_comb
    for (int r = 0; r < TOP; r++)
      load[r] = candidate_valid && candidate_rank == 3'(TOP - 1 - r);

  always_ff @(posedge clk_proc)
    for (int r = 0; r < TOP; r++)
      if (load[r])
        store[r] <= candidate;
      else if (clear)
        store[r] <= '0;

  // payload words, first sent first, then the check word, which folds in
  // word 18 on the way out
  always_comb begin
    words     = store;
    crc_next  = crc_update(crc, frame_word);
    next_word = {16{word_count == 5'd19}} & crc_next;
    for (int t = 0; t < 18; t++) next_word |= {16{word_select[t]}} & words[t];
  end

  always_ff @(posedge clk_proc) begin
    if (begin_frame)
      crc <= 16'hFFFF;
    else if (word_count <= 5'd18)
      crc <= crc_next;

    // one select bit a cycle, none in an idle frame
    if (rst_proc)
      word_select <= '0;
    else if (begin_frame)
      word_select <= {!idle_now, 17'd0};
    else
      word_select <= word_select >> 1;

    if (rst_proc)
      word_count <= DONE;
    else if (begin_frame)
      word_count <= 5'd1;
    else if (word_count <= 5'd18)
      word_count <= word_count + 5'd1;
    else
      word_count <= DONE;

    if (rst_proc)
      frame_word <= 16'd0;
    else if (begin_frame)
      frame_word <= idle_now ? 16'hA800 : {4'b1010, 1'b0, overflow, link_error, link_down, bunch};
    else
      frame_word <= next_word;

    frame_active <= !rst_proc && (begin_frame || word_count <= 5'd19);
  end

`ifndef SYNTHESIS
  // a candidate must be stored before its first frame word is loaded
  always_ff @(posedge clk_proc)
    if (!rst_proc && candidate_valid && word_count != DONE && !begin_frame
        && 32'(word_count) >= 1 + 9 * 32'(candidate_rank) / 4)
      $error("candidate of rank %0d arrived after its frame word", candidate_rank);
`endif

endmodule
