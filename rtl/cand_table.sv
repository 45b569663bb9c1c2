module cand_table
  import l1t_pkg::*;
#(
  parameter int SLOT_BITS = 4
) (
  input  logic                            clk_proc,
  input  logic                            rst_proc,

  input  logic                            fill_start,
  input  logic [LANES-1:0]                key_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0]  key,
  input  logic [LANES-1:0][SLOT_BITS-1:0] key_slot,

  output logic [LANES-1:0]                free_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0] free_slot,

  output logic                            complete,
  output logic                            overflow,

  output logic                            select_valid,
  output logic [2:0]                      select_rank,
  output logic [2:0]                      select_lane,
  output logic [SLOT_BITS-1:0]            select_index,
  output logic [KEY_BITS-1:0]             select_key,

  output logic                            next_load,
  output logic                            next_valid,
  output logic [2:0]                      next_lane,
  output logic [SLOT_BITS-1:0]            next_index
);

  localparam int DEPTH = TOP;
  localparam int INFO  = KEY_BITS + SLOT_BITS;

  // admission in evaluation order
  logic [5:0]                  room;
  logic [5:0]                  room_now;
  logic                        filling_overflow;
  logic [LANES-1:0]            admit;
  logic [3:0]                  arrivals;

  always_comb begin
    room_now = fill_start ? 6'd32 : room;
    arrivals = 4'($countones(key_valid));
    for (int l = 0; l < LANES; l++) begin
      automatic logic [2:0] ahead = 3'($countones(key_valid & LANES'((1 << l) - 1)));
      admit[l] = key_valid[l] && (room_now[5:3] != 3'd0 || ahead < room_now[2:0]);
    end
  end

  logic [LANES-1:0]                admitted;
  logic [LANES-1:0]                refused;
  logic [LANES-1:0][INFO-1:0]      incoming;

  always_ff @(posedge clk_proc) begin
    for (int l = 0; l < LANES; l++)
      incoming[l] <= {key[l], key_slot[l]};
    admitted <= admit;
    refused  <= key_valid & ~admit;
    if (rst_proc) begin
      room             <= 6'd32;
      filling_overflow <= 1'b0;
      admitted         <= '0;
      refused          <= '0;
    end else begin
      room             <= room_now > 6'(arrivals) ? room_now - 6'(arrivals) : 6'd0;
      filling_overflow <= (filling_overflow && !fill_start) || 6'(arrivals) > room_now;
    end
  end

  // merge controls, counted from the keys of row 0
  logic [6:0] phase;
  logic [6:0] phase_next;
  logic       merging;
  logic       writing;
  logic [2:0] merge_count;
  logic [4:0] send_step;

  always_comb
    if (fill_start)
      phase_next = 7'd1;
    else if (phase != 7'd127)
      phase_next = phase + 7'd1;
    else
      phase_next = phase;

  always_ff @(posedge clk_proc) begin
    phase    <= rst_proc ? 7'd127 : phase_next;
    complete <= !rst_proc && phase_next == 7'(WINDOW + 1);
    merging  <= !rst_proc && phase_next >= 7'(WINDOW + 1) && phase_next < 7'(WINDOW + 1 + DEPTH);
    merge_count <= 3'(phase_next - 7'(WINDOW + 2));
    writing  <= merging;
    if (rst_proc)
      send_step <= 5'd16;
    else if (phase_next == 7'(WINDOW + 3))
      send_step <= 5'd0;
    else if (!send_step[4])
      send_step <= send_step + 5'd1;
    if (complete) overflow <= filling_overflow;
    if (rst_proc) overflow <= 1'b0;
  end

  // sorted chains, best key first
  logic [LANES-1:0][DEPTH-1:0][INFO-1:0] entry;
  logic [LANES-1:0][DEPTH-1:0]           entry_valid;
  logic [LANES-1:0]                      pop;

  for (genvar l = 0; l < LANES; l++) begin : chain
    logic [DEPTH-1:0] above;
    logic [DEPTH-1:0] here;

    always_comb
      for (int i = 0; i < DEPTH; i++) begin
        automatic logic [KEY_BITS:0] difference =
          {1'b0, incoming[l][INFO-1:SLOT_BITS]} - {1'b0, entry[l][i][INFO-1:SLOT_BITS]};
        above[i] = entry_valid[l][i] && difference[KEY_BITS];
        here[i]  = !above[i] && (i == 0 || above[i - 1]);
      end

    // a key below a full chain, or the last entry pushed out, frees its slot
    always_ff @(posedge clk_proc) begin
      free_valid[l] <= !rst_proc && (refused[l] || (admitted[l] && entry_valid[l][DEPTH-1]));
      free_slot[l]  <= refused[l] || above[DEPTH-1] ? incoming[l][SLOT_BITS-1:0]
                                                     : entry[l][DEPTH-1][SLOT_BITS-1:0];
    end

    always_ff @(posedge clk_proc)
      for (int i = 0; i < DEPTH; i++)
        if (rst_proc || fill_start) begin
          entry_valid[l][i] <= 1'b0;
        end else if (pop[l]) begin
          entry[l][i]       <= i == DEPTH - 1 ? entry[l][i] : entry[l][(i + 1) % DEPTH];
          entry_valid[l][i] <= i == DEPTH - 1 ? 1'b0 : entry_valid[l][(i + 1) % DEPTH];
        end else if (admitted[l] && !above[i]) begin
          entry[l][i]       <= here[i] ? incoming[l] : entry[l][(i + DEPTH - 1) % DEPTH];
          entry_valid[l][i] <= here[i] || entry_valid[l][(i + DEPTH - 1) % DEPTH];
        end

`ifndef SYNTHESIS
    // a slot must not come back while an entry of the chain holds it
    always_ff @(posedge clk_proc)
      if (!rst_proc && admitted[l])
        for (int i = 0; i < DEPTH; i++)
          if (entry_valid[l][i] && entry[l][i][SLOT_BITS-1:0] == incoming[l][SLOT_BITS-1:0])
            $error("lane %0d slot %0d reused while held by chain entry %0d", l, entry[l][i][SLOT_BITS-1:0], i);
`endif
  end

  // Two four-way merges, one key a cycle each. The chain of a winner shifts
  // one cycle after the decision, so the next decision takes that lane's
  // second entry as its head, which keeps the compares off the shift enables.
  // The valid bit leads the compared value, so an empty chain loses every
  // compare, and a pop of an empty chain is harmless.
  localparam int GROUP = LANES / 2;

  logic [1:0][DEPTH-1:0][INFO+2:0] part;
  logic [1:0][DEPTH-1:0]           part_valid;
  logic [1:0][INFO+2:0]            first;
  logic [1:0]                      first_valid;
  logic [1:0][INFO+2:0]            group_winner;
  logic [1:0]                      group_winner_valid;

  for (genvar g = 0; g < 2; g++) begin : merge
    logic [GROUP-1:0][KEY_BITS:0] head;
    logic [GROUP-1:0][GROUP-1:0]  higher;
    logic [GROUP-1:0]             win;
    logic [GROUP-1:0]             taken;
    logic [INFO+2:0]              winner;
    logic                         winner_valid;

    always_comb begin
      for (int m = 0; m < GROUP; m++)
        head[m] = taken[m] ? {entry_valid[GROUP * g + m][1], entry[GROUP * g + m][1][INFO-1:SLOT_BITS]}
                           : {entry_valid[GROUP * g + m][0], entry[GROUP * g + m][0][INFO-1:SLOT_BITS]};
      higher = '0;
      for (int m = 0; m < GROUP; m++)
        for (int n = m + 1; n < GROUP; n++) begin
          automatic logic [KEY_BITS+1:0] difference = {1'b0, head[m]} - {1'b0, head[n]};
          // a tie goes to the lower lane
          higher[m][n] = !difference[KEY_BITS+1];
          higher[n][m] = difference[KEY_BITS+1];
        end
      for (int m = 0; m < GROUP; m++)
        win[m] = &(higher[m] | GROUP'(1) << m);
    end

    always_ff @(posedge clk_proc)
      taken <= rst_proc || !merging ? '0 : win;

    assign pop[GROUP * g +: GROUP] = taken;

    // the key chosen in the last cycle still heads its chain
    always_comb begin
      winner       = '0;
      winner_valid = 1'b0;
      for (int m = 0; m < GROUP; m++) begin
        winner |= {INFO + 3{taken[m]}} & {entry[GROUP * g + m][0][INFO-1:SLOT_BITS], 3'(GROUP * g + m),
                                          entry[GROUP * g + m][0][SLOT_BITS-1:0]};
        winner_valid |= taken[m] && entry_valid[GROUP * g + m][0];
      end
    end

    assign group_winner[g]       = winner;
    assign group_winner_valid[g] = winner_valid;

    always_ff @(posedge clk_proc)
      if (writing) begin
        part[g][merge_count]       <= winner;
        part_valid[g][merge_count] <= winner_valid;
      end
  end

  // The two-way merge sends a candidate every second cycle, the rate of the
  // position unit. The heads of both lists are loaded in one cycle and the
  // larger is sent in the next, except that the first heads come straight
  // from the four-way merges.
  logic [1:0][3:0] next;
  logic            take_first;

  assign take_first = {first_valid[0], first[0][INFO+2:SLOT_BITS+3]}
                      >= {first_valid[1], first[1][INFO+2:SLOT_BITS+3]};

  // the values the select registers take, for copies kept beside the lanes
  logic [KEY_BITS-1:0] next_key;

  assign next_load  = !rst_proc && !send_step[4] && !send_step[0];
  assign next_valid = take_first ? first_valid[0] : first_valid[1];
  assign {next_key, next_lane, next_index} = take_first ? first[0] : first[1];

  always_ff @(posedge clk_proc) begin
    select_valid <= 1'b0;
    for (int g = 0; g < 2; g++)
      if (writing && merge_count == 3'd0) begin
        first[g]       <= group_winner[g];
        first_valid[g] <= group_winner_valid[g];
        next[g]        <= 4'd0;
      end else if (!send_step[4] && send_step[0]) begin
        first[g]       <= part[g][next[g][2:0]];
        first_valid[g] <= !next[g][3] && part_valid[g][next[g][2:0]];
      end
    if (next_load) begin
      select_valid <= next_valid;
      select_rank  <= send_step[3:1];
      {select_key, select_lane, select_index} <= {next_key, next_lane, next_index};
      if (take_first)
        next[0] <= next[0] + 4'd1;
      else
        next[1] <= next[1] + 4'd1;
    end
  end

endmodule
