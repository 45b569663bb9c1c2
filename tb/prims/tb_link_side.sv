`timescale 1ps / 1ps

module tb_link_side;

  localparam int      LINKS      = 4;
  localparam int      FRAME_BITS = 360;
  localparam realtime UI         = 25000.0 / 12.0;
  localparam int      EVENTS     = 24;
  localparam int      WAIT_FRAMES = 40;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // frames, bit 359 of the vector is sent first
  function automatic logic [FRAME_BITS-1:0] make_frame(input int link, input int number);
    logic [FRAME_BITS-1:0] frame;
    logic [15:0] crc;
    logic [31:0] seed;
    frame = '0;
    frame[359 -: 8] = 8'hBC;
    frame[351 -: 12] = 12'(number % 3564);
    seed = 32'(link * 7919 + number * 104729);
    for (int i = 20; i < 344; i++) begin
      seed = seed * 32'd1103515245 + 32'd12345;
      frame[359 - i] = seed[16];
    end
    crc = 16'hFFFF;
    for (int i = 0; i < 344; i++)
      crc = {crc[14:0], 1'b0} ^ ({16{crc[15] ^ frame[359 - i]}} & 16'h1021);
    frame[15:0] = crc;
    return frame;
  endfunction

  // bunch clock, link PLL and processing clock
  logic bunch_clk = 1'b0;
  logic eclk_link, clk_proc, lock;

  always #12500 bunch_clk = !bunch_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED")
  ) pll (
    .CLKI(bunch_clk), .CLKFB(eclk_link), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_link), .CLKOS(clk_proc), .CLKOS2(), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic reset_request = 1'b1;
  logic rst_proc;

  reset_sync reset_processing (.clk(clk_proc), .request(reset_request || !lock), .rst(rst_proc));

  // transmitters with skew in bits, static phase and drift in ps
  int      skew_bits  [LINKS] = '{0, 9, 17, 24};
  realtime phase_ps   [LINKS] = '{300.0, 900.0, 1500.0, 100.0};
  realtime drift_rate [LINKS] = '{0.0, 0.0, 0.0, 1.0e-6};
  int      error_event [LINKS] = '{-1, -1, -1, -1};
  int      error_bit   [LINKS] = '{0, 2, 100, 0};
  logic [LINKS-1:0] link_pad = '0;
  logic [LINKS-1:0] mute = '0;
  realtime start_time;

  for (genvar k = 0; k < LINKS; k++) begin : gen_transmitter
    initial begin
      logic [FRAME_BITS-1:0] frame;
      int number;
      int position;
      realtime target;
      @(posedge lock);
      @(posedge bunch_clk);
      start_time = $realtime;
      for (longint n = 0; ; n++) begin
        if (n < skew_bits[k]) begin
          link_pad[k] = 1'b0;
        end else begin
          number = int'((n - skew_bits[k]) / FRAME_BITS);
          position = int'((n - skew_bits[k]) % FRAME_BITS);
          if (position == 0)
            frame = make_frame(k, number);
          link_pad[k] = frame[359 - position] ^ (number == error_event[k] && position == error_bit[k]);
        end
        target = start_time + n * UI + phase_ps[k] + drift_rate[k] * ($realtime - start_time);
        if (target > $realtime)
          #(target - $realtime);
      end
    end
  end

  // event phase and release
  logic [6:0] event_phase;
  logic       event_release;
  int         release_phase = -1;

  // the phase runs through processing resets, as it would after BC0
  initial event_phase = '0;

  always_ff @(posedge clk_proc) begin
    event_phase <= (event_phase == 7'd89) ? 7'd0 : event_phase + 1'b1;
    event_release <= !rst_proc && release_phase >= 0 && event_phase == 7'((release_phase + 89) % 90);
  end

  // device
  logic              eclk, sclk, rst_sclk, serdes_reset, restart_done, result_valid;
  logic [LINKS-1:0]  enable = '1;
  logic              realign = 1'b0;
  logic              select_fallback = 1'b0;
  logic [LINKS-1:0][3:0]  word;
  logic [LINKS-1:0]  frame_head;
  logic [LINKS-1:0]  aligned, crc_error;
  logic [LINKS-1:0][11:0] bunch;
  logic [LINKS-1:0][31:0] status;
  logic [3:0]        out_pad;

`ifdef FULL_SWEEP
  localparam int TAP_STEP = 1;
