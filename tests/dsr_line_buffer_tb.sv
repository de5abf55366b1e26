module dsr_line_buffer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BUFFERS = 10;
  localparam int RING = 5;
  localparam int WINDOW_ROWS = 11;
  localparam int FLUSH_ROWS = 5;
  localparam real PERIOD = 7.8125;
  localparam int RESET_CYCLES = 6;
  localparam int MESSAGES_PER_CHECK = 4;
  localparam int FAILURE_LIMIT = 200;
  localparam int STUCK_CYCLES = 4000;
  // A column's read registers load on the edge after its read slot and the
  // column register on the next, so with column_take high it is taken on
  // the third edge after the read slot.
  localparam int LATENCY = 3;

  typedef enum int {
    COLUMN_WORDS,
    COLUMN_PAD,
    COLUMN_FLAGS,
    STRIPE_COUNT,
    READ_SLOT,
    WRITE_PAIR,
    WRITE_MACRO,
    WRITE_ENABLE,
    WRITE_COLUMN,
    IDLE_ENABLE,
    RING_DATA,
    RING_DATA_CHANGE,
    HANDSHAKE,
    ROW_TIME,
    COLUMN_LATENCY,
    CHECKS
  } check_t;

  // gap and stall in percent of cycles, idle in cycles after stripe_done,
  // reset_at in read slots (-1 for none)
  typedef struct {
    int width;
    int height;
    int gap;
    int stall;
    bit bursts;
    bit steady;
    int idle;
    int reset_at;
  } stripe_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] width = 10'd1;
  logic [15:0] height = 16'd1;
  logic stripe_start = 1'b0;
  logic stripe_done;
  logic live_valid = 1'b0;
  logic [63:0] live_data = '0;
  logic live_take;
  logic column_valid;
  logic column_take;
  logic [10:0][63:0] column_words;
  logic [10:0] column_pad;
  logic column_row_end;
  logic column_stripe_end;
  logic take_enable = 1'b1;

  dsr_line_buffer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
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

  assign column_take = column_valid && take_enable;

  always #(PERIOD / 2) clk = !clk;

  // macro pins
  logic [BUFFERS-1:0]       macro_men;
  logic [BUFFERS-1:0]       macro_wen;
  logic [BUFFERS-1:0]       macro_ren;
  logic [BUFFERS-1:0][8:0]  macro_address;
  logic [BUFFERS-1:0][63:0] macro_din;

  for (genvar k = 0; k < BUFFERS; k++) begin : g_probe
    assign macro_men[k] = dut.g_buffer[k].u_sram.u_macro.A_MEN;
    assign macro_wen[k] = dut.g_buffer[k].u_sram.u_macro.A_WEN;
    assign macro_ren[k] = dut.g_buffer[k].u_sram.u_macro.A_REN;
    assign macro_address[k] = dut.g_buffer[k].u_sram.u_macro.A_ADDR;
    assign macro_din[k] = dut.g_buffer[k].u_sram.u_macro.A_DIN;
  end

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // failures
  int failures [CHECKS];
  int failure_total = 0;
  int seed = 1;
  longint cycle = 0;

  function automatic string check_name(check_t check);
    string name = check.name();
    return name.tolower();
  endfunction

  // plan and reference rows
  stripe_t plan [$];
  stripe_t current;
  int stripe_number = 0;
  int stripes_planned = 0;
  int stripes_done = 0;
  int stripes_lost = 0;
  longint columns_total = 0;
  bit stripe_on = 1'b0;
  logic [63:0] pixels [];
  longint read_cycles [];
  int rows = 0;
  int columns = 0;
  int fed = 0;
  int reads = 0;
  int writes = 0;
  int taken = 0;
  longint start_cycle = 0;
  longint progress_cycle = 0;
  longint row_read_cycle = 0;
  int idle_cycles = 0;
  int reset_cycles = RESET_CYCLES;
  bit reset_armed = 1'b0;
  int take_run = 0;
  int feed_run = 0;
  bit feed_enable = 1'b1;
  int starts_after_done = 0;
  int starts_after_reset = 0;
  int rows_timed = 0;
  int write_slots = 0;
  longint done_cycle = -1;

  // previous samples
  bit previous_valid = 1'b0;
  bit previous_take = 1'b0;
  logic [10:0][63:0] previous_words;
  logic [10:0] previous_pad;
  logic previous_row_end;
  logic previous_stripe_end;
  logic [63:0] west_previous;
  logic [63:0] east_previous;
  int west_changes = 0;
  int east_changes = 0;

  task automatic add(input int stripe_width, input int stripe_height, input int gap, input int stall,
                     input bit bursts, input bit steady, input int idle = 0, input int reset_at = -1);
    stripe_t stripe;
    stripe.width = stripe_width;
    stripe.height = stripe_height;
    stripe.gap = gap;
    stripe.stall = stall;
    stripe.bursts = bursts;
    stripe.steady = steady;
    stripe.idle = idle;
    stripe.reset_at = reset_at;
    plan.push_back(stripe);
    stripes_planned++;
    if (reset_at >= 0) stripes_lost++;
  endtask

  task automatic finish_run();
    int unsigned failing = 0;
    bit reached;

    $display("line buffer check: seed %0d, %0d of %0d stripes done, %0d lost to a core reset, %0d cycles",
             seed, stripes_done, stripes_planned, stripes_lost, cycle);
    $display("line buffer check: %0d columns taken, %0d write slots, %0d rows timed, %0d starts right after stripe_done, %0d right after reset",
             columns_total, write_slots, rows_timed, starts_after_done, starts_after_reset);
    for (int c = 0; c < CHECKS; c++) begin
      $display("line buffer check: %s %0d failures", check_name(check_t'(c)), failures[c]);
      if (failures[c] != 0) failing++;
    end
    reached = stripes_done == stripes_planned - stripes_lost && rows_timed > 0 && starts_after_done > 0
              && starts_after_reset > 1;
    if (!reached) $display("line buffer check: the plan was not run to its end");
    if (failing == 0 && reached) begin
      $display("line buffer check: PASS");
    end else begin
      $display("line buffer check: FAIL");
      $error("line buffer check failed");
    end
    $finish;
  endtask

  task automatic fail(input check_t check, input string message);
    failures[check]++;
    failure_total++;
    if (failures[check] <= MESSAGES_PER_CHECK)
      $display("ERROR line buffer [%s] %s at %.1f ns", check_name(check), message, $realtime);
    if (failure_total >= FAILURE_LIMIT) finish_run();
  endtask

  // reference
  function automatic string place(input int column);
    return $sformatf("stripe %0d row %0d column %0d", stripe_number, column / current.width,
                     column % current.width);
  endfunction

  function automatic bit padded(input int row);
    return row < 0 || row >= current.height;
  endfunction

  function automatic logic [63:0] pixel(input int row, input int x);
    return pixels[row * current.width + x];
  endfunction

  function automatic int pointer(input int row);
    return (RING - row % RING) % RING;
  endfunction

  task automatic check_column();
    int y = taken / current.width;
    int x = taken % current.width;
    logic [10:0] expected_pad;
    bit last_column = (x == current.width - 1);

    for (int k = 0; k < WINDOW_ROWS; k++) expected_pad[k] = padded(y - k);
    if (column_pad !== expected_pad)
      fail(COLUMN_PAD, $sformatf("%s: pad %b, expected %b", place(taken), column_pad, expected_pad));
    for (int k = 0; k < WINDOW_ROWS; k++) begin
      if (!expected_pad[k] && column_words[k] !== pixel(y - k, x))
        fail(COLUMN_WORDS, $sformatf("%s window row %0d: %h, expected %h", place(taken), k,
                                     column_words[k], pixel(y - k, x)));
    end
    if (column_row_end !== last_column)
      fail(COLUMN_FLAGS, $sformatf("%s: column_row_end %b", place(taken), column_row_end));
    if (column_stripe_end !== (last_column && y == rows - 1))
      fail(COLUMN_FLAGS, $sformatf("%s: column_stripe_end %b", place(taken), column_stripe_end));
  endtask

  // macro slots
  task automatic check_macros();
    if ($isunknown({macro_men, macro_wen, macro_ren})) begin
      fail(IDLE_ENABLE, $sformatf("unknown macro controls, A_MEN %b A_WEN %b A_REN %b",
                                  macro_men, macro_wen, macro_ren));
      return;
    end

    if (macro_ren != '0) begin
      if (macro_men != '1 || macro_ren != '1 || macro_wen != '0)
        fail(READ_SLOT, $sformatf("read slot with A_MEN %b A_REN %b A_WEN %b", macro_men, macro_ren, macro_wen));
      if (!stripe_on || reads >= columns) begin
        fail(STRIPE_COUNT, "read slot outside a stripe's columns");
      end else begin
        for (int k = 0; k < BUFFERS; k++) begin
          if (macro_address[k] !== 9'(reads % current.width))
            fail(READ_SLOT, $sformatf("%s: macro %0d read at address %0d", place(reads), k, macro_address[k]));
        end
        if (reads % current.width == 0) begin
          if (current.steady && reads > 0 && cycle - row_read_cycle != (current.width == 1 ? 4 : 2 * current.width))
            fail(ROW_TIME, $sformatf("%s: row read in %0d cycles", place(reads - current.width),
                                       cycle - row_read_cycle));
          if (current.steady && reads > 0) rows_timed++;
          row_read_cycle = cycle;
        end
        read_cycles[reads] = cycle;
        reads++;
        progress_cycle = cycle;
      end
    end else if (macro_wen != '0) begin
      if ($countones(macro_wen) != 2 || $countones(macro_wen[RING-1:0]) != 1)
        fail(WRITE_PAIR, $sformatf("write slot with A_WEN %b", macro_wen));
      if ((macro_men & ~macro_wen) != '0)
        fail(WRITE_PAIR, $sformatf("write slot with A_MEN %b, A_WEN %b", macro_men, macro_wen));
      if ((macro_wen & ~macro_men) != '0)
        fail(WRITE_ENABLE, $sformatf("write slot with A_WEN %b, A_MEN %b", macro_wen, macro_men));
      if (!stripe_on || writes >= reads) begin
        fail(WRITE_COLUMN, "write slot with every column read already written");
      end else begin
        int y = writes / current.width;
        int x = writes % current.width;
        int p = pointer(y);
        logic [BUFFERS-1:0] expected = (BUFFERS'(1) << p) | (BUFFERS'(1) << (RING + p));

        if (macro_wen !== expected)
          fail(WRITE_MACRO, $sformatf("%s: A_WEN %b, expected %b", place(writes), macro_wen, expected));
        for (int k = 0; k < BUFFERS; k++) begin
          if (macro_wen[k] && macro_address[k] !== 9'(x))
            fail(WRITE_COLUMN, $sformatf("%s: macro %0d written at address %0d", place(writes), k,
                                         macro_address[k]));
        end
        if (!padded(y) && macro_din[p] !== pixel(y, x))
          fail(WRITE_COLUMN, $sformatf("%s: west ring data %h, expected %h", place(writes), macro_din[p],
                                       pixel(y, x)));
        if (!padded(y - RING) && macro_din[RING + p] !== pixel(y - RING, x))
          fail(WRITE_COLUMN, $sformatf("%s: east ring data %h, expected %h", place(writes),
                                       macro_din[RING + p], pixel(y - RING, x)));
        writes++;
        write_slots++;
        progress_cycle = cycle;
      end
    end else if (macro_men != '0) begin
      fail(IDLE_ENABLE, $sformatf("A_MEN %b with no read or write", macro_men));
    end
  endtask

  // Each ring's write data may change once between two write slots, so the
  // changes are counted up to and including the sample of the next slot. A
  // core reset clears the pointers and may change the east ring's data, so
  // the count starts again after it.
  task automatic check_ring_data(input bit write_slot, input bit in_reset);
    for (int k = 1; k < RING; k++) begin
      if (macro_din[k] !== macro_din[0])
        fail(RING_DATA, $sformatf("west A_DIN of macro %0d differs from macro 0", k));
      if (macro_din[RING + k] !== macro_din[RING])
        fail(RING_DATA, $sformatf("east A_DIN of macro %0d differs from macro %0d", RING + k, RING));
    end
    if (macro_din[0] !== west_previous && !in_reset) west_changes++;
    if (macro_din[RING] !== east_previous && !in_reset) east_changes++;
    if (west_changes == 2) fail(RING_DATA_CHANGE, "west A_DIN changed twice between write slots");
    if (east_changes == 2) fail(RING_DATA_CHANGE, "east A_DIN changed twice between write slots");
    west_previous = macro_din[0];
    east_previous = macro_din[RING];
    if (write_slot || in_reset) begin
      west_changes = 0;
      east_changes = 0;
    end
  endtask

  task automatic check_streams();
    if (live_take && !live_valid) fail(HANDSHAKE, "live_take without live_valid");
    if (live_take && live_valid) begin
      if (!stripe_on || fed >= current.width * current.height) begin
        fail(STRIPE_COUNT, "live word taken beyond the stripe");
      end else begin
        fed++;
        progress_cycle = cycle;
      end
    end

    if (previous_valid && !previous_take) begin
      if (!column_valid)
        fail(HANDSHAKE, "column_valid fell before column_take");
      else if (column_words !== previous_words || column_pad !== previous_pad
               || column_row_end !== previous_row_end || column_stripe_end !== previous_stripe_end)
        fail(HANDSHAKE, "column changed while column_valid waited for column_take");
    end
    if (column_valid && column_take) begin
      if (!stripe_on || taken >= columns) begin
        fail(STRIPE_COUNT, "column taken beyond the stripe");
      end else begin
        if (current.steady && cycle - read_cycles[taken] != LATENCY)
          fail(COLUMN_LATENCY, $sformatf("%s: taken %0d cycles after its read slot", place(taken),
                                        cycle - read_cycles[taken]));
        check_column();
        taken++;
        columns_total++;
        progress_cycle = cycle;
      end
    end
    previous_valid = column_valid;
    previous_take = column_take;
    previous_words = column_words;
    previous_pad = column_pad;
    previous_row_end = column_row_end;
    previous_stripe_end = column_stripe_end;

    if (stripe_done) begin
      if (!stripe_on) begin
        fail(STRIPE_COUNT, "stripe_done with no stripe");
      end else begin
        if (taken != columns || reads != columns || writes != columns
            || fed != current.width * current.height)
          fail(STRIPE_COUNT, $sformatf("stripe %0d done after %0d columns taken, %0d read, %0d written, %0d live words; expected %0d columns and %0d live words",
                                       stripe_number, taken, reads, writes, fed, columns,
                                       current.width * current.height));
        $display("stripe %0d: %0d x %0d in %0d cycles", stripe_number, current.width, current.height,
                 cycle - start_cycle);
        stripes_done++;
        stripe_on = 1'b0;
        idle_cycles = 0;
        done_cycle = cycle;
      end
    end

    if (stripe_on && cycle - progress_cycle > STUCK_CYCLES) begin
      fail(STRIPE_COUNT, $sformatf("stripe %0d: no progress in %0d cycles (%0d columns taken, %0d read, %0d written)",
                                   stripe_number, STUCK_CYCLES, taken, reads, writes));
      finish_run();
    end
  endtask

  task automatic begin_stripe();
    current = plan.pop_front();
    stripe_number++;
    rows = current.height + FLUSH_ROWS;
    columns = rows * current.width;
    pixels = new[current.width * current.height];
    read_cycles = new[columns];
    foreach (pixels[i]) pixels[i] = {next_random(), next_random()};
    fed = 0;
    reads = 0;
    writes = 0;
    taken = 0;
    stripe_on = 1'b1;
    reset_armed = (current.reset_at >= 0);
    start_cycle = cycle;
    progress_cycle = cycle;
    if (done_cycle == cycle) starts_after_done++;
    if (!rst_n) starts_after_reset++;
    stripe_start <= 1'b1;
    width <= 10'(current.width);
    height <= 16'(current.height);
  endtask

  // stimulus
  task automatic drive(input bit sampled_valid, input bit sampled_take, input bit sampled_reset);
    bit held = 1'b0;

    stripe_start <= 1'b0;
    if (reset_cycles > 0) begin
      reset_cycles--;
      if (reset_cycles == 0) rst_n <= 1'b1;
    end

    if (!stripe_on && reset_cycles == 0) begin
      if (plan.size() == 0) begin
        if (idle_cycles > 20) finish_run();
      end else if (idle_cycles >= plan[0].idle) begin
        begin_stripe();
      end
      idle_cycles++;
    end

    // The reset is asserted between two edges, as the reset synchroniser
    // asserts it, and released on an edge.
    if (stripe_on && reset_armed && reads == current.reset_at) begin
      reset_armed = 1'b0;
      rst_n <= #(PERIOD * 0.4) 1'b0;
      reset_cycles = RESET_CYCLES;
    end

    // live words
    if (current.steady) begin
      feed_enable = 1'b1;
    end else if (feed_run > 0) begin
      feed_run--;
    end else begin
      feed_enable = !chance(current.gap);
      feed_run = current.bursts ? next_random() % 24 : 0;
    end
    if (sampled_valid && !sampled_take && !sampled_reset) begin
      held = 1'b1;
    end else if (stripe_on && reset_cycles == 0 && fed < current.width * current.height && feed_enable) begin
      live_valid <= 1'b1;
      live_data <= pixel(fed / current.width, fed % current.width);
    end else begin
      live_valid <= 1'b0;
      live_data <= {next_random(), next_random()};
    end
    if (held && reset_cycles != 0) live_valid <= 1'b0;

    // column stalls
    if (current.steady) begin
      take_enable <= 1'b1;
    end else if (take_run > 0) begin
      take_run--;
    end else begin
      take_enable <= !chance(current.stall);
      take_run = current.bursts ? next_random() % 24 : 0;
    end
  endtask

  always @(posedge clk) begin : monitor
    bit sampled_valid;
    bit sampled_take;
    bit sampled_reset;
    bit write_slot;

    sampled_valid = live_valid;
    sampled_take = live_take;
    sampled_reset = !rst_n;
    write_slot = (macro_ren == '0) && (macro_wen != '0);
    cycle++;
    check_macros();
    check_ring_data(write_slot, sampled_reset);
    if (!rst_n) begin
      if (stripe_on) begin
        $display("stripe %0d: core reset after %0d columns read", stripe_number, reads);
        stripe_on = 1'b0;
        idle_cycles = 0;
      end
      if (live_take) fail(HANDSHAKE, "live_take in core reset");
      previous_valid = 1'b0;
    end else begin
      check_streams();
    end
    drive(sampled_valid, sampled_take, sampled_reset);
  end

  initial begin
    #1 rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ seed;
    repeat (4) void'(next_random());
    current = '{width: 1, height: 1, gap: 0, stall: 0, bursts: 0, steady: 1, idle: 0, reset_at: -1};

    add(512, 13, 0, 0, 0, 1);
    add(1, 17, 0, 0, 0, 1);
    add(2, 13, 30, 50, 1, 0);
    add(2, 11, 0, 0, 0, 1);
    add(37, 17, 10, 20, 0, 0);
    add(1, 13, 50, 60, 1, 0);
    add(3 + next_random() % 509, 12, 20, 40, 1, 0, 3);
    add(512, 17, 15, 25, 1, 0);
    add(100, 1, 0, 30, 0, 0);
    add(3, 4, 0, 0, 0, 1);
    add(64, 13, 10, 10, 0, 0, 0, 7 * 64 + 21);
    add(23, 17, 0, 0, 0, 1);
    add(2, 11, 20, 60, 1, 0, 0, 2 * 13 + 1);
    add(7, 13, 0, 0, 0, 1);
    add(512, 11, 10, 70, 1, 0, 2);
    add(5, 13, 40, 40, 0, 0);
  end

endmodule
