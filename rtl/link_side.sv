module link_side #(
  parameter int LINKS         = 16,
  parameter bit FALLBACK      = 1'b0,
  parameter int TAP_STEP      = 1,
  parameter int SETTLE_CYCLES = 16,
  // the left bridge reaches ECLK1 of banks 6 and 7, the right one ECLK0 of
  // banks 2 and 3, and a divider only takes the edge clock of its own number.
  // The site reaches the placer through an attribute only.
  /* verilator lint_off UNUSEDPARAM */
  parameter string DIVIDER_SITE = "X0/Y46/CLKDIV1"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic [LINKS-1:0]       link_pad,

  // edge clock sources, 240 MHz
  input  logic                   eclk_link,
  input  logic                   eclk_fallback,

  input  logic                   clk_proc,
  input  logic                   rst_proc,
  input  logic                   select_fallback,

  // divided clock and its control, shared with the output serializer
  output logic                   eclk,
  output logic                   sclk,
  output logic                   rst_sclk,
  output logic                   serdes_reset,
  output logic                   restart_done,

  input  logic [LINKS-1:0]       enable,
  input  logic                   realign,
  input  logic                   clear_counters,
  input  logic                   event_release,
  input  logic [6:0]             event_phase,
  output logic [LINKS-1:0][3:0]  word,
  output logic [LINKS-1:0]       frame_head,
  output logic                   result_valid,
  output logic [LINKS-1:0]       aligned,
  output logic [LINKS-1:0]       crc_error,
  output logic [LINKS-1:0][11:0] bunch,
  output logic [LINKS-1:0][31:0] status
);

  // restart sequence, run after every processing reset
  localparam int FILL_STOP     = 12;
  localparam int FILL_RESET    = 16;
  localparam int FILL_RUN      = 20;
  localparam int FINAL_STOP    = 40;
  localparam int FINAL_RESET   = 44;
  localparam int RELEASE_SCLK  = 48;
  localparam int FINAL_UNRESET = 52;
  localparam int FINAL_RUN     = 56;
  localparam int DONE_STEP     = 57;
  localparam int LAST_STEP     = 63;

  logic [5:0] step;
  logic       stop;
  logic       divider_reset;
  logic       sclk_request;
  logic       bridge_select;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      step <= '0;
      stop <= 1'b0;
      divider_reset <= 1'b0;
      sclk_request <= 1'b1;
      restart_done <= 1'b0;
    end else begin
      if (step != 6'(LAST_STEP))
        step <= step + 1'b1;
      restart_done <= step == 6'(DONE_STEP);

      // first pass fills the sclk reset chain from the new source
      if (step == 6'(FILL_STOP))     stop <= 1'b1;
      if (step == 6'(FILL_RESET))    divider_reset <= 1'b1;
      if (step == 6'(FILL_RESET))    bridge_select <= FALLBACK && select_fallback;
      if (step == 6'(FILL_RESET + 2)) divider_reset <= 1'b0;
      if (step == 6'(FILL_RUN))      stop <= 1'b0;

      // second pass starts the divider at a known processing edge. The sclk
      // reset is released while the edge clock is stopped, so it ends after a
      // fixed number of sclk edges.
      if (step == 6'(FINAL_STOP))    stop <= 1'b1;
      if (step == 6'(FINAL_RESET))   divider_reset <= 1'b1;
      if (step == 6'(RELEASE_SCLK))  sclk_request <= 1'b0;
      if (step == 6'(FINAL_UNRESET)) divider_reset <= 1'b0;
      if (step == 6'(FINAL_RUN))     stop <= 1'b0;
    end
  end

  initial bridge_select = 1'b0;

  assign serdes_reset = divider_reset;

  // edge clock and divider
  logic eclk_bridged;

  ECLKBRIDGECS bridge (
    .CLK0  (eclk_link),
    .CLK1  (FALLBACK ? eclk_fallback : eclk_link),
    .SEL   (bridge_select),
    .ECSOUT(eclk_bridged)
  );

  ECLKSYNCB edge_sync (
    .ECLKI(eclk_bridged),
    .STOP (stop),
    .ECLKO(eclk)
  );

  (* BEL = DIVIDER_SITE *)
  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI   (eclk),
    .RST    (divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (sclk)
  );

  reset_sync reset_sclk (.clk(sclk), .request(sclk_request), .rst(rst_sclk));

  // no sweep on the fallback clock, whose phase is unrelated to the links, so
  // the taps found on the link clock are kept for the return
  logic sweep_hold;

  sync_2ff sync_hold (.clk(sclk), .d(select_fallback), .q(sweep_hold));

  // tap sweep engine. The links that ask for a sweep step their taps
  // together, one window record per link is kept in a ring that turns once
  // after every tap, and the links are centered one after another.
  localparam int TAPS       = 128;
  localparam int TAP_LIMIT  = TAPS - TAP_STEP;
  localparam int EVALUATE   = 4 * l1t_pkg::FRAME_WORDS;
  localparam int MIN_WINDOW = 8;

  typedef enum logic [3:0] {
    SWEEP_IDLE, SWEEP_CLEAR, SWEEP_SETTLE, SWEEP_EVALUATE, SWEEP_RECORD, SWEEP_MOVE,
    SWEEP_PICK, SWEEP_CENTER, SWEEP_NEXT
  } sweep_state_t;

  sweep_state_t          sweep_state;
  logic [LINKS-1:0]      sweep_request;
  logic [LINKS-1:0]      word_locked;
  logic [LINKS-1:0]      sweep_member;
  logic [LINKS-1:0]      sweep_select;
  logic [LINKS-1:0]      tap_good;
  logic [LINKS-1:0]      turn;
  logic                  sweep_start, sweep_done, sweep_loadn, sweep_move;
  logic                  sweep_evaluate;
  logic                  sweep_window_ok;
  logic                  closing;
  logic [6:0]            sweep_tap;
  logic [8:0]            sweep_timer;
  logic [6:0]            target;
  logic [LINKS-1:0][6:0] run_start, best_start;
  logic [LINKS-1:0][7:0] run_length, best_length;

  // record of the link at the head of the ring. A run is compared with the
  // best one a tap later to keep the adder and the compare in parallel, and a
  // closing pass without good taps follows the last tap.
  logic       good;
  logic       longer;
  logic [6:0] start_next;
  logic [7:0] length_next;

  assign good        = tap_good[0] && !closing;
  assign longer      = run_length[0] > best_length[0];
  assign length_next = good ? run_length[0] + 8'(TAP_STEP) : 8'd0;
  assign start_next  = (good && run_length[0] == '0) ? sweep_tap : run_start[0];

  always_ff @(posedge sclk) begin
    if (sweep_state == SWEEP_RECORD || sweep_state == SWEEP_CLEAR) begin
      for (int i = 0; i < LINKS - 1; i++) begin
        run_start[i] <= run_start[i + 1];
        run_length[i] <= run_length[i + 1];
        best_start[i] <= best_start[i + 1];
        best_length[i] <= best_length[i + 1];
      end
      run_start[LINKS - 1] <= start_next;
      run_length[LINKS - 1] <= sweep_state == SWEEP_RECORD ? length_next : 8'd0;
      best_start[LINKS - 1] <= longer ? run_start[0] : best_start[0];
      best_length[LINKS - 1] <= sweep_state != SWEEP_RECORD ? 8'd0 : longer ? run_length[0] : best_length[0];
    end else if (sweep_state == SWEEP_NEXT) begin
      for (int i = 0; i < LINKS - 1; i++) begin
        best_start[i] <= best_start[i + 1];
        best_length[i] <= best_length[i + 1];
      end
      best_start[LINKS - 1] <= best_start[0];
      best_length[LINKS - 1] <= best_length[0];
    end
  end

  always_ff @(posedge sclk) begin
    if (rst_sclk) begin
      sweep_state <= SWEEP_IDLE;
      sweep_member <= '0;
      sweep_select <= '0;
      sweep_tap <= '0;
      sweep_timer <= '0;
      sweep_evaluate <= 1'b0;
      {sweep_start, sweep_done, sweep_loadn, sweep_move} <= '0;
    end else begin
      {sweep_start, sweep_done, sweep_loadn, sweep_move} <= '0;
      sweep_timer <= sweep_timer + 1'b1;

      unique case (sweep_state)
        SWEEP_IDLE: begin
          turn <= LINKS'(1);
          closing <= 1'b0;
          if (|sweep_request && !sweep_hold) begin
            sweep_member <= sweep_request;
            sweep_select <= sweep_request;
            sweep_start <= 1'b1;
            sweep_loadn <= 1'b1;
            sweep_tap <= '0;
            sweep_state <= SWEEP_CLEAR;
          end
        end

        SWEEP_CLEAR: begin
          turn <= LINKS'({turn, turn[LINKS-1]});
          sweep_timer <= '0;
          if (turn[LINKS - 1])
            sweep_state <= SWEEP_SETTLE;
        end

        SWEEP_SETTLE: begin
          if (sweep_timer == 9'(SETTLE_CYCLES)) begin
            sweep_timer <= '0;
            sweep_evaluate <= 1'b1;
            sweep_state <= SWEEP_EVALUATE;
          end
        end

        // a tap is good when the link is locked and clean at the end
        SWEEP_EVALUATE: begin
          if (sweep_timer == 9'(EVALUATE)) begin
            tap_good <= word_locked & sweep_member;
            sweep_evaluate <= 1'b0;
            sweep_state <= SWEEP_RECORD;
          end
        end

        SWEEP_RECORD: begin
          tap_good <= tap_good >> 1;
          turn <= LINKS'({turn, turn[LINKS-1]});
          sweep_timer <= '0;
          if (turn[LINKS - 1]) begin
            if (closing) begin
              sweep_select <= '0;
              sweep_state <= SWEEP_PICK;
            end else if (sweep_tap >= 7'(TAP_LIMIT)) begin
              closing <= 1'b1;
            end else begin
              sweep_state <= SWEEP_MOVE;
            end
          end
        end

        // one move pulse every other cycle
        SWEEP_MOVE: begin
          if (sweep_timer[0]) begin
            sweep_move <= 1'b1;
            sweep_tap <= sweep_tap + 1'b1;
            if (((sweep_tap + 1'b1) % 7'(TAP_STEP)) == '0) begin
              sweep_timer <= '0;
              sweep_state <= SWEEP_SETTLE;
            end
          end
        end

        // middle of the widest window, or tap 0 and a new request without one
        SWEEP_PICK: begin
          sweep_timer <= '0;
          sweep_window_ok <= best_length[0] >= 8'(MIN_WINDOW);
          target <= (best_length[0] >= 8'(MIN_WINDOW)) ?
                    7'(best_start[0] + 7'((best_length[0] - 8'(TAP_STEP)) >> 1)) : 7'd0;
          if (|(sweep_member & turn)) begin
            sweep_select <= turn;
            sweep_loadn <= 1'b1;
            sweep_tap <= '0;
            sweep_state <= SWEEP_CENTER;
          end else begin
            sweep_state <= SWEEP_NEXT;
          end
        end

        SWEEP_CENTER: begin
          if (sweep_timer[0] && sweep_timer > 9'd4) begin
            if (sweep_tap == target) begin
              sweep_done <= 1'b1;
              sweep_state <= SWEEP_NEXT;
            end else begin
              sweep_move <= 1'b1;
              sweep_tap <= sweep_tap + 1'b1;
            end
          end
        end

        SWEEP_NEXT: begin
          sweep_member <= sweep_member & ~sweep_select;
          sweep_select <= '0;
          turn <= LINKS'({turn, turn[LINKS-1]});
          sweep_state <= turn[LINKS - 1] ? SWEEP_IDLE : SWEEP_PICK;
        end

        default: sweep_state <= SWEEP_IDLE;
      endcase
    end
  end

  // fifo write pointer of the links
  localparam int POINTER = 5;

  function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER-1:0] from_gray(input logic [POINTER-1:0] value);
    logic [POINTER-1:0] result;
    result[POINTER-1] = value[POINTER-1];
    for (int i = POINTER - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [POINTER-1:0] write_pointer, write_gray;
  logic [POINTER-1:0] write_gray_at_proc, write_pointer_at_proc;

  // pointers are cleared only by configuration
  initial begin
    write_pointer = '0;
    write_gray = '0;
    write_pointer_at_proc = '0;
  end

  always_ff @(posedge sclk) begin
    write_pointer <= write_pointer + 1'b1;
    write_gray <= to_gray(write_pointer + 1'b1);
  end

  sync_2ff #(.WIDTH(POINTER)) sync_write_gray (.clk(clk_proc), .d(write_gray), .q(write_gray_at_proc));

  // decoded a cycle late, which keeps the gray decode off the read paths
  always_ff @(posedge clk_proc)
    write_pointer_at_proc <= from_gray(write_gray_at_proc);

  // realign request, one crossing for the side
  logic realign_toggle, realign_at_sclk, realign_seen, realign_sclk;

  // the toggle is not reset, since a reset that turned it back would be seen
  // as a request and send every link to a sweep
  initial realign_toggle = 1'b0;

  always_ff @(posedge clk_proc)
    if (realign && !rst_proc)
      realign_toggle <= ~realign_toggle;

  sync_2ff sync_realign (.clk(sclk), .d(realign_toggle), .q(realign_at_sclk));

  always_ff @(posedge sclk) begin
    realign_seen <= realign_at_sclk;
    realign_sclk <= realign_seen != realign_at_sclk;
  end

  // strobes for word 89 and, a cycle late, words 2 to 4 of the released frames
  localparam int BUNCH_INDEX = 2;

  logic [6:0] event_index;
  logic       result_strobe;
  logic       bunch_strobe;
  logic       extra_strobe;

`ifdef SYNTHESIS
  assign extra_strobe = 1'b0;
`else
  // +bunch_early=N adds a bunch strobe N cycles ahead of the first one. The
  // three strobes that follow still load the same number, so the frames are
  // unchanged and only the header check can see the earlier change.
  int bunch_early = 0;

  initial begin
    void'($value$plusargs("bunch_early=%d", bunch_early));
    if (bunch_early < 0 || bunch_early > BUNCH_INDEX)
      $fatal(1, "bunch_early must be 0 to %0d", BUNCH_INDEX);
  end

  assign extra_strobe = bunch_early == BUNCH_INDEX ? event_release :
                        bunch_early > 0 && !event_release && event_index == 7'(BUNCH_INDEX - bunch_early);
`endif

  // the strobes are registered a cycle ahead because they fan out to every
  // link, and each link drops them again if a release cuts the frame short
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      event_index <= 7'(l1t_pkg::FRAME_WORDS);
      result_strobe <= 1'b0;
      bunch_strobe <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (event_release)
        event_index <= 7'd1;
      else if (event_index < 7'(l1t_pkg::FRAME_WORDS))
        event_index <= event_index + 1'b1;
      result_strobe <= !event_release && event_index == 7'(l1t_pkg::FRAME_WORDS - 2);
      bunch_strobe <= extra_strobe ||
                      (!event_release && event_index >= 7'(BUNCH_INDEX) && event_index <= 7'(BUNCH_INDEX + 2));
      result_valid <= result_strobe && !event_release;
    end
  end

  // links
  for (genvar k = 0; k < LINKS; k++) begin : gen_link
    logic       delayed;
    logic       loadn, move;
    logic       cflag_unused;
    logic [3:0] q;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A        (link_pad[k]),
      .LOADN    (loadn),
      .MOVE     (move),
      .DIRECTION(1'b0),
      .Z        (delayed),
      .CFLAG    (cflag_unused)
    );

    IDDRX2F deserializer (
      .D      (delayed),
      .SCLK   (sclk),
      .ECLK   (eclk),
      .RST    (divider_reset),
      .ALIGNWD(1'b0),
      .Q0     (q[3]),
      .Q1     (q[2]),
      .Q2     (q[1]),
      .Q3     (q[0])
    );

    link_rx receiver (
      .sclk               (sclk),
      .rst_sclk           (rst_sclk),
      .serdes_word        (q),
      .delay_loadn        (loadn),
      .delay_move         (move),
      .write_address      (write_pointer[POINTER-2:0]),
      .write_pointer_at_proc(write_pointer_at_proc),
      .realign_sclk       (realign_sclk),
      .sweep_hold         (sweep_hold),
      .sweep_request      (sweep_request[k]),
      .word_locked        (word_locked[k]),
      .sweep_member       (sweep_member[k]),
      .sweep_select       (sweep_select[k]),
      .sweep_start        (sweep_start),
      .sweep_evaluate     (sweep_evaluate),
      .sweep_done         (sweep_done),
      .sweep_window_ok    (sweep_window_ok),
      .sweep_loadn        (sweep_loadn),
      .sweep_move         (sweep_move),
      .sweep_tap          (sweep_tap),
      .clk_proc           (clk_proc),
      .rst_proc           (rst_proc),
      .enable             (enable[k]),
      .clear_counters     (clear_counters),
      .event_release      (event_release),
      .result_strobe_early(result_strobe),
      .bunch_strobe_early (bunch_strobe),
      .event_phase        (event_phase),
      .word               (word[k]),
      .frame_head         (frame_head[k]),
      .aligned            (aligned[k]),
      .crc_error          (crc_error[k]),
      .bunch              (bunch[k]),
      .status             (status[k])
    );
  end

endmodule
