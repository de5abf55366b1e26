module dsr #(
  parameter logic [5:0] NODE = 6'd1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data
);

  logic               scan_enable;
  logic               core_reset_n;
  logic               ring_reset_n;

  logic               reg_write;
  logic               reg_read;
  logic [7:0]         reg_address;
  logic [31:0]        reg_write_data;
  logic [31:0]        reg_read_data;
  dsr_pkg::settings_t held;
  logic               offer_start;
  logic               set_valid;
  logic               offer_busy;
  dsr_pkg::status_t   ring_status;
  dsr_pkg::settings_t shadow;
  logic               shadow_new;
  logic               shadow_take;
  dsr_pkg::status_t   core_status;

  logic [9:0]         width;
  logic [15:0]        height;
  logic [4:0]         iterations;
  logic               stripe_start;
  logic               stripe_done;
  logic               stream_idle;
  logic               tile_idle;
  logic               live_valid;
  logic [63:0]        live_data;
  logic               live_take;

  logic               column_valid;
  logic               column_take;
  logic [10:0][63:0]  column_words;
  logic [10:0]        column_pad;
  logic               column_row_end;
  logic               column_stripe_end;

  logic               col_valid;
  logic               col_ready;
  logic               col_pad_column;
  logic [10:0]        col_pad;
  logic [10:0]        col_raw;
  logic [10:0][15:0]  col_luma;
  logic [10:0][47:0]  col_color;
  logic [14:0]        col_ir;

  logic               tile_valid;
  logic               tile_ready;
  logic [10:0]        tile_pad;
  logic [10:0]        tile_raw;
  logic [10:0][15:0]  tile_luma;
  logic [10:0][47:0]  tile_color;
  logic [14:0]        tile_ir;
  logic [8:0]         tile_mask;

  logic [dsr_pkg::WINDOW_COLUMNS/2-1:0]       emit_valid;
  logic [dsr_pkg::WINDOW_COLUMNS/2-1:0][63:0] emit_data;
  logic               room_one;
  logic               room_half;

  // scan chains are stitched in layout
  logic [7:0]         unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // scan enable, qualified by the test mode
  dsr_scan_enable u_scan_enable (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_enable (scan_enable)
  );

  // resets
  dsr_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  dsr_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  // ring side
  dsr_ring_node #(
    .NODE (NODE)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  dsr_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_enable),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .held           (held),
    .offer_start    (offer_start),
    .set_valid      (set_valid),
    .offer_busy     (offer_busy),
    .status         (ring_status)
  );

  dsr_cfg_cdc u_cfg_cdc (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_reset_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_enable),
    .held        (held),
    .offer_start (offer_start),
    .set_valid   (set_valid),
    .offer_busy  (offer_busy),
    .status      (ring_status),
    .shadow      (shadow),
    .shadow_new  (shadow_new),
    .shadow_take (shadow_take),
    .core_status (core_status)
  );

  // stream
  dsr_front_end u_front_end (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_enable),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .shadow       (shadow),
    .shadow_new   (shadow_new),
    .shadow_take  (shadow_take),
    .status       (core_status),
    .width        (width),
    .height       (height),
    .iterations   (iterations),
    .stripe_start (stripe_start),
    .stripe_done  (stripe_done),
    .stream_idle  (stream_idle),
    .tile_idle    (tile_idle),
    .live_valid   (live_valid),
    .live_data    (live_data),
    .live_take    (live_take)
  );

  dsr_line_buffer u_line_buffer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_enable),
    .width             (width),
    .height            (height),
    .stripe_start      (stripe_start),
    .stripe_done       (stripe_done),
    .live_valid        (live_valid),
    .live_data         (live_data),
    .live_take         (live_take),
    .column_valid      (column_valid),
    .column_take       (column_take),
    .column_words      (column_words),
    .column_pad        (column_pad),
    .column_row_end    (column_row_end),
    .column_stripe_end (column_stripe_end)
  );

  dsr_column_load u_column_load (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_enable),
    .column_valid      (column_valid),
    .column_take       (column_take),
    .column_words      (column_words),
    .column_pad        (column_pad),
    .column_row_end    (column_row_end),
    .column_stripe_end (column_stripe_end),
    .stream_idle       (stream_idle),
    .col_valid         (col_valid),
    .col_ready         (col_ready),
    .col_pad_column    (col_pad_column),
    .col_pad           (col_pad),
    .col_raw           (col_raw),
    .col_luma          (col_luma),
    .col_color         (col_color),
    .col_ir            (col_ir)
  );

  // window
  dsr_dilate u_dilate (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_enable),
    .col_valid      (col_valid),
    .col_ready      (col_ready),
    .col_pad_column (col_pad_column),
    .col_pad        (col_pad),
    .col_raw        (col_raw),
    .col_luma       (col_luma),
    .col_color      (col_color),
    .col_ir         (col_ir),
    .column_valid   (tile_valid),
    .column_ready   (tile_ready),
    .column_pad     (tile_pad),
    .column_raw     (tile_raw),
    .column_luma    (tile_luma),
    .column_color   (tile_color),
    .column_ir      (tile_ir),
    .column_mask    (tile_mask)
  );

  dsr_tile u_tile (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_enable),
    .iterations   (iterations),
    .column_valid (tile_valid),
    .column_ready (tile_ready),
    .column_pad   (tile_pad),
    .column_raw   (tile_raw),
    .column_luma  (tile_luma),
    .column_color (tile_color),
    .column_ir    (tile_ir),
    .column_mask  (tile_mask),
    .emit_valid   (emit_valid),
    .emit_data    (emit_data),
    .room_one     (room_one),
    .room_half    (room_half),
    .tile_idle    (tile_idle)
  );

  dsr_output u_output (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_enable),
    .emit_valid (emit_valid),
    .emit_data  (emit_data),
    .room_one   (room_one),
    .room_half  (room_half),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

endmodule
