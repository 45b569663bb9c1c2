`timescale 1ns / 1ps

module tb_lane_rules;
  import l1t_pkg::*;

  logic clk_proc = 1'b0;
  logic rst_proc = 1'b1;

  always #4.167 clk_proc = ~clk_proc;

  logic [LANE_FIELD_BITS-1:0] field = '0;
  logic                       active = 1'b0;
  logic                       row_start = 1'b0;
  logic                       key_valid;
  logic [KEY_BITS-1:0]        key;
  logic [3:0]                 key_slot;
  logic [COLUMNS*10-1:0]      read_columns;
  logic [FLAG_BITS-1:0]       read_flags;

  cluster_lane dut (
    .clk_proc     (clk_proc),
    .rst_proc     (rst_proc),
    .port_a       ('0),
    .port_b_sum   ('0),
    .field        (field),
    .active       (active),
    .parity       (1'b0),
    .row_start    (row_start),
    .seed         (9'd1),
    .emf0         ('0),
    .emf1         ('0),
    .iso0         ('0),
    .iso1         ('0),
    .key_valid    (key_valid),
    .key          (key),
    .key_slot     (key_slot),
    .free_valid   (1'b0),
    .free_slot    ('0),
    .read_hit     (1'b0),
    .read_address ('0),
    .read_columns (read_columns),
    .flag_hit     (1'b0),
    .flag_address ('0),
    .read_flags   (read_flags)
  );

  // a valid row with the center role in the columns of centers and a losing
  // neighbor in the columns of neighbors
  function automatic logic [LANE_FIELD_BITS-1:0] lane_row(
    input logic last, input logic [COLUMNS-1:0] centers, input logic [COLUMNS-1:0] neighbors
  );
    logic [LANE_FIELD_BITS-1:0] value = '0;
    value[179]     = 1'b1;
    value[178]     = last;
    value[177:168] = 10'd300;
    for (int c = 0; c < COLUMNS; c++)
      if (centers[c]) value[60 + 5 * c +: 3] = ROLE_CENTER;
      else if (neighbors[c]) value[60 + 5 * c +: 3] = ROLE_NB_LOSE;
    return value;
  endfunction

  // roles are not cleared in a row without an evaluation
  function automatic logic [LANE_FIELD_BITS-1:0] idle_row();
    logic [LANE_FIELD_BITS-1:0] value = lane_row(1'b0, 20'h00081, 20'h00006);
    value[179] = 1'b0;
    return value;
  endfunction

  task automatic present(input string label, input logic [LANE_FIELD_BITS-1:0] value);
    if (label != "") $display("%0t: %s", $time, label);
    @(negedge clk_proc);
    field     = value;
    active    = 1'b1;
    row_start = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk_proc);
    rst_proc = 1'b0;

    // rows that keep the rules
    @(negedge clk_proc);
    field     = lane_row(1'b1, 20'h00001, 20'h00006);
    active    = 1'b1;
    row_start = 1'b1;
    present("", lane_row(1'b0, 20'h00008, 20'h00010));
    present("", lane_row(1'b1, 20'h00008, 20'h00060));
    present("", idle_row());
    present("", lane_row(1'b1, 20'h80000, 20'h00000));
    present("", idle_row());

    // one broken rule at a time, each separated by an idle row
    present("plant: two center columns", lane_row(1'b1, 20'h00081, 20'h00002));
    present("", idle_row());
    present("", lane_row(1'b0, 20'h00008, 20'h00010));
    present("plant: no center in the second row", lane_row(1'b1, 20'h00000, 20'h00040));
    present("", idle_row());
    present("plant: no center in the first row", lane_row(1'b0, 20'h00000, 20'h00010));
    present("", lane_row(1'b1, 20'h00008, 20'h00020));
    present("", idle_row());
    present("", lane_row(1'b0, 20'h00008, 20'h00100));
    present("plant: one core column in both rows", lane_row(1'b1, 20'h00008, 20'h00100));
    present("", idle_row());

    // the roles of a row without an evaluation are never checked
    present("", idle_row());
    @(negedge clk_proc);
    active = 1'b0;
    field  = lane_row(1'b0, 20'h00081, 20'h00000);
    repeat (4) @(negedge clk_proc);
    $display("tb_lane_rules: done");
    $finish;
  end

endmodule
