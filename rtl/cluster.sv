module cluster
  import l1t_pkg::*;
(
  input  logic                                 clk_proc,
  input  logic                                 rst_proc,
  input  logic                                 clk_sys,
  input  logic                                 rst_sys,

  input  logic                                 tbl_we,
  input  logic [23:0]                          tbl_addr,
  input  logic [19:0]                          tbl_wdata,

  input  logic                                 event_release,
  input  logic                                 header_release,
  input  logic                                 event_set,
  input  logic                                 run,
  input  logic                                 idle_force,
  input  logic                                 link_error,
  input  logic                                 link_down,
  input  logic [7:0]                           bunch,

  input  logic [8:0]                           seed,
  input  logic [19:0]                          emf0,
  input  logic [19:0]                          emf1,
  input  logic [19:0]                          iso0,
  input  logic [19:0]                          iso1,

  input  logic [RAMS-1:0][17:0]                port_a,
  input  logic [RAMS-1:0][17:0]                port_b,
  input  logic [LANES-1:0][LANE_FIELD_BITS-1:0] lane_field,
  input  logic [LANES-1:0]                     lane_parity,
  input  logic [LANES-1:0]                     lane_active,

  output logic [15:0]                          frame_word,
  output logic                                 frame_active,
  output logic                                 overflow_event
);

  // rows reach the lanes from R + 92, two cycles after the next release, and
  // the first candidate leaves the table at R + 180
  localparam int SLOT_BITS   = 4;
  localparam int ROW_PHASE   = 2;
  localparam int FILL_PHASE  = ROW_PHASE + 4;
  localparam int FRAME_DELAY = 191;
  localparam int START_PHASE = FRAME_DELAY - 2 * EVENT_CYCLES - 1;

  logic [6:0] phase;
  logic [6:0] phase_next;
  logic       row_start;
  logic       fill_start;
  logic       frame_start;

  always_comb
    if (event_release)
      phase_next = 7'd1;
    else if (phase != 7'd127)
      phase_next = phase + 7'd1;
    else
      phase_next = phase;

  // the strobes reach every lane and the table, so they leave registers
  always_ff @(posedge clk_proc) begin
    phase       <= rst_proc ? 7'd127 : phase_next;
    row_start   <= !rst_proc && phase_next == 7'(ROW_PHASE);
    fill_start  <= !rst_proc && phase_next == 7'(FILL_PHASE);
    frame_start <= !rst_proc && phase_next == 7'(START_PHASE);
  end

  // per-event bookkeeping from release to frame
  logic       processed_released, processed_gathered, processed_framed;
  logic [9:0] header_gathered, header_framed;
  logic       set_released, set_gathered, position_set;
  logic       half_gathered, position_half;
  logic       complete;

  always_ff @(posedge clk_proc) begin
    if (event_release) begin
      set_released    <= event_set;
      set_gathered    <= set_released;
      header_framed   <= header_gathered;
    end
    if (header_release) header_gathered <= {link_error, link_down, bunch};
    if (row_start) half_gathered <= lane_parity[0];
    if (complete) begin
      position_set  <= set_gathered;
      position_half <= half_gathered;
    end
    if (rst_proc) begin
      processed_released <= 1'b0;
      processed_gathered <= 1'b0;
      processed_framed   <= 1'b0;
    end else if (event_release) begin
      processed_released <= run && !idle_force;
      processed_gathered <= processed_released;
      processed_framed   <= processed_gathered;
    end
  end

  // lanes
  logic [LANES-1:0]                key_valid;
  logic [LANES-1:0][KEY_BITS-1:0]  key;
  logic [LANES-1:0][SLOT_BITS-1:0] key_slot;
  logic [LANES-1:0]                free_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] free_slot;
  logic [LANES-1:0]                read_hit;
  logic [LANES-1:0]                lane_read_hit;
  logic [LANES-1:0][SLOT_BITS:0]   lane_read_address;
  logic                            select_load, load_valid;
  logic [2:0]                      load_lane;
  logic [SLOT_BITS-1:0]            load_index;
  logic                            half_next;
  logic [SLOT_BITS:0]              read_address;
  logic [LANES-1:0]                flag_hit;
  logic [SLOT_BITS:0]              flag_address;
  logic [LANES-1:0][COLUMNS*10-1:0] read_columns;
  logic [LANES-1:0][FLAG_BITS-1:0] read_flags;
  logic [RAMS-1:0][9:0]            port_b_sum;

  // ring cells read through port B are used only as EM plus HAD, so the sum
  // is formed once per RAM and reaches the lanes a cycle after port A
  always_ff @(posedge clk_proc)
    for (int r = 0; r < RAMS; r++)
      port_b_sum[r] <= 10'(port_b[r][17:9]) + 10'(port_b[r][8:0]);

  for (genvar s = 0; s < LANES; s++) begin : lane
    cluster_lane #(
      .SLOT_BITS    (SLOT_BITS)
    ) lane (
      .clk_proc     (clk_proc),
      .rst_proc     (rst_proc),
      .port_a       (port_a),
      .port_b_sum   (port_b_sum),
      .field        (lane_field[s]),
      .active       (lane_active[s]),
      .parity       (lane_parity[s]),
      .row_start    (row_start),
      .seed         (seed),
      .emf0         (emf0),
      .emf1         (emf1),
      .iso0         (iso0),
      .iso1         (iso1),
      .key_valid    (key_valid[s]),
      .key          (key[s]),
      .key_slot     (key_slot[s]),
      .free_valid   (free_valid[s]),
      .free_slot    (free_slot[s]),
      .read_hit     (lane_read_hit[s]),
      .read_address (lane_read_address[s]),
      .read_columns (read_columns[s]),
      .flag_hit     (flag_hit[s]),
      .flag_address (flag_address),
      .read_flags   (read_flags[s])
    );
  end

  // table and rank
  logic                  overflow;
  logic                  select_valid;
  logic [2:0]            select_rank;
  logic [2:0]            select_lane;
  logic [SLOT_BITS-1:0]  select_index;
  logic [KEY_BITS-1:0]   select_key;

  cand_table #(
    .SLOT_BITS    (SLOT_BITS)
  ) table_unit (
    .clk_proc     (clk_proc),
    .rst_proc     (rst_proc),
    .fill_start   (fill_start),
    .key_valid    (key_valid),
    .key          (key),
    .key_slot     (key_slot),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .complete     (complete),
    .overflow     (overflow),
    .select_valid (select_valid),
    .select_rank  (select_rank),
    .select_lane  (select_lane),
    .select_index (select_index),
    .select_key   (select_key),
    .next_load    (select_load),
    .next_valid   (load_valid),
    .next_lane    (load_lane),
    .next_index   (load_index)
  );

  // Every lane reads its candidate memory through a request register of its
  // own. One address from the position unit drove the memories of all eight
  // lanes, 4,800 loads across the die. The copies load with the select
  // registers, so the read takes place in the same cycle as before.
  assign half_next = complete ? half_gathered : position_half;

  always_ff @(posedge clk_proc)
    for (int l = 0; l < LANES; l++) begin
      lane_read_hit[l] <= select_load && load_valid && load_lane == 3'(l);
      if (select_load && load_lane == 3'(l))
        lane_read_address[l] <= {half_next, load_index};
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_proc)
    if (!rst_proc && (lane_read_hit != read_hit
                      || (select_valid && lane_read_address[select_lane] != read_address)))
      $error("lane read request differs from the position unit's");
