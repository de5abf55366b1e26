module dsr_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 7.8125ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime RING_PHASE = 6.1ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;
  localparam logic [5:0] NODE = 6'd1;

  // a small stripe with a dark infrared pixel now and then
  localparam int WIDTH = 8;
  localparam int HEIGHT = 6;
  localparam int ITERATIONS = 4;
  localparam logic [15:0] THRESHOLD = 16'h1000;
  localparam logic [2:0] AVG_SHIFT = 3'd2;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic in_valid = 1'b1;
  logic [63:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_ready = 1'b1;

  // +stall_output holds out_ready low, so that no word can leave: the
  // check must then fail.
  initial begin
    if ($test$plusargs("stall_output")) begin
      out_ready = 1'b0;
    end
  end
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0] scan_out;

  dsr u_dsr (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // input words
  int accepted = 0;
  int delivered = 0;

  function automatic logic [63:0] pixel(input int index);
    logic [15:0] level;
    logic [15:0] infrared;
    level = 16'(16'h2000 + 16'h0111 * (index % 13));
    infrared = (index % 11 == 5) ? 16'h0040 : 16'h9000;
    return {infrared, level, level + 16'h0100, level + 16'h0200};
  endfunction

  assign in_data = pixel(accepted);

  always @(posedge core_clk) begin
    if (in_valid && in_ready === 1'b1) begin
      accepted <= accepted + 1;
    end
    if (out_valid === 1'b1 && out_ready) begin
      delivered <= delivered + 1;
    end
  end

  // checks
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_in_ready = 0;
  int unknown_out_valid = 0;
  int unknown_ring_out_valid = 0;
  realtime first_unknown = -1;

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(in_ready)) begin
        unknown_in_ready++;
      end
      if ($isunknown(out_valid)) begin
        unknown_out_valid++;
      end
      if (($isunknown(in_ready) || $isunknown(out_valid)) && first_unknown < 0) begin
        first_unknown = $realtime;
      end
    end
  end

  // The forwarding register has no reset, so ring_out_valid is known only
  // once a ring edge has copied ring_in_valid.
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_ring_out_valid++;
        if (first_unknown < 0) begin
          first_unknown = $realtime;
        end
      end
    end
  end

  // ring frames
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd1, NODE, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    // both resets at their minimum length, from the power-up state
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_checking = 1'b1;
        repeat (RESET_CYCLES - 1) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    @(posedge ring_clk);
    ring_checking = 1'b1;

    // one set, committed once serving has begun
    repeat (6) @(negedge ring_clk);
    ring_write(8'h01, 32'h0000_0000);
    ring_write(8'h02, {13'd0, AVG_SHIFT, THRESHOLD});
    ring_write(8'h03, {16'(HEIGHT), 6'd0, 10'(WIDTH)});
    ring_write(8'h04, 32'(ITERATIONS));
    ring_write(8'h05, 32'd1);

    repeat (CHECK_CYCLES) @(negedge core_clk);

    $display("reset X check: %0d core samples, %0d ring samples, %0d words accepted, %0d delivered",
             core_samples, ring_samples, accepted, delivered);
    $display("reset X check: unknown in_ready %0d, out_valid %0d, ring_out_valid %0d",
             unknown_in_ready, unknown_out_valid, unknown_ring_out_valid);
    if (unknown_in_ready + unknown_out_valid + unknown_ring_out_valid != 0) begin
      $error("reset X check: FAIL, first unknown control output at %.3f ns", first_unknown);
    end else if (accepted == 0 || delivered == 0) begin
      $error("reset X check: FAIL, no word went through after reset");
    end else begin
      $display("reset X check: PASS");
    end
    $finish;
  end

endmodule
