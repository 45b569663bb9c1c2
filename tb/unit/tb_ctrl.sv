module tb_ctrl;
  import l1t_pkg::*;

  localparam logic [23:0] A_ID          = 24'h000000;
  localparam logic [23:0] A_CTRL        = 24'h000001;
  localparam logic [23:0] A_STATUS      = 24'h000002;
  localparam logic [23:0] A_RELEASE     = 24'h000003;
  localparam logic [23:0] A_PHASE_SYNC  = 24'h000004;
  localparam logic [23:0] A_SEED        = 24'h000005;
  localparam logic [23:0] A_EMF0        = 24'h000006;
  localparam logic [23:0] A_LINK_ENABLE = 24'h00000B;
  localparam logic [23:0] A_ALIGNED     = 24'h00000C;
  localparam logic [23:0] A_EVENTS      = 24'h00000D;
  localparam logic [23:0] A_OVERFLOWS   = 24'h00000E;
  localparam logic [23:0] A_LINK_ERRORS = 24'h00000F;
  localparam logic [23:0] A_BC0_COUNT   = 24'h000010;
  localparam logic [23:0] A_LINK_STATUS = 24'h000100;

  localparam int TEST_RELEASE = 40;
  localparam int ORBIT_CYCLES = 3 * 3564;
  localparam int DRAIN_CYCLES = 3 * EVENT_CYCLES;
  // the next event's first cell write, R + 15, after the last gather row, R + 169
  localparam int CLEAR_GAP = 155;

  // two unrelated clocks, 125 MHz and 120 MHz with a slow wobble
  logic clk_sys  = 1'b0;
  logic clk_proc = 1'b0;
  bit   proc_clock_on = 1'b1;

  always #4.0 clk_sys = ~clk_sys;

  int proc_half_periods = 0;

  initial begin
    forever begin
      #4.1665;
      if ((proc_half_periods++ % 97) == 0) #0.003;
      if (proc_clock_on) clk_proc = ~clk_proc;
    end
  end

  // dut
  logic              por = 1'b1;
  logic              rst_sys = 1'b1;
  logic              rst_proc = 1'b1;
  logic              req_valid = 1'b0;
  logic              req_write = 1'b0;
  logic [23:0]       req_addr = '0;
  logic [31:0]       req_wdata = '0;
  logic              req_ready;
  logic              rsp_valid;
  logic [2:0]        rsp_status;
  logic [31:0]       rsp_rdata;
  logic              tbl_we;
  logic [23:0]       tbl_addr;
  logic [19:0]       tbl_wdata;
  logic [4:0]        clock_status = 5'b10110;
  logic              proc_in_reset;
  logic              overflow_event = 1'b0;
  logic              link_error_event = 1'b0;
  logic [31:0]       link_aligned = 32'h0F0F_1234;
  logic [31:0][31:0] link_status;
  logic              run;
  logic [8:0]        seed;
  logic [19:0]       emf0, emf1, iso0, iso1, iso2;
  logic [31:0]       link_enable;
  logic              realign;
  logic              clear_counters;
  logic              readout_write;
  logic [1:0]        readout_address;
  logic [7:0]        readout_wdata;
  logic [31:0]       readout_rdata;
  logic              bc0 = 1'b0;
  logic [31:0]       frame_head = '0;
  logic              event_release;
  logic [2:0]        event_release_unit;
  logic [6:0]        event_phase;
  logic [31:0]       event_number;
  logic              event_parity;
  logic              event_set;
  logic [1:0]        gather_area;
  logic              read_set;
  logic              switch_done;

  ctrl dut (.*);

  // readout unit, a distinct value for each register
  assign readout_rdata = {16'h5A00, 14'b0, readout_address};

  initial
    for (int k = 0; k < 32; k++)
      link_status[k] = 32'hA000_0000 | (k << 8) | (k * 3);

  // reporting
  int errors = 0;
  string section = "power-on";

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR [%s] %s", $realtime, section, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // reproducible random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // coverage of the races that must have happened
  int cover_ok_then_reset;
  int cover_in_reset_launched;
  int cover_in_reset_at_accept;
  int cover_orphan;
  int cover_timeout;
  int cover_request_phase [3];
  int cover_short_gap;
  int cover_middle_gap;
  int cover_resync_requested;
  int cover_resync_reference;
  int cover_first_cycle_match;
  int cover_stopped_write;
  int cover_drain_refused;
  int cover_reset_requested;
  int cover_reset_running;
  int cover_set_in_use_race;
  int latency_low = 1000;
  int latency_high = 0;

  // launches and executions
  int  launches = 0;
  int  executions = 0;
  bit  inflight = 1'b0;
  bit  inflight_executed = 1'b0;
  bit  inflight_dead = 1'b0;
  bit  inflight_orphan = 1'b0;
  bit  inflight_timed_out = 1'b0;
  bit  inflight_reset_after = 1'b0;
  int  last_exec_cycle = -1000;
  logic        launch_write;
  logic [8:0]  launch_addr;
  logic [31:0] launch_wdata;

  always @(posedge clk_sys) begin
    if (dut.u_bus.cdc_launch) begin
      if (inflight && !inflight_executed && !inflight_dead && !inflight_timed_out)
        fail("launch while an earlier access is still unresolved");
      launches++;
      inflight          = 1'b1;
      inflight_executed = 1'b0;
      inflight_dead     = 1'b0;
      inflight_orphan   = 1'b0;
      inflight_timed_out = 1'b0;
      inflight_reset_after = 1'b0;
      launch_write      = dut.u_bus.cdc_write;
      launch_addr       = dut.u_bus.cdc_addr;
      launch_wdata      = dut.u_bus.cdc_wdata;
    end
  end

  // register shadow, updated by what actually executes
  logic [31:0] shadow [logic [8:0]];

  function automatic logic [31:0] register_mask(input logic [8:0] address);
    case (address)
      9'h001:          return 32'h0000_0001;
      9'h003:          return 32'h0000_007F;
      9'h005:          return 32'h0000_01FF;
      9'h006, 9'h007, 9'h008, 9'h009, 9'h00A:
                       return 32'h03FF_03FF;
      9'h00B:          return 32'hFFFF_FFFF;
      default:         return 32'h0;
    endcase
  endfunction

  task automatic shadow_defaults();
    shadow.delete();
    for (int a = 1; a <= 11; a++)
      if (a != 2 && a != 4) shadow[9'(a)] = 32'h0;
    shadow[9'h00B] = 32'hFFFF_FFFF;
  endtask

  always @(posedge clk_proc) begin
    if (dut.u_cdc.exec) begin
      executions++;
      if (!inflight)
        fail("execution without a launched access");
      else if (inflight_executed)
        fail("access executed twice");
      else if (inflight_dead)
        fail("access executed after it was reported IN_RESET");
      else if (dut.u_cdc.exec_write !== launch_write || dut.u_cdc.exec_addr !== launch_addr ||
               dut.u_cdc.exec_wdata !== launch_wdata)
        fail($sformatf("executed access %0d/%h/%h differs from the launched one %0d/%h/%h",
                       dut.u_cdc.exec_write, dut.u_cdc.exec_addr, dut.u_cdc.exec_wdata,
                       launch_write, launch_addr, launch_wdata));
      inflight_executed = 1'b1;
      last_exec_cycle   = proc_cycle;
      if (dut.u_cdc.exec_write && shadow.exists(dut.u_cdc.exec_addr))
        shadow[dut.u_cdc.exec_addr] = dut.u_cdc.exec_wdata & register_mask(dut.u_cdc.exec_addr);
    end
  end

  // readout register port against the launched access
  int         readout_pulses = 0;
  int         readout_expected = 0;
  int         cover_readout_other_write;
  int         cover_readout_dropped;
  logic [1:0] readout_seen_address;
  logic [7:0] readout_seen_wdata;

  always @(posedge clk_proc) begin
    bit expected;
    expected = dut.u_cdc.exec && launch_write && launch_addr inside {9'h020, 9'h021, 9'h022};
    if (expected) readout_expected++;
    else if (dut.u_cdc.exec && launch_write) cover_readout_other_write++;
    if (readout_write === 1'b1) begin
      readout_pulses++;
      readout_seen_address = readout_address;
      readout_seen_wdata   = readout_wdata;
    end
    if (readout_write !== expected && expected)
      fail($sformatf("write %h executed without readout_write", launch_addr));
    else if (readout_write !== expected)
      fail($sformatf("readout_write %b with exec %0d and access %0d/%h", readout_write, dut.u_cdc.exec,
                     launch_write, launch_addr));
    else if (expected && (readout_address !== launch_addr[1:0] || readout_wdata !== launch_wdata[7:0]))
      fail($sformatf("readout write to register %0d with %h, expected register %0d with %h",
                     readout_address, readout_wdata, launch_addr[1:0], launch_wdata[7:0]));
  end

  // table writes must never reach a set or area that the node may read. The node
  // reads none while RUN is 0 and every event released with RUN set has drained.
  int table_writes = 0;
  int last_run_release = -100000;

  always @(posedge clk_proc)
    if (event_release && run) last_run_release = proc_cycle;

  function automatic bit node_stopped();
    return !run && proc_cycle - last_run_release >= DRAIN_CYCLES;
  endfunction

  always @(posedge clk_sys) begin
    if (tbl_we) begin
      logic target_set;
      logic transition_area;
      table_writes++;
      transition_area = 1'b0;
      if (tbl_addr[23:20] == 4'h1) begin
        transition_area = tbl_addr[9];
        target_set      = tbl_addr[8];
      end else if (tbl_addr[23:16] == 8'h04) begin
        target_set = tbl_addr[14];
      end else begin
        target_set = tbl_addr[11];
      end
      if (node_stopped())
        cover_stopped_write++;
      else if (dut.u_timing.switch_busy)
        fail($sformatf("table write %h during a switch", tbl_addr));
      else if (!transition_area && target_set == dut.u_timing.read_set)
        fail($sformatf("table write %h to the active set", tbl_addr));
    end
  end

  // master port
  typedef enum { OUTCOME_RESPONSE, OUTCOME_LOST } outcome_t;

  typedef struct {
    outcome_t    outcome;
    logic [2:0]  status;
    logic [31:0] rdata;
    bit          launched;
    int          accept_cycle;
    int          response_cycle;
  } result_t;

  // counted on the falling edge, so that it is stable whenever a rising edge is seen
  int sys_cycle = 0;
  always @(negedge clk_sys) sys_cycle++;

  function automatic bit is_proc_address(input logic [23:0] address);
    return (address >= 24'h1 && address <= 24'h10 && address != 24'h2) ||
           (address >= 24'h100 && address <= 24'h11F);
  endfunction

  // accesses that the register map passes through the handshake, every other one is
  // answered in the cycle after its acceptance
  function automatic bit handshake_access(input bit write, input logic [23:0] address,
                                          input logic [31:0] data);
    if (address == 24'h3) return !write || data[6:0] <= 7'(EVENT_CYCLES - 1);
    if (address == 24'h1 || (address >= 24'h4 && address <= 24'hB) ||
        (address >= 24'h20 && address <= 24'h22))
      return 1'b1;
    return !write && ((address >= 24'hC && address <= 24'h10) || address == 24'h23 ||
                      (address >= 24'h100 && address <= 24'h11F));
  endfunction

  // system cycle in which the response of the current access is due, -1 while the
  // handshake has not decided it
  int response_due = -1;
  bit access_open = 1'b0;
  int cover_response_at_reset;

  always @(negedge clk_sys)
    if (rsp_valid && !access_open) fail("response without an outstanding access");

  task automatic bus_access(input bit write, input logic [23:0] address,
                            input logic [31:0] data, output result_t result);
    int launches_before;
    bit sent;
    result.outcome  = OUTCOME_RESPONSE;
    result.launched = 1'b0;
    result.status   = 'x;
    result.rdata    = 'x;
    #1;
    req_valid = 1'b1;
    req_write = write;
    req_addr  = address;
    req_wdata = data;

    forever begin
      @(posedge clk_sys);
      if (rst_sys) begin
        #1 req_valid = 1'b0;
        result.outcome = OUTCOME_LOST;
        return;
      end
      if (req_ready) break;
    end
    result.accept_cycle = sys_cycle;
    launches_before     = launches;
    sent                = 1'b0;
    access_open         = 1'b1;
    response_due        = handshake_access(write, address, data) && !proc_in_reset ? -1 : sys_cycle + 1;
    #1 req_valid = 1'b0;

    // Every value below is the one that the bus samples at the same edge. The response
    // is tested before the reset, because one that is due in the first cycle of a
    // system reset must still be given.
    forever begin
      @(posedge clk_sys);
      if (rsp_valid) begin
        if (sys_cycle != response_due)
          fail($sformatf("%h answered %0d cycles after its acceptance, due after %0d", address,
                         sys_cycle - result.accept_cycle, response_due - result.accept_cycle));
        if (rst_sys) cover_response_at_reset++;
        break;
      end
      if (sys_cycle == response_due)
        fail($sformatf("%h: response due %s not given", address,
                       rst_sys ? "in the first cycle of a system reset" : "in this cycle"));
      if (rst_sys) begin
        response_due = -1;
        access_open = 1'b0;
        result.outcome = OUTCOME_LOST;
        result.launched = launches != launches_before;
        if (result.launched) begin
          inflight_orphan = 1'b1;
          cover_orphan++;
        end
        return;
      end

      // handshake progress at this edge
      if (response_due < 0) begin
        if (!sent && proc_in_reset)
          response_due = sys_cycle + 1;
        else if (!sent && dut.u_bus.cdc_launch)
          sent = 1'b1;
        else if (sent && (dut.u_bus.cdc_aligned || proc_in_reset))
          response_due = sys_cycle + 1;
        else if (sys_cycle - result.accept_cycle == 1024)
          response_due = sys_cycle + 1;
      end
    end
    response_due          = -1;
    access_open           = 1'b0;
    result.status         = rsp_status;
    result.rdata          = rsp_rdata;
    result.response_cycle = sys_cycle;
    result.launched       = launches != launches_before;

    // outcome against what executed
    if (result.launched) begin
      case (result.status)
        STATUS_OK:
          if (!inflight_executed) begin
            fail($sformatf("%h reported OK but never executed", address));
          end else begin
            if (inflight_reset_after) cover_ok_then_reset++;
            latency_low  = result.response_cycle - result.accept_cycle < latency_low ?
                           result.response_cycle - result.accept_cycle : latency_low;
            latency_high = result.response_cycle - result.accept_cycle > latency_high ?
                           result.response_cycle - result.accept_cycle : latency_high;
          end
        STATUS_IN_RESET: begin
          if (inflight_executed) fail($sformatf("%h executed but reported IN_RESET", address));
          inflight_dead = 1'b1;
          cover_in_reset_launched++;
        end
        STATUS_TIMEOUT: begin
          inflight_timed_out = 1'b1;
          cover_timeout++;
        end
        default: fail($sformatf("launched access %h ended with status %0d", address, result.status));
      endcase
    end else if (result.status == STATUS_OK && is_proc_address(address)) begin
      fail($sformatf("%h reported OK without a launch", address));
    end
  endtask

  task automatic expect_access(input bit write, input logic [23:0] address, input logic [31:0] data,
                               input logic [2:0] status, input logic [31:0] rdata = '0,
                               input logic [31:0] mask = '0);
    result_t result;
    bus_access(write, address, data, result);
    if (result.outcome != OUTCOME_RESPONSE)
      fail($sformatf("%h got no response", address));
    else if (result.status !== status)
      fail($sformatf("%s %h: status %0d, expected %0d", write ? "write" : "read", address,
                     result.status, status));
    else if (((result.rdata ^ rdata) & mask) != 0)
      fail($sformatf("read %h: %h, expected %h under %h", address, result.rdata, rdata, mask));
  endtask

  task automatic write_ok(input logic [23:0] address, input logic [31:0] data);
    expect_access(1'b1, address, data, STATUS_OK);
  endtask

  task automatic read_value(input logic [23:0] address, output logic [31:0] value);
    result_t result;
    bus_access(1'b0, address, '0, result);
    if (result.outcome != OUTCOME_RESPONSE || result.status != STATUS_OK)
      fail($sformatf("read %h failed", address));
    value = result.rdata;
  endtask

  task automatic check_shadow();
    foreach (shadow[address])
      expect_access(1'b0, {15'b0, address}, '0, STATUS_OK, shadow[address], register_mask(address));
  endtask

  task automatic sys_cycles(input int count);
    repeat (count) @(posedge clk_sys);
  endtask

  task automatic proc_cycles(input int count);
    repeat (count) @(posedge clk_proc);
  endtask

  task automatic wait_release();
    do @(posedge clk_proc); while (!event_release);
  endtask

  // every processing reset, however short, closes the handshake once
  task automatic wait_proc_open();
    do @(posedge clk_sys);
    while (proc_in_reset || dut.u_bus.cdc_proc_reopening || rst_proc || dut.u_cdc.proc_state != 0);
  endtask

  // event timing reference. The phase is 0 in the cycle in which the reference
  // link's word 0 is at the head of its FIFO and reads 1 in the next.
  int   proc_cycle = 0;
  int   model_phase;
  bit   model_valid;
  bit   model_waiting;
  int   model_sync_cycle;
  int   model_reference;
  int   model_last_release;
  bit   model_any_release;
  bit   model_release;
  int   model_count;
  bit   model_write_set, model_read_set, model_busy, model_sampled;
  int   model_after;
  bit   model_event_set;
  int   model_area;
  bit   model_done;
  int   releases_seen = 0;
  int   last_request_cycle = -1000;
  int   release_phase_before;
  bit   phase_sync_pending;
  logic [31:0] link_enable_before;

  // lowest enabled link, -1 if none
  function automatic int lowest_link(input logic [31:0] enable);
    for (int k = 0; k < 32; k++)
      if (enable[k]) return k;
    return -1;
  endfunction

  always @(posedge clk_proc) begin
    int  next_phase;
    bit  next_valid;
    bit  next_release;
    bit  lose;
    bit  head;
    int  reference;

    proc_cycle++;

    // outputs of the cycle that ends here
    if (!por) begin
      if (model_valid && event_phase != 7'(model_phase))
        fail($sformatf("event_phase %0d, expected %0d", event_phase, model_phase));
      if (event_release != model_release)
        fail($sformatf("event_release %0d, expected %0d at phase %0d", event_release, model_release,
                       model_phase));
      if (event_release_unit != {3{event_release}})
        fail($sformatf("event_release copies %b, event_release %0d", event_release_unit, event_release));
      if (read_set != model_read_set)
        fail($sformatf("read_set %0d, expected %0d", read_set, model_read_set));
      if (dut.u_timing.switch_busy != model_busy)
        fail($sformatf("switch busy %0d, expected %0d", dut.u_timing.switch_busy, model_busy));
      if (model_release) begin
        if (event_number != 32'(model_count - 1) || event_parity != 1'((model_count - 1) & 1))
          fail($sformatf("event %0d parity %0d, expected %0d", event_number, event_parity,
                         model_count - 1));
        if (event_set != model_event_set || gather_area != 2'(model_area))
          fail($sformatf("event set %0d area %0d, expected %0d %0d", event_set, gather_area,
                         model_event_set, model_area));
      end
      if (switch_done != model_done)
        fail($sformatf("switch_done %0d, expected %0d", switch_done, model_done));
    end

    // a PHASE_SYNC write executed in cycle x, or a new reference link in cycle
    // x + 1, drops the phase after cycle x + 1, and heads from x + 1 on count
    reference = lowest_link(link_enable_before);
    lose = phase_sync_pending || reference != model_reference;
    if (reference != model_reference && !rst_proc && !por) cover_resync_reference++;
    model_reference    = reference;
    phase_sync_pending = dut.u_cdc.exec && dut.u_cdc.exec_write && dut.u_cdc.exec_addr == 9'h004 &&
                         dut.u_cdc.exec_wdata[0];
    head = reference >= 0 && frame_head[reference];

    // next cycle
    if (por) begin
      model_write_set = 1'b0;
      model_read_set  = 1'b0;
      model_busy      = 1'b0;
    end

    if (rst_proc) begin
      if (!por && model_busy) begin
        if (model_sampled) cover_reset_running++;
        else cover_reset_requested++;
        model_read_set  = !model_read_set;
        model_write_set = model_read_set;
        model_busy      = 1'b0;
      end
      model_valid       = 1'b0;
      model_waiting     = 1'b1;
      model_release     = 1'b0;
      model_any_release = 1'b0;
      model_count       = 0;
      model_sampled     = 1'b0;
      model_done        = 1'b0;
      phase_sync_pending = 1'b0;
    end else begin
      if (lose) begin
        model_waiting = 1'b1;
        if (phase_sync_pending || model_valid) cover_resync_requested++;
      end

      if (model_waiting && head) begin
        next_valid       = 1'b1;
        next_phase       = 1;
        model_waiting    = 1'b0;
        model_sync_cycle = proc_cycle;
      end else if (model_valid && !model_waiting) begin
        next_valid = 1'b1;
        next_phase = (model_phase + 1) % EVENT_CYCLES;
      end else begin
        next_valid = 1'b0;
        next_phase = 1;
      end

      // RELEASE reaches the release match one cycle late, and the cycle after
      // the frame head is never a release
      next_release = next_valid && next_phase == release_phase_before;
      if (next_release && proc_cycle + 1 - model_sync_cycle < 2) begin
        next_release = 1'b0;
        cover_first_cycle_match++;
      end
      if (next_release && model_any_release && proc_cycle + 1 - model_last_release < EVENT_CYCLES) begin
        next_release = 1'b0;
        cover_short_gap++;
      end
      if (next_release && model_any_release && proc_cycle + 1 - model_last_release > EVENT_CYCLES
          && proc_cycle + 1 - model_last_release < CLEAR_GAP) begin
        next_release = 1'b0;
        cover_middle_gap++;
      end

      model_done = 1'b0;
      if (next_release) begin
        model_count++;
        model_event_set    = model_write_set;
        model_last_release = proc_cycle + 1;
        model_any_release  = 1'b1;
        if (model_busy && !model_sampled) begin
          model_area      = 2;
          model_sampled   = 1'b1;
          model_after     = 0;
          model_write_set = !model_write_set;
          if (proc_cycle - last_request_cycle == 1) cover_request_phase[2]++;
        end else begin
          model_area = int'(model_write_set);
          if (model_sampled) begin
            model_after++;
            if (model_after == 3) begin
              model_sampled  = 1'b0;
              model_done     = 1'b1;
              model_busy     = 1'b0;
              model_read_set = !model_read_set;
            end
          end
        end
      end

      // a request in the cycle before a release or in the release cycle waits
      if (dut.u_regs.switch_request && !model_busy) begin
        last_request_cycle = proc_cycle;
        model_busy         = 1'b1;
        if (model_release) cover_request_phase[0]++;
        if (next_release) cover_request_phase[1]++;
      end

      model_valid   = next_valid;
      model_phase   = next_phase;
      model_release = next_release;
    end
    release_phase_before = int'(dut.u_regs.release_phase);
    link_enable_before   = link_enable;
  end

  bit rst_proc_before = 1'b0;
  always @(posedge clk_proc) begin
    if (rst_proc && !rst_proc_before && proc_cycle - last_exec_cycle <= 2) inflight_reset_after = 1'b1;
    rst_proc_before = rst_proc;
  end

  // releases come exactly one event period apart or at least CLEAR_GAP cycles
  // apart, so that the next event's cell writes keep off the gather's port B reads
  int last_release_time = -1000;
  int releases_since_reset = 0;
  always @(posedge clk_proc) begin
    if (rst_proc) begin
      last_release_time = -1000;
      releases_since_reset = 0;
    end else if (event_release) begin
      if (proc_cycle - last_release_time < EVENT_CYCLES
          || (proc_cycle - last_release_time > EVENT_CYCLES && proc_cycle - last_release_time < CLEAR_GAP))
        fail($sformatf("releases %0d cycles apart", proc_cycle - last_release_time));
      last_release_time = proc_cycle;
      releases_seen++;
      releases_since_reset++;
    end
  end

  // stimulus changes 1 ns after a clock edge, so that no process sees it at that edge
  task automatic proc_reset(input int cycles);
    @(posedge clk_proc);
    #1 rst_proc = 1'b1;
    repeat (cycles) @(posedge clk_proc);
    #1 rst_proc = 1'b0;
  endtask

  task automatic sys_reset(input int cycles);
    @(posedge clk_sys);
    #1 rst_sys = 1'b1;
    repeat (cycles) @(posedge clk_sys);
    #1 rst_sys = 1'b0;
  endtask

  // random traffic on the configuration registers
  bit traffic_on = 1'b0;
  int traffic_responses [8];
  int traffic_lost = 0;

  task automatic traffic();
    result_t     result;
    logic [23:0] address;
    logic [31:0] data;
    bit          write;
    @(posedge clk_sys);
    while (traffic_on) begin
      case (random_range(0, 9))
        0:       address = A_SEED;
        1, 2, 3: address = A_EMF0 + 24'(random_range(0, 4));
        4:       address = A_LINK_ENABLE;
        5:       address = A_ID;
        6:       address = A_LINK_STATUS + 24'(random_range(0, 31));
        7:       address = A_CTRL;
        8:       address = 24'h010000 + {12'b0, ~read_set, 11'(random_range(0, 143))};
        default: address = A_SEED + 24'(random_range(0, 5));
      endcase
      write = (random_range(0, 2) != 0 || address[16]) && address != A_ID && address[8] == 1'b0;
      data  = random_next();
      if (address == A_CTRL) data = {30'b0, 1'b0, data[0]};
      if (address == A_LINK_ENABLE && data == 0) data = 32'h1;
      bus_access(write, address, data, result);
      if (result.outcome == OUTCOME_LOST) begin
        traffic_lost++;
        wait (!rst_sys);
        @(posedge clk_sys);
      end else begin
        traffic_responses[result.status]++;
        if (result.status == STATUS_OK && !write && shadow.exists(address[8:0]) && address[23:9] == 0 &&
            ((result.rdata ^ shadow[address[8:0]]) & register_mask(address[8:0])) != 0)
          fail($sformatf("traffic read %h: %h, expected %h", address, result.rdata, shadow[address[8:0]]));
        if (result.status == STATUS_OK && !write && address[23:8] == 16'h0001 &&
            result.rdata != link_status[address[4:0]])
          fail($sformatf("link status %h: %h", address, result.rdata));
        if (!(result.status inside {STATUS_OK, STATUS_IN_RESET, STATUS_SET_IN_USE}))
          fail($sformatf("traffic %h: status %0d", address, result.status));
        if (random_range(0, 3) == 0) sys_cycles(random_range(1, 4));
      end
    end
  endtask

  // link frames, word 0 of link k at the head every event period from head_offset[k]
  bit heads_on = 1'b1;
  int head_offset [32];
  int frame_cycle = 0;

  initial
    foreach (head_offset[k]) head_offset[k] = (k * 5) % 7;

  always @(posedge clk_proc) begin
    frame_cycle++;
    #1;
    for (int k = 0; k < 32; k++)
      frame_head[k] = heads_on && (frame_cycle - head_offset[k]) % EVENT_CYCLES == 0;
  end

  // bc0 pin, one bunch clock period wide and unrelated to the processing clock
  int bc0_sent = 0;

  task automatic pulse_bc0();
    repeat (random_range(1, 80)) #0.1;
    bc0 = 1'b1;
    #25;
    bc0 = 1'b0;
    bc0_sent++;
  endtask

  function automatic logic [31:0] phase_sync_word(input bit synchronized);
    int reference;
    reference = lowest_link(link_enable);
    return {23'b0, synchronized, 3'b0, 5'(reference < 0 ? 0 : reference)};
  endfunction

  // switch tasks
  task automatic switch_and_wait();
    logic [31:0] value;
    write_ok(A_CTRL, 32'h3);
    do begin
      sys_cycles(20);
      read_value(A_CTRL, value);
    end while (value[1]);
  endtask

  task automatic table_address(input int kind, input int set, output logic [23:0] address);
    case (kind)
      0: address = 24'h010000 + 24'(2048 * set + 256 * random_range(0, 7) + random_range(0, 143));
      1: address = 24'h020000 + 24'(2048 * set + 128 * random_range(0, 7) + random_range(0, 71));
      2: address = 24'h040000 + 24'(16384 * set + 16 * random_range(0, 575) + random_range(0, 9));
      default:
         address = 24'h100000 + 24'(4096 * random_range(0, 19) + 1024 * random_range(0, 2) +
                                    2 * (128 * set + random_range(0, 127)) + random_range(0, 1));
    endcase
  endtask

  task automatic check_tables(input bit pending);
    logic [23:0] address;
    int active;
    active = int'(read_set);
    for (int kind = 0; kind < 4; kind++) begin
      table_address(kind, active, address);
      expect_access(1'b1, address, 32'h3_1234, STATUS_SET_IN_USE);
      table_address(kind, 1 - active, address);
      expect_access(1'b1, address, 32'h3_1234, pending ? STATUS_SET_IN_USE : STATUS_OK);
    end
    table_address(3, 2, address);
    expect_access(1'b1, address, 32'h2_5555, pending ? STATUS_SET_IN_USE : STATUS_OK);
  endtask

  task automatic test_registers();
    section = "registers";
    expect_access(1'b0, A_ID, '0, STATUS_OK, 32'h4C31_5447, '1);
    expect_access(1'b0, A_STATUS, '0, STATUS_OK, 32'h0000_0058, '1);
    check_shadow();
    write_ok(A_RELEASE, TEST_RELEASE);
    for (int round = 0; round < 4; round++) begin
      for (int a = 5; a <= 11; a++) write_ok(24'(a), random_next() | 32'(a == 11));
      write_ok(A_CTRL, 32'hFFFF_FFF1 & ~32'hE);
      check_shadow();
    end
    write_ok(A_CTRL, 32'h0);
    expect_access(1'b0, A_ALIGNED, '0, STATUS_OK, link_aligned, '1);
    for (int k = 0; k < 32; k += 7)
      expect_access(1'b0, A_LINK_STATUS + 24'(k), '0, STATUS_OK, link_status[k], '1);
    expect_access(1'b0, A_LINK_STATUS + 24'd31, '0, STATUS_OK, link_status[31], '1);
  endtask

  task automatic test_bad_address();
    section = "bad address";
    expect_access(1'b1, A_ID, 32'h1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, A_STATUS, 32'h1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, A_ALIGNED, 32'h1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, A_EVENTS, 32'h1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, A_LINK_STATUS + 24'd3, 32'h1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, A_BC0_COUNT, 32'h1, STATUS_BAD_ADDRESS);
    expect_access(1'b0, 24'h000011, '0, STATUS_BAD_ADDRESS);
    expect_access(1'b0, 24'h000120, '0, STATUS_BAD_ADDRESS);
    expect_access(1'b0, 24'hFFFFFF, '0, STATUS_BAD_ADDRESS);
    expect_access(1'b1, A_RELEASE, 32'd90, STATUS_BAD_ADDRESS);
    expect_access(1'b0, 24'h010801, '0, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h010890, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h020848, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h020C00, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h04400A, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h047FF0, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h100300, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h100C00, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h114000, '1, STATUS_BAD_ADDRESS);
    expect_access(1'b1, 24'h120000, '1, STATUS_BAD_ADDRESS);
    if (launches != executions) fail("bad addresses reached the processing side");
    check_shadow();
  endtask

  task automatic test_readout_registers();
    result_t     result;
    logic [31:0] data [3];
    int          pulses;
    int          count;

    section = "readout registers";
    data = '{32'h5EC1_A796, 32'h3C0F_4B05, 32'h96E2_D11B};

    // one pulse for each write
    for (int k = 0; k < 3; k++) begin
      pulses = readout_pulses;
      write_ok(24'h000020 + 24'(k), data[k]);
      if (readout_pulses != pulses + 1 || readout_seen_address != 2'(k) || readout_seen_wdata != data[k][7:0])
        fail($sformatf("write %h: %0d readout pulses, last to register %0d with %h", 24'h000020 + 24'(k),
                       readout_pulses - pulses, readout_seen_address, readout_seen_wdata));
      pulses = readout_pulses;
      write_ok(A_SEED, data[k]);
      if (readout_pulses != pulses) fail("SEED write pulsed readout_write");
    end

    // MISSED_ACCEPTS is read-only
    pulses = readout_pulses;
    count  = launches;
    expect_access(1'b1, 24'h000023, data[0], STATUS_BAD_ADDRESS);
    if (launches != count || readout_pulses != pulses)
      fail($sformatf("MISSED_ACCEPTS write: %0d launches, %0d readout pulses", launches - count,
                     readout_pulses - pulses));

    // reads pass the register number and never write
    for (int k = 0; k < 4; k++)
      expect_access(1'b0, 24'h000020 + 24'(k), '0, STATUS_OK, {16'h5A00, 14'b0, 2'(k)}, '1);
    if (readout_pulses != pulses) fail($sformatf("%0d readout pulses for reads", readout_pulses - pulses));

    // a write dropped by a reset at its arrival, then one that executes just before a reset
    for (int round = 0; round < 2; round++) begin
      pulses = readout_pulses;
      fork
        bus_access(1'b1, 24'h000022, 32'h0000_0A10 + 32'(round), result);
        begin
          if (round == 0) @(posedge clk_proc iff dut.u_cdc.req_meta != dut.u_cdc.req_sync);
          else @(posedge clk_proc iff dut.u_cdc.exec);
          #1 rst_proc = 1'b1;
          proc_cycles(6);
          #1 rst_proc = 1'b0;
        end
      join
      if (round == 0 && (result.status != STATUS_IN_RESET || readout_pulses != pulses))
        fail($sformatf("BUSY_LEVEL write at a reset: status %0d, %0d readout pulses", result.status,
                       readout_pulses - pulses));
      if (round == 0 && result.launched) cover_readout_dropped++;
      if (round == 1 && (result.status != STATUS_OK || readout_pulses != pulses + 1 || readout_seen_wdata != 8'h11))
        fail($sformatf("BUSY_LEVEL write before a reset: status %0d, %0d readout pulses", result.status,
                       readout_pulses - pulses));
      wait_proc_open();
    end
    check_shadow();
  endtask

  task automatic test_tables();
    result_t     result;
    int          count;

    section = "tables";
    write_ok(A_CTRL, 32'h1);
    count = table_writes;
    check_tables(1'b0);
    sys_cycles(1);
    if (table_writes != count + 5) fail($sformatf("%0d table writes, expected 5", table_writes - count));
    sys_cycles(1);
    bus_access(1'b1, 24'h0208C5, 32'hFFFF_FABC, result);
    sys_cycles(1);
    if (tbl_addr != 24'h0208C5 || tbl_wdata != 20'hF_FABC) fail("table write fields");
  endtask

  task automatic test_counters();
    int          count;

    section = "counters";
    wait_release();
    @(posedge clk_sys);
    write_ok(A_CTRL, 32'h4);
    repeat (3) begin
      @(posedge clk_proc) #1 overflow_event = 1'b1;
      @(posedge clk_proc) #1 overflow_event = 1'b0;
    end
    @(posedge clk_proc) #1 link_error_event = 1'b1;
    @(posedge clk_proc) #1 link_error_event = 1'b0;
    wait_release();
    wait_release();
    @(posedge clk_sys);
    expect_access(1'b0, A_EVENTS, '0, STATUS_OK, 32'd2, '1);
    expect_access(1'b0, A_OVERFLOWS, '0, STATUS_OK, 32'd3, '1);
    expect_access(1'b0, A_LINK_ERRORS, '0, STATUS_OK, 32'd1, '1);
    write_ok(A_CTRL, 32'h4);
    expect_access(1'b0, A_OVERFLOWS, '0, STATUS_OK, 32'd0, '1);
    count = 0;
    fork
      begin
        @(posedge clk_sys);
        write_ok(A_CTRL, 32'h8);
      end
      begin
        repeat (400) begin
          @(posedge clk_proc);
          if (realign) count++;
        end
      end
    join
    if (count != 1) fail($sformatf("realign pulsed %0d times", count));
  endtask

  task automatic test_phase_sync();
    int releases_before;
    int reference;

    section = "phase sync";
    expect_access(1'b0, A_PHASE_SYNC, '0, STATUS_OK, phase_sync_word(1'b1), 32'h11F);

    // no frames, no release, also with RELEASE 2, which the held phase matches
    heads_on = 1'b0;
    write_ok(A_PHASE_SYNC, 32'h1);
    proc_cycles(4);
    releases_before = releases_seen;
    proc_cycles(200);
    write_ok(A_RELEASE, 32'd2);
    proc_cycles(200);
    if (releases_seen != releases_before) fail("release while unsynchronized");
    expect_access(1'b0, A_PHASE_SYNC, '0, STATUS_OK, phase_sync_word(1'b0), 32'h11F);
    write_ok(A_RELEASE, TEST_RELEASE);
    heads_on = 1'b1;
    wait_release();
    expect_access(1'b0, A_PHASE_SYNC, '0, STATUS_OK, phase_sync_word(1'b1), 32'h11F);

    // the reference link moves, PHASE_SYNC follows it. The first move lands
    // just after a release, so the next one would come too early.
    for (int round = 0; round < 6; round++) begin
      reference = lowest_link(link_enable);
      wait_release();
      if (round != 0) proc_cycles(random_range(0, EVENT_CYCLES - 1));
      head_offset[reference] += round == 0 ? -20 : random_range(-30, 30);
      write_ok(A_PHASE_SYNC, 32'h1);
      proc_cycles(random_range(150, 300));
    end

    // a write of 0 changes nothing
    reference = lowest_link(link_enable);
    head_offset[reference] += 11;
    write_ok(A_PHASE_SYNC, 32'h0);
    proc_cycles(300);
    write_ok(A_PHASE_SYNC, 32'h1);
    proc_cycles(200);

    // a new reference link resynchronizes, a change above it does not
    head_offset[4] = head_offset[lowest_link(link_enable)] - 37;
    write_ok(A_LINK_ENABLE, 32'hFFFF_FFF0);
    proc_cycles(300);
    expect_access(1'b0, A_PHASE_SYNC, '0, STATUS_OK, phase_sync_word(1'b1), 32'h11F);
    head_offset[4] += 13;
    write_ok(A_LINK_ENABLE, 32'h0FFF_FFF0);
    proc_cycles(300);
    write_ok(A_LINK_ENABLE, 32'h0FFF_FF00);
    proc_cycles(300);
    expect_access(1'b0, A_PHASE_SYNC, '0, STATUS_OK, phase_sync_word(1'b1), 32'h11F);

    // no enabled link, no reference
    write_ok(A_LINK_ENABLE, 32'h0);
    proc_cycles(4);
    releases_before = releases_seen;
    proc_cycles(400);
    if (releases_seen != releases_before) fail("release without a reference link");
    expect_access(1'b0, A_PHASE_SYNC, '0, STATUS_OK, 32'h0, 32'h11F);
    write_ok(A_LINK_ENABLE, 32'hFFFF_FFFF);
    wait_release();

    // with RELEASE 1 the cycle after the frame head would match
    write_ok(A_RELEASE, 32'd1);
    heads_on = 1'b0;
    write_ok(A_PHASE_SYNC, 32'h1);
    proc_cycles(100);
    heads_on = 1'b1;
    wait_release();
    wait_release();
    write_ok(A_RELEASE, TEST_RELEASE);
    proc_cycles(200);
  endtask

  // bc0 once an orbit, which is 118 event periods and 72 cycles
  task automatic test_bc0_orbits();
    int  gaps [$];
    bit  done;

    section = "bc0 over orbits";
    write_ok(A_CTRL, {31'b0, run} | 32'h4);
    bc0_sent = 0;
    wait_release();
    done = 1'b0;
    fork
      begin
        for (int orbit = 0; orbit < 6; orbit++) begin
          pulse_bc0();
          proc_cycles(ORBIT_CYCLES - 4);
        end
        done = 1'b1;
      end
      begin
        int last;
        last = -1;
        while (!done) begin
          @(posedge clk_proc);
          if (event_release) begin
            if (last >= 0) gaps.push_back(proc_cycle - last);
            last = proc_cycle;
          end
        end
      end
    join
    if (gaps.size() < 6 * ORBIT_CYCLES / EVENT_CYCLES - 2)
      fail($sformatf("%0d releases in six orbits", gaps.size()));
    foreach (gaps[k])
      if (gaps[k] != EVENT_CYCLES) fail($sformatf("release %0d came %0d cycles after the previous", k, gaps[k]));
    expect_access(1'b0, A_BC0_COUNT, '0, STATUS_OK, 32'(bc0_sent), '1);
    pulse_bc0();
    proc_cycles(10);
    expect_access(1'b0, A_BC0_COUNT, '0, STATUS_OK, 32'(bc0_sent), '1);
    write_ok(A_CTRL, {31'b0, run} | 32'h4);
    expect_access(1'b0, A_BC0_COUNT, '0, STATUS_OK, 32'h0, '1);
  endtask

  task automatic test_tables_stopped();
    result_t     result;
    logic [23:0] address;
    logic [31:0] value;
    int          refused;
    int          accepted;

    section = "tables while stopped";
    write_ok(A_CTRL, 32'h1);
    check_tables(1'b0);

    // the active set stays in use until every event released with RUN set has drained
    wait_release();
    proc_cycles(random_range(0, 60));
    write_ok(A_CTRL, 32'h0);
    table_address(random_range(0, 3), int'(read_set), address);
    refused = 0;
    forever begin
      bus_access(1'b1, address, 32'h1, result);
      if (result.status == STATUS_OK) break;
      if (result.status != STATUS_SET_IN_USE) fail($sformatf("status %0d while draining", result.status));
      refused++;
    end
    accepted = proc_cycle;
    if (refused == 0) fail("active set free at once after RUN was cleared");
    else cover_drain_refused++;
    if (accepted - last_run_release > DRAIN_CYCLES + 12)
      fail($sformatf("active set free only %0d cycles after the last release", accepted - last_run_release));

    // every set and area, also while a switch is pending
    for (int kind = 0; kind < 4; kind++)
      for (int set = 0; set < 2; set++) begin
        table_address(kind, set, address);
        expect_access(1'b1, address, 32'h2_0001, STATUS_OK);
      end
    table_address(3, 2, address);
    expect_access(1'b1, address, 32'h2_0002, STATUS_OK);
    write_ok(A_CTRL, 32'h2);
    for (int kind = 0; kind < 4; kind++) begin
      table_address(kind, int'(read_set), address);
      expect_access(1'b1, address, 32'h2_0003, STATUS_OK);
    end
    table_address(3, 2, address);
    expect_access(1'b1, address, 32'h2_0004, STATUS_OK);
    do begin
      sys_cycles(20);
      read_value(A_CTRL, value);
    end while (value[1]);

    // and while the phase is unsynchronized
    heads_on = 1'b0;
    write_ok(A_PHASE_SYNC, 32'h1);
    table_address(0, int'(read_set), address);
    expect_access(1'b1, address, 32'h2_0005, STATUS_OK);
    heads_on = 1'b1;

    // RUN set again, the old rules at once
    write_ok(A_CTRL, 32'h1);
    check_tables(1'b0);
    write_ok(A_CTRL, 32'h3);
    check_tables(1'b1);
    do begin
      sys_cycles(20);
      read_value(A_CTRL, value);
    end while (value[1]);
    check_tables(1'b0);
  endtask

  task automatic test_switch_sequence();
    section = "switch sequence";
    for (int round = 0; round < 2; round++) begin
      int sets [$];
      int areas [$];
      int done_at;
      bit old_set;
      old_set = read_set;
      sets.delete();
      areas.delete();
      wait_release();
      @(posedge clk_sys);
      write_ok(A_CTRL, 32'h3);
      check_tables(1'b1);
      expect_access(1'b0, A_CTRL, '0, STATUS_OK, 32'h3, 32'h3);
      expect_access(1'b0, A_STATUS, '0, STATUS_OK, {30'b0, 1'b1, old_set}, 32'h3);
      done_at = -1;
      for (int event_index = 0; event_index < 7; event_index++) begin
        wait_release();
        sets.push_back(int'(event_set));
        areas.push_back(int'(gather_area));
        if (switch_done) done_at = event_index;
      end
      // old set, transition, new set
      if (areas[0] == 2) begin
        sets.push_front(int'(old_set));
        areas.push_front(int'(old_set));
        done_at++;
      end
      if (sets[0] != int'(old_set) || areas[0] != int'(old_set) || sets[1] != int'(old_set) ||
          areas[1] != 2 || done_at != 4)
        fail($sformatf("switch: sets %p areas %p done at %0d", sets, areas, done_at));
      for (int event_index = 2; event_index < 7; event_index++)
        if (sets[event_index] != int'(!old_set) || areas[event_index] != int'(!old_set))
          fail($sformatf("switch: sets %p areas %p", sets, areas));
      if (read_set == old_set) fail("read set did not move");
      sys_cycles(10);
      expect_access(1'b0, A_CTRL, '0, STATUS_OK, 32'h0, 32'h2);
      expect_access(1'b0, A_STATUS, '0, STATUS_OK, {30'b0, 1'b0, !old_set}, 32'h3);
      check_tables(1'b0);
    end
  endtask

  task automatic test_switch_race();
    result_t     result;

    section = "switch against table write";
    for (int round = 0; round < 3; round++) begin
      logic [23:0] address;
      int          refused;
      int          accepted_cycle;
      int          done_cycle;
      bit          old_set;
      old_set = read_set;
      write_ok(A_CTRL, 32'h3);
      table_address(random_range(0, 3), int'(old_set), address);
      refused = 0;
      fork
        begin
          @(posedge clk_proc iff switch_done);
          done_cycle = sys_cycle;
        end
        forever begin
          bus_access(1'b1, address, 32'h1, result);
          if (result.status == STATUS_OK) break;
          if (result.status != STATUS_SET_IN_USE) fail("unexpected status against a switch");
          refused++;
        end
      join
      accepted_cycle = result.accept_cycle;
      if (refused < 10 || accepted_cycle < done_cycle)
        fail($sformatf("old set written at %0d, switch done at %0d", accepted_cycle, done_cycle));
      if (accepted_cycle - done_cycle > 12)
        fail($sformatf("old set free only %0d cycles after the switch", accepted_cycle - done_cycle));
      cover_set_in_use_race++;
      expect_access(1'b0, A_CTRL, '0, STATUS_OK, 32'h0, 32'h2);
    end
  endtask

  task automatic test_switch_request_timing();
    logic [31:0] value;

    section = "switch request near a release";
    for (int round = 0; round < 100 && (cover_request_phase[0] == 0 || cover_request_phase[1] == 0 ||
                                         cover_request_phase[2] == 0); round++) begin
      int lead;
      lead = 2 + round % 8;
      do @(posedge clk_proc); while (event_phase != 7'((TEST_RELEASE - lead + EVENT_CYCLES) % EVENT_CYCLES));
      write_ok(A_CTRL, 32'h3);
      do begin
        sys_cycles(30);
        read_value(A_CTRL, value);
      end while (value[1]);
    end
  endtask

  task automatic test_proc_reset_traffic();
    section = "processing reset in traffic";
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        for (int round = 0; round < 40; round++) begin
          sys_cycles(random_range(3, 60));
          proc_reset(round % 5 == 0 ? 1 : random_range(1, 30));
          proc_cycles(random_range(0, 40));
        end
        traffic_on = 1'b0;
      end
    join
    wait_proc_open();
    check_shadow();
    if (traffic_responses[STATUS_IN_RESET] == 0 || traffic_responses[STATUS_OK] == 0)
      fail("processing resets met no traffic");
  endtask

  task automatic test_proc_reset_execution();
    result_t     result;
    int          count;

    section = "processing reset at the execution";
    for (int round = 0; round < 4; round++) begin
      count = executions;
      fork
        bus_access(1'b1, A_SEED, 32'(round + 50), result);
        begin
          if (round % 2 == 0) begin
            // reset in the cycle the request arrives, so it never executes
            @(posedge clk_proc iff dut.u_cdc.req_meta != dut.u_cdc.req_sync);
          end else begin
            // reset in the cycle after the execution, so it completes
            @(posedge clk_proc iff dut.u_cdc.exec);
          end
          #1 rst_proc = 1'b1;
          proc_cycles(6);
          #1 rst_proc = 1'b0;
        end
      join
      if (round % 2 == 0 && (result.status != STATUS_IN_RESET || executions != count))
        fail($sformatf("reset at arrival: status %0d, %0d executions", result.status, executions - count));
      if (round % 2 == 1 && (result.status != STATUS_OK || executions != count + 1))
        fail($sformatf("reset after execution: status %0d, %0d executions", result.status, executions - count));
      wait_proc_open();
    end
    check_shadow();
  endtask

  task automatic test_proc_reset_first_cycle();
    result_t     result;
    int          count;

    section = "processing reset, first cycle after";
    for (int round = 0; round < 8; round++) begin
      int reset_cycles;
      int open_cycle;
      reset_cycles = round < 4 ? 10 + round : random_range(1, 6);
      // access accepted in the first system cycle after the reset ends
      fork
        proc_reset(reset_cycles);
        begin
          @(posedge rst_proc);
          @(negedge rst_proc);
          count = launches;
          bus_access(1'b1, A_SEED, 32'(round + 100), result);
          // a reset shorter than the closing delay ends before the system side sees it
          if (result.status != STATUS_IN_RESET)
            fail($sformatf("first cycle after reset: status %0d", result.status));
          if (reset_cycles >= 8 && (launches != count || result.response_cycle - result.accept_cycle != 1))
            fail($sformatf("first cycle after a long reset: launched %0d, response after %0d cycles",
                           launches - count, result.response_cycle - result.accept_cycle));
          if (launches == count) cover_in_reset_at_accept++;
        end
      join
      // and in the first cycle the port reports the domain out of reset
      wait (proc_in_reset);
      @(negedge proc_in_reset);
      open_cycle = sys_cycle;
      bus_access(1'b1, A_SEED, 32'(round + 200), result);
      if (result.accept_cycle != open_cycle + 1)
        fail($sformatf("first open cycle: accepted %0d cycles later", result.accept_cycle - open_cycle));
      if (result.status != STATUS_OK) fail($sformatf("first open cycle: status %0d", result.status));
      expect_access(1'b0, A_SEED, '0, STATUS_OK, 32'(round + 200), 32'h1FF);
    end
    check_shadow();
  endtask

  task automatic test_proc_reset_switch();
    section = "processing reset during a switch";
    for (int round = 0; round < 2; round++) begin
      bit old_set;
      old_set = read_set;
      wait_release();
      @(posedge clk_sys);
      write_ok(A_CTRL, 32'h3);
      if (round == 1) begin
        wait_release();
        wait_release();
      end
      @(posedge clk_proc) #1 overflow_event = 1'b1;
      @(posedge clk_proc) #1 overflow_event = 1'b0;
      proc_reset(3);
      wait_proc_open();
      expect_access(1'b0, A_CTRL, '0, STATUS_OK, 32'h0, 32'h2);
      expect_access(1'b0, A_STATUS, '0, STATUS_OK, {30'b0, 1'b0, !old_set}, 32'h3);
      check_tables(1'b0);

      // counters restart with the processing domain
      wait_release();
      @(posedge clk_sys);
      expect_access(1'b0, A_EVENTS, '0, STATUS_OK, 32'(releases_since_reset), '1);
      expect_access(1'b0, A_OVERFLOWS, '0, STATUS_OK, 32'h0, '1);
    end
  endtask

  task automatic test_sys_reset_traffic();
    section = "system reset in traffic";
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        for (int round = 0; round < 40; round++) begin
          sys_cycles(random_range(3, 40));
          sys_reset(random_range(1, 6));
        end
        traffic_on = 1'b0;
      end
    join
    sys_cycles(20);
    if (inflight_orphan && !inflight_executed) fail("access launched before a system reset never ran");
    check_shadow();
  endtask

  // a switch sent just before a system reset runs, and the tables stay locked
  task automatic test_sys_reset_switch();
    result_t     result;
    logic [23:0] address;
    logic [31:0] value;
    bit          old_set;

    section = "system reset during a switch";
    old_set = read_set;
    table_address(1, int'(!old_set), address);
    fork
      bus_access(1'b1, A_CTRL, 32'h3, result);
      begin
        @(posedge clk_sys iff dut.u_bus.cdc_launch);
        sys_reset(2);
      end
    join
    if (result.outcome != OUTCOME_LOST) fail("switch write not cut by the reset");
    @(posedge clk_sys);
    expect_access(1'b1, address, 32'h1, STATUS_SET_IN_USE);
    expect_access(1'b0, A_CTRL, '0, STATUS_OK, 32'h2, 32'h2);
    do begin
      bus_access(1'b1, address, 32'h1, result);
      if (!(result.status inside {STATUS_OK, STATUS_SET_IN_USE})) fail("table write during a switch");
      sys_cycles(10);
      read_value(A_CTRL, value);
    end while (value[1]);
    if (read_set == old_set) fail("switch lost in the system reset");
    table_address(1, int'(old_set), address);
    expect_access(1'b1, address, 32'h1, STATUS_OK);
  endtask

  task automatic test_sys_reset_odd_toggle();
    result_t     result;
    int          count;

    section = "system reset, odd toggle";
    for (int round = 0; round < 4; round++) begin
      int reset_end_cycle;
      write_ok(A_SEED, random_next());
      if (dut.u_cdc.req_toggle != 1'b1) write_ok(A_SEED, random_next());
      if (dut.u_cdc.req_toggle != 1'b1 || dut.u_cdc.ack_toggle != 1'b1) fail("toggles not odd");
      count = executions;
      fork
        sys_reset(random_range(1, 4));
        begin
          // the master drives its next access into the first cycle after the reset
          @(posedge rst_sys);
          @(negedge rst_sys);
          reset_end_cycle = sys_cycle;
          bus_access(1'b1, A_SEED, 32'(round + 300), result);
        end
      join
      if (result.outcome != OUTCOME_RESPONSE || result.status != STATUS_OK ||
          result.accept_cycle != reset_end_cycle + 1 || executions != count + 1)
        fail($sformatf("first access after system reset: status %0d, accepted %0d cycles after, %0d executions",
                       result.status, result.accept_cycle - reset_end_cycle, executions - count));
      expect_access(1'b0, A_SEED, '0, STATUS_OK, 32'(round + 300), 32'h1FF);
    end
  endtask

  // the system reset starts 1 ns after the edge that makes the response due, so the
  // response falls in its first cycle
  task automatic reset_at_response(input bit write, input logic [23:0] address, input logic [31:0] data,
                                   input logic [2:0] status, input logic [31:0] rdata = '0,
                                   input logic [31:0] mask = '0, input bit proc_reset_at_arrival = 1'b0);
    result_t result;
    int      count;
    int      reset_cycles;
    bit      answered;
    count = cover_response_at_reset;
    reset_cycles = random_range(1, 4);
    answered = 1'b0;
    fork
      begin
        bus_access(write, address, data, result);
        answered = 1'b1;
      end
      begin
        do begin
          @(posedge clk_sys);
          #0.5;
        end while (response_due != sys_cycle + 1 && !answered);
        if (!answered) begin
          #0.5 rst_sys = 1'b1;
          repeat (reset_cycles) @(posedge clk_sys);
          #1 rst_sys = 1'b0;
        end
      end
      if (proc_reset_at_arrival) begin
        @(posedge clk_proc iff dut.u_cdc.req_meta != dut.u_cdc.req_sync);
        #1 rst_proc = 1'b1;
        proc_cycles(6);
        #1 rst_proc = 1'b0;
      end
    join
    if (result.outcome != OUTCOME_RESPONSE || cover_response_at_reset != count + 1)
      fail($sformatf("%h: no response in the first cycle of a system reset", address));
    else if (result.status !== status)
      fail($sformatf("%h answered in the first cycle of a system reset: status %0d, expected %0d", address,
                     result.status, status));
    else if (((result.rdata ^ rdata) & mask) != 0)
      fail($sformatf("%h answered in the first cycle of a system reset: %h, expected %h under %h", address,
                     result.rdata, rdata, mask));
    sys_cycles(2);
  endtask

  task automatic test_sys_reset_response();
    logic [23:0] address;
    logic [31:0] value;
    int          count;

    section = "system reset at a response";
    for (int round = 0; round < 2; round++) begin
      reset_at_response(1'b0, A_ID, '0, STATUS_OK, 32'h4C31_5447, '1);
      reset_at_response(1'b0, A_STATUS, '0, STATUS_OK, {24'b0, 1'b0, 5'b0, 1'b0, read_set}, 32'h83);
      reset_at_response(1'b1, A_ID, 32'h1, STATUS_BAD_ADDRESS);
      table_address(round, int'(!read_set), address);
      reset_at_response(1'b1, address, 32'h1, STATUS_OK);

      // processing write and read, executed once
      value = random_next();
      count = executions;
      reset_at_response(1'b1, A_SEED, value, STATUS_OK);
      if (executions != count + 1) fail($sformatf("SEED write answered at a reset executed %0d times",
                                                  executions - count));
      reset_at_response(1'b0, A_SEED, '0, STATUS_OK, value, 32'h1FF);

      // IN_RESET at once while STATUS[7] is 1, and after the closure for a sent access
      count = executions;
      @(posedge clk_proc) #1 rst_proc = 1'b1;
      wait (proc_in_reset);
      reset_at_response(1'b1, A_SEED, 32'h0AC, STATUS_IN_RESET);
      @(posedge clk_proc) #1 rst_proc = 1'b0;
      wait_proc_open();
      reset_at_response(1'b1, A_SEED, 32'h0AD, STATUS_IN_RESET, '0, '0, 1'b1);
      if (executions != count) fail("SEED write answered IN_RESET at a reset executed");
      wait_proc_open();
      check_shadow();
    end
  endtask

  task automatic test_both_resets();
    section = "both resets";
    fork
      sys_reset(5);
      proc_reset(5);
    join
    wait_proc_open();
    check_shadow();
  endtask

  task automatic test_timeout();
    result_t     result;
    int          count;
    logic [23:0] address;
    bit          old_set;

    section = "timeout";
    // the processing clock stops with an access pending and returns under reset
    @(posedge clk_proc);
    proc_clock_on = 1'b0;
    count = executions;
    @(posedge clk_sys);
    bus_access(1'b1, A_SEED, 32'h0AA, result);
    if (result.status != STATUS_TIMEOUT || result.response_cycle - result.accept_cycle != 1025)
      fail($sformatf("timeout: status %0d after %0d cycles", result.status,
                     result.response_cycle - result.accept_cycle));
    bus_access(1'b0, A_SEED, '0, result);
    if (result.status != STATUS_TIMEOUT || result.launched)
      fail("second access while stopped");
    expect_access(1'b0, A_ID, '0, STATUS_OK, 32'h4C31_5447, '1);
    expect_access(1'b0, A_STATUS, '0, STATUS_OK, 32'h0, 32'h80);
    rst_proc = 1'b1;
    proc_clock_on = 1'b1;
    proc_cycles(10);
    @(posedge clk_proc) #1 rst_proc = 1'b0;
    wait_proc_open();
    if (executions != count) fail("timed-out access executed after the reset");
    check_shadow();

    // a timed-out switch keeps the tables locked until it is resolved
    @(posedge clk_proc);
    proc_clock_on = 1'b0;
    @(posedge clk_sys);
    old_set = read_set;
    bus_access(1'b1, A_CTRL, 32'h3, result);
    if (result.status != STATUS_TIMEOUT) fail("switch timeout");
    table_address(0, int'(!old_set), address);
    expect_access(1'b1, address, 32'h1, STATUS_SET_IN_USE);
    rst_proc = 1'b1;
    proc_clock_on = 1'b1;
    proc_cycles(10);
    @(posedge clk_proc) #1 rst_proc = 1'b0;
    wait_proc_open();
    expect_access(1'b1, address, 32'h1, STATUS_OK);
    if (read_set != old_set) fail("timed-out switch ran");

    // and returns without a reset, so the stale access runs once
    @(posedge clk_proc);
    proc_clock_on = 1'b0;
    @(posedge clk_sys);
    bus_access(1'b1, A_SEED, 32'h055, result);
    if (result.status != STATUS_TIMEOUT) fail("second timeout");
    proc_clock_on = 1'b1;
    sys_cycles(20);
    if (!inflight_executed) fail("timed-out access did not run when the clock returned");
    write_ok(A_SEED, 32'h066);
    check_shadow();
  endtask

  // a write clearing RUN that times out leaves the system side's copy set
  task automatic test_run_timeout();
    result_t     result;
    logic [23:0] address;

    section = "RUN cleared by a timed-out write";
    write_ok(A_CTRL, 32'h1);
    @(posedge clk_proc);
    proc_clock_on = 1'b0;
    @(posedge clk_sys);
    bus_access(1'b1, A_CTRL, 32'h0, result);
    if (result.status != STATUS_TIMEOUT) fail("RUN write did not time out");
    proc_clock_on = 1'b1;
    proc_cycles(2 * DRAIN_CYCLES);
    if (run) fail("timed-out RUN write did not run");
    table_address(0, int'(read_set), address);
    expect_access(1'b1, address, 32'h1, STATUS_SET_IN_USE);
    write_ok(A_CTRL, 32'h0);
    expect_access(1'b1, address, 32'h1, STATUS_OK);
  endtask

  task automatic test_power_on();
    section = "power-on";
    #1;
    por      = 1'b1;
    rst_sys  = 1'b1;
    rst_proc = 1'b1;
    sys_cycles(8);
    @(posedge clk_sys) #1 por = 1'b0;
    sys_cycles(4);
    fork
      sys_reset(1);
      proc_reset(1);
    join
    inflight = 1'b0;
    shadow_defaults();
    wait_proc_open();
    check_shadow();
    expect_access(1'b0, A_STATUS, '0, STATUS_OK, 32'h0, 32'h83);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 32'd2654435761 + 32'd12345;
    shadow_defaults();

    // power-on
    repeat (6) @(posedge clk_proc);
    @(posedge clk_sys) #1 por = 1'b0;
    sys_cycles(4);
    fork
      sys_reset(1);
      proc_reset(1);
    join
    wait_proc_open();

    test_registers();
    test_bad_address();
    test_readout_registers();
    test_tables();
    test_counters();
    test_phase_sync();
    test_bc0_orbits();
    test_tables_stopped();
    test_switch_sequence();
    test_switch_race();
    test_switch_request_timing();
    test_proc_reset_traffic();
    test_proc_reset_execution();
    test_proc_reset_first_cycle();
    test_proc_reset_switch();
    test_sys_reset_traffic();
    test_sys_reset_switch();
    test_sys_reset_odd_toggle();
    test_sys_reset_response();
    test_both_resets();
    test_timeout();
    test_run_timeout();
    test_power_on();

    section = "coverage";
    if (cover_ok_then_reset == 0)           fail("no OK response just before a reset");
    if (cover_in_reset_launched == 0)       fail("no launched access ended IN_RESET");
    if (cover_in_reset_at_accept == 0)      fail("no immediate IN_RESET");
    if (cover_orphan == 0)                  fail("no access launched across a system reset");
    if (cover_timeout < 2)                  fail("timeouts not reached");
    if (cover_request_phase[0] == 0)        fail("no switch request in the release cycle");
    if (cover_request_phase[1] == 0)        fail("no switch request one cycle before a release");
    if (cover_request_phase[2] == 0)        fail("no switch request two cycles before a release");
    if (cover_short_gap == 0)               fail("no release suppressed after a resynchronization");
    if (cover_middle_gap == 0)              fail("no release suppressed for a period of 91 to 154 cycles");
    if (cover_resync_requested == 0)        fail("no PHASE_SYNC resynchronization");
    if (cover_resync_reference == 0)        fail("no change of the reference link");
    if (cover_first_cycle_match == 0)       fail("no match in the cycle after a frame head");
    if (cover_stopped_write == 0)           fail("no table write while stopped");
    if (cover_drain_refused == 0)           fail("no table write refused while draining");
    if (cover_reset_requested == 0)         fail("no reset with a requested switch");
    if (cover_reset_running == 0)           fail("no reset with a running switch");
    if (cover_set_in_use_race == 0)         fail("no table write racing a switch");
    if (traffic_lost == 0)                  fail("system resets met no traffic");
    if (cover_response_at_reset == 0)       fail("no response in the first cycle of a system reset");
    if (readout_expected < 4)               fail("fewer readout writes than the directed ones");
    if (cover_readout_other_write == 0)     fail("no write to another register under the readout check");
    if (cover_readout_dropped == 0)         fail("no readout write dropped by a processing reset");
    if (readout_pulses != readout_expected)
      fail($sformatf("%0d readout write pulses, expected %0d", readout_pulses, readout_expected));

    $display("launches %0d, executions %0d, releases %0d, table writes %0d, readout writes %0d", launches,
             executions, releases_seen, table_writes, readout_pulses);
    $display("traffic: ok %0d, in reset %0d, set in use %0d, lost %0d", traffic_responses[STATUS_OK],
             traffic_responses[STATUS_IN_RESET], traffic_responses[STATUS_SET_IN_USE], traffic_lost);
    $display("races: ok before reset %0d, in reset after launch %0d, orphans %0d, short gaps %0d, middle gaps %0d",
             cover_ok_then_reset, cover_in_reset_launched, cover_orphan, cover_short_gap, cover_middle_gap);
    $display("responses in the first cycle of a system reset: %0d", cover_response_at_reset);
    $display("processing register access, acceptance to response: %0d to %0d cycles", latency_low,
             latency_high);
    $display("switch requests at release, one and two cycles before: %0d %0d %0d",
             cover_request_phase[0], cover_request_phase[1], cover_request_phase[2]);
    if (errors != 0) $fatal(1, "tb_ctrl FAILED with %0d errors", errors);
    $display("tb_ctrl PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $display("bus %0d closed %0d reopening %0d aligned %0d proc %0d req_valid %0d ready %0d",
             dut.u_bus.bus_state, dut.u_bus.cdc_proc_closed, dut.u_bus.cdc_proc_reopening,
             dut.u_bus.cdc_aligned, dut.u_cdc.proc_state, req_valid, req_ready);
    $fatal(1, "tb_ctrl timed out in section %s", section);
  end

endmodule
