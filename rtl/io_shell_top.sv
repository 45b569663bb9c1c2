module io_shell_top #(
  parameter int RELEASE_PHASE  = 12,
  parameter int TAP_STEP       = 1
) (
  input  logic        bunch_clk,
  input  logic        osc_25m,
  input  logic        l1a,
  input  logic        bc0,
  input  logic        ecr,
  output logic        busy,

  input  logic [31:0] link_p,
  output logic [3:0]  out_p,
`ifndef SYNTHESIS
  // the n pins exist only in simulation, the LVDS buffers take them in the device
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] link_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  out_n,
`endif

  input  logic        rxc,
  input  logic        rx_ctl,
  input  logic [3:0]  rxd,
  output logic        txc,
  output logic        tx_ctl,
  output logic [3:0]  txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  localparam int LAST_PHASE = l1t_pkg::EVENT_CYCLES - 1;

  logic clk_proc, clk_sys, clk_rx;
  logic eclk_link_left, eclk_fallback_left, eclk_link_right;
  logic rst_proc, rst_sys, rst_rx, por_proc;
  logic idle_force, select_fallback;
  logic on_fallback, bunch_present, left_locked, right_locked, system_locked, proc_in_reset;

  clock_reset clocks (
    .bunch_clk         (bunch_clk),
    .osc_25m           (osc_25m),
    .rxc               (rxc),
    .clk_proc          (clk_proc),
    .clk_sys           (clk_sys),
    .clk_rx            (clk_rx),
    .eclk_link_left    (eclk_link_left),
    .eclk_fallback_left(eclk_fallback_left),
    .eclk_link_right   (eclk_link_right),
    .rst_proc          (rst_proc),
    .rst_sys           (rst_sys),
    .rst_rx            (rst_rx),
    .por_proc          (por_proc),
    .idle_force        (idle_force),
    .select_fallback   (select_fallback),
    .return_windows    (16'd2),
    .on_fallback       (on_fallback),
    .bunch_present     (bunch_present),
    .left_locked       (left_locked),
    .right_locked      (right_locked),
    .system_locked     (system_locked),
    .proc_in_reset     (proc_in_reset)
  );

  // event phase and release
  logic       bc0_proc;
  logic [6:0] event_phase;
  logic       event_release;

  sync_2ff sync_bc0 (.clk(clk_proc), .d(bc0), .q(bc0_proc));

  always_ff @(posedge clk_proc) begin
    if (rst_proc || bc0_proc)
      event_phase <= '0;
    else if (event_phase == 7'(LAST_PHASE))
      event_phase <= '0;
    else
      event_phase <= event_phase + 1'b1;
    event_release <= !rst_proc && event_phase == 7'(RELEASE_PHASE - 1);
  end

  // links
  logic              eclk_left, sclk_left, rst_sclk_left, serdes_reset_left, restart_done_left;
  // the right serdes clocks serve only the right receivers
  /* verilator lint_off UNUSEDSIGNAL */
  logic              eclk_right, sclk_right, rst_sclk_right;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              serdes_reset_right, restart_done_right;
  logic [31:0][3:0]  word;
  logic [31:0]       aligned, crc_error;
  logic [31:0][11:0] bunch;
  logic [31:0][31:0] status;
  logic [1:0]        result_valid;

  link_side #(
    .FALLBACK(1'b1), .TAP_STEP(TAP_STEP)
  ) left (
    .link_pad       (link_p[15:0]),
    .eclk_link      (eclk_link_left),
    .eclk_fallback  (eclk_fallback_left),
    .clk_proc       (clk_proc),
    .rst_proc       (rst_proc),
    .select_fallback(select_fallback),
    .eclk           (eclk_left),
    .sclk           (sclk_left),
    .rst_sclk       (rst_sclk_left),
    .serdes_reset   (serdes_reset_left),
    .restart_done   (restart_done_left),
    .enable         ('1),
    .realign        (1'b0),
    .clear_counters (1'b0),
    .event_release  (event_release),
    .event_phase    (event_phase),
    .word           (word[15:0]),
    .result_valid   (result_valid[0]),
    .aligned        (aligned[15:0]),
    .crc_error      (crc_error[15:0]),
    .bunch          (bunch[15:0]),
    .status         (status[15:0])
  );

  link_side #(
    .FALLBACK(1'b0), .TAP_STEP(TAP_STEP), .DIVIDER_SITE("X126/Y46/CLKDIV0")
  ) right (
    .link_pad       (link_p[31:16]),
    .eclk_link      (eclk_link_right),
    .eclk_fallback  (eclk_link_right),
    .clk_proc       (clk_proc),
    .rst_proc       (rst_proc),
    .select_fallback(1'b0),
    .eclk           (eclk_right),
    .sclk           (sclk_right),
    .rst_sclk       (rst_sclk_right),
    .serdes_reset   (serdes_reset_right),
    .restart_done   (restart_done_right),
    .enable         ('1),
    .realign        (1'b0),
    .clear_counters (1'b0),
    .event_release  (event_release),
    .event_phase    (event_phase),
    .word           (word[31:16]),
    .result_valid   (result_valid[1]),
    .aligned        (aligned[31:16]),
    .crc_error      (crc_error[31:16]),
    .bunch          (bunch[31:16]),
    .status         (status[31:16])
  );

  // stand-in for the processing pipeline: every link word reaches an output
  logic [15:0] frame_word;
  logic [15:0] folded;

  always_comb begin
    folded = '0;
    for (int k = 0; k < 32; k++)
      folded[4*(k%4) +: 4] = folded[4*(k%4) +: 4] ^ word[k];
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      frame_word <= '0;
    else
      frame_word <= idle_force ? {4'b1010, 12'd0} : folded;
  end

  out_tx outputs (
    .clk_proc    (clk_proc),
    .rst_proc    (rst_proc),
    .frame_word  (frame_word),
    .restart_done(restart_done_left),
    .eclk        (eclk_left),
    .sclk        (sclk_left),
    .rst_sclk    (rst_sclk_left),
    .serdes_reset(serdes_reset_left),
    .out_pad     (out_p)
  );

`ifndef SYNTHESIS
  assign out_n = ~out_p;
`endif

  // link results and status fold into busy, one link a flip-flop first
  logic [31:0] summary_link;
  logic        summary_proc;
  logic        summary_sys;

  always_ff @(posedge clk_proc) begin
    for (int k = 0; k < 32; k++)
      summary_link[k] <= ^{aligned[k], crc_error[k], bunch[k], status[k]};
    summary_proc <= ^{summary_link, result_valid, por_proc, serdes_reset_right, restart_done_right};
  end

  sync_2ff sync_summary (.clk(clk_sys), .d(summary_proc), .q(summary_sys));

  // timing inputs and the phy, enough to give every pin a driver or a load
  logic [2:0] timing_sys;
  logic [4:0] receive_rx;
  logic [4:0] receive_sys;
  logic [7:0] count_sys;
  logic       mdio_in;

  sync_2ff #(.WIDTH(3)) sync_timing (.clk(clk_sys), .d({l1a, ecr, mdio_in}), .q(timing_sys));

  always_ff @(posedge clk_rx)
    if (rst_rx)
      receive_rx <= '0;
    else
      receive_rx <= {rx_ctl, rxd} ^ receive_rx;

  sync_2ff #(.WIDTH(5)) sync_receive (.clk(clk_sys), .d(receive_rx), .q(receive_sys));

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      count_sys <= '0;
      busy <= 1'b0;
      tx_ctl <= 1'b0;
      txd <= '0;
    end else begin
      count_sys <= count_sys + 1'b1;
      busy <= ^{summary_sys, timing_sys, on_fallback, bunch_present, left_locked, right_locked,
                system_locked, proc_in_reset};
      tx_ctl <= receive_sys[4];
      txd <= receive_sys[3:0] ^ count_sys[3:0];
    end
  end

  assign txc = count_sys[0];
  assign mdc = count_sys[7];
  assign mdio = count_sys[6] ? count_sys[5] : 1'bz;
  assign mdio_in = mdio;
  assign phy_reset_n = !rst_sys;

endmodule
