module dsr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] NODE = 6'd1;
  localparam int WORDS = 1 << 18;
  localparam int STRIPES = 256;
  localparam int ENTRIES = 1024;
  localparam int CONFIG_LINES = 4 * 64 + 2;
  localparam int STUCK_CYCLES = 20000;

  // register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] MIX = 8'h01;
  localparam logic [7:0] DETECT = 8'h02;
  localparam logic [7:0] GEOMETRY = 8'h03;
  localparam logic [7:0] ITERATE = 8'h04;
  localparam logic [7:0] COMMIT = 8'h05;
  localparam logic [7:0] STATUS = 8'h06;
  localparam logic [7:0] APPLIED = 8'h07;
  localparam logic [31:0] ID_VALUE = 32'h4453_5201;

  // ring commands
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] RESPONSE = 2'd3;

  // status bits
  localparam int SET_VALID = 0;
  localparam int COMMIT_BUSY = 1;
  localparam int COMMIT_DROPPED = 2;
  localparam int CORE_CONFIGURED = 3;

  // actions between the start of a stripe and the end of its input
  localparam int HOOK_NONE = 0;
  localparam int HOOK_CORE_RESET = 1;
  localparam int HOOK_BOTH_RESETS = 2;
  localparam int HOOK_RING_RESET = 3;
  localparam int HOOK_HALF_UPDATE = 4;
  localparam int HOOK_DOUBLE_COMMIT = 5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dsr dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test = "";
  int seed = 1;
  real core_period = 7.8125;
  real ring_phase = 10.0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR %s at %.1f ns", message, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the ring clock phase follows the seed, so each seed meets the core clock differently
  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase = 6.1 + 3.7 * (seed % 8);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // random numbers
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] source_random = 32'h1234_5679;
  logic [31:0] sink_random = 32'h9abc_def1;
  logic [31:0] ring_random = 32'h2468_ace1;

  function automatic logic [31:0] ring_draw();
    ring_random = scramble(ring_random);
    return ring_random;
  endfunction

  // case data
  logic [64:0] in_words [WORDS];
  logic [64:0] out_words [WORDS];
  logic [32:0] config_words [CONFIG_LINES];
  int words_loaded = 0;

  int stripes_loaded = 0;
  int stripe_base [STRIPES];
  int stripe_words [STRIPES];
  int stripe_width [STRIPES];
  int stripe_height [STRIPES];
  logic [31:0] stripe_set [STRIPES][4];
  string stripe_case [STRIPES];
  int stripe_number [STRIPES];

  function automatic int clamped_width(input logic [31:0] geometry);
    if (geometry[9:0] == 0) return 1;
    if (geometry[9:0] > 512) return 512;
    return int'(geometry[9:0]);
  endfunction

  function automatic int clamped_height(input logic [31:0] geometry);
    return (geometry[31:16] == 0) ? 1 : int'(geometry[31:16]);
  endfunction

  task automatic load_words(input string name, input string kind, input int total);
    string path;
    path = {"tests/cases/", name, kind};
    for (int i = words_loaded; i <= words_loaded + total; i++) begin
      if (kind == ".in.hex") in_words[i] = {1'b1, 64'h0};
      else out_words[i] = {1'b1, 64'h0};
    end
    if (kind == ".in.hex") $readmemh(path, in_words, words_loaded);
    else $readmemh(path, out_words, words_loaded);
    for (int i = words_loaded; i <= words_loaded + total; i++) begin
      logic missing;
      missing = (kind == ".in.hex") ? in_words[i][64] : out_words[i][64];
      if (i < words_loaded + total && missing)
        fail($sformatf("%s has %0d words, the settings need %0d", path, i - words_loaded, total));
      if (i == words_loaded + total && !missing)
        fail($sformatf("%s has more than the %0d words the settings need", path, total));
    end
  endtask

  task automatic load_case(input string name, output int first, output int count);
    string path;
    int total;
    path = {"tests/cases/", name, ".cfg.hex"};
    foreach (config_words[i]) config_words[i] = {1'b1, 32'h0};
    $readmemh(path, config_words);
    if (config_words[0][32]) fail({path, " is missing or empty"});
    count = int'(config_words[0][31:0]);
    if (count < 1 || 4 * count + 2 > CONFIG_LINES || stripes_loaded + count > STRIPES)
      fail($sformatf("%s: %0d stripes", path, count));
    for (int i = 1; i <= 4 * count + 1; i++)
      if (config_words[i][32] != (i == 4 * count + 1)) fail({path, " does not hold four words a stripe"});

    first = stripes_loaded;
    total = 0;
    for (int s = 0; s < count; s++) begin
      int index;
      index = stripes_loaded + s;
      for (int r = 0; r < 4; r++) stripe_set[index][r] = config_words[1 + 4 * s + r][31:0];
      stripe_width[index] = clamped_width(stripe_set[index][2]);
      stripe_height[index] = clamped_height(stripe_set[index][2]);
      stripe_words[index] = stripe_width[index] * stripe_height[index];
      stripe_base[index] = words_loaded + total;
      stripe_case[index] = name;
      stripe_number[index] = s;
      total += stripe_words[index];
    end
    if (words_loaded + total + 1 > WORDS) fail($sformatf("%s: too many words for the bench", name));

    load_words(name, ".in.hex", total);
    load_words(name, ".out.hex", total);
    words_loaded += total + 1;
    stripes_loaded += count;
  endtask

  // Stripes of one color: the updaters can only average equal colors, so the expected
  // words follow from the front end and the dilation alone. Pixels sit at the threshold
  // boundary where the running average allows it.
  logic [31:0] flat_random = 32'h0bad_5eed;
  bit flat_raw [8192];
  int flat_cir [8192];

  function automatic logic [31:0] flat_draw();
    flat_random = scramble(flat_random);
    return flat_random;
  endfunction

  // heavy (0 to 2) puts one channel's products at the top of their range: its mix and the
  // high byte of its color are 0xc0 or more, so mix * (color >> 8) reaches bit 15 and the
  // crosstalk nears 65535 with that channel alone; 3 does so for all three channels
  task automatic make_flat_stripe(input int number, input int width, input int height,
                                  input logic [31:0] threshold_choice, input int heavy = -1);
    int index;
    int base;
    int crosstalk;
    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;
    logic [23:0] mix;
    logic [15:0] threshold;
    logic [2:0] shift;
    logic [31:0] r;

    index = stripes_loaded;
    base = words_loaded;
    if (index >= STRIPES || base + width * height + 1 > WORDS || width * height > 8192)
      fail("flat stripes too large for the bench");

    r = flat_draw();
    mix = (number % 5 == 0) ? 24'h0 : r[23:0];
    r = flat_draw();
    red = (number % 7 == 3) ? r[15:0] : {3'b0, r[12:0]};
    green = (number % 7 == 3) ? r[31:16] : {3'b0, r[28:16]};
    r = flat_draw();
    blue = (number % 7 == 3) ? r[15:0] : {3'b0, r[12:0]};
    if (heavy >= 0) begin
      r = flat_draw();
      for (int c = 0; c < 3; c++) begin
        if (heavy == c || heavy == 3) begin
          mix[8*c +: 8] = 8'hc0 | 8'(r[6*c +: 6]);
          if (c == 0) red[15:8] = 8'hc0 | red[15:8];
          if (c == 1) green[15:8] = 8'hc0 | green[15:8];
          if (c == 2) blue[15:8] = 8'hc0 | blue[15:8];
        end else begin
          mix[8*c +: 8] = 8'(r[18 + 3*c +: 3]);
        end
      end
    end
    crosstalk = (int'(mix[7:0]) * red + int'(mix[15:8]) * green + int'(mix[23:16]) * blue) >>> 8;
    threshold = threshold_choice[15:0];
    shift = 3'(number % 8);
    r = flat_draw();

    stripe_set[index][0] = {8'h0, mix};
    stripe_set[index][1] = {13'h0, shift, threshold};
    stripe_set[index][2] = {16'(height), 6'h0, 10'(width)};
    stripe_set[index][3] = {27'h0, r[4:0]};
    stripe_width[index] = width;
    stripe_height[index] = height;
    stripe_words[index] = width * height;
    stripe_base[index] = base;
    stripe_case[index] = "flat";
    stripe_number[index] = number;

    for (int y = 0; y < height; y++) begin
      int average;
      average = 0;
      for (int x = 0; x < width; x++) begin
        int infrared;
        int cir;
        int target;
        r = flat_draw();
        target = average - int'(threshold) - int'(r[1:0]) + 1;
        infrared = 65535 - int'(r[14:4]);
        case (r[5:0])
          6'd0, 6'd1, 6'd2, 6'd3: ;
          6'd4: infrared = int'(r[31:16]);
          6'd5: infrared = 65535;
          6'd6: infrared = 0;
          default: target = average - int'(r[10:6]) + 16;
        endcase
        if (x > 0 && (r[5:0] < 6'd4 || r[5:0] > 6'd6) && target >= 0 && target + crosstalk <= 65535)
          infrared = target + crosstalk;
        cir = (infrared > crosstalk) ? infrared - crosstalk : 0;
        flat_cir[y * width + x] = cir;
        flat_raw[y * width + x] = (x > 0) && (average - cir > int'(threshold));
        if (x == 0) average = cir;
        else average = average + ((cir - average) >>> shift);
        in_words[base + y * width + x] = {1'b0, 16'(infrared), blue, green, red};
      end
    end

    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        logic mask;
        mask = 1'b0;
        for (int v = y - 2; v <= y + 2; v++)
          for (int u = x - 2; u <= x + 2; u++)
            if (v >= 0 && v < height && u >= 0 && u < width && flat_raw[v * width + u]) mask = 1'b1;
        out_words[base + y * width + x] = {1'b0, mask, 15'(flat_cir[y * width + x] >> 1), blue, green, red};
      end

    words_loaded += width * height + 1;
    stripes_loaded++;
  endtask

  task automatic append_flat(input int count);
    int widths [12];
    int entry;
    logic [31:0] thresholds [6];
    widths = '{1, 2, 3, 4, 5, 7, 9, 16, 31, 64, 130, 512};
    thresholds = '{32'h0000, 32'h0001, 32'hffff, 32'h5555, 32'haaaa, 32'h8000};
    for (int s = 0; s < count; s++) begin
      int width;
      int height;
      logic [31:0] r;
      r = flat_draw();
      width = widths[s % 12];
      height = (width >= 128) ? 1 + int'(r[0]) : 1 + int'(r[7:0]) % 12;
      make_flat_stripe(s, width, height, (s < 6) ? thresholds[s] : {16'h0, r[31:16] >> r[11:8]});
      append(stripes_loaded - 1, 1'b1, entry);
    end
  endtask

  // one stripe for each channel with its crosstalk products at the top of their range, and one
  // with all three, whose crosstalk (up to 18 bits) clears every infrared value
  task automatic append_flat_heavy();
    int widths [4];
    int entry;
    widths = '{9, 16, 5, 7};
    for (int c = 0; c < 4; c++) begin
      logic [31:0] r;
      r = flat_draw();
      make_flat_stripe(100 + c, widths[c], 2 + int'(r[2:0]), {16'h0, r[31:16] >> r[11:8]}, c);
      append(stripes_loaded - 1, 1'b1, entry);
    end
  endtask

  // program: stripes in the order they are sent, a stripe may be sent more than once
  int program_length = 0;
  int entry_stripe [ENTRIES];
  int entry_start [ENTRIES + 1];
  bit entry_commit [ENTRIES];
  int entry_hook [ENTRIES];
  int entry_skip [ENTRIES];
  longint entry_row6_cycle [ENTRIES];
  longint entry_last_row_cycle [ENTRIES];

  initial entry_start[0] = 0;

  task automatic append(input int stripe, input bit commit, output int entry);
    if (program_length >= ENTRIES) fail("program too long");
    entry = program_length;
    entry_stripe[entry] = stripe;
    entry_commit[entry] = commit;
    entry_hook[entry] = HOOK_NONE;
    entry_skip[entry] = 0;
    entry_row6_cycle[entry] = 0;
    entry_last_row_cycle[entry] = 0;
    entry_start[entry + 1] = entry_start[entry] + stripe_words[stripe];
    program_length++;
  endtask

  task automatic append_case(input string name, input bit commit, output int first, output int count);
    int stripe;
    int entry;
    load_case(name, stripe, count);
    first = program_length;
    for (int s = 0; s < count; s++) append(stripe + s, commit, entry);
  endtask

  function automatic int entry_words(input int entry);
    return entry_start[entry + 1] - entry_start[entry];
  endfunction

  // handshake sampling
  longint cycle = 0;
  longint taken_cycle = 0;
  logic input_taken = 1'b0;
  logic output_taken = 1'b0;
  logic [63:0] output_word = '0;
  logic output_held = 1'b0;
  logic [63:0] held_word = '0;
  longint release_cycle = -100;
  bit hold_in_ready_low = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    taken_cycle <= cycle;
    input_taken <= in_valid && in_ready;
    output_taken <= out_valid && out_ready;
    output_word <= out_data;

    if (!core_rst_n) begin
      if (in_ready || out_valid) fail("in_ready or out_valid high in core reset");
    end else begin
      if (in_ready && cycle - release_cycle < 6) fail("in_ready high right after core reset");
      if (in_ready && hold_in_ready_low) fail("in_ready high with no set committed");
      if (output_held && (!out_valid || out_data != held_word))
        fail("out_valid fell or out_data changed while out_ready was low");
    end
    output_held <= core_rst_n && out_valid && !out_ready;
    held_word <= out_data;
  end

  always @(negedge core_rst_n) begin
    #0.05;
    if (in_ready || out_valid) fail("in_ready or out_valid high after core reset assertion");
  end

  // stream engine
  int source_position = 0;
  int source_entry = 0;
  int sink_position = 0;
  int sink_entry = 0;
  int offer_limit = 0;
  int gap = 0;
  bit gap_drawn = 1'b0;
  int source_mode = 0;
  int sink_mode = 0;
  int sink_hold = 0;
  bit gaps_on = 1'b0;
  bit stalls_on = 1'b0;
  bit restart_request = 1'b0;
  int restart_entry = 0;
  longint last_progress = 0;

  function automatic int draw_gap();
    logic [31:0] r;
    source_random = scramble(source_random);
    r = source_random;
    if (r[8:0] == 0) source_mode = int'(r[10:9]);
    case (source_mode)
      0: return 0;
      1: return (r[13:12] == 0) ? 1 + int'(r[15:14]) : 0;
      2: return r[12] ? 1 + int'(r[16:13]) : 0;
      default: return (r[17:12] == 0) ? 50 + int'(r[26:18]) : 0;
    endcase
  endfunction

  function automatic logic draw_ready();
    logic [31:0] r;
    sink_random = scramble(sink_random);
    r = sink_random;
    if (sink_hold > 0) begin
      sink_hold--;
      return 1'b0;
    end
    if (r[9:0] == 0) sink_mode = int'(r[11:10]);
    case (sink_mode)
      0: return 1'b1;
      1: return r[13:12] != 0;
      2: return r[13:12] == 0;
      default: begin
        if (r[19:14] == 0) sink_hold = 100 + int'(r[28:20]);
        return r[12];
      end
    endcase
  endfunction

  task automatic accept_word();
    int offset;
    int stripe;
    offset = source_position - entry_start[source_entry];
    stripe = entry_stripe[source_entry];
    if (offset == 6 * stripe_width[stripe]) entry_row6_cycle[source_entry] = taken_cycle;
    if (offset == (stripe_height[stripe] - 1) * stripe_width[stripe])
      entry_last_row_cycle[source_entry] = taken_cycle;
    source_position++;
    while (source_entry < program_length && source_position >= entry_start[source_entry + 1]) source_entry++;
    gap_drawn = 1'b0;
    last_progress = cycle;
  endtask

  task automatic check_word(input logic [63:0] word);
    int offset;
    int stripe;
    logic [63:0] expected;
    if (sink_position >= entry_start[program_length]) fail($sformatf("unexpected output word %h", word));
    stripe = entry_stripe[sink_entry];
    offset = sink_position - entry_start[sink_entry];
    expected = out_words[stripe_base[stripe] + offset][63:0];
    if (word != expected)
      fail($sformatf("%s stripe %0d word %0d: %h, expected %h",
                     stripe_case[stripe], stripe_number[stripe], offset, word, expected));
    sink_position++;
    while (sink_entry < program_length && sink_position >= entry_start[sink_entry + 1]) sink_entry++;
    last_progress = cycle;
  endtask

  task automatic drive_source();
    int stripe;
    if (in_valid && !input_taken) return;
    if (gap > 0) begin
      gap--;
      in_valid = 1'b0;
      return;
    end
    if (source_position >= offer_limit) begin
      in_valid = 1'b0;
      return;
    end
    if (gaps_on && !gap_drawn) begin
      gap_drawn = 1'b1;
      gap = draw_gap();
      if (gap > 0) begin
        gap--;
        in_valid = 1'b0;
        return;
      end
    end
    stripe = entry_stripe[source_entry];
    in_valid = 1'b1;
    in_data = in_words[stripe_base[stripe] + source_position - entry_start[source_entry]][63:0];
  endtask

  always @(negedge core_clk) begin
    if (input_taken) accept_word();
    if (output_taken) check_word(output_word);

    // a core reset loses the stripe in progress, so it is sent again from its start
    if (restart_request) begin
      restart_request = 1'b0;
      source_position = entry_start[restart_entry];
      source_entry = restart_entry;
      sink_position = entry_start[restart_entry];
      sink_entry = restart_entry;
      in_valid = 1'b0;
      gap = 0;
      gap_drawn = 1'b1;
    end

    drive_source();
    out_ready = stalls_on ? draw_ready() : 1'b1;

    if ((source_position < offer_limit || sink_position < entry_start[program_length])
        && cycle - last_progress > STUCK_CYCLES)
      fail($sformatf("no transfer for %0d cycles (input %0d, output %0d)", STUCK_CYCLES,
                     source_position, sink_position));
  end

  // the last word of a stripe is followed by five flush rows of 2w cycles each (three when
  // w is 1), so the next stripe cannot be offered before they have run
  longint last_word_cycle = 0;
  int flush_length = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && in_ready && cycle - last_word_cycle < flush_length)
      fail($sformatf("in_ready high %0d cycles after the last word of a stripe, %0d at the least",
                     cycle - last_word_cycle, flush_length));
    if (in_valid && in_ready && source_entry < program_length
        && source_position + 1 == entry_start[source_entry + 1]) begin
      int width;
      width = stripe_width[entry_stripe[source_entry]];
      last_word_cycle <= cycle;
      flush_length <= 5 * ((width == 1) ? 3 : 2 * width);
    end
  end

  // a core reset drops the stripe and its flush rows
  always @(negedge core_rst_n) flush_length = 0;

  task automatic offer_upto(input int limit);
    @(posedge core_clk);
    if (limit > offer_limit) begin
      offer_limit = limit;
      last_progress = cycle;
    end
  endtask

  task automatic wait_accepted(input int position);
    while (source_position < position) @(posedge core_clk);
  endtask

  task automatic wait_received(input int position);
    while (sink_position < position) @(posedge core_clk);
  endtask

  // ring checker: ring_out must be ring_in of one ring cycle before, or the response to it;
  // serving starts at the fourth ring edge after the release
  logic [2:0] ring_reset_seen = '0;
  logic sampled_valid = 1'b0;
  logic [47:0] sampled_frame = '0;
  logic sampled_served = 1'b0;
  int ring_edges = 0;
  logic [31:0] model_mix = '0;
  logic [31:0] model_detect = '0;
  logic [31:0] model_geometry = '0;
  logic [31:0] model_iterate = '0;

  always @(posedge ring_clk) begin
    logic serving;
    serving = ring_rst_n && (&ring_reset_seen);
    ring_reset_seen <= {ring_reset_seen[1:0], ring_rst_n};
    sampled_valid <= ring_in_valid;
    sampled_frame <= ring_in_data;
    sampled_served <= serving && ring_in_valid && ring_in_data[45:40] == NODE
                      && (ring_in_data[47:46] == WRITE || ring_in_data[47:46] == READ);
    ring_edges <= ring_edges + 1;
    if (!serving) begin
      model_mix <= '0;
      model_detect <= '0;
      model_geometry <= '0;
      model_iterate <= '0;
    end else if (ring_in_valid && ring_in_data[47:46] == WRITE && ring_in_data[45:40] == NODE) begin
      case (ring_in_data[39:32])
        MIX: model_mix <= ring_in_data[31:0] & 32'h00ff_ffff;
        DETECT: model_detect <= ring_in_data[31:0] & 32'h0007_ffff;
        GEOMETRY: model_geometry <= ring_in_data[31:0] & 32'hffff_03ff;
        ITERATE: model_iterate <= ring_in_data[31:0] & 32'h0000_001f;
        default: ;
      endcase
    end
  end

  task automatic check_ring_out();
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    address = sampled_frame[39:32];
    value = ring_out_data[31:0];
    if (sampled_served && sampled_frame[47:46] == READ) begin
      if (!ring_out_valid || ring_out_data[47:32] != {RESPONSE, NODE, address})
        fail($sformatf("ring read %012h answered as %0d'%012h", sampled_frame, ring_out_valid, ring_out_data));
      case (address)
        ID: expected = ID_VALUE;
        MIX: expected = model_mix;
        DETECT: expected = model_detect;
        GEOMETRY: expected = model_geometry;
        ITERATE: expected = model_iterate;
        STATUS: expected = value & 32'h0000_000f;
        APPLIED: expected = value & 32'h0000_ffff;
        default: expected = '0;
      endcase
      if (value != expected) fail($sformatf("ring read of %02h gave %08h, expected %08h", address, value, expected));
    end else if (ring_out_valid != sampled_valid || ring_out_data != sampled_frame) begin
      fail($sformatf("ring frame %0d'%012h came out as %0d'%012h", sampled_valid, sampled_frame,
                     ring_out_valid, ring_out_data));
    end
  endtask

  always @(negedge ring_clk) if (ring_edges >= 1) check_ring_out();

  // ring driver, one frame a ring cycle from negedge to negedge
  real ring_last_return = -1.0;
  logic ring_reply_valid = 1'b0;
  logic [47:0] ring_reply = '0;

  task automatic ring_cycle(input logic valid, input logic [47:0] frame);
    if ($realtime != ring_last_return) @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = frame;
    @(negedge ring_clk);
    ring_reply_valid = ring_out_valid;
    ring_reply = ring_out_data;
    ring_in_valid = 1'b0;
    ring_last_return = $realtime;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      logic [31:0] address;
      address = ring_draw();
      ring_cycle(1'b0, {WRITE, NODE, 5'b0, address[2:0], ring_draw()});
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_cycle(1'b1, {WRITE, NODE, address, data});
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_cycle(1'b1, {READ, NODE, address, ring_draw()});
    data = ring_reply[31:0];
  endtask

  // never a commit, which would hand the core a set of its own
  function automatic logic [47:0] random_frame();
    logic [31:0] choice;
    logic [1:0] command;
    logic [5:0] node;
    logic [7:0] address;
    choice = ring_draw();
    command = choice[1:0];
    node = choice[2] ? NODE : choice[8:3];
    address = choice[9] ? {5'b0, choice[12:10]} : choice[20:13];
    if (command == WRITE && node == NODE && address == COMMIT) command = READ;
    return {command, node, address, ring_draw()};
  endfunction

  // registers
  bit applied_known = 1'b1;
  bit applied_check = 1'b0;
  int applied_expected = 0;
  int busy_polls = 0;

  task automatic read_status(output logic [31:0] status);
    ring_read(STATUS, status);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    read_status(status);
    while (status[COMMIT_BUSY]) begin
      polls++;
      if (polls > 64) fail("commit_busy stays set");
      read_status(status);
    end
    busy_polls = polls;
  endtask

  task automatic write_set(input logic [31:0] set [4], input int skip);
    if (skip < 1) ring_write(MIX, set[0]);
    if (skip < 2) ring_write(DETECT, set[1]);
    ring_write(GEOMETRY, set[2]);
    ring_write(ITERATE, set[3]);
  endtask

  task automatic commit_set(input logic [31:0] set [4], input int skip);
    logic [31:0] status;
    wait_commit_idle();
    write_set(set, skip);
    hold_in_ready_low = 1'b0;
    ring_write(COMMIT, ring_draw());
    read_status(status);
    if (!status[SET_VALID] || !status[COMMIT_BUSY] || status[COMMIT_DROPPED])
      fail($sformatf("status %h after a commit", status));
    wait_commit_idle();
  endtask

  task automatic commit_entry(input int entry);
    commit_set(stripe_set[entry_stripe[entry]], entry_skip[entry]);
  endtask

  // a set that would change the stripe length if it were applied
  task automatic commit_decoy(input int entry);
    logic [31:0] set [4];
    int width;
    set = stripe_set[entry_stripe[entry]];
    width = clamped_width(set[2]);
    set[0] = set[0] ^ 32'h0055_aa55;
    set[1] = set[1] ^ 32'h0003_0f0f;
    set[2][9:0] = 10'((width == 512) ? 511 : width + 1);
    set[3] = set[3] ^ 32'h0000_0005;
    commit_set(set, 0);
  endtask

  // the status return may lag by 16 ring cycles
  task automatic wait_applied(input int count);
    logic [31:0] value;
    logic [31:0] status;
    int polls;
    polls = 0;
    ring_read(APPLIED, value);
    while (value != count) begin
      polls++;
      if (polls > 24) fail($sformatf("APPLIED %0d, expected %0d", value, count));
      ring_read(APPLIED, value);
    end
    read_status(status);
    if (!status[CORE_CONFIGURED]) fail("core_configured clear with a set applied");
  endtask

  task automatic wait_started(input int entry);
    wait_accepted(entry_start[entry] + 1);
    if (entry_commit[entry]) applied_expected++;
  endtask

  // the status return gets its 10 ring cycles, so a count that moved would show
  task automatic expect_applied(input int count, input string when);
    logic [31:0] value;
    ring_idle(10);
    ring_read(APPLIED, value);
    if (value != count) fail($sformatf("APPLIED %0d %s, expected %0d", value, when, count));
  endtask

  task automatic wait_middle(input int entry);
    wait_received(entry_start[entry]);
    wait_accepted(entry_start[entry] + (entry_words(entry) - 1) / 2);
  endtask

  // resets
  function automatic bit near_ring_edge();
    real t;
    real m;
    t = $realtime - ring_phase;
    m = t - 20.0 * $floor(t / 20.0);
    return m < 3.0 || m > 17.0;
  endfunction

  task automatic core_reset_pulse(input int restart, input int limit);
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    if (restart >= 0) begin
      restart_entry = restart;
      restart_request = 1'b1;
    end
    if (limit > offer_limit) offer_limit = limit;
    repeat (4) @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    last_progress = cycle;
    applied_expected = 0;
    applied_known = 1'b1;
  endtask

  // frames during the reset and up to the fourth edge after it pass unserved
  task automatic ring_reset_pulse();
    if ($realtime != ring_last_return) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) ring_cycle(1'b1, random_frame());
    ring_rst_n = 1'b1;
    repeat (3) ring_cycle(1'b1, random_frame());
  endtask

  task automatic wait_serving();
    while (!ring_rst_n || ring_reset_seen != 3'b111) ring_idle(1);
  endtask

  task automatic check_after_ring_reset();
    logic [31:0] value;
    logic [31:0] status;
    ring_write(MIX, ring_draw());
    ring_read(MIX, value);
    ring_read(ID, value);
    read_status(status);
    if (status[SET_VALID] || status[COMMIT_DROPPED]) fail($sformatf("status %h after ring reset", status));
    ring_read(DETECT, value);
    ring_read(GEOMETRY, value);
    ring_read(ITERATE, value);
  endtask

  task automatic both_reset_pulse(input int restart);
    do begin
      @(posedge core_clk);
      #1.3;
    end while (near_ring_edge());
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hold_in_ready_low = 1'b1;
    restart_entry = restart;
    restart_request = 1'b1;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #1.3;
        core_rst_n = 1'b1;
        release_cycle = cycle;
        last_progress = cycle;
      end
      begin
        #160.0;
        ring_rst_n = 1'b1;
      end
      repeat (7) ring_cycle(1'b1, random_frame());
    join
    applied_expected = 0;
    applied_known = 1'b1;
  endtask

  task automatic power_up();
    #0.5;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(4.0 * core_period);
        core_rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        #160.0;
        ring_rst_n = 1'b1;
      end
    join
    wait_serving();
  endtask

  // stripe sequencing: the set of the next stripe is committed once this stripe has started,
  // and its first word waits for the commit to cross. The last word of a longer stripe is
  // held back as well, so that the commit lands while the stripe runs.
  task automatic run_entries(input int first, input int last, input bit commit_first);
    for (int e = first; e < last; e++) begin
      bit next_commit;
      bit hold_last;
      next_commit = (e + 1 < last) && entry_commit[e + 1];
      hold_last = next_commit && entry_words(e) >= 2;
      if (e == first && commit_first) commit_entry(e);
      offer_upto(entry_start[e + 1] - (hold_last ? 1 : 0));
      wait_started(e);
      if (applied_check && applied_known) wait_applied(applied_expected);

      case (entry_hook[e])
        HOOK_CORE_RESET: begin
          wait_middle(e);
          fork
            core_reset_pulse(e, -1);
            begin
              logic [31:0] value;
              ring_read(ID, value);
              ring_write(ITERATE, ring_draw());
              ring_read(ITERATE, value);
              read_status(value);
            end
          join
          wait_started(e);
          if (applied_check) wait_applied(applied_expected);
        end
        HOOK_BOTH_RESETS: begin
          logic [31:0] status;
          wait_middle(e);
          both_reset_pulse(e);
          wait_serving();
          repeat (30) begin
            read_status(status);
            if (status[SET_VALID] || status[CORE_CONFIGURED] || status[COMMIT_DROPPED])
              fail($sformatf("status %h after both resets", status));
          end
          entry_skip[e] = 0;
          commit_entry(e);
          wait_started(e);
          if (applied_check) wait_applied(applied_expected);
        end
        default: ;
      endcase

      if (next_commit) begin
        if (entry_hook[e] == HOOK_DOUBLE_COMMIT) commit_decoy(e + 1);
        commit_entry(e + 1);
      end

      case (entry_hook[e])
        HOOK_RING_RESET: begin
          wait_middle(e);
          ring_reset_pulse();
          check_after_ring_reset();
        end
        HOOK_HALF_UPDATE: begin
          int next;
          int later;
          if (e + 2 >= last) fail("update needs two more stripes");
          next = entry_stripe[e + 1];
          later = entry_stripe[e + 2];
          if (stripe_set[next][0] == stripe_set[later][0] && stripe_set[next][1] == stripe_set[later][1])
            fail("update needs stripes whose MIX or DETECT differ");
          ring_write(MIX, stripe_set[later][0]);
          ring_write(DETECT, stripe_set[later][1]);
          entry_skip[e + 2] = 2;
        end
        default: ;
      endcase

      offer_upto(entry_start[e + 1]);
    end
    wait_received(entry_start[last]);
  endtask

  task automatic finish_run();
    wait_received(entry_start[program_length]);
    repeat (64) @(posedge core_clk);
    if (source_position != entry_start[program_length])
      fail($sformatf("%0d input words left", entry_start[program_length] - source_position));
    $display("%0d stripes, %0d words, %0d core cycles", program_length, entry_start[program_length], cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic run_workload();
    int first;
    int count;
    string names [3];
    names = '{"clean", "dirty", "mix"};
    append_case("workload", 1'b1, first, count);
    if (count != 3) fail("workload needs three stripes");
    run_entries(first, first + count, 1'b1);
    for (int s = 0; s < 3; s++) begin
      int stripe;
      int rows;
      stripe = entry_stripe[first + s];
      rows = stripe_height[stripe] - 7;
      if (rows < 1) fail("workload stripes need eight rows or more");
      $display("FIGURE %s_cycles_per_pixel %.4f", names[s],
               real'(entry_last_row_cycle[first + s] - entry_row6_cycle[first + s])
               / real'(rows * stripe_width[stripe]));
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic append_cases();
    string names [9];
    int first;
    int count;
    names = '{"speck", "vertical_scratch", "speck_3x3", "wide_scratch", "edges", "two_column",
              "narrow", "wide", "bright_dust"};
    foreach (names[i]) append_case(names[i], 1'b1, first, count);
  endtask

  function automatic bit same_set(input logic [31:0] a [4], input logic [31:0] b [4]);
    for (int r = 0; r < 4; r++) if (a[r] != b[r]) return 1'b0;
    return 1'b1;
  endfunction

  // a pair of tiny stripes with different sets
  task automatic pick_small(output int tiny, output int second);
    tiny = 0;
    for (int s = 1; s < stripes_loaded; s++) if (stripe_words[s] < stripe_words[tiny]) tiny = s;
    second = -1;
    for (int s = 0; s < stripes_loaded; s++)
      if (!same_set(stripe_set[s], stripe_set[tiny]) && (second < 0 || stripe_words[s] < stripe_words[second])) second = s;
    if (second < 0) fail("no two stripes with different sets");
  endtask

  task automatic run_core_reset();
    int first;
    int count;
    int tiny;
    int second;
    int entry;
    int span;
    applied_check = 1'b1;
    append_case("two_column", 1'b1, first, count);
    append_case("narrow", 1'b1, entry, count);
    run_entries(first, program_length, 1'b1);
    pick_small(tiny, second);

    // core reset in each core cycle of the offer, alternating two sets; the first few
    // resets start before the commit and end after it
    span = (busy_polls + 3) * 6;
    for (int d = -4; d < span; d++) begin
      int stripe;
      stripe = (d % 2 != 0) ? second : tiny;
      append(stripe, 1'b0, entry);
      wait_received(entry_start[entry]);
      wait_commit_idle();
      ring_write(MIX, stripe_set[stripe][0]);
      ring_write(DETECT, stripe_set[stripe][1]);
      ring_write(GEOMETRY, stripe_set[stripe][2]);
      fork
        begin
          #(60.0 + d * core_period);
          core_reset_pulse(entry, entry_start[entry + 1]);
        end
        begin
          logic [31:0] value;
          logic [31:0] status;
          ring_write(ITERATE, stripe_set[stripe][3]);
          ring_write(COMMIT, ring_draw());
          read_status(status);
          if (!status[SET_VALID] || status[COMMIT_DROPPED]) fail($sformatf("status %h after a commit", status));
          ring_read(ID, value);
          wait_commit_idle();
        end
      join
      wait_received(entry_start[entry + 1]);
      wait_applied(1);
    end

    // a core reset while idle after a commit: the core asks for the held set again
    append_case("mixed", 1'b1, first, count);
    commit_entry(first);
    core_reset_pulse(-1, -1);

    // core reset in mid-traffic with gaps and stalls, then the rest of the data
    gaps_on = 1'b1;
    stalls_on = 1'b1;
    for (int e = first; e < program_length - 1; e += 2) entry_hook[e] = HOOK_CORE_RESET;
    run_entries(first, program_length, 1'b0);
  endtask

  task automatic run_ring_reset();
    int first;
    int count;
    int entry;
    int span;
    bit sweep_done;
    append_case("speck", 1'b1, first, count);
    run_entries(first, first + 1, 1'b1);

    // replays of one stripe keep the core busy while ring resets hit each cycle of a commit
    span = busy_polls + 4;
    sweep_done = 1'b0;
    append(entry_stripe[first], 1'b0, entry);
    fork
      begin
        for (int d = 0; d < span; d++) begin
          logic [31:0] status;
          wait_commit_idle();
          write_set(stripe_set[entry_stripe[first]], 0);
          ring_write(COMMIT, ring_draw());
          repeat (d) read_status(status);
          ring_reset_pulse();
          check_after_ring_reset();
        end
        sweep_done = 1'b1;
      end
      begin
        forever begin
          int next;
          offer_upto(entry_start[entry + 1] - 1);
          wait_accepted(entry_start[entry + 1] - 1);
          if (sweep_done) break;
          append(entry_stripe[first], 1'b0, next);
          offer_upto(entry_start[entry + 1]);
          entry = next;
        end
      end
    join

    // the held replay ends once the next set has crossed
    applied_known = 1'b0;
    append_case("mixed", 1'b1, first, count);
    commit_entry(first);
    offer_upto(entry_start[entry + 1]);
    gaps_on = 1'b1;
    stalls_on = 1'b1;
    entry_hook[first] = HOOK_RING_RESET;
    if (count > 2) entry_hook[first + 2] = HOOK_RING_RESET;
    run_entries(first, program_length, 1'b0);
  endtask

  task automatic run_both_resets();
    int first;
    int count;
    int entry;
    logic [31:0] value;
    logic [31:0] status;
    append_case("edges", 1'b1, first, count);
    append_case("mixed", 1'b1, entry, count);

    // power-up without a commit: nothing moves
    hold_in_ready_low = 1'b1;
    offer_upto(entry_start[first + 1] - 1);
    wait_commit_idle();
    repeat (40) begin
      read_status(status);
      if (status != 0) fail($sformatf("status %h after power-up", status));
      ring_read(APPLIED, value);
      if (value != 0) fail($sformatf("APPLIED %0d after power-up", value));
    end

    gaps_on = 1'b1;
    stalls_on = 1'b1;
    entry_hook[first + 1] = HOOK_BOTH_RESETS;
    if (program_length - first > 4) entry_hook[program_length - 2] = HOOK_BOTH_RESETS;
    run_entries(first, program_length, 1'b1);

    // a core reset just after a ring reset's release, while the core's status request is up
    gaps_on = 1'b0;
    stalls_on = 1'b0;
    for (int lag = 64; lag <= 80; lag += 16) begin
      append(entry_stripe[first], 1'b1, entry);
      run_entries(entry, entry + 1, 1'b1);
      ring_reset_core_reset(real'(lag));
    end
    append(entry_stripe[first], 1'b1, entry);
    run_entries(entry, entry + 1, 1'b1);
  endtask

  // The ring reset holds the status acknowledge low, so the core's status request is up when
  // the ring side leaves reset, on the second ring edge after the release of ring_rst_n. The
  // core reset lands lag ns after that release, before the third edge, where the ring side's
  // two-flop synchroniser first samples the request: the request is withdrawn before the ring
  // side can have seen it. No status returns while the core is in reset, so APPLIED and
  // core_configured read zero from the ring reset on, and after the core's release they return
  // its cleared values.
  task automatic ring_reset_core_reset(input real lag);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    polls = 0;
    read_status(status);
    while (!status[CORE_CONFIGURED]) begin
      polls++;
      if (polls > 24) fail("core_configured clear after a stripe");
      read_status(status);
    end
    ring_read(APPLIED, value);
    if (value == 0) fail("APPLIED zero after a stripe");

    if ($realtime != ring_last_return) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) ring_cycle(1'b1, random_frame());
    ring_rst_n = 1'b1;
    fork
      begin
        #(lag);
        @(posedge core_clk);
        #1.3;
        core_rst_n = 1'b0;
        hold_in_ready_low = 1'b1;
      end
      repeat (3) ring_cycle(1'b1, random_frame());
    join
    wait_serving();
    repeat (12) begin
      read_status(status);
      if (status[SET_VALID] || status[COMMIT_DROPPED] || status[CORE_CONFIGURED])
        fail($sformatf("status %h after a ring reset and a core reset", status));
      ring_read(APPLIED, value);
      if (value != 0) fail($sformatf("APPLIED %0d after a ring reset and a core reset", value));
    end
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    last_progress = cycle;
    applied_expected = 0;
    applied_known = 1'b1;
    repeat (12) begin
      read_status(status);
      if (status[SET_VALID] || status[COMMIT_DROPPED] || status[CORE_CONFIGURED])
        fail($sformatf("status %h after the core reset's release", status));
      ring_read(APPLIED, value);
      if (value != 0) fail($sformatf("APPLIED %0d after the core reset's release", value));
    end
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] patterns [6];
    logic [7:0] unmapped [12];
    logic [5:0] nodes [8];
    int first;
    int count;
    int entry;

    // reset values
    ring_read(ID, value);
    for (int a = 1; a <= 4; a++) ring_read(8'(a), value);
    wait_commit_idle();
    read_status(status);
    if (status != 0) fail($sformatf("status %h after reset", status));
    ring_read(APPLIED, value);
    if (value != 0) fail($sformatf("APPLIED %0d after reset", value));
    ring_read(COMMIT, value);

    // read-write fields
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a, ring_draw(), ring_draw()};
    foreach (patterns[p])
      for (int a = 1; a <= 4; a++) begin
        ring_write(8'(a), patterns[p] ^ (32'h0101_0101 * a));
        ring_read(8'(a), value);
      end

    // read-only registers ignore writes
    ring_write(ID, 32'hffff_ffff);
    ring_read(ID, value);
    ring_write(APPLIED, 32'hffff_ffff);
    ring_read(APPLIED, value);
    if (value != 0) fail("APPLIED took a write");
    ring_write(STATUS, 32'hffff_ffff);
    read_status(status);
    if (status != 0) fail($sformatf("status %h after a write", status));

    // unmapped addresses, and no aliasing onto the registers
    unmapped = '{8'h08, 8'h09, 8'h0f, 8'h10, 8'h11, 8'h20, 8'h40, 8'h41, 8'h80, 8'h81, 8'hc5, 8'hff};
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], ring_draw());
      ring_read(unmapped[i], value);
    end
    for (int a = 0; a <= 7; a++) ring_read(8'(a), value);

    // frames for other nodes, none and response frames, and frames without valid pass unchanged
    nodes = '{6'd0, 6'd2, 6'd3, 6'd5, 6'd9, 6'd17, 6'd33, 6'd63};
    foreach (nodes[i]) begin
      ring_cycle(1'b1, {WRITE, nodes[i], MIX, ring_draw()});
      ring_cycle(1'b1, {READ, nodes[i], MIX, ring_draw()});
      ring_cycle(1'b1, {READ, nodes[i], ID, ring_draw()});
      ring_cycle(1'b1, {WRITE, nodes[i], COMMIT, ring_draw()});
    end
    ring_cycle(1'b1, {NONE, NODE, MIX, ring_draw()});
    ring_cycle(1'b1, {NONE, NODE, COMMIT, ring_draw()});
    ring_cycle(1'b1, {RESPONSE, NODE, MIX, ring_draw()});
    ring_cycle(1'b1, {RESPONSE, NODE, ID, ring_draw()});
    ring_cycle(1'b0, {WRITE, NODE, MIX, ring_draw()});
    ring_cycle(1'b0, {READ, NODE, ID, ring_draw()});
    ring_cycle(1'b0, {WRITE, NODE, COMMIT, ring_draw()});
    for (int a = 1; a <= 4; a++) ring_read(8'(a), value);
    read_status(status);
    if (status != 0) fail($sformatf("status %h after frames for other nodes", status));

    // back-to-back frames of every kind
    repeat (128) begin
      logic [31:0] choice;
      choice = ring_draw();
      ring_cycle(choice[3:0] != 0, random_frame());
    end

    // the first commit reaches the idle core, and the first word applies it
    append_case("speck", 1'b0, first, count);
    append(entry_stripe[first], 1'b0, entry);
    commit_set(stripe_set[entry_stripe[first]], 0);
    expect_applied(0, "before the first word");
    read_status(status);
    if (status[3:0] != 4'b0001) fail($sformatf("status %h before the first word", status));
    offer_upto(entry_start[first] + 1);
    wait_accepted(entry_start[first] + 1);
    wait_applied(1);

    // a commit while busy is dropped and leaves the held set alone
    write_set(stripe_set[entry_stripe[first]], 0);
    ring_write(COMMIT, ring_draw());
    ring_write(COMMIT, ring_draw());
    ring_write(MIX, ~stripe_set[entry_stripe[first]][0]);
    ring_write(COMMIT, ring_draw());
    read_status(status);
    if (status[3:0] != 4'b0111 && status[3:0] != 4'b1111) fail($sformatf("status %h after a dropped commit", status));
    wait_commit_idle();
    read_status(status);
    if (status[3:0] != 4'b1101) fail($sformatf("status %h after the commit", status));

    // commit_dropped clears on a written one only
    ring_write(STATUS, 32'h0000_0000);
    ring_write(STATUS, 32'hffff_fffb);
    read_status(status);
    if (status[3:0] != 4'b1101) fail($sformatf("status %h after writing zero to commit_dropped", status));
    ring_write(STATUS, 32'h0000_0004);
    read_status(status);
    if (status[3:0] != 4'b1001) fail($sformatf("status %h after clearing commit_dropped", status));

    // the second stripe runs on the set of the accepted second commit
    expect_applied(1, "before the second stripe");
    offer_upto(entry_start[program_length]);
    wait_accepted(entry_start[entry] + 1);
    wait_applied(2);
  endtask

  task automatic run_update();
    int first;
    int count;
    int stripe;
    int entry;
    int previous;
    int newest;
    int stale;
    load_case("mixed", stripe, count);
    first = program_length;
    while (program_length - first < 6)
      for (int s = 0; s < count; s++) append(stripe + s, 1'b1, entry);
    entry_hook[first + 1] = HOOK_HALF_UPDATE;
    entry_hook[first + 4] = HOOK_DOUBLE_COMMIT;
    applied_check = 1'b1;
    run_entries(first, program_length, 1'b1);

    // two commits to the idle core, then the next stripe: it runs on the newer set, and
    // APPLIED moves once, on its first word
    previous = entry_stripe[program_length - 1];
    newest = -1;
    stale = -1;
    for (int s = stripe; s < stripe + count; s++)
      if (newest < 0 && !same_set(stripe_set[s], stripe_set[previous])) newest = s;
    if (newest < 0) fail("update needs three stripes with different sets");
    for (int s = stripe; s < stripe + count; s++)
      if (stale < 0 && s != newest && !same_set(stripe_set[s], stripe_set[previous])
          && !same_set(stripe_set[s], stripe_set[newest])) stale = s;
    if (stale < 0) fail("update needs three stripes with different sets");

    wait_received(entry_start[program_length]);
    expect_applied(applied_expected, "with the core idle");
    commit_set(stripe_set[stale], 0);
    commit_set(stripe_set[newest], 0);
    expect_applied(applied_expected, "after two commits to the idle core");

    append(newest, 1'b1, entry);
    offer_upto(entry_start[entry + 1]);
    wait_started(entry);
    wait_applied(applied_expected);
    wait_received(entry_start[entry + 1]);
    expect_applied(applied_expected, "after the stripe");
  endtask

  initial begin
    int first;
    int count;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    source_random = scramble(32'h1234_5679 ^ (seed * 32'h9e37_79b9));
    sink_random = scramble(32'h9abc_def1 ^ (seed * 32'h85eb_ca6b));
    ring_random = scramble(32'h2468_ace1 ^ (seed * 32'hc2b2_ae35));
    flat_random = scramble(32'h0bad_5eed ^ (seed * 32'h27d4_eb2f));
    power_up();

    case (test)
      "workload": run_workload();
      "stalls": begin
        gaps_on = 1'b1;
        stalls_on = 1'b1;
        append_case("mixed", 1'b1, first, count);
        append_cases();
        run_entries(first, program_length, 1'b1);
      end
      "cases": begin
        append_cases();
        run_entries(0, program_length, 1'b1);
      end
      "iterations": begin
        applied_check = 1'b1;
        append_case("iterations", 1'b1, first, count);
        run_entries(first, program_length, 1'b1);
      end
      "front_end": begin
        applied_check = 1'b1;
        first = program_length;
        append_flat(36);
        append_flat_heavy();
        run_entries(first, program_length, 1'b1);
      end
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "ring": run_ring();
      "update": run_update();
      default: fail({"unknown test '", test, "'"});
    endcase
    finish_run();
  end

  initial begin
    #20ms;
    fail("simulation time limit");
  end

endmodule
