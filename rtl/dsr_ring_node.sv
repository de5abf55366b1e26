module dsr_ring_node #(
  parameter logic [5:0] NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

  logic       serving;
  logic [1:0] command;
  logic       addressed;
  logic [47:0] forwarded;
  logic        answered;
  logic [31:0] read_data;

  // no gated bank in the node
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // serving resumes a cycle after the registers leave reset, which is the
  // fourth ring_clk edge after the reset port is released
  always_ff @(posedge ring_clk) begin
    serving <= ring_rst_n;
  end

  // frame decode
  assign command = ring_in_data[47:46];
  assign addressed = serving && ring_rst_n && ring_in_valid && ring_in_data[45:40] == NODE;
  assign reg_write = addressed && command == COMMAND_WRITE;
  assign reg_read = addressed && command == COMMAND_READ;
  assign reg_address = ring_in_data[39:32];
  assign reg_write_data = ring_in_data[31:0];

  // forwarding registers, without reset. ring_rst_n is asserted
  // asynchronously and reaches reg_read, so a single flop takes the decision
  // to answer, and every response bit is selected by it after the registers.
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    forwarded <= ring_in_data;
    answered <= reg_read;
    read_data <= reg_read_data;
  end

  assign ring_out_data = answered ? {COMMAND_RESPONSE, forwarded[45:32], read_data} : forwarded;

endmodule
