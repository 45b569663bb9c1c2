module col_program
  import l1t_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                                     clk_proc,
  input  logic                                     rst_proc,
  input  logic                                     clk_sys,
  input  logic                                     rst_sys,

  input  logic                                     tbl_we,
  input  logic [23:0]                              tbl_addr,
  input  logic [17:0]                              tbl_wdata,

  input  logic                                     event_release,
  input  logic [1:0]                               gather_area,
  input  logic                                     event_parity,

  output logic                                     read_half,
  output logic [ROWS-1:0][3:0]                     read_slot_a,
  output logic [ROWS-1:0][3:0]                     read_slot_b,

  output logic [LANES-1:0][SLOT_FIELD_BITS-1:0]    slot_bits,
  output logic                                     row_parity
);

  localparam int FIELD_BITS = ROWS * RAM_FIELD_BITS;
  localparam int SLOT_BITS  = LANES * SLOT_FIELD_BITS;
  localparam logic [6:0] LAST_ROW = 7'(WINDOW - 1);

  // The row counter holds row t in R + 86 + t. The field memory is read in
  // the next cycle and its output registered twice, so the store registers
  // the addresses in R + 89 + t and presents them at R + 90 + t. The release
  // is registered here first, which costs one count.
  localparam int ROW_LEAD    = 4;
  localparam int START_COUNT = GATHER_START - ROW_LEAD - 2;

  if (START_COUNT >= EVENT_CYCLES) begin : g_start_check
    $error("col_program: a gather must start before the next release");
  end

  // program writes
  // The column's own copy of the table-write network holds each write until
  // the next one for this column, so only the write strobes need the decode.
  logic        program_select;
  logic        field_write;
  logic        slot_write;
  logic        write_high;
  logic        write_upper;
  logic [8:0]  write_row;
  logic [17:0] write_data;

  assign program_select = tbl_we && tbl_addr[23:17] == 7'h08 && tbl_addr[16:12] == 5'(COLUMN);

  always_ff @(posedge clk_sys) begin
    field_write <= !rst_sys && program_select && tbl_addr[11:10] == 2'd0;
    slot_write  <= !rst_sys && program_select && (tbl_addr[11:10] == 2'd1 || tbl_addr[11:10] == 2'd2);
    write_upper <= tbl_addr[11:10] == 2'd2;
    write_high  <= tbl_addr[0];
    write_row   <= tbl_addr[9:1];
    write_data  <= tbl_wdata;
  end

  // bits [35:32] of memory 0 are zero in every program word and are not kept
  // The blocks keep their output register, so one fabric register beside the
  // loads is enough for the route from the block.
  logic [FIELD_BITS-1:0] field_near;
  logic [SLOT_BITS-1:0]  slot_near;
  logic [8:0]            field_address;
  logic [8:0]            slot_address;

