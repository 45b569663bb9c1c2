`timescale 1ps / 1ps

module tb_prims;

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

  // edge clock 240 MHz and its divider
  logic eclk = 1'b0;
  logic divider_reset = 1'b1;
  logic align = 1'b0;
  logic sclk;

  always #2083 eclk = !eclk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(align), .CDIVX(sclk));

  // serial data at 480 Mb/s from a pseudo-random sequence, changing a quarter
  // bit after the edge-clock edges
  localparam int UI = 2083;
  logic        serial = 1'b0;
  logic [15:0] lfsr = 16'hACE1;
  int          bit_number = 0;
  bit          sent [int];

  initial begin
    #(UI / 4);
    forever begin
      #(UI);
      serial = lfsr[0];
      sent[bit_number] = lfsr[0];
      bit_number++;
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  end

  // IDDRX2F: four consecutive bits a word, earliest in Q0
  logic [3:0] q;

  IDDRX2F deserializer (
    .D(serial), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
    .Q0(q[0]), .Q1(q[1]), .Q2(q[2]), .Q3(q[3])
  );

  int words_seen = 0;
  int word_errors = 0;
  int start_bit = -1;

  task automatic check_word(input int first);
    for (int i = 0; i < 4; i++)
      if (!sent.exists(first + i) || sent[first + i] != q[i])
        word_errors++;
  endtask

  always @(posedge sclk) begin
    if (!divider_reset && bit_number > 64 && words_seen < 200) begin
      if (start_bit < 0) begin
        for (int b = bit_number - 12; b < bit_number; b++) begin
          bit hit;
          hit = 1;
          for (int i = 0; i < 4; i++)
            if (!sent.exists(b + i) || sent[b + i] != q[i])
              hit = 0;
          if (hit && start_bit < 0)
            start_bit = b;
        end
      end else begin
        start_bit += 4;
        check_word(start_bit);
        words_seen++;
      end
    end
  end

  // ODDRX2F: D0 goes out first
  logic [3:0] out_word = 4'b0001;
  logic       out_serial;
  logic [7:0] out_count = '0;

  ODDRX2F serializer (
    .SCLK(sclk), .ECLK(eclk), .RST(divider_reset),
    .D0(out_word[0]), .D1(out_word[1]), .D2(out_word[2]), .D3(out_word[3]), .Q(out_serial)
  );

  always @(posedge sclk) begin
    out_count <= out_count + 1'b1;
    out_word <= out_count[3:0];
  end

  logic [3:0] pattern [$];

  // DELAYF
  logic delay_in = 1'b0;
  logic delay_out;
  logic loadn = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  logic cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay_line (
    .A(delay_in), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delay_out), .CFLAG(cflag)
  );

  task automatic pulse_move(input int count);
    repeat (count) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
  endtask

  // four edges 1041 ps apart, all inside the 3175 ps of the last tap
  int delay_edges = 0;

  always @(delay_out)
    delay_edges++;

  task automatic burst_through_delay(output int edges);
    int start_count;
    #5000;
    start_count = delay_edges;
    repeat (4) begin
      delay_in = !delay_in;
      #1041;
    end
    #5000;
    edges = delay_edges - start_count;
  endtask

  task automatic measure_delay(output realtime delay);
    realtime start;
    #5000;
    delay_in = !delay_in;
    start = $realtime;
    @(delay_out);
    delay = $realtime - start;
  endtask

  // ECLKSYNCB
  logic stop = 1'b0;
  logic synced;
  realtime last_rise, last_fall;
  realtime shortest_high = 1.0e9, shortest_low = 1.0e9;

  ECLKSYNCB edge_sync (.ECLKI(eclk), .STOP(stop), .ECLKO(synced));

  always @(posedge synced) begin
    if (last_fall > 0 && $realtime - last_fall < shortest_low)
      shortest_low = $realtime - last_fall;
    last_rise = $realtime;
  end

  always @(negedge synced) begin
    if ($realtime - last_rise < shortest_high)
      shortest_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  // ECLKBRIDGECS
  logic bridge_select = 1'b0;
  logic bridged;
  logic slow = 1'b0;

  always #5000 slow = !slow;

  ECLKBRIDGECS bridge (.CLK0(eclk), .CLK1(slow), .SEL(bridge_select), .ECSOUT(bridged));

  // DCCA
  logic gate_enable = 1'b1;
  logic gated;
  int   gated_edges = 0;

  DCCA clock_gate (.CLKI(eclk), .CE(gate_enable), .CLKO(gated));

  always @(posedge gated) gated_edges++;

  // EHXPLLL, bunch clock and oscillator
  logic bunch = 1'b0;
  logic osc = 1'b0;
  bit   bunch_running = 1;
  logic link_op, link_os, link_lock;
  logic fall_op, fall_os, fall_lock;

  always #12500 if (bunch_running) bunch = !bunch;
  always #20000 osc = !osc;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED")
  ) pll_link (
    .CLKI(bunch), .CLKFB(link_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_op), .CLKOS(link_os), .CLKOS2(), .CLKOS3(), .LOCK(link_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(48), .CLKOP_DIV(2), .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED")
  ) pll_fallback (
    .CLKI(osc), .CLKFB(fall_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fall_op), .CLKOS(fall_os), .CLKOS2(), .CLKOS3(), .LOCK(fall_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  int link_op_edges = 0, link_os_edges = 0, fall_op_edges = 0, fall_os_edges = 0;

  always @(posedge link_op) link_op_edges++;
  always @(posedge link_os) link_os_edges++;
  always @(posedge fall_op) fall_op_edges++;
  always @(posedge fall_os) fall_os_edges++;

  // DCSC, input 0 the fallback
  logic select_link = 1'b0;
  logic force_mux = 1'b0;
  logic selected;
  realtime selected_rise, selected_high = 1.0e9, selected_low = 1.0e9, selected_fall;

  DCSC #(.DCSMODE("POS")) clock_select (
    .CLK0(fall_os), .CLK1(link_os), .SEL0(select_link), .SEL1(select_link),
    .MODESEL(force_mux), .DCSOUT(selected)
  );

  always @(posedge selected) begin
    if (selected_fall > 0 && $realtime - selected_fall < selected_low)
      selected_low = $realtime - selected_fall;
    selected_rise = $realtime;
  end

  always @(negedge selected) begin
    if (selected_rise > 0 && $realtime - selected_rise < selected_high)
      selected_high = $realtime - selected_rise;
    selected_fall = $realtime;
  end

  int selected_edges;

  always @(posedge selected) selected_edges++;

  initial begin
    realtime delay_0, delay_10, delay_back, delay_max, delay_load;
    int      burst_edges;
    realtime first_sclk;
    int count_before;

    // divider: first rising edge on the first edge-clock edge after reset
    #20000;
    @(negedge eclk);
    divider_reset = 1'b0;
    @(posedge eclk);
    first_sclk = $realtime;
    @(posedge sclk);
    check($realtime - first_sclk == 1, "CLKDIVF first CDIVX edge follows the first CLKI edge");
    @(posedge sclk) first_sclk = $realtime;
    @(posedge sclk);
    check($realtime - first_sclk == 4 * 2083, "CLKDIVF divides by two");

    // ODDRX2F: collect the serial stream at bit centres
    repeat (4) @(posedge sclk);
    @(posedge eclk);
    #(UI / 2);
    begin
      bit bits [$];
      int found;
      found = -1;
      repeat (160) begin
        bits.push_back(out_serial);
        #(UI);
      end
      // the words count up from D0, so a word boundary is found and 30 words checked
      for (int start = 0; start < 4 && found < 0; start++) begin
        bit good;
        logic [3:0] expected, value;
        good = 1;
        for (int i = 0; i < 4; i++) value[i] = bits[start + i];
        expected = value;
        for (int w = 0; w < 30; w++) begin
          for (int i = 0; i < 4; i++) value[i] = bits[start + 4 * w + i];
          if (value != expected) good = 0;
          expected = expected + 1'b1;
        end
        if (good) found = start;
      end
      check(found >= 0, "ODDRX2F sends D0 first, four bits a word");
    end

    // IDDRX2F result
    wait (words_seen == 200);
    check(start_bit >= 0, "IDDRX2F words found in the serial stream");
    check(word_errors == 0, "IDDRX2F Q0 holds the earliest bit of every word");

    // CLKDIVF word slip
    @(posedge sclk);
    first_sclk = $realtime;
    @(negedge eclk) align = 1'b1;
    @(negedge eclk) align = 1'b0;
    @(posedge sclk);
    check($realtime - first_sclk == 6 * 2083, "CLKDIVF ALIGNWD slips one CLKI cycle");

    // DELAYF
    measure_delay(delay_0);
    pulse_move(10);
    measure_delay(delay_10);
    check(delay_0 == 0, "DELAYF tap 0 adds no delay");
    check(delay_10 == 250, "DELAYF ten MOVE pulses add ten 25 ps steps");
    direction = 1'b1;
    pulse_move(4);
    measure_delay(delay_back);
    check(delay_back == 150, "DELAYF DIRECTION high steps back");
    direction = 1'b0;
    pulse_move(140);
    measure_delay(delay_max);
    check(delay_max == 127 * 25, "DELAYF stops at tap 127");
    check(cflag == 1'b1, "DELAYF CFLAG at the upper limit");
    burst_through_delay(burst_edges);
    check(burst_edges == 4, "DELAYF keeps every edge of a burst shorter than its delay");
    #1000 loadn = 1'b0;
    #1000 loadn = 1'b1;
    measure_delay(delay_load);
    check(delay_load == 0, "DELAYF LOADN returns to DEL_VALUE");
    check(cflag == 1'b0, "DELAYF CFLAG clear after LOADN");

    // ECLKSYNCB stop and restart without runt pulses
    repeat (4) @(posedge eclk);
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    #777 stop = 1'b1;
    repeat (6) @(posedge eclk);
    check(synced == 1'b0, "ECLKSYNCB holds its output low while stopped");
    count_before = 0;
    fork
      begin repeat (4) @(posedge eclk); end
      begin forever @(posedge synced) count_before++; end
    join_any
    disable fork;
    check(count_before == 0, "ECLKSYNCB gives no edge while stopped");
    #1333 stop = 1'b0;
    repeat (6) @(posedge eclk);
    check(shortest_high >= 2083 && shortest_low >= 2083, "ECLKSYNCB stops and restarts without a runt pulse");

    // ECLKBRIDGECS
    #100;
    check(bridged == eclk, "ECLKBRIDGECS passes CLK0 with SEL low");
    bridge_select = 1'b1;
    #1;
    check(bridged == slow, "ECLKBRIDGECS passes CLK1 with SEL high");

    // DCCA
    gated_edges = 0;
    #100000;
    check(gated_edges >= 23 && gated_edges <= 25, "DCCA passes the clock with CE high");
    #777 gate_enable = 1'b0;
    #10000;
    gated_edges = 0;
    #100000;
    check(gated_edges == 0 && gated == 1'b0, "DCCA holds the clock low with CE low");

    // EHXPLLL
    wait (link_lock && fall_lock);
    link_op_edges = 0; link_os_edges = 0; fall_op_edges = 0; fall_os_edges = 0;
    #1000000;
    check(link_op_edges >= 239 && link_op_edges <= 241, $sformatf("EHXPLLL 40 MHz * 6 gives 240 MHz (%0d edges in 1 us)", link_op_edges));
    check(link_os_edges >= 119 && link_os_edges <= 121, "EHXPLLL CLKOS gives 120 MHz");
    check(fall_op_edges >= 239 && fall_op_edges <= 241, $sformatf("EHXPLLL 25 MHz / 5 * 48 gives 240 MHz (%0d edges in 1 us)", fall_op_edges));
    check(fall_os_edges >= 119 && fall_os_edges <= 121, "EHXPLLL fallback CLKOS gives 120 MHz");

    // DCSC glitch-free switch between running clocks
    selected_high = 1.0e9;
    selected_low = 1.0e9;
    #3333 select_link = 1'b1;
    #200000;
    check(selected_high >= 4100 && selected_low >= 4100, "DCSC switches without a pulse shorter than half a period");
    selected_edges = 0;
    #1000000;
    check(selected_edges >= 119 && selected_edges <= 121, "DCSC passes CLK1 after the switch");

    // reference lost, so lock falls and only the plain multiplexer switches
    bunch_running = 0;
    #400000;
    check(link_lock == 1'b0, "EHXPLLL LOCK falls when the reference stops");
    select_link = 1'b0;
    selected_edges = 0;
    #200000;
    check(selected_edges == 0, "DCSC glitch-free switch away from a stopped clock hangs");
    force_mux = 1'b1;
    selected_edges = 0;
    #1000000;
    check(selected_edges >= 119 && selected_edges <= 121, "DCSC with MODESEL high switches at once");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "primitive model checks failed");
    $finish;
  end

  initial begin
    #50000000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