`endif

  // position
  logic        candidate_valid;
  logic [2:0]  candidate_rank;
  logic [35:0] candidate;

  position #(
    .SLOT_BITS       (SLOT_BITS)
  ) position_unit (
    .clk_proc        (clk_proc),
    .rst_proc        (rst_proc),
    .clk_sys         (clk_sys),
    .rst_sys         (rst_sys),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .set             (position_set),
    .half            (position_half),
    .select_valid    (select_valid),
    .select_rank     (select_rank),
    .select_lane     (select_lane),
    .select_index    (select_index),
    .select_key      (select_key),
    .read_hit        (read_hit),
    .read_address    (read_address),
    .read_columns    (read_columns),
    .flag_hit        (flag_hit),
    .flag_address    (flag_address),
    .read_flags      (read_flags),
    .candidate_valid (candidate_valid),
    .candidate_rank  (candidate_rank),
    .candidate       (candidate)
  );

  // frame
  logic idle;

  assign idle = !processed_framed || idle_force;

  out_framer framer (
    .clk_proc        (clk_proc),
    .rst_proc        (rst_proc),
    .clear           (complete),
    .candidate_valid (candidate_valid),
    .candidate_rank  (candidate_rank),
    .candidate       (candidate),
    .start           (frame_start),
    .idle            (idle),
    .overflow        (overflow),
    .link_error      (header_framed[9]),
    .link_down       (header_framed[8]),
    .bunch           (header_framed[7:0]),
    .frame_word      (frame_word),
    .frame_active    (frame_active)
  );

  always_ff @(posedge clk_proc)
    overflow_event <= !rst_proc && frame_start && !idle && overflow;

endmodule
