module dsr_line_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,

  input  logic [9:0]        width,
  input  logic [15:0]       height,
  input  logic              stripe_start,
  output logic              stripe_done,

  input  logic              live_valid,
  input  logic [63:0]       live_data,
  output logic              live_take,

  output logic              column_valid,
  input  logic              column_take,
  output logic [10:0][63:0] column_words,
  output logic [10:0]       column_pad,
  output logic              column_row_end,
  output logic              column_stripe_end
);

  localparam int BUFFERS = dsr_pkg::LINE_BUFFERS;
  localparam int RING = BUFFERS / 2;
  localparam logic [16:0] FLUSH_ROWS = 17'(dsr_pkg::FLUSH_ROWS);

  logic        active;
  logic        reading;
  logic [8:0]  read_x;
  logic [16:0] read_y;
  logic        read_live;
  logic        read_last_row;
  logic [10:0] read_pad;
  logic [2:0]  read_west;
  logic [2:0]  read_east;

  logic        output_full;
  logic [8:0]  output_x;
  logic        output_live;
  logic [10:0] output_pad;
  logic        output_row_end;
  logic        output_stripe_end;
  logic [2:0]  output_west;
  logic [2:0]  output_east;

  logic        held_full;
  logic [10:0] held_pad;
  logic        held_row_end;
  logic        held_stripe_end;
  logic [2:0]  held_west;
  logic [2:0]  held_east;

  logic        write_pending;
  logic [8:0]  write_x;
  logic [63:0] live_word;
  logic [63:0] east_word;

  logic [8:0]  last_column;
  logic [16:0] next_y;
  logic        next_live;
  logic        row_end;
  logic        conflict;
  logic        read_go;
  logic        capture;
  logic        move;
  logic        write_alone;
  logic        write_go;
  logic        finishing;
  logic [8:0]  address;
  logic        live_clk;
  logic        position_clk;
  logic        output_clk;
  logic        held_clk;
  logic        column_clk;

  logic [BUFFERS-1:0][63:0] rows;
  logic [RING-1:0][63:0]    west_rows;
  logic [RING-1:0][63:0]    east_rows;
  logic [RING-1:0][63:0]    west_column;
  logic [RING-1:0][63:0]    east_column;

  // The ten macros form two rings of five. The west ring (macros 0 to 4)
  // holds window rows 1 to 5 and takes the live row into macro read_west;
  // the east ring (macros 5 to 9) holds rows 6 to 10 and takes window row 5
  // into macro 5 + read_east. Both pointers step back by one at each row's
  // end, so each ring's oldest row is the one overwritten next.
  function automatic logic [2:0] step_back(input logic [2:0] pointer);
    return (pointer == 3'd0) ? 3'(RING - 1) : pointer - 3'd1;
  endfunction

  // Window rows 1 to 5 of a ring, from the macro after the pointer onwards,
  // by rotations of 1, 2 and 4 words modulo 5.
  function automatic logic [RING-1:0][63:0] rotate(input logic [RING-1:0][63:0] words,
                                                   input logic [2:0] pointer);
    logic [RING-1:0][63:0] by_none;
    logic [RING-1:0][63:0] by_one;
    logic [RING-1:0][63:0] by_two;
    logic [RING-1:0][63:0] by_four;
    for (int j = 0; j < RING; j++) begin
      by_none[j] = words[(j + 1) % RING];
    end
    for (int j = 0; j < RING; j++) begin
      by_one[j] = pointer[0] ? by_none[(j + 1) % RING] : by_none[j];
    end
    for (int j = 0; j < RING; j++) begin
      by_two[j] = pointer[1] ? by_one[(j + 2) % RING] : by_one[j];
    end
    for (int j = 0; j < RING; j++) begin
      by_four[j] = pointer[2] ? by_two[(j + 4) % RING] : by_two[j];
    end
    return by_four;
  endfunction

  // The read data reaches the read registers on the edge of the next slot, so
  // each write stores the column read before the current one, with the
  // pointers of the row it belongs to. A write still pending for the column
  // about to be read goes first (width 1).
  assign last_column = 9'(width - 10'd1);
  assign row_end = (read_x == last_column);
  assign conflict = write_pending && (write_x == read_x);
  assign read_go = reading && !output_full && !conflict && (live_valid || !read_live);
  assign capture = output_full && !held_full;
  assign move = held_full && !column_valid;
  assign write_alone = write_pending && !output_full && !held_full && (conflict || !reading);
  assign write_go = (capture && write_pending) || write_alone;
  assign finishing = active && !reading && !output_full && !held_full && !column_valid && !write_pending;
  assign address = read_go ? read_x : write_x;
  assign live_take = capture && output_live;

  assign west_rows = rows[RING-1:0];
  assign east_rows = rows[BUFFERS-1:RING];
  assign west_column = rotate(west_rows, held_west);
  assign east_column = rotate(east_rows, held_east);

  // The east ring's write data is window row 5 of the column register, so
  // the wire across the tile starts at a register. A write without a read
  // beside it therefore waits until its column has left the read registers.
  assign east_word = column_words[RING];

  // All ten macros are read in a read slot; a write slot enables only the
  // ring's macro under the write's pointer.
  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    logic [63:0] write_data;
    logic        selected;

    if (k < RING) begin : g_west
      assign write_data = live_word;
      assign selected = (held_west == 3'(k));
    end else begin : g_east
      assign write_data = east_word;
      assign selected = (held_east == 3'(k - RING));
    end

    dsr_sram u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .read       (read_go),
      .write      (write_go && selected),
      .address    (address),
      .write_data (write_data),
      .capture    (capture),
      .read_data  (rows[k])
    );
  end

  // live row register
  dsr_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_take),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_word <= live_data;
  end

  // row sequence
  assign next_y = read_y + 17'd1;
  assign next_live = (next_y < {1'b0, height});

  dsr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (read_go || stripe_start),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_x <= '0;
      read_y <= '0;
      read_live <= 1'b0;
      read_last_row <= 1'b0;
      read_pad <= '1;
      read_west <= '0;
      read_east <= '0;
    end else if (stripe_start) begin
      reading <= 1'b1;
      read_x <= '0;
      read_y <= '0;
      read_live <= 1'b1;
      read_last_row <= 1'b0;
      read_pad <= 11'b111_1111_1110;
      read_west <= '0;
      read_east <= '0;
    end else if (row_end) begin
      reading <= !read_last_row;
      read_x <= '0;
      read_y <= next_y;
      read_live <= next_live;
      read_last_row <= (next_y == {1'b0, height} + FLUSH_ROWS - 17'd1);
      read_pad <= {read_pad[9:0], !next_live};
      read_west <= step_back(read_west);
      read_east <= step_back(read_east);
    end else begin
      read_x <= read_x + 9'd1;
    end
  end

  // column in flight from the macro outputs to the read registers
  dsr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_x <= '0;
      output_live <= 1'b0;
      output_pad <= '1;
      output_row_end <= 1'b0;
      output_stripe_end <= 1'b0;
      output_west <= '0;
      output_east <= '0;
    end else begin
      output_x <= read_x;
      output_live <= read_live;
      output_pad <= read_pad;
      output_row_end <= row_end;
      output_stripe_end <= row_end && read_last_row;
      output_west <= read_west;
      output_east <= read_east;
    end
  end

  // column held in the read registers at the macro pins, with the pointers
  // of its row for the rotation and for its write
  dsr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pad <= '1;
      held_row_end <= 1'b0;
      held_stripe_end <= 1'b0;
      held_west <= '0;
      held_east <= '0;
      write_x <= '0;
    end else begin
      held_pad <= output_pad;
      held_row_end <= output_row_end;
      held_stripe_end <= output_stripe_end;
      held_west <= output_west;
      held_east <= output_east;
      write_x <= output_x;
    end
  end

  // column in window-row order, registered after the rotation
  dsr_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_words <= {east_column, west_column, live_word};
  end

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pad <= '1;
      column_row_end <= 1'b0;
      column_stripe_end <= 1'b0;
    end else begin
      column_pad <= held_pad;
      column_row_end <= held_row_end;
      column_stripe_end <= held_stripe_end;
    end
  end

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stripe_done <= 1'b0;
      output_full <= 1'b0;
      held_full <= 1'b0;
      column_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      active <= stripe_start || (active && !finishing);
      stripe_done <= finishing;
      output_full <= read_go || (output_full && !capture);
      held_full <= capture || (held_full && !move);
      column_valid <= move || (column_valid && !column_take);
      write_pending <= capture || (write_pending && !write_alone);
    end
  end

endmodule
