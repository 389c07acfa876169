// Write, overwrite and hold test of the three macro models in tb/sram
`timescale 1ns/1ps
module sram_model_test;

  localparam logic [255:0] FIRST = {8{32'hF0F0_A5A5}};
  localparam logic [255:0] SECOND = {8{32'h0F0F_3C3C}};

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wd = '0;
  logic [255:0] rd_wide;
  logic [127:0] rd_mid;
  logic [63:0]  rd_narrow;
  int           errors = 0;

  always #0.5 clk = ~clk;

  fakeram7_64x256 u_wide (
    .rd_out(rd_wide), .addr_in(addr[5:0]), .we_in(we), .wd_in(wd), .clk(clk), .ce_in(ce)
  );

  fakeram_256x128 u_mid (
    .rd_out(rd_mid), .addr_in(addr), .we_in(we), .wd_in(wd[127:0]), .clk(clk), .ce_in(ce)
  );

  fakeram7_128x64 u_narrow (
    .rd_out(rd_narrow), .addr_in(addr[6:0]), .we_in(we), .wd_in(wd[63:0]), .clk(clk), .ce_in(ce)
  );

  task automatic access(input logic c, input logic w, input logic [7:0] a, input logic [255:0] d);
    @(negedge clk);
    ce = c;
    we = w;
    addr = a;
    wd = d;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_word(input logic [255:0] word, input string step);
    if (rd_wide !== word || rd_mid !== word[127:0] || rd_narrow !== word[63:0]) begin
      $error("BENCH FAIL %s: read %h / %h / %h, expected %h", step, rd_wide, rd_mid, rd_narrow, word);
      errors++;
    end
  endtask

  initial begin
    access(1'b1, 1'b1, 8'd37, FIRST);
    access(1'b1, 1'b1, 8'd37, SECOND);
    expect_word(FIRST, "overwrite returns the old word");

    access(1'b1, 1'b0, 8'd37, '0);
    expect_word(SECOND, "read after overwrite");

    access(1'b0, 1'b1, 8'd37, '1);
    access(1'b0, 1'b0, 8'd12, '0);
    expect_word(SECOND, "output holds while ce_in is low");

    access(1'b1, 1'b0, 8'd37, '0);
    expect_word(SECOND, "write with ce_in low is ignored");

    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