`else
  localparam int TAP_STEP = 4;
`endif

  link_side #(.LINKS(LINKS), .FALLBACK(1'b0), .TAP_STEP(TAP_STEP)) dut (
    .link_pad       (link_pad & ~mute),
    .eclk_link      (eclk_link),
    .eclk_fallback  (eclk_link),
    .clk_proc       (clk_proc),
    .rst_proc       (rst_proc),
    .select_fallback(select_fallback),
    .eclk           (eclk),
    .sclk           (sclk),
    .rst_sclk       (rst_sclk),
    .serdes_reset   (serdes_reset),
    .restart_done   (restart_done),
    .enable         (enable),
    .realign        (realign),
    .clear_counters (1'b0),
    .event_release  (event_release),
    .event_phase    (event_phase),
    .word           (word),
    .frame_head     (frame_head),
    .result_valid   (result_valid),
    .aligned        (aligned),
    .crc_error      (crc_error),
    .bunch          (bunch),
    .status         (status)
  );

  // output pairs carry the released words of links 0 to 3
  logic [15:0] frame_word;

  always_ff @(posedge clk_proc)
    frame_word <= {word[0], word[1], word[2], word[3]};

  out_tx outputs (
    .clk_proc    (clk_proc),
    .rst_proc    (rst_proc),
    .frame_word  (frame_word),
    .restart_done(restart_done),
    .eclk        (eclk),
    .sclk        (sclk),
    .rst_sclk    (rst_sclk),
    .serdes_reset(serdes_reset),
    .out_pad     (out_pad)
  );

  logic [LINKS-1:0] locked_view;
  logic [LINKS-1:0] start_at_drained_head;

  // word 0 at the head while the release logic searches for it
  for (genvar k = 0; k < LINKS; k++) begin : gen_view
    assign locked_view[k] = dut.gen_link[k].receiver.locked_at_proc;
    assign start_at_drained_head[k] = int'(dut.gen_link[k].receiver.release_state) == 0 &&
                                      dut.gen_link[k].receiver.head_is_start;
  end

  // head pulses: spacing, phase and place in the fifo
  longint cycle = 0;
  longint last_head [LINKS];
  int     head_count [LINKS];
  int     head_spacing_errors [LINKS];
  int     head_phase_errors [LINKS];
  int     head_place_errors [LINKS];
  bit     expect_drained_head = 0;
  int     sweep_requests_seen = 0;

  task automatic clear_head_counts();
    for (int k = 0; k < LINKS; k++) begin
      last_head[k] = -1;
      head_count[k] = 0;
      head_spacing_errors[k] = 0;
      head_phase_errors[k] = 0;
      head_place_errors[k] = 0;
    end
    sweep_requests_seen = 0;
  endtask

  initial clear_head_counts();

  always @(posedge clk_proc) begin
    cycle++;
    if (rst_proc) begin
      for (int k = 0; k < LINKS; k++) last_head[k] = -1;
    end else begin
      if (dut.sweep_request != '0 || int'(dut.sweep_state) != 0) sweep_requests_seen++;
      for (int k = 0; k < LINKS; k++) begin
        if (frame_head[k]) begin
          head_count[k]++;
          if (last_head[k] >= 0 && cycle - last_head[k] != 90) head_spacing_errors[k]++;
          if (last_head[k] >= 0 && status[k][6:0] != event_phase) head_phase_errors[k]++;
          last_head[k] = cycle;
          if (expect_drained_head && !start_at_drained_head[k]) head_place_errors[k]++;
        end
      end
    end
  end

  // released frames
  bit      captured [LINKS][FRAME_BITS];
  bit      completed [LINKS][FRAME_BITS];
  int      capture_index = -1;
  int      events_checked = 0;
  int      frame_errors = 0;
  int      skew_errors = 0;
  int      crc_flags [LINKS];
  realtime release_time [$];

  always @(posedge clk_proc) begin
    if (event_release) begin
      capture_index = 0;
      release_time.push_back($realtime);
    end
    if (capture_index >= 0 && capture_index < 90) begin
      for (int k = 0; k < LINKS; k++)
        for (int i = 0; i < 4; i++)
          captured[k][4 * capture_index + i] = word[k][3 - i];
      if (capture_index == 89)
        completed = captured;
      capture_index++;
    end
  end

  int warm_up = 4;
  int link_errors [LINKS];

  always @(posedge clk_proc) begin
    if (result_valid && release_phase >= 0 && warm_up > 0)
      warm_up--;
    else if (result_valid && release_phase >= 0 && events_checked < EVENTS) begin
      int number;
      logic [FRAME_BITS-1:0] expected;
      number = int'(bunch[0]);
      for (int k = 0; k < LINKS; k++) begin
        if (!enable[k]) begin
          bit zero;
          zero = 1;
          for (int i = 0; i < FRAME_BITS; i++) if (completed[k][i]) zero = 0;
          if (!zero || aligned[k]) frame_errors++;
          continue;
        end
        if (!aligned[k]) begin
          frame_errors++;
          $display("link %0d not aligned at event %0d", k, number);
          continue;
        end
        if (int'(bunch[k]) != number) skew_errors++;
        expected = make_frame(k, int'(bunch[k]));
        if (int'(bunch[k]) == error_event[k]) begin
          expected[359 - error_bit[k]] ^= 1'b1;
          if (!crc_error[k]) frame_errors++;
          crc_flags[k]++;
        end else if (crc_error[k]) begin
          frame_errors++;
        end
        for (int i = 0; i < FRAME_BITS; i++)
          if (completed[k][i] != expected[359 - i]) begin
            frame_errors++;
            link_errors[k]++;
            break;
          end
      end
      events_checked++;
    end
  end

  // output pair 0 at the pins: sync of each frame and its time
  realtime out_sync_time [$];
  logic [7:0] out_shift = '0;
  realtime    sample_offset = 0;

  initial begin
    @(posedge lock);
    forever begin
      @(posedge eclk_link);
      #(UI / 2);
      out_shift = {out_shift[6:0], out_pad[0]};
      if (out_shift == 8'hBC) out_sync_time.push_back($realtime);
      #(UI);
      out_shift = {out_shift[6:0], out_pad[0]};
      if (out_shift == 8'hBC) out_sync_time.push_back($realtime);
    end
  end

  // the most frequent delay from a release to the next sync at the pins, since
  // random data can hold the sync pattern while only frame starts repeat
  task automatic latency_of_frames(output realtime latency, output int repeats);
    int counts [realtime];
    realtime offset;
    latency = 0;
    repeats = 0;
    foreach (out_sync_time[s]) begin
      offset = 1.0e12;
      foreach (release_time[r])
        if (release_time[r] < out_sync_time[s] && out_sync_time[s] - release_time[r] < offset)
          offset = out_sync_time[s] - release_time[r];
      if (offset < 1.0e12) begin
        if (!counts.exists(offset)) counts[offset] = 0;
        counts[offset]++;
        if (counts[offset] > repeats) begin
          repeats = counts[offset];
          latency = offset;
        end
      end
    end
  endtask

  // distance in taps from a tap to the nearest one at which the transitions of
  // a link meet a sampling edge
  function automatic real slip_distance(input int link, input int tap);
    real slip, distance;
    slip = (UI - phase_ps[link]) / 25.0;
    distance = 1.0e9;
    for (int i = -1; i <= 1; i++) begin
      real d;
      d = tap - (slip + i * UI / 25.0);
      if (d < 0) d = -d;
      if (d < distance) distance = d;
    end
    return distance;
  endfunction

  task automatic restart_processing();
    reset_request = 1'b1;
    repeat (20) @(posedge clk_proc);
    reset_request = 1'b0;
  endtask

  task automatic wait_locked(input int limit, output int cycles);
    bit locked_all;
    cycles = 0;
    do begin
      @(posedge clk_proc);
      cycles++;
      locked_all = &locked_view;
    end while (!locked_all && cycles < limit);
  endtask

  initial begin
    int max_arrival, min_arrival;
    int repeats;
    int cycles;
    realtime latency_first, latency_second;
    bit locked_all;
    logic [LINKS-1:0][13:0] kept;

    $display("link sweep with TAP_STEP %0d", TAP_STEP);
    #100000 reset_request = 1'b0;

    // all links lock
    fork
      begin
        do begin
          @(posedge clk_proc);
          locked_all = 1;
          locked_all = &locked_view;
        end while (!locked_all);
      end
      begin #3000000000; end
    join_any
    disable fork;
    check(locked_all, "every link locks after the sweep");

    // without a release every link keeps meeting word 0 at the head once a
    // frame, for longer than a link may hunt before it sweeps again
    repeat (400) @(posedge clk_proc);
    clear_head_counts();
    expect_drained_head = 1;
    repeat (WAIT_FRAMES * 90) @(posedge clk_proc);
    expect_drained_head = 0;
    for (int k = 0; k < LINKS; k++) begin
      check(head_count[k] >= WAIT_FRAMES - 1 && head_spacing_errors[k] == 0,
            $sformatf("link %0d gives a head pulse every 90 cycles while no release is made (%0d pulses, %0d spacing errors)",
                      k, head_count[k], head_spacing_errors[k]));
      check(head_place_errors[k] == 0,
            $sformatf("link %0d holds word 0 at the head of its fifo in each head pulse (%0d misses)", k, head_place_errors[k]));
      check(head_phase_errors[k] == 0, $sformatf("link %0d reports the phase of its head pulse", k));
    end
    check(sweep_requests_seen == 0 && &locked_view, "waiting links stay aligned and ask for no sweep");

    // release a few cycles after the latest arrival
    for (int k = 0; k < LINKS; k++) begin
      $display("link %0d tap %0d arrival phase %0d", k, status[k][14:8], status[k][6:0]);
      check(slip_distance(k, status[k][14:8]) >= 16.0,
            $sformatf("link %0d tap %0d lies at least 16 taps from a bit slip", k, status[k][14:8]));
      kept[k] = {status[k][14:8], status[k][6:0]};
    end
    max_arrival = 0;
    min_arrival = 90;
    for (int k = 0; k < LINKS; k++) begin
      if (status[k][6:0] > max_arrival) max_arrival = status[k][6:0];
      if (status[k][6:0] < min_arrival) min_arrival = status[k][6:0];
    end
    check(max_arrival - min_arrival <= 8, "arrival phases lie within the skew of two crossings");
    release_phase = (max_arrival + 3) % 90;
    $display("release phase %0d at %.1f us", release_phase, $realtime / 1.0e6);
    wait (result_valid);
    error_event[1] = int'(bunch[0]) + 8;
    error_event[2] = int'(bunch[0]) + 12;

    release_time.delete();
    out_sync_time.delete();

    // events flow, one corrupted sync on link 1 and one bit error on link 2
    clear_head_counts();
    wait (events_checked == EVENTS);
    for (int k = 0; k < LINKS; k++)
      check(head_count[k] >= EVENTS && head_spacing_errors[k] == 0 && head_phase_errors[k] == 0,
            $sformatf("link %0d keeps its head pulse in phase while events are released", k));
    check(skew_errors == 0, "every link presents the same event at each release");
    check(frame_errors == 0, $sformatf("released words match the sent frames (%0d errors, by link %p)", frame_errors, link_errors));
    check(crc_flags[1] == 1, "a corrupted sync gives one crc error and keeps the link aligned");
    check(crc_flags[2] == 1, "a bit error gives one crc error");
    check(int'(dut.sweep_state) == 0, "no link asked for a new sweep");
    latency_of_frames(latency_first, repeats);
    check(repeats >= EVENTS - 2, "frames reach the output pins once an event");
    $display("release to sync at the pins %.0f ps, seen %0d times", latency_first, repeats);

    // a disabled link presents zeros
    enable[3] = 1'b0;
    frame_errors = 0;
    warm_up = 1;
    events_checked = 0;
    clear_head_counts();
    wait (events_checked == 4);
    check(frame_errors == 0, "a disabled link presents zeros and is not aligned");
    check(head_count[3] == 0 && head_count[0] >= 4, "a disabled link gives no head pulse");
    enable[3] = 1'b1;

    // after a processing reset the divider restarts, the links lock again at
    // their taps without a sweep, and the arrivals and the output latency are unchanged
    clear_head_counts();
    restart_processing();
    repeat (200) @(posedge clk_proc);
    wait_locked(20 * 90, cycles);
    check(&locked_view, $sformatf("every link locks at its kept tap within 20 frames (%0d cycles)", cycles + 200));
    wait_locked(200 * 90, cycles);
    repeat (400) @(posedge clk_proc);
    check(sweep_requests_seen == 0, "no sweep after a processing reset");
    for (int k = 0; k < LINKS; k++)
      check({status[k][14:8], status[k][6:0]} == kept[k], $sformatf("link %0d has tap %0d and arrival phase %0d again, was %0d and %0d",
                                                   k, status[k][14:8], status[k][6:0], kept[k][13:7], kept[k][6:0]));
    out_sync_time.delete();
    release_time.delete();
    frame_errors = 0;
    warm_up = 4;
    events_checked = 0;
    clear_head_counts();
    wait (events_checked == 6);
    check(frame_errors == 0, "links carry on after a processing reset");
    check(head_count[0] >= 6 && head_spacing_errors[0] == 0, "head pulses return after a processing reset");
    latency_of_frames(latency_second, repeats);
    check(repeats >= 4, "frames reach the pins after the restart");
    $display("release to sync at the pins after the restart %.0f ps, seen %0d times", latency_second, repeats);
    check(latency_second == latency_first, "output latency is the same after a divider restart");

    // on the fallback clock no sweep starts. A link that cannot lock asks for
    // none, and a realign request waits for the return to the link clock.
    select_fallback = 1'b1;
    restart_processing();
    wait_locked(200 * 90, cycles);
    check(&locked_view, "links lock at their kept taps while sweeps are held");
    mute[3] = 1'b1;
    repeat (45 * 90) @(posedge clk_proc);
    check(!locked_view[3] && dut.sweep_request == '0 && int'(dut.sweep_state) == 0,
          "a link that cannot lock asks for no sweep while sweeps are held");
    mute[3] = 1'b0;
    @(posedge clk_proc) realign <= 1'b1;
    @(posedge clk_proc) realign <= 1'b0;
    repeat (50 * 90) @(posedge clk_proc);
    check(dut.sweep_request == '1 && int'(dut.sweep_state) == 0, "a realign request waits while sweeps are held");
    select_fallback = 1'b0;
    restart_processing();
    cycles = 0;
    while (int'(dut.sweep_state) == 0 && cycles < 1000) begin
      @(posedge clk_proc);
      cycles++;
    end
    check(int'(dut.sweep_state) != 0, "the waiting request starts a sweep after the return");
    wait_locked(40000 * 90, cycles);
    check(&locked_view, "every link locks after that sweep");

    // a realign request on the link clock sweeps every link, and a later
    // processing reset must not take the request for a new one
    repeat (400) @(posedge clk_proc);
    @(posedge clk_proc) realign <= 1'b1;
    @(posedge clk_proc) realign <= 1'b0;
    repeat (1000) @(posedge clk_proc);
    check(int'(dut.sweep_state) != 0, "a realign request on the link clock starts a sweep");
    wait_locked(40000 * 90, cycles);
    repeat (400) @(posedge clk_proc);
    clear_head_counts();
    restart_processing();
    wait_locked(200 * 90, cycles);
    repeat (400) @(posedge clk_proc);
    check(&locked_view && sweep_requests_seen == 0, "a processing reset after a realign request sweeps no link");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link checks failed");
    $finish;
  end

  initial begin
    #3000000000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
