module dsr_scan_en_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] NODE = 6'd1;
  localparam int RESET_CYCLES = 4;
  localparam real RING_PERIOD = 40.0;
  localparam int MAX_STRIPES = 64;
  localparam int MAX_WORDS = 1 << 15;
  localparam int MAX_ENTRIES = 128;
  localparam int CONFIG_LINES = 4 * MAX_STRIPES + 2;
  localparam int STUCK_CYCLES = 20000;
  localparam int BUSY_POLLS = 64;
  localparam int APPLIED_POLLS = 40;
  localparam realtime TIME_LIMIT = 8ms;

  // registers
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

  // resets placed in the stripe program
  localparam int HOOK_NONE = 0;
  localparam int HOOK_CORE_MIDDLE = 1;
  localparam int HOOK_RING_MIDDLE = 2;
  localparam int HOOK_CORE_IDLE = 3;
  localparam int HOOK_RING_IDLE = 4;

  // scan_en patterns
  localparam int SCAN_HIGH = 0;
  localparam int SCAN_LOW = 1;
  localparam int SCAN_CORE = 2;
  localparam int SCAN_RING = 3;
  localparam int SCAN_FAST = 4;
  localparam int SCAN_STYLES = 5;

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

  int seed = 1;
  real core_period = 7.8125;
  real ring_phase = 10.0;
  realtime ring_rise = 0.0;
  bit capture = 1'b0;
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR %s at %.3f ns", message, $realtime);
      $display("BENCH FAIL");
      $error("scan_en bench: %s", message);
      $finish;
    end
  endtask

  function automatic real draw_time(input real low, input real high);
    return low + (high - low) * real'($urandom_range(0, 10000)) / 10000.0;
  endfunction

  // case data
  logic [64:0] in_words [MAX_WORDS];
  logic [64:0] out_words [MAX_WORDS];
  logic [32:0] config_words [CONFIG_LINES];
  int words_loaded = 0;

  int stripes_loaded = 0;
  int stripe_base [MAX_STRIPES];
  int stripe_words [MAX_STRIPES];
  logic [31:0] stripe_set [MAX_STRIPES][4];
  string stripe_case [MAX_STRIPES];
  int stripe_number [MAX_STRIPES];

  task automatic read_words(input string path, input bit outputs, input int base, input int count);
    for (int i = base; i <= base + count; i++) begin
      if (outputs) out_words[i] = {1'b1, 64'h0};
      else in_words[i] = {1'b1, 64'h0};
    end
    if (outputs) $readmemh(path, out_words, base);
    else $readmemh(path, in_words, base);
    for (int i = base; i <= base + count; i++) begin
      logic absent;
      absent = outputs ? out_words[i][64] : in_words[i][64];
      if (i < base + count && absent)
        fail($sformatf("%s holds %0d words, its settings ask for %0d", path, i - base, count));
      if (i == base + count && !absent)
        fail($sformatf("%s holds more than the %0d words its settings ask for", path, count));
    end
  endtask

  task automatic load_case(input string folder, input string name);
    string path;
    int count;
    int total;
    path = {folder, name, ".cfg.hex"};
    foreach (config_words[i]) config_words[i] = {1'b1, 32'h0};
    $readmemh(path, config_words);
    if (config_words[0][32]) fail({path, " is missing or empty"});
    count = int'(config_words[0][31:0]);
    if (count < 1 || 4 * count + 2 > CONFIG_LINES || stripes_loaded + count > MAX_STRIPES)
      fail($sformatf("%s: %0d stripes", path, count));
    for (int i = 1; i <= 4 * count + 1; i++)
      if (config_words[i][32] != (i == 4 * count + 1)) fail({path, " does not hold four words a stripe"});

    total = 0;
    for (int s = 0; s < count; s++) begin
      int stripe;
      int width;
      int height;
      stripe = stripes_loaded + s;
      for (int r = 0; r < 4; r++) stripe_set[stripe][r] = config_words[1 + 4 * s + r][31:0];
      width = int'(stripe_set[stripe][2][9:0]);
      if (width == 0) width = 1;
      if (width > 512) width = 512;
      height = int'(stripe_set[stripe][2][31:16]);
      if (height == 0) height = 1;
      stripe_words[stripe] = width * height;
      stripe_base[stripe] = words_loaded + total;
      stripe_case[stripe] = name;
      stripe_number[stripe] = s;
      total += stripe_words[stripe];
    end
    if (words_loaded + total + 1 > MAX_WORDS) fail($sformatf("%s: too many words for the bench", name));

    read_words({folder, name, ".in.hex"}, 1'b0, words_loaded, total);
    read_words({folder, name, ".out.hex"}, 1'b1, words_loaded, total);
    words_loaded += total + 1;
    stripes_loaded += count;
  endtask

  // stripe program
  int program_length = 0;
  int entry_stripe [MAX_ENTRIES];
  int entry_start [MAX_ENTRIES + 1];
  int entry_hook [MAX_ENTRIES];

  initial entry_start[0] = 0;

  task automatic append(input int stripe);
    if (program_length >= MAX_ENTRIES) fail("stripe program too long");
    entry_stripe[program_length] = stripe;
    entry_hook[program_length] = HOOK_NONE;
    entry_start[program_length + 1] = entry_start[program_length] + stripe_words[stripe];
    program_length++;
  endtask

  function automatic int entry_words(input int entry);
    return entry_start[entry + 1] - entry_start[entry];
  endfunction

  // scan_en and its counts
  int scan_burst = 0;
  bit scan_paused = 1'b0;
  bit scan_steady = 1'b0;
  bit crossing_open = 1'b0;
  longint scan_core_edges = 0;
  longint scan_ring_edges = 0;
  longint scan_core_reset_edges = 0;
  longint scan_ring_reset_edges = 0;
  longint scan_crossing_edges = 0;
  longint scan_release_edges = 0;
  longint scan_rises = 0;
  int core_release_edges = 0;
  int ring_release_edges = 0;

  always @(posedge core_clk) begin
    if (scan_en) begin
      scan_core_edges++;
      if (!core_rst_n) scan_core_reset_edges++;
      if (crossing_open) scan_crossing_edges++;
      if (core_rst_n && core_release_edges > 0) scan_release_edges++;
    end
    if (core_release_edges > 0) core_release_edges--;
  end

  always @(posedge ring_clk) begin
    if (scan_en) begin
      scan_ring_edges++;
      if (!ring_rst_n) scan_ring_reset_edges++;
      if (crossing_open) scan_crossing_edges++;
      if (ring_rst_n && ring_release_edges > 0) scan_release_edges++;
    end
    if (ring_release_edges > 0) ring_release_edges--;
  end

  always @(posedge scan_en) scan_rises++;

  task automatic drive_scan();
    int style;
    realtime segment_end;
    style = SCAN_HIGH;
    segment_end = 0.0;
    forever begin
      logic value;
      if (scan_burst > 0) begin
        #(draw_time(0.05, 2.5));
        value = ($urandom_range(0, 3) != 0);
      end else begin
        if (scan_steady) begin
          style = SCAN_HIGH;
        end else if ($realtime >= segment_end) begin
          style = int'($urandom_range(0, SCAN_STYLES - 1));
          segment_end = $realtime + ((style == SCAN_LOW) ? draw_time(10.0, 100.0) : draw_time(20.0, 400.0));
        end
        case (style)
          SCAN_HIGH: begin
            #4.0;
            value = 1'b1;
          end
          SCAN_LOW: begin
            #4.0;
            value = 1'b0;
          end
          SCAN_CORE: begin
            @(posedge core_clk);
            #(draw_time(0.2, core_period - 0.2));
            value = 1'($urandom_range(0, 1));
          end
          SCAN_RING: begin
            @(posedge ring_clk);
            #(draw_time(0.5, RING_PERIOD - 0.5));
            value = 1'($urandom_range(0, 1));
          end
          default: begin
            #(draw_time(0.05, 2.5));
            value = ($urandom_range(0, 3) != 0);
          end
        endcase
      end
      if (!scan_paused) begin
        scan_en = value;
        scan_in = 8'($urandom);
      end
    end
  endtask

  // scan_en over cycles of one clock while the driver is paused: it toggles
  // within each cycle and settles before the rising edge that ends it, high
  // where high_edges has a one and at random elsewhere. to_edge is the time
  // to the first of those edges. Nothing changes at an edge itself, where
  // the counts above would race with it.
  task automatic scan_cycles(input real period, input real to_edge, input int count, input logic [7:0] high_edges);
    real window;
    window = to_edge;
    for (int c = 0; c < count; c++) begin
      logic level;
      level = high_edges[c] || ($urandom_range(0, 1) != 0);
      if (window >= 1.5) begin
        real first;
        real second;
        first = draw_time(0.1, 0.1 + 0.4 * window);
        second = draw_time(0.05, 0.05 + 0.4 * window);
        #(first);
        scan_en = ~scan_en;
        #(second);
        scan_en = level;
        #(window - first - second);
      end else begin
        scan_en = level;
        #(window);
      end
      window = period;
    end
  endtask

  function automatic logic [7:0] reset_edges();
    logic [7:0] edges;
    edges = 8'($urandom);
    edges[$urandom_range(0, RESET_CYCLES - 1)] = 1'b1;
    return edges;
  endfunction

  // scenarios
  typedef struct {
    string name;
    realtime start;
    longint core;
    longint ring;
    longint rises;
    longint core_reset;
    longint ring_reset;
    longint release_edges;
  } scenario_t;

  function automatic scenario_t scenario_begin(input string name);
    scenario_t s;
    s.name = name;
    s.start = $realtime;
    s.core = scan_core_edges;
    s.ring = scan_ring_edges;
    s.rises = scan_rises;
    s.core_reset = scan_core_reset_edges;
    s.ring_reset = scan_ring_reset_edges;
    s.release_edges = scan_release_edges;
    return s;
  endfunction

  // the scenario must have seen scan_en rise, and high at edges of both clocks
  task automatic scenario_end(input scenario_t s, input bit core_reset, input bit ring_reset);
    longint core;
    longint ring;
    longint rises;
    longint core_in_reset;
    longint ring_in_reset;
    longint release_edges;
    if (capture) begin
      $display("scenario %s: %.0f ns in capture", s.name, $realtime - s.start);
      return;
    end
    core = scan_core_edges - s.core;
    ring = scan_ring_edges - s.ring;
    rises = scan_rises - s.rises;
    core_in_reset = scan_core_reset_edges - s.core_reset;
    ring_in_reset = scan_ring_reset_edges - s.ring_reset;
    release_edges = scan_release_edges - s.release_edges;
    $display("scenario %s: %.0f ns, scan_en high at %0d core and %0d ring edges, %0d rises, %0d edges in reset, %0d after release",
             s.name, $realtime - s.start, core, ring, rises, core_in_reset + ring_in_reset, release_edges);
    if (rises == 0 || core == 0 || ring == 0) fail({"scan_en stayed still in ", s.name});
    if (core_reset && core_in_reset == 0) fail({"scan_en never high in the core reset of ", s.name});
    if (ring_reset && ring_in_reset == 0) fail({"scan_en never high in the ring reset of ", s.name});
    if ((core_reset || ring_reset) && release_edges < 2) fail({"scan_en low after the release in ", s.name});
  endtask

  // streams: handshakes are sampled at the rising edge and handled at the falling one
  longint cycle = 0;
  longint last_progress = 0;
  bit input_taken = 1'b0;
  bit output_taken = 1'b0;
  logic [63:0] output_word = '0;
  bit output_held = 1'b0;
  logic [63:0] held_word = '0;
  bit controls_checked = 1'b0;

  int source_position = 0;
  int source_entry = 0;
  int sink_position = 0;
  int sink_entry = 0;
  int offer_limit = 0;
  int gap = 0;
  bit gaps_on = 1'b0;
  bit stalls_on = 1'b0;
  int stall_hold = 0;
  bit rewind_request = 1'b0;
  int rewind_entry = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    input_taken <= (in_valid === 1'b1) && (in_ready === 1'b1);
    output_taken <= (out_valid === 1'b1) && out_ready;
    output_word <= out_data;
    if (controls_checked) begin
      if ($isunknown(in_ready) || $isunknown(out_valid)) fail("in_ready or out_valid unknown");
      if (!core_rst_n && (in_ready || out_valid)) fail("in_ready or out_valid high in core reset");
      if (core_rst_n && output_held && (out_valid !== 1'b1 || out_data !== held_word))
        fail("out_valid fell or out_data changed while out_ready was low");
    end
    output_held <= core_rst_n && (out_valid === 1'b1) && !out_ready;
    held_word <= out_data;
  end

  task automatic accept_word();
    source_position++;
    while (source_entry < program_length && source_position >= entry_start[source_entry + 1]) source_entry++;
    if (gaps_on && $urandom_range(0, 3) == 0) gap = int'($urandom_range(1, 4));
    last_progress = cycle;
  endtask

  task automatic check_word(input logic [63:0] word);
    int stripe;
    int offset;
    logic [63:0] expected;
    if (sink_position >= entry_start[program_length] || sink_position >= source_position)
      fail($sformatf("output word %h with none expected", word));
    stripe = entry_stripe[sink_entry];
    offset = sink_position - entry_start[sink_entry];
    expected = out_words[stripe_base[stripe] + offset][63:0];
    if (word !== expected)
      fail($sformatf("%s stripe %0d word %0d: %h, expected %h", stripe_case[stripe], stripe_number[stripe],
                     offset, word, expected));
    sink_position++;
    while (sink_entry < program_length && sink_position >= entry_start[sink_entry + 1]) sink_entry++;
    last_progress = cycle;
  endtask

  task automatic drive_source();
    if (in_valid && !input_taken) return;
    if (gap > 0 || source_position >= offer_limit) begin
      if (gap > 0) gap--;
      in_valid = 1'b0;
      return;
    end
    in_valid = 1'b1;
    in_data = in_words[stripe_base[entry_stripe[source_entry]] + source_position - entry_start[source_entry]][63:0];
  endtask

  function automatic logic draw_ready();
    if (!stalls_on) return 1'b1;
    if (stall_hold > 0) begin
      stall_hold--;
      return 1'b0;
    end
    if ($urandom_range(0, 255) == 0) stall_hold = int'($urandom_range(20, 80));
    return $urandom_range(0, 3) != 0;
  endfunction

  task automatic run_streams();
    forever begin
      @(negedge core_clk);
      if (input_taken) accept_word();
      if (output_taken) check_word(output_word);

      // a core reset loses the stripe in progress, so it is sent again from its start
      if (rewind_request) begin
        rewind_request = 1'b0;
        source_position = entry_start[rewind_entry];
        source_entry = rewind_entry;
        sink_position = entry_start[rewind_entry];
        sink_entry = rewind_entry;
        in_valid = 1'b0;
        gap = 0;
      end

      drive_source();
      out_ready = draw_ready();

      if ((source_position < offer_limit || sink_position < source_position) && cycle - last_progress > STUCK_CYCLES)
        fail($sformatf("no transfer for %0d cycles (input %0d, output %0d)", STUCK_CYCLES, source_position,
                       sink_position));
    end
  endtask

  // ring checker: ring_out is ring_in of one ring cycle before, or the
  // response to it; serving starts at the fourth ring edge after the release
  int ring_count = 0;
  bit ring_checked = 1'b0;
  logic sampled_valid = 1'b0;
  logic [47:0] sampled_frame = '0;
  bit sampled_read = 1'b0;
  logic [31:0] sampled_value = '0;
  logic [31:0] model [5] = '{default: '0};

  function automatic bit serving();
    return ring_rst_n && ring_count >= 3;
  endfunction

  always @(posedge ring_clk) begin
    bit served;
    logic [7:0] address;
    served = serving() && ring_in_valid && ring_in_data[45:40] == NODE
             && (ring_in_data[47:46] == WRITE || ring_in_data[47:46] == READ);
    address = ring_in_data[39:32];
    sampled_valid <= ring_in_valid;
    sampled_frame <= ring_in_data;
    sampled_read <= served && ring_in_data[47:46] == READ;
    case (address)
      ID: sampled_value <= ID_VALUE;
      MIX, DETECT, GEOMETRY, ITERATE: sampled_value <= model[address];
      default: sampled_value <= '0;
    endcase
    ring_checked <= 1'b1;
    if (!serving()) begin
      foreach (model[i]) model[i] <= '0;
    end else if (served && ring_in_data[47:46] == WRITE) begin
      case (address)
        MIX: model[1] <= ring_in_data[31:0] & 32'h00ff_ffff;
        DETECT: model[2] <= ring_in_data[31:0] & 32'h0007_ffff;
        GEOMETRY: model[3] <= ring_in_data[31:0] & 32'hffff_03ff;
        ITERATE: model[4] <= ring_in_data[31:0] & 32'h0000_001f;
        default: ;
      endcase
    end
    ring_count <= ring_rst_n ? ((ring_count < 3) ? ring_count + 1 : 3) : 0;
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if (sampled_read) begin
        logic [7:0] address;
        logic [31:0] value;
        address = sampled_frame[39:32];
        value = ring_out_data[31:0];
        if (ring_out_valid !== 1'b1 || ring_out_data[47:32] !== {RESPONSE, NODE, address})
          fail($sformatf("ring read %012h answered as %b'%012h", sampled_frame, ring_out_valid, ring_out_data));
        else if (address == STATUS && value[31:4] !== '0) fail($sformatf("STATUS read %08h", value));
        else if (address == APPLIED && value[31:16] !== '0) fail($sformatf("APPLIED read %08h", value));
        else if (address != STATUS && address != APPLIED && value !== sampled_value)
          fail($sformatf("ring read of %02h gave %08h, expected %08h", address, value, sampled_value));
      end else if (ring_out_valid !== sampled_valid || ring_out_data !== sampled_frame) begin
        fail($sformatf("ring frame %b'%012h came out as %b'%012h", sampled_valid, sampled_frame, ring_out_valid,
                       ring_out_data));
      end
    end
  end

  // ring driver, one frame a ring cycle from falling edge to falling edge
  realtime ring_return = -1.0;
  logic [47:0] ring_reply = '0;

  task automatic ring_cycle(input logic valid, input logic [47:0] frame);
    if ($realtime != ring_return) @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = (capture && !ring_settled()) ? unserved(frame) : frame;
    @(negedge ring_clk);
    ring_reply = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, 16'($urandom)};
    ring_return = $realtime;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_cycle(1'b1, {WRITE, NODE, address, data});
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_cycle(1'b1, {READ, NODE, address, 32'($urandom)});
    data = ring_reply[31:0];
  endtask

  // any frame but a commit, which would hand the core a set of its own
  function automatic logic [47:0] random_frame();
    logic [1:0] command;
    logic [5:0] node;
    logic [7:0] address;
    command = 2'($urandom);
    node = ($urandom_range(0, 1) != 0) ? NODE : 6'($urandom);
    address = ($urandom_range(0, 1) != 0) ? 8'($urandom_range(0, 7)) : 8'($urandom);
    if (command == WRITE && node == NODE && address == COMMIT) command = READ;
    return {command, node, address, 32'($urandom)};
  endfunction

  task automatic ring_traffic();
    ring_cycle($urandom_range(0, 3) != 0, random_frame());
  endtask

  task automatic wait_serving();
    while (!serving()) ring_cycle(1'b0, {$urandom, 16'($urandom)});
  endtask

  // After a direct ring release in capture, the first three edges may or may
  // not serve. A frame for such an edge is turned into one that no node
  // serves, and serving is still required from the fourth edge on.
  int ring_hold_edges = 0;

  function automatic bit ring_settled();
    return serving() || (!ring_rst_n && ring_hold_edges > 0);
  endfunction

  function automatic logic [47:0] unserved(input logic [47:0] frame);
    if (frame[45:40] == NODE && frame[47:46] == WRITE) frame[47:46] = NONE;
    if (frame[45:40] == NODE && frame[47:46] == READ) frame[47:46] = RESPONSE;
    return frame;
  endfunction

  // registers
  int applied_expected = 0;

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
      if (polls > BUSY_POLLS) fail("commit_busy stays set");
      read_status(status);
    end
  endtask

  task automatic write_set(input int stripe);
    ring_write(MIX, stripe_set[stripe][0]);
    ring_write(DETECT, stripe_set[stripe][1]);
    ring_write(GEOMETRY, stripe_set[stripe][2]);
    ring_write(ITERATE, stripe_set[stripe][3]);
  endtask

  task automatic commit_stripe(input int stripe);
    logic [31:0] status;
    bit burst;
    wait_commit_idle();
    write_set(stripe);
    burst = ($urandom_range(0, 1) != 0);
    if (burst) scan_burst++;
    crossing_open = 1'b1;
    ring_write(COMMIT, 32'($urandom));
    read_status(status);
    if (!status[SET_VALID] || !status[COMMIT_BUSY] || status[COMMIT_DROPPED])
      fail($sformatf("status %h after a commit", status));
    wait_commit_idle();
    crossing_open = 1'b0;
    if (burst) scan_burst--;
  endtask

  // the status return lags the core by up to ten ring cycles, more after a core reset
  task automatic wait_applied(input int count);
    logic [31:0] value;
    logic [31:0] status;
    int polls;
    polls = 0;
    ring_read(APPLIED, value);
    while (value != 32'(count)) begin
      polls++;
      if (polls > APPLIED_POLLS) fail($sformatf("APPLIED %0d, expected %0d", value, count));
      ring_read(APPLIED, value);
    end
    read_status(status);
    if (count > 0 && !status[CORE_CONFIGURED]) fail("core_configured clear with a set applied");
  endtask

  task automatic offer_upto(input int limit);
    if (limit > offer_limit) begin
      offer_limit = limit;
      last_progress = cycle;
    end
  endtask

  // the ring carries random frames while the streams run
  task automatic wait_started(input int entry);
    while (source_position <= entry_start[entry]) ring_traffic();
    applied_expected++;
  endtask

  task automatic wait_received(input int position);
    while (sink_position < position) ring_traffic();
  endtask

  task automatic wait_middle(input int entry);
    wait_received(entry_start[entry]);
    while (source_position < entry_start[entry] + entry_words(entry) / 2) ring_traffic();
  endtask

  // resets, each held for its minimum of four rising edges of its clock
  task automatic core_reset_pulse(input int restart);
    real offset;
    if (capture) begin
      capture_core_reset(restart);
      return;
    end
    scan_burst++;
    @(posedge core_clk);
    offset = draw_time(0.3, core_period - 0.3);
    #(offset);
    scan_paused = 1'b1;
    core_rst_n = 1'b0;
    if (restart >= 0) begin
      rewind_entry = restart;
      rewind_request = 1'b1;
    end
    fork
      scan_cycles(core_period, core_period - offset, RESET_CYCLES, reset_edges());
      begin
        #0.05;
        if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high after the core reset assertion");
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(offset);
      end
    join
    core_rst_n = 1'b1;
    core_release_edges = 2;
    applied_expected = 0;
    last_progress = cycle;
    scan_cycles(core_period, core_period - offset, 2, 8'b11);
    scan_paused = 1'b0;
    repeat (6) @(posedge core_clk);
    scan_burst--;
  endtask

  // frames during the reset and up to the fourth edge after it pass unserved
  task automatic ring_reset_pulse();
    if (capture) begin
      capture_ring_reset();
      return;
    end
    fork
      begin
        real offset;
        scan_burst++;
        @(posedge ring_clk);
        offset = draw_time(0.5, RING_PERIOD - 0.5);
        #(offset);
        scan_paused = 1'b1;
        ring_rst_n = 1'b0;
        fork
          scan_cycles(RING_PERIOD, RING_PERIOD - offset, RESET_CYCLES, reset_edges());
          begin
            repeat (RESET_CYCLES) @(posedge ring_clk);
            #(offset);
          end
        join
        ring_rst_n = 1'b1;
        ring_release_edges = 2;
        scan_cycles(RING_PERIOD, RING_PERIOD - offset, 2, 8'b11);
        scan_paused = 1'b0;
        scan_burst--;
      end
      repeat (8) ring_traffic();
    join
    wait_serving();
  endtask

  // capture resets
  // The reset ports reach the registers directly in capture, so every change
  // is placed a quarter of a core cycle from the core edges and at least
  // 1.5 ns from the ring edges, to avoid a race with either clock.
  function automatic bit ring_edge_near();
    real since;
    since = $realtime - ring_rise;
    since = since - RING_PERIOD / 2.0 * $floor(since / (RING_PERIOD / 2.0));
    return since < 1.5 || since > RING_PERIOD / 2.0 - 1.5;
  endfunction

  task automatic wait_quiet();
    @(posedge core_clk);
    #(core_period / 4.0);
    if (ring_edge_near()) #(core_period / 2.0);
  endtask

  task automatic capture_core_reset(input int restart);
    wait_quiet();
    core_rst_n = 1'b0;
    if (restart >= 0) begin
      rewind_entry = restart;
      rewind_request = 1'b1;
    end
    #0.05;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high after the core reset assertion");
    repeat (RESET_CYCLES - 1) @(posedge core_clk);
    wait_quiet();
    core_rst_n = 1'b1;
    applied_expected = 0;
    last_progress = cycle;
    repeat (6) @(posedge core_clk);
  endtask

  task automatic hold_ring_reset();
    ring_rst_n = 1'b0;
    ring_hold_edges = RESET_CYCLES;
    while (ring_hold_edges > 0) begin
      @(posedge ring_clk);
      ring_hold_edges--;
    end
    wait_quiet();
    ring_rst_n = 1'b1;
  endtask

  task automatic capture_ring_reset();
    fork
      begin
        wait_quiet();
        hold_ring_reset();
      end
      repeat (8) ring_traffic();
    join
    wait_serving();
  endtask

  task automatic check_after_ring_reset();
    logic [31:0] value;
    logic [31:0] status;
    for (int a = 0; a <= 4; a++) ring_read(8'(a), value);
    read_status(status);
    if (status[SET_VALID] || status[COMMIT_DROPPED]) fail($sformatf("status %h after a ring reset", status));
  endtask

  task automatic power_up();
    #0.5;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge core_clk);
    controls_checked = 1'b1;
    if (capture) begin
      fork
        begin
          repeat (RESET_CYCLES - 1) @(posedge core_clk);
          wait_quiet();
          core_rst_n = 1'b1;
        end
        hold_ring_reset();
      join
    end else begin
      fork
        begin
          repeat (RESET_CYCLES) @(posedge core_clk);
          #1.3;
          core_rst_n = 1'b1;
        end
        begin
          repeat (RESET_CYCLES) @(posedge ring_clk);
          #7.0;
          ring_rst_n = 1'b1;
        end
      join
    end
    wait_serving();
  endtask

  // register ring: reset values, read-write fields, read-only and unmapped
  // addresses, other frames, and a dropped commit
  task automatic run_ring_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] patterns [6];
    logic [7:0] unmapped [8];
    scenario_t scenario;
    scenario = scenario_begin("ring registers");
    ring_read(ID, value);
    for (int a = 1; a <= 4; a++) ring_read(8'(a), value);
    wait_commit_idle();
    read_status(status);
    if (status != 0) fail($sformatf("status %h after power-up", status));
    ring_read(APPLIED, value);
    if (value != 0) fail($sformatf("APPLIED %0d after power-up", value));
    ring_read(COMMIT, value);

    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a, $urandom, $urandom};
    foreach (patterns[p])
      for (int a = 1; a <= 4; a++) begin
        ring_write(8'(a), patterns[p] ^ (32'h0101_0101 * a));
        ring_read(8'(a), value);
      end
    repeat (16) begin
      logic [7:0] address;
      address = 8'($urandom_range(1, 4));
      ring_write(address, $urandom);
      if ($urandom_range(0, 1) != 0) ring_read(address, value);
      else ring_read(8'($urandom_range(1, 4)), value);
    end

    ring_write(ID, 32'hffff_ffff);
    ring_read(ID, value);
    ring_write(APPLIED, 32'hffff_ffff);
    ring_read(APPLIED, value);
    if (value != 0) fail("APPLIED took a write");
    ring_write(STATUS, 32'hffff_ffff);
    read_status(status);
    if (status != 0) fail($sformatf("status %h after a write of ones", status));

    unmapped = '{8'h08, 8'h0f, 8'h10, 8'h41, 8'h81, 8'hc5, 8'hfe, 8'hff};
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], $urandom);
      ring_read(unmapped[i], value);
    end
    for (int a = 0; a <= 7; a++) ring_read(8'(a), value);

    repeat (8) begin
      logic [5:0] node;
      node = 6'($urandom);
      if (node == NODE) node = ~NODE;
      ring_cycle(1'b1, {WRITE, node, MIX, 32'($urandom)});
      ring_cycle(1'b1, {READ, node, ID, 32'($urandom)});
      ring_cycle(1'b1, {WRITE, node, COMMIT, 32'($urandom)});
    end
    ring_cycle(1'b1, {NONE, NODE, COMMIT, 32'($urandom)});
    ring_cycle(1'b1, {RESPONSE, NODE, MIX, 32'($urandom)});
    ring_cycle(1'b0, {WRITE, NODE, COMMIT, 32'($urandom)});
    ring_cycle(1'b0, {READ, NODE, ID, 32'($urandom)});
    read_status(status);
    if (status != 0) fail($sformatf("status %h after frames that are not served", status));
    repeat (96) ring_traffic();

    // the second commit meets commit_busy and is dropped
    for (int a = 1; a <= 4; a++) ring_write(8'(a), $urandom);
    crossing_open = 1'b1;
    ring_write(COMMIT, $urandom);
    ring_write(COMMIT, $urandom);
    read_status(status);
    if (!status[SET_VALID] || !status[COMMIT_DROPPED]) fail($sformatf("status %h after a dropped commit", status));
    wait_commit_idle();
    crossing_open = 1'b0;
    ring_write(STATUS, 32'h0000_0000);
    ring_write(STATUS, 32'hffff_fffb);
    read_status(status);
    if (status[3:0] != 4'b0101) fail($sformatf("status %h after writes that keep commit_dropped", status));
    ring_write(STATUS, 32'h0000_0004);
    read_status(status);
    if (status[3:0] != 4'b0001) fail($sformatf("status %h after clearing commit_dropped", status));
    scenario_end(scenario, 1'b0, 1'b0);
  endtask

  // Every stripe's set is committed once the stripe before it has started,
  // and the last word of that stripe is held back until the commit has
  // crossed, so that the offer crosses while the core is busy.
  task automatic run_program();
    for (int e = 0; e < program_length; e++) begin
      bit last;
      int hook;
      scenario_t scenario;
      last = (e + 1 == program_length);
      hook = entry_hook[e];
      scan_steady = ($urandom_range(0, 3) == 0);
      gaps_on = ($urandom_range(0, 1) != 0) || hook == HOOK_CORE_MIDDLE;
      stalls_on = ($urandom_range(0, 1) != 0) || hook == HOOK_CORE_MIDDLE;
      if (e == 0) commit_stripe(entry_stripe[e]);
      offer_upto(entry_start[e + 1] - ((!last && entry_words(e) >= 2) ? 1 : 0));
      wait_started(e);
      wait_applied(applied_expected);

      case (hook)
        HOOK_CORE_MIDDLE: begin
          wait_middle(e);
          scan_steady = 1'b0;
          scenario = scenario_begin("core reset in a stripe");
          fork
            core_reset_pulse(e);
            repeat (10) ring_traffic();
          join
          wait_started(e);
          wait_applied(applied_expected);
          scenario_end(scenario, 1'b1, 1'b0);
        end
        HOOK_RING_MIDDLE: begin
          wait_middle(e);
          scan_steady = 1'b0;
          scenario = scenario_begin("ring reset in a stripe");
          ring_reset_pulse();
          check_after_ring_reset();
          scenario_end(scenario, 1'b0, 1'b1);
        end
        HOOK_RING_IDLE: begin
          offer_upto(entry_start[e + 1]);
          wait_received(entry_start[e + 1]);
          scan_steady = 1'b0;
          scenario = scenario_begin("ring reset between stripes");
          ring_reset_pulse();
          check_after_ring_reset();
          scenario_end(scenario, 1'b0, 1'b1);
        end
        default: ;
      endcase

      if (!last) commit_stripe(entry_stripe[e + 1]);
      offer_upto(entry_start[e + 1]);

      if (hook == HOOK_CORE_IDLE) begin
        wait_received(entry_start[e + 1]);
        scan_steady = 1'b0;
        scenario = scenario_begin("core reset between stripes");
        fork
          core_reset_pulse(-1);
          repeat (6) ring_traffic();
        join
        repeat (12) ring_traffic();
        scenario_end(scenario, 1'b1, 1'b0);
      end
    end
    wait_received(entry_start[program_length]);
  endtask

  // the locked cases in an order drawn from the seed, the long stripes of
  // the workload case only with +workload
  task automatic build_program();
    string names [12];
    int cases;
    int order [12];
    int first [12];
    int count [12];
    int candidates [MAX_ENTRIES];
    int hooks [5];
    names = '{"speck", "vertical_scratch", "speck_3x3", "wide_scratch", "edges", "two_column", "narrow", "wide",
              "bright_dust", "mixed", "iterations", "workload"};
    cases = $test$plusargs("workload") ? 12 : 11;
    for (int i = 0; i < cases; i++) begin
      first[i] = stripes_loaded;
      load_case("tests/cases/", names[i]);
      count[i] = stripes_loaded - first[i];
      order[i] = i;
    end
    for (int i = cases - 1; i > 0; i--) begin
      int j;
      int t;
      j = int'($urandom_range(0, i));
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < cases; i++)
      for (int s = 0; s < count[order[i]]; s++) append(first[order[i]] + s);

    // each reset goes on a stripe of its own that is not the last, and a
    // reset within a stripe needs one of 16 words or more
    hooks = '{HOOK_CORE_MIDDLE, HOOK_CORE_MIDDLE, HOOK_RING_MIDDLE, HOOK_CORE_IDLE, HOOK_RING_IDLE};
    foreach (hooks[h]) begin
      int found;
      found = 0;
      for (int e = 0; e + 1 < program_length; e++)
        if (entry_hook[e] == HOOK_NONE && (hooks[h] == HOOK_CORE_IDLE || hooks[h] == HOOK_RING_IDLE
                                           || entry_words(e) >= 16)) begin
          candidates[found] = e;
          found++;
        end
      if (found == 0) fail("no stripe left for a reset");
      entry_hook[candidates[$urandom_range(0, found - 1)]] = hooks[h];
    end
  endtask

  // a commit written while the core is held in reset, taken at the release
  localparam int RESET_FRAMES = 24;

  task automatic run_commit_in_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0] addresses [5];
    int polls;
    scenario_t scenario;
    scenario = scenario_begin("commit in a core reset");

    // first set and its stripe
    write_set(0);
    ring_write(COMMIT, 32'($urandom));
    polls = 0;
    read_status(status);
    while (status != 32'h1) begin
      if (status != 32'h3 || polls >= BUSY_POLLS) fail($sformatf("STATUS %h after the first commit", status));
      polls++;
      read_status(status);
    end
    offer_upto(entry_start[1]);
    wait_received(entry_start[1]);
    wait_applied(1);
    read_status(status);
    if (status != 32'h9) fail($sformatf("STATUS %h after the first stripe, expected 00000009", status));

    // core reset, STATUS on every other frame, the new set and its commit
    // on the frames between from RESET_FRAMES on, four reads after it
    wait_quiet();
    core_rst_n = 1'b0;
    addresses = '{MIX, DETECT, ITERATE, GEOMETRY, COMMIT};
    for (int frame = 0; frame < RESET_FRAMES + 16; frame += 2) begin
      int step;
      logic [31:0] expected;
      step = (frame - RESET_FRAMES) / 2;
      if (frame < RESET_FRAMES || step > 4) begin
        ring_read(APPLIED, value);
        if (value != 32'h1) fail($sformatf("APPLIED %0d in frame %0d of the core reset, expected 1", value, frame));
      end else if (addresses[step] == COMMIT) begin
        ring_write(COMMIT, 32'($urandom));
      end else begin
        ring_write(addresses[step], stripe_set[1][int'(addresses[step]) - 1]);
      end
      expected = (frame < RESET_FRAMES || step < 4) ? 32'h9 : 32'hb;
      read_status(status);
      if (status != expected)
        fail($sformatf("STATUS %h in frame %0d of the core reset, expected %h", status, frame + 1, expected));
    end

    // release, then the second stripe
    wait_quiet();
    core_rst_n = 1'b1;
    offer_upto(entry_start[2]);
    polls = 0;
    read_status(status);
    while (status[COMMIT_BUSY]) begin
      if (!status[SET_VALID] || status[COMMIT_DROPPED]) fail($sformatf("STATUS %h after the core release", status));
      polls++;
      if (polls > BUSY_POLLS) fail("commit_busy stays set after the core release");
      read_status(status);
    end
    while (sink_position < entry_start[2]) begin
      if (!status[SET_VALID] || status[COMMIT_DROPPED]) fail($sformatf("STATUS %h after the core release", status));
      ring_read(APPLIED, value);
      if (value > 32'h1) fail($sformatf("APPLIED %0d after the core release, expected 0 or 1", value));
      read_status(status);
    end
    wait_applied(1);
    read_status(status);
    if (status != 32'h9) fail($sformatf("STATUS %h after the second stripe, expected 00000009", status));
    scenario_end(scenario, 1'b0, 1'b0);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    ring_phase = draw_time(1.0, RING_PERIOD - 1.0);

    // capture holds test_mode high and scan_en low from the start
    capture = $test$plusargs("capture");
    test_mode = capture;

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          ring_rise = $realtime;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
      if (!capture) drive_scan();
      run_streams();
    join_none

    if ($test$plusargs("commit_in_reset")) begin
      load_case("tests/", "commit_in_reset");
      append(0);
      append(1);
      power_up();
      run_commit_in_reset();
    end else begin
      scenario_t scenario;
      longint crossing_edges;
      build_program();
      power_up();
      run_ring_registers();

      scenario = scenario_begin("stripes");
      crossing_edges = scan_crossing_edges;
      run_program();
      scenario_end(scenario, 1'b0, 1'b0);
      if (!capture) begin
        $display("scenario crossings: scan_en high at %0d edges while a commit crossed",
                 scan_crossing_edges - crossing_edges);
        if (scan_crossing_edges == crossing_edges) fail("scan_en never high while a commit crossed");
      end
    end

    repeat (64) @(posedge core_clk);
    if (source_position != entry_start[program_length])
      fail($sformatf("%0d input words left", entry_start[program_length] - source_position));
    if (capture)
      $display("seed %0d: %0d stripes, %0d words, %0d core cycles, ring phase %.3f ns, in capture",
               seed, program_length, entry_start[program_length], cycle, ring_phase);
    else
      $display("seed %0d: %0d stripes, %0d words, %0d core cycles, ring phase %.3f ns, %0d scan_en rises",
               seed, program_length, entry_start[program_length], cycle, ring_phase, scan_rises);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    fail("simulation time limit");
  end

endmodule
