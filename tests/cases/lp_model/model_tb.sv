// Unit testbench of the low-power revision's SRAM model behind a latch-based clock gate.
`timescale 1ns / 1ps

module model_tb;

  localparam logic [127:0] DATA_A = {4{32'h0a11_0a11}};
  localparam logic [127:0] DATA_B = {4{32'h0b22_0b22}};
  localparam logic [127:0] DATA_C = {4{32'h0c33_0c33}};
  localparam logic [127:0] DATA_D = {4{32'h0d44_0d44}};
  localparam logic [127:0] EXPIRED_DATA = {1'b1, 63'd0, 1'b1, 63'd0};

  realtime      period_ns = 0.8888;
  logic         clk = 1'b1;
  logic         enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic         test_enable = 1'b0;
  logic         enable_latched;
  logic         ram_clk;
  logic [127:0] read_data;
  logic         unknown_probe = 1'bx;  // known in a two-state simulator
  bit           four_state;
  int           errors = 0;
  int           accesses = 0;

  // CLOCK AND GATE
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign ram_clk = clk & enable_latched;

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // DRIVE AND SAMPLE
  // Inputs change at the falling edge, away from the SRAM's edge in both simulators, and read data
  // is sampled at the rising edge as a register takes it.
  task automatic drive(input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] data,
                       input logic open_gate = 1'b0);
    @(negedge clk);
    enable = ce;
    write_enable = we;
    address = addr;
    write_data = data;
    test_enable = open_gate;
    @(posedge clk);
    if (ce === 1'b1)
      accesses++;
  endtask

  task automatic idle();
    drive(1'b0, 1'b0, 8'd0, '0);
  endtask

  task automatic expect_data(input string what, input logic [127:0] expected);
    if (read_data !== expected) begin
      errors++;
      $display("MODEL FAIL %0.3f ns: %s reads %h, expected %h", $realtime, what, read_data, expected);
    end
  endtask

  task automatic expect_unknown(input string what);
    if (!$isunknown(read_data)) begin
      errors++;
      $display("MODEL FAIL %0.3f ns: %s reads %h, expected unknown data", $realtime, what, read_data);
    end
  endtask

  // CASES
  initial begin
    four_state = $isunknown(unknown_probe);
    idle();
    idle();
    expect_data("read data before the first access", EXPIRED_DATA);

    // write then read back
    drive(1'b1, 1'b1, 8'd5, DATA_A);
    drive(1'b1, 1'b1, 8'd6, DATA_B);
    idle();
    idle();
    drive(1'b1, 1'b0, 8'd5, '0);
    idle();
    expect_data("read of address 5 at the next edge", DATA_A);
    $display("write then read back: done");

    // consecutive reads, each valid at the next edge while the hold is moved on
    drive(1'b1, 1'b0, 8'd6, '0);
    drive(1'b1, 1'b0, 8'd5, '0);
    expect_data("first of four consecutive reads", DATA_B);
    drive(1'b1, 1'b0, 8'd6, '0);
    expect_data("second of four consecutive reads", DATA_A);
    drive(1'b1, 1'b0, 8'd5, '0);
    expect_data("third of four consecutive reads", DATA_B);
    idle();
    expect_data("fourth of four consecutive reads", DATA_A);
    $display("consecutive reads: done");

    // read before write
    drive(1'b1, 1'b1, 8'd5, DATA_C);
    idle();
    expect_data("write of address 5", DATA_A);
    drive(1'b1, 1'b0, 8'd5, '0);
    idle();
    expect_data("read of address 5 after its write", DATA_C);
    $display("read before write: done");

    // late capture: valid one period after the access, the expired word two periods after it
    drive(1'b1, 1'b0, 8'd6, '0);
    idle();
    expect_data("capture one period after the access", DATA_B);
    idle();
    expect_data("capture two periods after the access", EXPIRED_DATA);
    $display("late capture: done");

    // Unknown enable, through the gate and then with the gate held open. Neither may raise the
    // model's error, write the memory, count as an access or give known read data, even after the
    // hold has run out.
    if (four_state) begin
      drive(1'bx, 1'b1, 8'd5, DATA_D);
      idle();
      expect_unknown("capture after an edge with the enable unknown");
      idle();
      expect_unknown("capture two periods after an edge with the enable unknown");
      drive(1'bx, 1'b1, 8'd5, DATA_D, 1'b1);
      idle();
      expect_unknown("capture after an open gate with the enable unknown");
      drive(1'b1, 1'b0, 8'd5, '0);
      idle();
      expect_data("read of address 5 after the unknown enables", DATA_C);
      $display("unknown enable: done");
    end else begin
      $display("unknown enable: not checked, the simulator has two states");
    end

    // An open gate with the enable low must raise the model's error, so this run ends without a
    // verdict of its own.
    if ($test$plusargs("open_gate")) begin
      drive(1'b0, 1'b0, 8'd0, '0, 1'b1);
      idle();
      $display("open gate: the SRAM was clocked once without an access");
      $finish;
    end

    $display("MODEL ACCESSES %0d", accesses);
    if (errors == 0)
      $display("MODEL PASS");
    else
      $error("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
