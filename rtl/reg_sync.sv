// Slice parameters cross from the register domain into the core copy, and the
// core's counters come back, through one continuous four-phase handshake. The
// register side launches a held copy of the parameters with its request and
// captures the core's counter snapshot when the acknowledge arrives. The core
// side loads its copy and its snapshot at a rise of the synchronized request
// seen out of core reset, in the cycle in which its acknowledge rises, and the
// snapshot then stands still until the register side has taken it and a new
// round has begun.
//
// The acknowledge follows the synchronized request through a core reset, so the
// reset never moves the handshake: rounds go on, the core takes nothing from
// them, and after the release it loads only a round launched after it. While
// the core is in reset with no round open on its side (synchronized request and
// acknowledge both low), the snapshot takes the cleared counters, so the
// register side never takes a snapshot that has not been loaded. A
// register reset drops the request and blocks a new launch for at least three
// reg_clk edges, by which time the core has let the acknowledge of an open round
// fall (within four core cycles), so the register side never takes that
// acknowledge for a new round.
module reg_sync (
  input  logic              scan_en,

  // Register domain
  input  logic              reg_clock,
  input  logic              reg_reset_n,
  input  logic [5:0]        slice_qp,
  input  logic [2:0][5:0]   ctx_init,
  input  logic [2:0][3:0]   ctx_shift,
  input  logic [7:0]        write_count,
  output logic [15:0]       status_stale,
  output logic [15:0]       status_overflow,
  output logic [7:0]        status_copy_count,
  output logic              status_copy_valid,

  // Core domain
  input  logic              core_clock,
  input  logic              core_reset_n,
  input  logic [15:0]       stale_count,
  input  logic [15:0]       overflow_count,
  output logic [5:0]        copy_qp,
  output logic [2:0][5:0]   copy_init,
  output logic [2:0][3:0]   copy_shift,
  output logic              copy_valid
);

  logic              request_q;
  logic              acknowledge_sync;
  logic              launch_load;
  logic              snapshot_take;
  logic              launch_clock;
  logic              status_clock;
  logic [5:0]        launch_qp;
  logic [2:0][5:0]   launch_init;
  logic [2:0][3:0]   launch_shift;
  logic [7:0]        launch_count;

  logic              request_sync;
  logic              acknowledge_q;
  logic              capture;
  logic              copy_clock;
  logic              snapshot_clock;
  logic [15:0]       snapshot_stale;
  logic [15:0]       snapshot_overflow;

  // Register domain

  sync_bit u_acknowledge_sync (
    .clk     (reg_clock),
    .data_in (acknowledge_q),
    .data_out(acknowledge_sync)
  );

  // A new request is raised only once the acknowledge has been seen low, so a
  // reset of either domain alone ends the round cleanly.
  assign launch_load = ~request_q & ~acknowledge_sync & reg_reset_n;
  assign snapshot_take = request_q & acknowledge_sync & reg_reset_n;

  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      request_q <= 1'b0;
    end else if (launch_load) begin
      request_q <= 1'b1;
    end else if (snapshot_take) begin
      request_q <= 1'b0;
    end
  end

  // Launch copy
  clock_gate u_launch_gate (
    .clk        (reg_clock),
    .enable     (launch_load),
    .test_enable(scan_en),
    .gated_clk  (launch_clock)
  );

  // Kept through a register reset, because the core may still be capturing from it.
  always_ff @(posedge launch_clock) begin
    launch_qp <= slice_qp;
    launch_init <= ctx_init;
    launch_shift <= ctx_shift;
    launch_count <= write_count;
  end

  // Status from the core, taken only under the synchronized acknowledge
  clock_gate u_status_gate (
    .clk        (reg_clock),
    .enable     (snapshot_take | ~reg_reset_n),
    .test_enable(scan_en),
    .gated_clk  (status_clock)
  );

  // The copy the core took in this round is the one launched with it, so its
  // write count is known here and does not cross back.
  always_ff @(posedge status_clock) begin
    if (!reg_reset_n) begin
      status_stale <= '0;
      status_overflow <= '0;
      status_copy_count <= '0;
      status_copy_valid <= 1'b0;
    end else begin
      status_stale <= snapshot_stale;
      status_overflow <= snapshot_overflow;
      status_copy_count <= launch_count;
      status_copy_valid <= 1'b1;
    end
  end

  // Core domain

  sync_bit u_request_sync (
    .clk     (core_clock),
    .data_in (request_q),
    .data_out(request_sync)
  );

  assign capture = request_sync & ~acknowledge_q & core_reset_n;

  // No reset: a round open at a core reset closes on the register side with the
  // snapshot taken before the reset.
  always_ff @(posedge core_clock) begin
    acknowledge_q <= request_sync;
  end

  // Core copy. The launch copy crosses unsynchronized, so it is taken only
  // under the synchronized request, while the register side holds it still.
  clock_gate u_copy_gate (
    .clk        (core_clock),
    .enable     (capture | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!core_reset_n) begin
      copy_qp <= '0;
      copy_init <= '0;
      copy_shift <= '0;
      copy_valid <= 1'b0;
    end else begin
      copy_qp <= launch_qp;
      copy_init <= launch_init;
      copy_shift <= launch_shift;
      copy_valid <= 1'b1;
    end
  end

  // Counter snapshot. Besides a capture, it loads while the core is in reset and
  // its side of the handshake is idle; the register side takes a snapshot only
  // while the acknowledge is high, and the acknowledge falls only after the
  // synchronized request has fallen.
  clock_gate u_snapshot_gate (
    .clk        (core_clock),
    .enable     (capture | (~core_reset_n & ~request_sync & ~acknowledge_q)),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clock)
  );

  // No reset: a round open at a core reset still returns the snapshot taken before it.
  always_ff @(posedge snapshot_clock) begin
    snapshot_stale <= stale_count;
    snapshot_overflow <= overflow_count;
  end

  // Simulation checks; synthesis removes the assertions and the registers that only they read.
  // Each check is armed once its domain's reset has acted, since the state before that is
  // arbitrary (a simulation may start every register at a random value).
  logic reg_checks_armed = 1'b0;
  logic core_checks_armed = 1'b0;

  always @(posedge reg_clock) begin
    if (!reg_reset_n) reg_checks_armed <= 1'b1;
  end

  always @(posedge core_clock) begin
    if (!core_reset_n) core_checks_armed <= 1'b1;
  end

  // The register side acts on the acknowledge that its synchronizer's first stage sampled two
  // edges earlier. The snapshot that it takes must not have changed since that edge.
  logic [31:0] snapshot_seen_q;
  logic [31:0] snapshot_seen_qq;

  always_ff @(posedge reg_clock) begin
    snapshot_seen_q <= {snapshot_overflow, snapshot_stale};
    snapshot_seen_qq <= snapshot_seen_q;
  end

  always_ff @(posedge reg_clock) begin
    if (snapshot_take && reg_checks_armed) begin
      assert ({snapshot_overflow, snapshot_stale} == snapshot_seen_qq && snapshot_seen_q == snapshot_seen_qq);
    end
  end

  // The core captures only at a rise of the synchronized request.
  logic request_sync_q;

  always_ff @(posedge core_clock) begin
    request_sync_q <= request_sync;
  end

  always_ff @(posedge core_clock) begin
    if (capture && core_checks_armed) begin
      assert (!request_sync_q);
    end
  end

endmodule
