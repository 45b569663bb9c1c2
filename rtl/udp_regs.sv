module udp_regs (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,

  // received frames
  input  logic        frame_valid,
  input  logic [7:0]  frame_data,
  input  logic        frame_last,
  input  logic [10:0] frame_length,
  output logic        frame_ready,

  // register bus master
  output logic        req_valid,
  output logic        req_write,
  output logic [23:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [2:0]  rsp_status,
  input  logic [31:0] rsp_rdata,

  // arp reply
  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_sent,

  // register reply
  output logic        reply_request,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [7:0]  reply_command,
  output logic [7:0]  reply_count,
  output logic [15:0] reply_session,
  output logic [15:0] reply_sequence,
  output logic [31:0] reply_state,
  output logic        reply_open,
  input  logic        reply_sent,
  input  logic [5:0]  entry_index,
  output logic [34:0] entry,

  // daq destination
  output logic        daq_open,
  output logic [47:0] daq_mac,
  output logic [31:0] daq_ip
);

  localparam logic [15:0] REGISTER_PORT  = 16'h4C31;
  localparam logic [15:0] PROTOCOL       = 16'h4C31;
  localparam logic [7:0]  COMMAND_OPEN   = 8'h01;
  localparam logic [7:0]  COMMAND_ACCESS = 8'h02;
  localparam logic [7:0]  COMMAND_STATUS = 8'h03;
  localparam logic [7:0]  RESPONSE       = 8'h80;
  localparam int          MAX_ACCESSES   = 64;
  localparam logic [63:0] ARP_FIXED      = 64'h0001_0800_0604_0001;
  localparam logic [2:0]  STATUS_OK      = 3'd0;

  typedef enum logic [2:0] {
    HEADER,
    CHECK,
    DECIDE,
    ACCESS_BYTES,
    BUS_REQUEST,
    BUS_WAIT,
    DRAIN
  } state_t;

  state_t      state;
  logic [10:0] position;
  logic        take, frame_done;

  assign take = frame_valid && frame_ready;
  // a frame that ended with its last access is already drained, and the byte
  // now on offer is the first of the next frame
  assign frame_ready = state == HEADER || state == ACCESS_BYTES || (state == DRAIN && !frame_done);

  // header fields
  logic        destination_local, destination_broadcast;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic        arp_fixed_match, arp_target_match;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        ip_fixed_match, ip_destination_match;
  logic [15:0] ip_length;
  logic [19:0] ip_sum;
  logic [7:0]  ip_sum_high;
  logic [31:0] source_ip;
  logic [15:0] source_port, destination_port, udp_length;
  logic [15:0] protocol;
  logic [7:0]  command, count;
  logic [15:0] session, request_sequence;

  function automatic logic [7:0] byte_at(input logic [63:0] value, input logic [2:0] index);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) if (index == 3'(i)) result = value[56 - 8 * i +: 8];
    return result;
  endfunction

  logic [63:0] mac_word, ip_word;

  assign mac_word = {local_mac, 16'd0};
  assign ip_word  = {local_ip, 32'd0};

  always_ff @(posedge clk_sys) begin
    if (take && state == HEADER) begin
      if (position < 6) begin
        destination_local     <= (position == 0 || destination_local)
                              && frame_data == byte_at(mac_word, 3'(position));
        destination_broadcast <= (position == 0 || destination_broadcast) && frame_data == 8'hFF;
      end
      if (position >= 6 && position < 12) source_mac <= {source_mac[39:0], frame_data};
      if (position >= 12 && position < 14) ethertype <= {ethertype[7:0], frame_data};

      // arp
      if (position >= 14 && position < 22)
        arp_fixed_match <= (position == 14 || arp_fixed_match)
                        && frame_data == byte_at(ARP_FIXED, 3'(position - 11'd14));
      if (position >= 22 && position < 28) arp_sender_mac <= {arp_sender_mac[39:0], frame_data};
      if (position >= 28 && position < 32) arp_sender_ip <= {arp_sender_ip[23:0], frame_data};
      if (position >= 38 && position < 42)
        arp_target_match <= (position == 38 || arp_target_match)
                         && frame_data == byte_at(ip_word, 3'(position - 11'd38));

      // ipv4, no options, no fragments, udp
      case (position)
        11'd14: ip_fixed_match <= frame_data == 8'h45;
        11'd20: ip_fixed_match <= ip_fixed_match && frame_data[5:0] == 6'd0;
        11'd21: ip_fixed_match <= ip_fixed_match && frame_data == 8'd0;
        11'd23: ip_fixed_match <= ip_fixed_match && frame_data == 8'd17;
        default: ;
      endcase
      if (position >= 16 && position < 18) ip_length <= {ip_length[7:0], frame_data};
      if (position >= 26 && position < 30) source_ip <= {source_ip[23:0], frame_data};
      if (position >= 30 && position < 34)
        ip_destination_match <= (position == 30 || ip_destination_match)
                             && frame_data == byte_at(ip_word, 3'(position - 11'd30));
      if (position >= 14 && position < 34) begin
        if (!position[0]) ip_sum_high <= frame_data;
        else ip_sum <= (position == 15 ? 20'd0 : ip_sum) + {4'd0, ip_sum_high, frame_data};
      end

      if (position >= 34 && position < 36) source_port <= {source_port[7:0], frame_data};
      if (position >= 36 && position < 38) destination_port <= {destination_port[7:0], frame_data};
      if (position >= 38 && position < 40) udp_length <= {udp_length[7:0], frame_data};

      if (position >= 42 && position < 44) protocol <= {protocol[7:0], frame_data};
      if (position == 44) command <= frame_data;
      if (position == 45) count <= frame_data;
      if (position >= 46 && position < 48) session <= {session[7:0], frame_data};
      if (position >= 48 && position < 50) request_sequence <= {request_sequence[7:0], frame_data};
    end
  end

  // session
  logic        session_open;
  logic [15:0] session_id, last_sequence;
  logic [7:0]  stored_command, stored_count;
  logic [15:0] session_distance;
  logic        is_session, newer, next_match, last_match, is_next, is_last;

  assign session_distance = session - session_id;
  assign is_next = is_session && next_match;
  assign is_last = is_session && last_match;

  // checks, registered in CHECK so DECIDE sees flags only
  logic [16:0] sum_folded;
  logic [15:0] payload_length;
  logic        arp_valid, address_valid, sum_valid, length_valid, command_valid;
  logic        udp_valid;

  assign sum_folded     = {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
  assign payload_length = udp_length - 16'd8;
  assign udp_valid      = address_valid && sum_valid && length_valid;

  always_ff @(posedge clk_sys) begin
    if (state == CHECK) begin
      arp_valid <= ethertype == 16'h0806 && (destination_local || destination_broadcast)
                && arp_fixed_match && arp_target_match;
      address_valid <= ethertype == 16'h0800 && destination_local && ip_fixed_match && ip_destination_match
                    && destination_port == REGISTER_PORT && protocol == PROTOCOL;
      sum_valid <= sum_folded[15:0] + {15'd0, sum_folded[16]} == 16'hFFFF;
      length_valid <= {5'd0, frame_length} >= ip_length + 16'd14 && ip_length >= udp_length + 16'd20;
      case (command)
        COMMAND_ACCESS: command_valid <= count != 8'd0 && count <= 8'(MAX_ACCESSES)
                                      && payload_length == 16'd8 + {5'd0, count, 3'd0};
        COMMAND_OPEN, COMMAND_STATUS: command_valid <= count == 8'd0 && payload_length == 16'd8;
        default: command_valid <= 1'b0;
      endcase
      is_session <= session_open && session == session_id;
      newer      <= !session_open || (session_distance != 16'd0 && !session_distance[15]);
      next_match <= request_sequence == last_sequence + 16'd1;
      last_match <= request_sequence == last_sequence;
    end
  end

  // access execution
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 62 to 56 are reserved and ignored
  logic [63:0] access_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  access_byte;
  logic [5:0]  access_index;
  logic        entry_write;
  logic [34:0] entry_data;
  logic [34:0] entries [0:MAX_ACCESSES-1];

  assign req_write = access_word[63];
  assign req_addr  = access_word[55:32];
  assign req_wdata = access_word[31:0];
  assign req_valid = state == BUS_REQUEST;

  always_ff @(posedge clk_sys) begin
    if (entry_write) entries[access_index] <= entry_data;
    entry <= entries[entry_index];
  end

  assign entry_write = state == BUS_WAIT && rsp_valid;
  assign entry_data  = {rsp_status, (req_write || rsp_status != STATUS_OK) ? 32'd0 : rsp_rdata};

  // reply to the sender of the request
  task automatic post_reply(input logic [7:0] reply_command_value, input logic [7:0] reply_count_value,
                            input logic [15:0] reply_session_value, input logic [15:0] reply_sequence_value);
    reply_request  <= 1'b1;
    reply_mac      <= source_mac;
    reply_ip       <= source_ip;
    reply_port     <= source_port;
    reply_command  <= reply_command_value;
    reply_count    <= reply_count_value;
    reply_session  <= reply_session_value;
    reply_sequence <= reply_sequence_value;
  endtask

  always_ff @(posedge clk_sys) begin
    if (take) begin
      position <= position + 11'd1;
      if (frame_last) frame_done <= 1'b1;
    end
    if (arp_sent) arp_request <= 1'b0;
    if (reply_sent) reply_request <= 1'b0;

    case (state)
      HEADER: begin
        if (take && frame_last) begin
          position   <= '0;
          frame_done <= 1'b0;
        end else if (take && position == 11'd49) begin
          state <= CHECK;
        end
      end

      CHECK: state <= DECIDE;

      DECIDE: begin
        if (arp_valid) begin
          if (!arp_request) begin
            arp_request <= 1'b1;
            arp_mac     <= arp_sender_mac;
            arp_ip      <= arp_sender_ip;
            state       <= DRAIN;
          end
        end else if (udp_valid && command_valid) begin
          // one reply at a time, because a new request overwrites the stored one
          if (!reply_request) begin
            state <= DRAIN;
            case (command)
              COMMAND_STATUS: begin
                post_reply(COMMAND_STATUS | RESPONSE, 8'd0, session, request_sequence);
                reply_state <= {session_id, last_sequence};
                reply_open  <= session_open;
              end
              COMMAND_OPEN: begin
                if (is_last) begin
                  post_reply(stored_command, stored_count, session_id, last_sequence);
                end else if (newer) begin
                  post_reply(COMMAND_OPEN | RESPONSE, 8'd0, session, request_sequence);
                  session_open   <= 1'b1;
                  session_id     <= session;
                  last_sequence  <= request_sequence;
                  stored_command <= COMMAND_OPEN | RESPONSE;
                  stored_count   <= 8'd0;
                  daq_mac        <= source_mac;
                  daq_ip         <= source_ip;
                end
              end
              default: begin
                if (is_next) begin
                  state        <= ACCESS_BYTES;
                  access_index <= '0;
                  access_byte  <= '0;
                end else if (is_last) begin
                  post_reply(stored_command, stored_count, session_id, last_sequence);
                end
              end
            endcase
          end
        end else begin
          state <= DRAIN;
        end
      end

      ACCESS_BYTES: begin
        if (take) begin
          access_word <= {access_word[55:0], frame_data};
          access_byte <= access_byte + 3'd1;
          if (access_byte == 3'd7) state <= BUS_REQUEST;
        end
      end

      BUS_REQUEST: if (req_ready) state <= BUS_WAIT;

      BUS_WAIT: begin
        if (rsp_valid) begin
          access_index <= access_index + 6'd1;
          if (7'(access_index) + 7'd1 == count[6:0]) begin
            state          <= DRAIN;
            last_sequence  <= request_sequence;
            stored_command <= COMMAND_ACCESS | RESPONSE;
            stored_count   <= count;
            post_reply(COMMAND_ACCESS | RESPONSE, count, session, request_sequence);
          end else begin
            state <= ACCESS_BYTES;
          end
        end
      end

      // a frame may end with its last access, so drain only what is left
      DRAIN: begin
        if (frame_done || (take && frame_last)) begin
          state      <= HEADER;
          position   <= '0;
          frame_done <= 1'b0;
        end
      end

      default: state <= HEADER;
    endcase

    if (rst_sys) begin
      state         <= HEADER;
      position      <= '0;
      frame_done    <= 1'b0;
      session_open  <= 1'b0;
      arp_request   <= 1'b0;
      reply_request <= 1'b0;
    end
  end

  assign daq_open = session_open;

endmodule
