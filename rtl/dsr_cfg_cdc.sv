module dsr_cfg_cdc (
  input  logic                ring_clk,
  // synchronizers reset asynchronously, the ring side's handshake synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  dsr_pkg::settings_t  held,
  input  logic                offer_start,
  input  logic                set_valid,
  output logic                offer_busy,
  output dsr_pkg::status_t    status,

  output dsr_pkg::settings_t  shadow,
  output logic                shadow_new,
  input  logic                shadow_take,
  input  dsr_pkg::status_t    core_status
);

  localparam logic [4:0] SETTLE_LAST = 5'd27;

  logic             offer_pending;
  logic             offer_request;
  logic             offer_acknowledge_synced;
  logic             offer_idle;
  logic             offer_asked;
  logic             wants_set_synced;
  logic             status_request_synced;
  logic             status_acknowledge;
  logic             status_capture;
  logic             status_load;
  logic             status_clk;

  logic             offer_request_synced;
  logic             offer_acknowledge;
  logic             offer_capture;
  logic             wants_set;
  logic             core_running;
  logic             shadow_clk;
  logic             status_request;
  logic             status_acknowledge_synced;
  logic [4:0]       settle_count;
  logic             settled;
  logic             settle_clk;
  logic             status_round;
  logic             status_held_clk;
  dsr_pkg::status_t status_held;

  // ring side of the offer
  dsr_sync #(
    .BITS        (1),
    .RESET_VALUE (1'b1)
  ) u_offer_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (offer_acknowledge),
    .q     (offer_acknowledge_synced)
  );

  dsr_sync u_wants_set_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (wants_set),
    .q     (wants_set_synced)
  );

  // the acknowledge synchronizer resets to one, so after a ring reset the
  // crossing stays busy until the core's acknowledge has been seen low
  assign offer_idle = !offer_pending && !offer_request && !offer_acknowledge_synced;
  assign offer_busy = !offer_idle;

  // a commit's request rises a cycle after the held set loads, to give the
  // held set a full ring cycle to settle before the core can see the
  // request. the core's request for the set already held needs no such
  // cycle, which brings the set to the core sooner after its reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      offer_pending <= 1'b0;
    end else begin
      offer_pending <= offer_idle && offer_start;
    end
  end

  assign offer_asked = offer_idle && !offer_start && wants_set_synced && set_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      offer_request <= 1'b0;
    end else if (offer_pending || offer_asked) begin
      offer_request <= 1'b1;
    end else if (offer_acknowledge_synced) begin
      offer_request <= 1'b0;
    end
  end

  held_stable : assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    offer_busy |=> held === $past(held)
  );

  // core side of the offer
  dsr_sync u_offer_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (offer_request),
    .q     (offer_request_synced)
  );

  assign offer_capture = offer_request_synced && !offer_acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offer_acknowledge <= 1'b0;
    end else begin
      offer_acknowledge <= offer_request_synced;
    end
  end

  // the request for a set rises a cycle after the release. raised in reset,
  // it would draw an offer that the core cannot take until the release, and
  // the offer would keep the crossing busy and drop every commit meanwhile.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wants_set <= 1'b0;
    end else if (!core_running) begin
      wants_set <= 1'b1;
    end else if (offer_capture) begin
      wants_set <= 1'b0;
    end
  end

  dsr_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (offer_capture),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= held;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_new <= 1'b0;
    end else if (offer_capture) begin
      shadow_new <= 1'b1;
    end else if (shadow_take) begin
      shadow_new <= 1'b0;
    end
  end

  // core side of the status return
  dsr_sync u_status_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_synced)
  );

  // the first status round after a core reset waits 28 core cycles. the reset
  // can drop the request just after the ring side has sampled it, and the ring
  // side still captures two ring cycles later, so the held status must not
  // change before then. the wait also lets the core take the held set and
  // start a stripe first, where the source is ready, so that the status
  // does not return zero after the reset and then the new count.
  assign settled = settle_count == SETTLE_LAST;

  dsr_clock_gate u_settle_gate (
    .clk         (core_clk),
    .enable      (!settled),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign status_round = settled && !status_request && !status_acknowledge_synced;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_round) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  dsr_clock_gate u_status_held_gate (
    .clk         (core_clk),
    .enable      (status_round),
    .test_enable (scan_en),
    .gated_clk   (status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    status_held <= core_status;
  end

  // ring side of the status return
  dsr_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  assign status_capture = status_request_synced && !status_acknowledge;
  assign status_load = status_capture || !ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  dsr_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!ring_rst_n) begin
      status <= '0;
    end else begin
      status <= status_held;
    end
  end

endmodule