`ifdef SYNTHESIS
  logic [3:0]  write_bytes;
  logic [35:0] field_out;
  logic [71:0] slot_out;

  assign write_bytes = write_high ? 4'b1100 : 4'b0011;

  program_block field_block (
    .clk_write(clk_sys), .write_enable(field_write), .write_bytes(write_bytes),
    .write_address(write_row), .write_data(write_data),
    .clk_read(clk_proc), .read_address(field_address), .read_data(field_out)
  );

  for (genvar k = 0; k < 2; k++) begin : g_slot_block
    program_block slot_block (
      .clk_write(clk_sys), .write_enable(slot_write && write_upper == k), .write_bytes(write_bytes),
      .write_address(write_row), .write_data(write_data),
      .clk_read(clk_proc), .read_address(slot_address), .read_data(slot_out[36 * k +: 36])
    );
  end

  assign field_near = field_out[FIELD_BITS-1:0];
  assign slot_near  = slot_out;
`else
  (* ram_style = "block", no_rw_check *) logic [FIELD_BITS-1:0] field_memory [512];
  (* ram_style = "block", no_rw_check *) logic [SLOT_BITS-1:0]  slot_memory [512];

  always_ff @(posedge clk_sys) begin
    if (field_write && !write_high)
      field_memory[write_row][17:0] <= write_data;
    if (field_write && write_high)
      field_memory[write_row][FIELD_BITS-1:18] <= write_data[FIELD_BITS-19:0];
    for (int k = 0; k < 4; k++)
      if (slot_write && {write_upper, write_high} == 2'(k))
        slot_memory[write_row][18 * k +: 18] <= write_data;
  end

  logic [FIELD_BITS-1:0] field_read;
  logic [SLOT_BITS-1:0]  slot_read;

  always_ff @(posedge clk_proc) begin
    field_read <= field_memory[field_address];
    field_near <= field_read;
    slot_read  <= slot_memory[slot_address];
    slot_near  <= slot_read;
  end
`endif

  // event start, registered beside the column
  logic       release_local;
  logic [1:0] area_local;
  logic       parity_local;

  always_ff @(posedge clk_proc) begin
    release_local <= !rst_proc && event_release;
    area_local    <= gather_area;
    parity_local  <= event_parity;
  end

  // gather start
  logic       pending;
  logic [6:0] pending_count;
  logic [1:0] pending_area;
  logic       pending_half;
  logic       start;

  // start is registered, a cycle after the count it decodes
  always_ff @(posedge clk_proc) begin
    start <= !rst_proc && !release_local && pending && pending_count == 7'(START_COUNT - 1);

    if (rst_proc)
      pending <= 1'b0;
    else if (release_local)
      pending <= 1'b1;
    else if (start)
      pending <= 1'b0;

    if (release_local) begin
      pending_count <= 7'd1;
      pending_area  <= area_local;
      pending_half  <= parity_local;
    end else if (pending) begin
      pending_count <= pending_count + 7'd1;
    end
  end

  // row counter
  logic       row_active;
  logic [6:0] row;
  logic [1:0] row_area;
  logic       row_half;

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      row_active <= 1'b0;
    else if (start)
      row_active <= 1'b1;
    else if (row == LAST_ROW)
      row_active <= 1'b0;

    if (start) begin
      row      <= '0;
      row_area <= pending_area;
      row_half <= pending_half;
    end else if (row_active) begin
      row <= row + 7'd1;
    end
  end

  // RAM fields, read three cycles ahead of the slot bits
  logic [FIELD_BITS-1:0] field_row;
  logic [2:0][8:0]       address_delay;
  logic [4:0]            active_delay;
  logic [4:0]            half_delay;

  assign field_address = {row_area, row};
  assign slot_address  = address_delay[2];

  always_ff @(posedge clk_proc) begin
    field_row     <= field_near;
    address_delay <= {address_delay[1:0], row_area, row};
    active_delay  <= {active_delay[3:0], row_active && !rst_proc};
    half_delay    <= {half_delay[3:0], row_half};
  end

  assign read_half = half_delay[2];

  for (genvar k = 0; k < ROWS; k++) begin : g_field
    assign read_slot_a[k] = field_row[RAM_FIELD_BITS * k + 4 +: 4];
    assign read_slot_b[k] = field_row[RAM_FIELD_BITS * k +: 4];
  end

  // slot bits, with the port words
  always_ff @(posedge clk_proc) begin
    slot_bits  <= active_delay[4] ? slot_near : '0;
    row_parity <= half_delay[4];
  end

endmodule

`ifdef SYNTHESIS
// 512 x 36 block for a column's program: written from the system clock 18 bits
// at a time, read on the processing clock through the block's output register.
// Both register modes are set, because the wide arrangement reads both halves
// through port B and its primitive has one register mode.
module program_block (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [3:0]  write_bytes,
  input  logic [8:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        clk_read,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

  logic [13:0] pins_write, pins_read;

  assign pins_write = {write_address, 1'b0, write_bytes};
  assign pins_read  = {read_address, 5'd0};

  DP16KD #(
    .DATA_WIDTH_A (36),
    .DATA_WIDTH_B (36),
    .REGMODE_A    ("OUTREG"),
    .REGMODE_B    ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .GSR          ("DISABLED")
  ) block (
    .CLKA (clk_write),
    .CLKB (clk_read),
    .CEA  (1'b1),
    .CEB  (1'b1),
    .OCEA (1'b1),
    .OCEB (1'b1),
    .RSTA (1'b0),
    .RSTB (1'b0),
    .WEA  (write_enable),
    .WEB  (1'b0),
    .CSA0 (1'b0),
    .CSA1 (1'b0),
    .CSA2 (1'b0),
    .CSB0 (1'b0),
    .CSB1 (1'b0),
    .CSB2 (1'b0),
    .ADA0 (pins_write[0]),
    .ADA1 (pins_write[1]),
    .ADA2 (pins_write[2]),
    .ADA3 (pins_write[3]),
    .ADA4 (pins_write[4]),
    .ADA5 (pins_write[5]),
    .ADA6 (pins_write[6]),
    .ADA7 (pins_write[7]),
    .ADA8 (pins_write[8]),
    .ADA9 (pins_write[9]),
    .ADA10(pins_write[10]),
    .ADA11(pins_write[11]),
    .ADA12(pins_write[12]),
    .ADA13(pins_write[13]),
    .ADB0 (pins_read[0]),
    .ADB1 (pins_read[1]),
    .ADB2 (pins_read[2]),
    .ADB3 (pins_read[3]),
    .ADB4 (pins_read[4]),
    .ADB5 (pins_read[5]),
    .ADB6 (pins_read[6]),
    .ADB7 (pins_read[7]),
    .ADB8 (pins_read[8]),
    .ADB9 (pins_read[9]),
    .ADB10(pins_read[10]),
    .ADB11(pins_read[11]),
    .ADB12(pins_read[12]),
    .ADB13(pins_read[13]),
    .DIA0 (write_data[0]),
    .DIA1 (write_data[1]),
    .DIA2 (write_data[2]),
    .DIA3 (write_data[3]),
    .DIA4 (write_data[4]),
    .DIA5 (write_data[5]),
    .DIA6 (write_data[6]),
    .DIA7 (write_data[7]),
    .DIA8 (write_data[8]),
    .DIA9 (write_data[9]),
    .DIA10(write_data[10]),
    .DIA11(write_data[11]),
    .DIA12(write_data[12]),
    .DIA13(write_data[13]),
    .DIA14(write_data[14]),
    .DIA15(write_data[15]),
    .DIA16(write_data[16]),
    .DIA17(write_data[17]),
    .DIB0 (write_data[0]),
    .DIB1 (write_data[1]),
    .DIB2 (write_data[2]),
    .DIB3 (write_data[3]),
    .DIB4 (write_data[4]),
    .DIB5 (write_data[5]),
    .DIB6 (write_data[6]),
    .DIB7 (write_data[7]),
    .DIB8 (write_data[8]),
    .DIB9 (write_data[9]),
    .DIB10(write_data[10]),
    .DIB11(write_data[11]),
    .DIB12(write_data[12]),
    .DIB13(write_data[13]),
    .DIB14(write_data[14]),
    .DIB15(write_data[15]),
    .DIB16(write_data[16]),
    .DIB17(write_data[17]),
    .DOA0 (read_data[0]),
    .DOA1 (read_data[1]),
    .DOA2 (read_data[2]),
    .DOA3 (read_data[3]),
    .DOA4 (read_data[4]),
    .DOA5 (read_data[5]),
    .DOA6 (read_data[6]),
    .DOA7 (read_data[7]),
    .DOA8 (read_data[8]),
    .DOA9 (read_data[9]),
    .DOA10(read_data[10]),
    .DOA11(read_data[11]),
    .DOA12(read_data[12]),
    .DOA13(read_data[13]),
    .DOA14(read_data[14]),
    .DOA15(read_data[15]),
    .DOA16(read_data[16]),
    .DOA17(read_data[17]),
    .DOB0 (read_data[18]),
    .DOB1 (read_data[19]),
    .DOB2 (read_data[20]),
    .DOB3 (read_data[21]),
    .DOB4 (read_data[22]),
    .DOB5 (read_data[23]),
    .DOB6 (read_data[24]),
    .DOB7 (read_data[25]),
    .DOB8 (read_data[26]),
    .DOB9 (read_data[27]),
    .DOB10(read_data[28]),
    .DOB11(read_data[29]),
    .DOB12(read_data[30]),
    .DOB13(read_data[31]),
    .DOB14(read_data[32]),
    .DOB15(read_data[33]),
    .DOB16(read_data[34]),
    .DOB17(read_data[35])
  );

endmodule
`endif
