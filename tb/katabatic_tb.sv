`timescale 1ns/1ps

// Self-checking top-level testbench of katabatic
module katabatic_tb;

  import katabatic_pkg::*;
  import bench_model_pkg::*;

  localparam int P = POINTS;
  localparam realtime REG_HALF = 2.0;
  localparam realtime REG_PHASE = 1.377;
  localparam int SNAPSHOT_REG_CYCLES = 24;
  localparam int RELOAD_REG_CYCLES = 24;
  localparam int RING = 512;
  localparam int COUNT_MAX = 65535;

  typedef enum int {TAG_NEWEST, TAG_OLDER, TAG_MIXED, TAG_SLICE, TAG_PROBE, TAG_RANDOM, TAG_UNMATCHED} tag_policy_t;
  typedef enum int {COMMIT_BLOCK, COMMIT_START, COMMIT_FILE} commit_kind_t;
  typedef enum int {OFFSET_WIDE, OFFSET_MIXED} offset_mode_t;
  typedef enum int {MASK_FULL, MASK_RANDOM} mask_mode_t;
  typedef enum int {BINS_MAX, BINS_RANDOM, BINS_OVER, BINS_ZERO} bins_mode_t;

  typedef struct packed {
    rates_t rates;
    rates_t race_rates;
    logic raced;
    logic [EPOCH_BITS-1:0] tag;
    int unsigned accepted;
  } expected_t;

  typedef struct packed {
    int unsigned accepted;
    int unsigned index;
    logic [EPOCH_BITS-1:0] epoch;
    cost_set_t costs;
    logic start;
    int unsigned slice;
    logic raced;
    cost_set_t race_costs;
  } cost_entry_t;

  typedef struct packed {
    logic [EPOCH_BITS-1:0] epoch;
    logic first;
    logic [BINS_BITS-1:0] bin_word;
    int unsigned not_before;
    commit_kind_t kind;
  } commit_t;

  typedef struct packed {
    int unsigned accepted;
    logic [EPOCH_BITS-1:0] epoch;
    int unsigned first_fresh;
  } latency_entry_t;

  // design under test

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic [TILES-1:0] pt_valid = '0;
  wire [TILES-1:0] pt_ready;
  logic [TILES*P-1:0] pt_mask = '0;
  logic [TILES*P*OFFSET_BITS-1:0] pt_offset = '0;
  logic [TILES*HEADER_BITS-1:0] pt_header = '0;
  wire [TILES-1:0] rt_valid;
  logic [TILES-1:0] rt_ready = '0;
  wire [TILES*P-1:0] rt_mask;
  wire [TILES*P*RATE_BITS-1:0] rt_rate;
  wire [TILES*P-1:0] rt_index;
  wire [TILES-1:0] rt_stale;

  logic cm_valid = 1'b0;
  wire cm_ready;
  logic [EPOCH_BITS-1:0] cm_epoch = '0;
  logic cm_first = 1'b0;
  logic [BINS_BITS-1:0] cm_bins = '0;

  // mid-cycle pulses on cm_valid and cm_first, see the probe below
  logic valid_probe = 1'b0;
  logic first_probe = 1'b0;
  wire cm_valid_pin = cm_valid ^ valid_probe;
  wire cm_first_pin = cm_first ^ first_probe;

  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [REG_ADDR_BITS-1:0] rp_addr = '0;
  logic [REG_DATA_BITS-1:0] rp_wdata = '0;
  wire rp_ack;
  wire [REG_DATA_BITS-1:0] rp_rdata;

  katabatic dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_mask(pt_mask),
    .pt_offset(pt_offset),
    .pt_header(pt_header),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_mask(rt_mask),
    .rt_rate(rt_rate),
    .rt_index(rt_index),
    .rt_stale(rt_stale),
    .cm_valid(cm_valid_pin),
    .cm_ready(cm_ready),
    .cm_epoch(cm_epoch),
    .cm_first(cm_first_pin),
    .cm_bins(cm_bins),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata)
  );

  // run control and error log

  string test_name = "";
  int seed = 1;
  real period_ns = 0.8888;
  int errors = 0;
  bit finished = 1'b0;

  // stimulus knobs, set by the test sequences between clock edges

  bit traffic_on = 1'b0;
  bit random_traffic = 1'b1;
  int unsigned traffic_start = 0;
  int present_percent = 100;
  int ready_percent = 100;
  bit idle_junk = 1'b1;
  int block_length = 8;
  offset_mode_t offset_mode = OFFSET_MIXED;
  mask_mode_t mask_mode = MASK_FULL;
  tag_policy_t tag_policy [TILES];
  bit [TILES-1:0] no_stale = '0;
  int shadow_hits [TILES];

  bit auto_commit = 1'b0;
  int gap_min = 8;
  int gap_max = 8;
  int exact_gap_percent = 0;
  int short_gap_percent = 0;
  bit start_request = 1'b0;
  int start_lead = 0;
  int first_block_wait = -1;
  bit copy_race = 1'b0;
  bins_mode_t bins_mode = BINS_RANDOM;
  bit defer_commits = 1'b1;
  bit strict_commit_ready = 1'b0;
  logic [EPOCH_BITS-1:0] next_epoch = '0;
  int unsigned auto_next = 0;

  localparam int SLICES_WATCHED = 16;
  bit boundary_watch = 1'b0;
  bit boundary_known [SLICES_WATCHED];
  cost_set_t boundary_costs [SLICES_WATCHED];
  int boundary_fresh [SLICES_WATCHED];
  int boundary_telling [SLICES_WATCHED];

  int unsigned measure_from = 0;
  int unsigned measure_to = 0;
  bit measure_latency = 1'b0;

  // core domain state

  int unsigned core_edge = 0;
  bit core_pin_last = 1'b1;
  bit core_pin_low = 1'b1;
  int unsigned core_fall = 0;
  int unsigned core_rise = 0;
  realtime core_rise_time = 0;
  bit reload_checked = 1'b1;
  int unsigned core_flush_edge = 0;
  bit core_armed = 1'b0;
  int unsigned core_resets = 0;

  bit offering [TILES];
  transfer_t offer [TILES];
  int offer_commit [TILES];
  int unsigned offer_since [TILES];
  int unsigned last_accept [TILES];
  header_t block_header [TILES];
  int block_left [TILES];
  transfer_t directed [TILES][$];
  expected_t expected [TILES][$];
  int unsigned head_since [TILES];
  bit ready_held [TILES];
  bit rt_hold [TILES];
  rates_t rt_last [TILES];
  bit reopen_check = 1'b0;

  bit cm_offering = 1'b0;
  commit_t cm_current = '0;
  int unsigned cm_offer_edge = 0;
  commit_t commit_queue [$];
  bit cm_open = 1'b0;
  int unsigned cm_reopen_edge = 0;
  bit have_last_commit = 1'b0;
  int unsigned last_commit_edge = 0;
  realtime last_commit_time = 0;
  int unsigned commits_accepted = 0;
  int unsigned commit_edges [$];
  int unsigned commit_offers [$];
  realtime commit_times [$];

  cost_entry_t history [$];
  context_unit_t unit_model = '0;
  int unsigned slice_serial = 0;
  int unsigned running_slice = 0;
  int unsigned latched_slice = 0;
  int race_commit = -1;
  int race_choice = 0;
  context_states_t race_latched = '0;
  latency_entry_t latency_log [$];
  bit commit_starts [$];

  int stale_count = 0;
  int overflow_count = 0;
  longint unsigned results_checked = 0;
  longint unsigned transfers_accepted = 0;
  longint unsigned points_measured = 0;
  int worst_latency = 0;

  realtime ring_time [RING];
  int ring_stale [RING];
  int ring_overflow [RING];
  int unsigned ring_generation [RING];

  // register domain state

  int unsigned reg_edge = 0;
  bit reg_pin_last = 1'b1;
  bit reg_pin_low = 1'b1;
  int unsigned reg_fall = 0;
  int unsigned reg_rise = 0;
  realtime reg_rise_time = 0;
  realtime reg_fall_time = 0;
  realtime last_write_time = 0;
  int unsigned reg_flush_edge = 0;
  bit reg_armed = 1'b0;
  bit reg_sampled = 1'b0;

  slice_params_t reg_params = RESET_PARAMS;
  logic [7:0] reg_writes = '0;
  slice_params_t copy_params = RESET_PARAMS;
  bit copy_known = 1'b0;
  logic [7:0] known_writes = '0;
  int last_counts_stale = 0;
  int last_counts_overflow = 0;
  int unsigned last_counts_generation = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_edge, message);
    if (errors == 200) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns core cycle %0d: %s", $realtime, core_edge, message);
  endfunction

  function automatic int rand_between(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  initial begin
    for (int t = 0; t < TILES; t++) begin
      tag_policy[t] = TAG_NEWEST;
      offering[t] = 1'b0;
      offer[t] = '0;
      offer_commit[t] = -1;
      offer_since[t] = 0;
      last_accept[t] = 0;
      block_header[t] = '0;
      block_left[t] = 0;
      head_since[t] = 0;
      ready_held[t] = 1'b0;
      rt_hold[t] = 1'b0;
      rt_last[t] = '0;
      shadow_hits[t] = 0;
    end
    for (int i = 0; i < SLICES_WATCHED; i++) begin
      boundary_known[i] = 1'b0;
      boundary_costs[i] = '0;
      boundary_fresh[i] = 0;
      boundary_telling[i] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      ring_time[i] = 0;
      ring_stale[i] = 0;
      ring_overflow[i] = 0;
      ring_generation[i] = 0;
    end
  end

  // reset windows, in core_clk edges counted from the first edge that sees the pin
  // changed; each bound allows the one-edge uncertainty of the synchronizer

  function automatic bit link_closed(int unsigned k);
    return k >= core_fall + 5 && (core_pin_low || k < core_rise + 4);
  endfunction

  function automatic bit commit_closed(int unsigned k);
    return k >= core_fall + 4 && (core_pin_low || k < core_rise + 3);
  endfunction

  function automatic bit core_unsettled(int unsigned k);
    return k >= core_fall && (core_pin_low || k < core_rise + 8);
  endfunction

  function automatic bit ack_closed(int unsigned k);
    return k >= reg_fall + 4 && (reg_pin_low || k < reg_rise + 3);
  endfunction

  function automatic bit reg_unsettled(int unsigned k);
    return k >= reg_fall && (reg_pin_low || k < reg_rise + 5);
  endfunction

  // cost set selection by tag

  function automatic void select_costs(input int unsigned k, input logic [EPOCH_BITS-1:0] tag,
                                       output cost_set_t costs, output bit stale, output bit shadowed,
                                       output cost_set_t shadow_costs, output int chosen);
    int newest;
    int older;
    newest = -1;
    older = -1;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].accepted + 8 <= k) begin
        if (newest < 0) newest = i;
        else begin
          older = i;
          break;
        end
      end
    end
    stale = 1'b0;
    shadowed = newest >= 0 && older >= 0 && history[newest].epoch == tag && history[older].epoch == tag;
    shadow_costs = older >= 0 ? history[older].costs : '0;
    if (newest >= 0 && history[newest].epoch == tag) chosen = newest;
    else if (older >= 0 && history[older].epoch == tag) chosen = older;
    else begin
      stale = 1'b1;
      chosen = newest;
    end
    costs = chosen >= 0 ? history[chosen].costs : '0;
  endfunction

  // model reset on a core reset

  function automatic void flush_core();
    for (int t = 0; t < TILES; t++) begin
      expected[t].delete();
      head_since[t] = 0;
      ready_held[t] = 1'b1;
      rt_hold[t] = 1'b0;
    end
    history.delete();
    latency_log.delete();
    unit_model = '0;
    race_commit = -1;
    if (!start_queued()) first_block_wait = -1;
    stale_count = 0;
    overflow_count = 0;
    cm_open = 1'b0;
    have_last_commit = 1'b0;
    copy_params = reg_params;
    copy_known = 1'b1;
    known_writes = reg_writes;
    core_resets++;
    core_armed = 1'b1;
    reopen_check = 1'b1;
  endfunction

  // commit link

  function automatic bit start_queued();
    if (cm_offering && cm_current.kind == COMMIT_START) return 1'b1;
    foreach (commit_queue[i])
      if (commit_queue[i].kind == COMMIT_START) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_commit(int unsigned k);
    cost_entry_t entry;
    context_unit_t raced_unit;
    int unsigned index;
    bit start;
    index = commits_accepted;
    commits_accepted++;
    start = is_slice_start(unit_model, cm_current.first);
    if (cm_current.kind == COMMIT_START && !start)
      fail($sformatf("bench: slice start of cycle %0d sent while another slice start waits for its first block", k));
    if (cm_current.kind == COMMIT_BLOCK && start)
      fail($sformatf("bench: block commit of cycle %0d has cm_first with no slice start before it", k));
    entry = '0;
    entry.accepted = k;
    entry.index = index;
    entry.epoch = cm_current.epoch;
    entry.start = start;

    // slice start: latch the copy as it stands now
    if (start) begin
      if (!copy_known && !(copy_race && reg_writes == known_writes + 8'd1))
        fail("bench: slice-start commit accepted while the core copy is not known");
      if (!copy_known && copy_race) begin
        raced_unit = apply_commit(unit_model, 1'b1, cm_current.bin_word, reg_params);
        race_commit = int'(index);
        race_choice = 0;
        race_latched = raced_unit.latched;
        entry.raced = 1'b1;
        entry.race_costs = commit_costs(raced_unit, 1'b1);
      end
      unit_model = apply_commit(unit_model, 1'b1, cm_current.bin_word, copy_params);
      slice_serial++;
      latched_slice = slice_serial;
      entry.slice = latched_slice;
    end else begin
      if (cm_current.first) begin
        if (race_commit >= 0) fail("bench: first block commit sent before the raced slice start was resolved");
        running_slice = latched_slice;
      end
      unit_model = apply_commit(unit_model, cm_current.first, cm_current.bin_word, copy_params);
      entry.slice = running_slice;
    end
    entry.costs = commit_costs(unit_model, start);
    if (commit_overflows(start, cm_current.bin_word) && overflow_count < COUNT_MAX) overflow_count++;
    history.push_back(entry);
    if (history.size() > 8) void'(history.pop_front());
    if (measure_latency) latency_log.push_back('{accepted: k, epoch: cm_current.epoch, first_fresh: 0});
    commit_edges.push_back(k);
    commit_offers.push_back(cm_offer_edge);
    commit_times.push_back($realtime);
    commit_starts.push_back(start);
    if (strict_commit_ready && cm_offer_edge != k)
      fail($sformatf("commit offered in cycle %0d waited until cycle %0d", cm_offer_edge, k));
    have_last_commit = 1'b1;
    last_commit_edge = k;
    last_commit_time = $realtime;

    // block cadence, with a slice start slotted in 4 cycles after a block commit
    if (!start) begin
      if (short_gap_percent > 0 && chance(short_gap_percent)) auto_next = k + 4;
      else if (exact_gap_percent > 0 && chance(exact_gap_percent)) auto_next = k + 8;
      else auto_next = k + rand_between(gap_min, gap_max);
      if (start_request && auto_commit) begin
        start_request = 1'b0;
        queue_start('0, k + 4);
      end
    end
    cm_offering = 1'b0;
  endfunction

  // cm_ready reopens after a core reset within 24 reg_clk cycles of the later of the two domains'
  // release edge 2, with one edge of each allowed for the synchronizers' uncertainty.
  function automatic realtime reload_deadline();
    realtime release_time;
    release_time = core_rise_time + 3 * period_ns;
    if (reg_rise_time + 3 * 2 * REG_HALF > release_time) release_time = reg_rise_time + 3 * 2 * REG_HALF;
    return release_time + RELOAD_REG_CYCLES * 2 * REG_HALF;
  endfunction

  // After a core reset the core copy is reloaded from the register file by a handshake round
  // launched after the release, before cm_ready rises. Where the register logic is surely in
  // reset when the core logic leaves it (edges 2 and 3 of each domain), no such round can come
  // before the register logic's release. A write acknowledged after the core's release may or may
  // not be in the copy.
  function automatic void reload_copy();
    bit register_held;
    register_held = reg_fall_time > 0 && reg_fall_time + 3 * 2 * REG_HALF <= core_rise_time + 2 * period_ns &&
                    (reg_pin_low || reg_rise_time + 2 * 2 * REG_HALF >= core_rise_time + 3 * period_ns);
    if (register_held && (reg_pin_low || $realtime < reg_rise_time + 2 * 2 * REG_HALF)) begin
      fail("cm_ready rose while the register logic was in reset, with no handshake round since the core reset");
      copy_known = 1'b0;
    end else if (last_write_time > core_rise_time) begin
      copy_known = 1'b0;
    end else begin
      copy_params = reg_params;
      copy_known = 1'b1;
      known_writes = reg_writes;
    end
  endfunction

  function automatic void check_commit_link(int unsigned k);
    bit handshake;
    bit ready_due;
    handshake = cm_valid && cm_ready;
    if (commit_closed(k)) begin
      if (cm_ready) fail("cm_ready high while the core domain is in reset");
      if (handshake) cm_offering = 1'b0;
      return;
    end
    if (!cm_open && cm_ready && k >= core_flush_edge) begin
      cm_open = 1'b1;
      cm_reopen_edge = k;
      reload_checked = 1'b1;
      reload_copy();
    end
    if (!cm_open && !reload_checked && !core_pin_low && !reg_pin_low && $realtime > reload_deadline()) begin
      reload_checked = 1'b1;
      fail($sformatf("cm_ready not reopened within %0d reg_clk cycles of the later release (core release seen in cycle %0d)",
                     RELOAD_REG_CYCLES, core_rise));
    end
    if (cm_open && !(k >= core_fall && k < core_flush_edge)) begin
      ready_due = !have_last_commit || k > last_commit_edge + 3;
      if (cm_ready != ready_due)
        fail($sformatf("cm_ready is %0b, expected %0b (last commit in cycle %0d)", cm_ready, ready_due,
                       last_commit_edge));
    end
    if (handshake) accept_commit(k);
  endfunction

  // point links

  function automatic void accept_transfer(int t, int unsigned k);
    expected_t entry;
    cost_set_t costs;
    cost_set_t shadow_costs;
    bit stale;
    bit shadowed;
    int chosen;
    select_costs(k, offer[t].header.epoch, costs, stale, shadowed, shadow_costs, chosen);
    entry = '0;
    entry.rates = transfer_rates(offer[t], costs, stale);
    if (shadowed && transfer_rates(offer[t], shadow_costs, stale) != entry.rates) shadow_hits[t]++;
    if (chosen >= 0) begin
      if (history[chosen].raced) begin
        entry.raced = 1'b1;
        entry.race_rates = transfer_rates(offer[t], history[chosen].race_costs, stale);
      end
      if (boundary_watch && !stale && history[chosen].start)
        boundary_tell(t, k, chosen);
    end
    entry.tag = offer[t].header.epoch;
    entry.accepted = k;
    expected[t].push_back(entry);
    offering[t] = 1'b0;
    last_accept[t] = k;
    transfers_accepted++;
    if (k >= measure_from && k < measure_to) points_measured += $countones(offer[t].mask);
  endfunction

  function automatic void check_point_links(int unsigned k);
    for (int t = 0; t < TILES; t++) begin
      if (link_closed(k)) begin
        if (pt_ready[t]) fail($sformatf("tile %0d: pt_ready high while the tile is in reset", t));
        if (pt_valid[t] && pt_ready[t]) offering[t] = 1'b0;
      end else begin
        if (ready_held[t] && !pt_ready[t] && !core_unsettled(k))
          fail($sformatf("tile %0d: pt_ready low although rt_ready has been held high", t));
        if (pt_valid[t] && pt_ready[t]) accept_transfer(t, k);
      end
      if (!rt_ready[t]) ready_held[t] = 1'b0;
    end
    if (reopen_check && !core_pin_low && k == core_rise + 5) begin
      reopen_check = 1'b0;
      for (int t = 0; t < TILES; t++)
        if (offering[t])
          fail($sformatf("tile %0d: point link not reopened by cycle %0d (release seen in cycle %0d)", t, k,
                         core_rise));
    end
  endfunction

  // rate links

  function automatic rates_t observed_rates(int t);
    rates_t seen;
    seen.rates = rt_rate[t*P*RATE_BITS +: P*RATE_BITS];
    seen.index = rt_index[t*P +: P];
    seen.mask = rt_mask[t*P +: P];
    seen.stale = rt_stale[t];
    return seen;
  endfunction

  function automatic string describe_mismatch(int t, expected_t want, rates_t seen);
    string text;
    text = $sformatf("tile %0d: rates of the transfer accepted in cycle %0d (tag %0d) differ:", t,
                     want.accepted, want.tag);
    if (seen.mask != want.rates.mask)
      text = {text, $sformatf(" mask %b expected %b;", seen.mask, want.rates.mask)};
    if (seen.stale != want.rates.stale)
      text = {text, $sformatf(" stale %0b expected %0b;", seen.stale, want.rates.stale)};
    for (int s = 0; s < P; s++)
      if (seen.rates[s] != want.rates.rates[s] || seen.index[s] != want.rates.index[s])
        text = {text, $sformatf(" slot %0d rate %0d index %0b expected %0d index %0b;", s, seen.rates[s],
                                seen.index[s], want.rates.rates[s], want.rates.index[s])};
    return text;
  endfunction

  function automatic void note_fresh(logic [EPOCH_BITS-1:0] tag, int unsigned accepted);
    for (int i = 0; i < latency_log.size(); i++)
      if (latency_log[i].epoch == tag && accepted >= latency_log[i].accepted &&
          accepted < latency_log[i].accepted + 16 &&
          (latency_log[i].first_fresh == 0 || accepted < latency_log[i].first_fresh))
        latency_log[i].first_fresh = accepted;
  endfunction

  function automatic void complete_result(int t, rates_t seen, int unsigned k);
    expected_t want;
    want = expected[t].pop_front();
    head_since[t] = k + 1;
    results_checked++;

    // a slice start that met a register write: old or new copy, the same for every tile
    if (want.raced && want.race_rates != want.rates && seen == want.race_rates) begin
      if (race_choice == 1)
        fail($sformatf("tile %0d: transfer accepted in cycle %0d priced with the new copy after others saw the old",
                       t, want.accepted));
      race_choice = 2;
    end else begin
      if (seen != want.rates) fail(describe_mismatch(t, want, seen));
      else if (want.raced && want.race_rates != want.rates) begin
        if (race_choice == 2)
          fail($sformatf("tile %0d: transfer accepted in cycle %0d priced with the old copy after others saw the new",
                         t, want.accepted));
        race_choice = 1;
      end
    end
    if (want.rates.stale) begin
      if (stale_count < COUNT_MAX) stale_count++;
      if (no_stale[t])
        fail($sformatf("tile %0d: transfer accepted in cycle %0d with tag %0d is stale in a run that allows none",
                       t, want.accepted, want.tag));
    end else if (measure_latency) begin
      note_fresh(want.tag, want.accepted);
    end
  endfunction

  // slice-boundary run: each slice start's set against the parameters written for its slice
  function automatic void boundary_tell(int t, int unsigned k, int chosen);
    int other;
    int unsigned slice;
    slice = history[chosen].slice;
    if (slice >= SLICES_WATCHED) begin
      fail($sformatf("bench: slice %0d beyond the watched ones", slice));
      return;
    end
    boundary_fresh[slice]++;
    if (!boundary_known[slice])
      fail($sformatf("bench: no parameters recorded for slice %0d", slice));
    else if (history[chosen].costs != boundary_costs[slice])
      fail($sformatf("bench: slice %0d start set differs from the initial states of its written parameters", slice));
    other = -1;
    for (int i = history.size() - 1; i >= 0; i--)
      if (i != chosen && history[i].accepted + 8 <= k) begin
        other = i;
        break;
      end
    if (other >= 0 && history[other].slice != slice &&
        transfer_rates(offer[t], history[other].costs, 1'b0) != transfer_rates(offer[t], history[chosen].costs, 1'b0))
      boundary_telling[slice]++;
  endfunction

  function automatic void check_rate_links(int unsigned k);
    rates_t seen;
    int unsigned due;
    for (int t = 0; t < TILES; t++) begin
      seen = observed_rates(t);
      if (!rt_valid[t] && seen != '0)
        fail($sformatf("tile %0d: rate link fields not zero while rt_valid is low", t));
      if (link_closed(k)) begin
        if (rt_valid[t]) fail($sformatf("tile %0d: rt_valid high while the tile is in reset", t));
        rt_hold[t] = 1'b0;
        continue;
      end
      if (rt_hold[t] && !core_unsettled(k) && !(rt_valid[t] && seen == rt_last[t]))
        fail($sformatf("tile %0d: rate link changed before rt_ready", t));
      if (rt_valid[t]) begin
        if (expected[t].size() == 0 || expected[t][0].accepted + 6 > k)
          fail($sformatf("tile %0d: rates offered with no result due", t));
        else if (rt_ready[t])
          complete_result(t, seen, k);
      end else if (expected[t].size() > 0 && !core_unsettled(k)) begin
        due = expected[t][0].accepted + 6;
        if (head_since[t] > due) due = head_since[t];
        if (k == expected[t][0].accepted + 6 && due == k)
          fail($sformatf("tile %0d: rates of the transfer accepted in cycle %0d not offered in cycle %0d", t,
                         expected[t][0].accepted, k));
        else if (k >= due + 2)
          fail($sformatf("tile %0d: rates of the transfer accepted in cycle %0d still not offered", t,
                         expected[t][0].accepted));
      end
      rt_hold[t] = rt_valid[t] && !rt_ready[t];
      rt_last[t] = seen;
    end
  endfunction

  // stimulus generation

  function automatic int clip_signed(int value, int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int random_predictor(int centre, int amvr);
    int pred;
    int shift;
    shift = amvr_shift(amvr);
    pred = clip_signed(centre * 4 + rand_between(-4096, 4095), PRED_BITS);
    if (chance(20)) begin
      // land exactly on a rounding tie
      pred = (pred >>> shift) <<< shift;
      pred = clip_signed(pred + (1 << (shift - 1)), PRED_BITS);
      if (chance(50)) pred = -pred;
    end
    return pred;
  endfunction

  function automatic header_t random_header();
    header_t h;
    int cx;
    int cy;
    h = '0;
    h.amvr = 2'($urandom_range(3, 0));
    if (chance(10)) begin
      cx = rand_between(-32768, 32767);
      cy = rand_between(-32768, 32767);
    end else begin
      cx = rand_between(-8192, 8191);
      cy = rand_between(-8192, 8191);
    end
    h.centre_x = COORD_BITS'(cx);
    h.centre_y = COORD_BITS'(cy);
    h.pred0_x = PRED_BITS'(random_predictor(cx, int'(h.amvr)));
    h.pred0_y = PRED_BITS'(random_predictor(cy, int'(h.amvr)));
    if (chance(15)) begin
      h.pred1_x = h.pred0_x;
      h.pred1_y = h.pred0_y;
    end else begin
      h.pred1_x = PRED_BITS'(random_predictor(cx, int'(h.amvr)));
      h.pred1_y = PRED_BITS'(random_predictor(cy, int'(h.amvr)));
    end
    return h;
  endfunction

  function automatic int random_offset(int centre, int pred0, int pred1);
    int pick;
    pick = rand_between(0, 99);
    if (offset_mode == OFFSET_WIDE || pick < 45) return rand_between(-512, 512);
    if (pick < 65) return rand_between(-3, 3);
    if (pick < 80) return clip_signed((pred0 >>> 2) - centre + rand_between(-2, 2), COORD_BITS);
    if (pick < 95) return clip_signed((pred1 >>> 2) - centre + rand_between(-2, 2), COORD_BITS);
    return rand_between(-32768, 32767);
  endfunction

  function automatic logic [P-1:0] random_mask();
    logic [P-1:0] mask;
    int pick;
    if (mask_mode == MASK_FULL) return '1;
    pick = rand_between(0, 99);
    if (pick < 5) return '0;
    if (pick < 15) return P'(1) << $urandom_range(P - 1, 0);
    if (pick < 45) return '1;
    for (int s = 0; s < P; s++) mask[s] = chance(75);
    return mask;
  endfunction

  function automatic transfer_t random_transfer(int t);
    transfer_t transfer;
    header_t h;
    if (block_left[t] <= 0) begin
      block_header[t] = random_header();
      block_left[t] = block_length;
    end
    block_left[t]--;
    h = block_header[t];
    transfer.header = h;
    for (int s = 0; s < P; s++) begin
      transfer.offsets[s].x = COORD_BITS'(random_offset(int'(h.centre_x), int'(h.pred0_x), int'(h.pred1_x)));
      transfer.offsets[s].y = COORD_BITS'(random_offset(int'(h.centre_y), int'(h.pred0_y), int'(h.pred1_y)));
    end
    transfer.mask = random_mask();
    return transfer;
  endfunction

  function automatic transfer_t junk_transfer();
    transfer_t transfer;
    logic [127:0] noise;
    noise = {$urandom(), $urandom(), $urandom(), $urandom()};
    transfer.header = noise[HEADER_BITS-1:0];
    for (int s = 0; s < P; s++) transfer.offsets[s] = $urandom();
    transfer.mask = P'($urandom());
    return transfer;
  endfunction

  // Choose the epoch tag for a transfer offered from cycle p. An older set is only
  // chosen while no newer commit is offered or accepted, so a transfer held back by
  // pt_ready cannot outlive its set.
  function automatic void choose_tag(int t, int unsigned p, output logic [EPOCH_BITS-1:0] tag,
                                     output int tag_commit);
    int newest;
    int older;
    int last;
    bit use_older;
    newest = -1;
    older = -1;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].accepted + 8 <= p) begin
        if (newest < 0) newest = i;
        else begin
          older = i;
          break;
        end
      end
    end
    last = history.size() - 1;
    tag = EPOCH_BITS'($urandom_range(15, 0));
    tag_commit = -1;
    case (tag_policy[t])
      TAG_NEWEST, TAG_OLDER, TAG_MIXED: begin
        use_older = older >= 0 &&
                    (tag_policy[t] == TAG_OLDER ||
                     (tag_policy[t] == TAG_MIXED && newest == last && !cm_offering && chance(50)));
        if (use_older) begin
          tag = history[older].epoch;
          tag_commit = int'(history[older].index);
        end else if (newest >= 0) begin
          tag = history[newest].epoch;
          tag_commit = int'(history[newest].index);
        end
      end
      TAG_SLICE: begin
        // the older set when it belongs to a newer slice, as search does across a boundary
        use_older = older >= 0 && history[older].slice > history[newest].slice;
        if (use_older) begin
          tag = history[older].epoch;
          tag_commit = int'(history[older].index);
        end else if (newest >= 0) begin
          tag = history[newest].epoch;
          tag_commit = int'(history[newest].index);
        end
      end
      TAG_PROBE: if (last >= 0) tag = history[last].epoch;
      TAG_UNMATCHED: begin
        for (int tries = 0; tries < 64; tries++) begin
          tag = EPOCH_BITS'($urandom_range(15, 0));
          if ((newest < 0 || tag != history[newest].epoch) && (older < 0 || tag != history[older].epoch) &&
              (last < 0 || tag != history[last].epoch) && !(cm_offering && tag == cm_current.epoch) &&
              !(commit_queue.size() > 0 && tag == commit_queue[0].epoch) && tag != next_epoch)
            break;
        end
      end
      default: ;
    endcase
  endfunction

  // With commits 4 cycles apart the set a new transfer would take can already have
  // two newer commits behind it, and a transfer held back by pt_ready would then go
  // stale. Runs that rely on deferral hold such transfers until the window passes.
  function automatic bit tag_at_risk(int t, int unsigned p);
    logic [EPOCH_BITS-1:0] tag;
    int tag_commit;
    if (!defer_commits || tag_policy[t] inside {TAG_PROBE, TAG_RANDOM, TAG_UNMATCHED}) return 1'b0;
    choose_tag(t, p, tag, tag_commit);
    return tag_commit >= 0 && int'(commits_accepted) + int'(cm_offering) >= tag_commit + 3;
  endfunction

  function automatic logic [BINS_BITS-1:0] random_bins(bins_mode_t mode);
    logic [BINS_BITS-1:0] bin_word;
    bin_word = BINS_BITS'($urandom());
    case (mode)
      BINS_MAX: begin
        bin_word[2:0] = 3'd4;
        bin_word[5:3] = 3'd4;
        bin_word[7:6] = 2'd2;
      end
      BINS_RANDOM: begin
        bin_word[2:0] = 3'($urandom_range(4, 0));
        bin_word[5:3] = 3'($urandom_range(4, 0));
        bin_word[7:6] = 2'($urandom_range(2, 0));
      end
      BINS_OVER: begin
        bin_word[2:0] = chance(50) ? 3'($urandom_range(7, 5)) : 3'($urandom_range(4, 0));
        bin_word[5:3] = chance(50) ? 3'($urandom_range(7, 5)) : 3'($urandom_range(4, 0));
        bin_word[7:6] = chance(50) ? 2'd3 : 2'($urandom_range(2, 0));
        if (!bins_overflow(bin_word)) bin_word[2:0] = 3'd5;
      end
      default: bin_word[7:0] = '0;
    endcase
    return bin_word;
  endfunction

  function automatic bit deferral_ok();
    if (!defer_commits) return 1'b1;
    for (int t = 0; t < TILES; t++)
      if (offering[t] && offer_commit[t] >= 0 && offer_commit[t] + 2 <= int'(commits_accepted))
        return 1'b0;
    return 1'b1;
  endfunction

  // commit queue

  function automatic bit next_block_first();
    if (first_block_wait == 0) begin
      first_block_wait = -1;
      return 1'b1;
    end
    if (first_block_wait > 0) first_block_wait--;
    return 1'b0;
  endfunction

  // The slice's first block commit, start_lead block commits after the start, carries cm_first.
  function automatic void queue_start(logic [BINS_BITS-1:0] bin_word, int unsigned not_before);
    commit_queue.push_back('{epoch: next_epoch, first: 1'b1, bin_word: bin_word, not_before: not_before,
                             kind: COMMIT_START});
    next_epoch++;
    first_block_wait = start_lead;
  endfunction

  function automatic void queue_block(logic [BINS_BITS-1:0] bin_word, int unsigned not_before);
    commit_queue.push_back('{epoch: next_epoch, first: next_block_first(), bin_word: bin_word, not_before: not_before,
                             kind: COMMIT_BLOCK});
    next_epoch++;
  endfunction

  function automatic void drive_commit(int unsigned k);
    if (!cm_offering) begin
      if (auto_commit && commit_queue.size() == 0 && k + 1 >= auto_next) queue_block(random_bins(bins_mode), 0);
      if (commit_queue.size() > 0 && k + 1 >= commit_queue[0].not_before && deferral_ok()) begin
        cm_current = commit_queue.pop_front();
        cm_offering = 1'b1;
        cm_offer_edge = k + 1;
      end
    end
    cm_valid <= cm_offering;
    if (cm_offering) begin
      cm_epoch <= cm_current.epoch;
      cm_first <= cm_current.first;
      cm_bins <= cm_current.bin_word;
    end else if (idle_junk) begin
      cm_epoch <= EPOCH_BITS'($urandom());
      cm_first <= 1'($urandom());
      cm_bins <= BINS_BITS'($urandom());
    end else begin
      cm_epoch <= '0;
      cm_first <= 1'b0;
      cm_bins <= '0;
    end
  endfunction

  function automatic void drive_points(int unsigned k);
    logic [TILES-1:0] valid;
    logic [TILES*P-1:0] mask;
    logic [TILES*P*OFFSET_BITS-1:0] offsets;
    logic [TILES*HEADER_BITS-1:0] headers;
    logic [TILES-1:0] ready;
    transfer_t shown;
    logic [EPOCH_BITS-1:0] tag;
    int tag_commit;
    for (int t = 0; t < TILES; t++) begin
      if (!offering[t] && traffic_on && k + 1 >= traffic_start && !tag_at_risk(t, k + 1) &&
          (directed[t].size() > 0 || (random_traffic && chance(present_percent)))) begin
        offer[t] = directed[t].size() > 0 ? directed[t].pop_front() : random_transfer(t);
        choose_tag(t, k + 1, tag, tag_commit);
        offer[t].header.epoch = tag;
        offer_commit[t] = tag_commit;
        offering[t] = 1'b1;
        offer_since[t] = k + 1;
      end
      shown = offering[t] ? offer[t] : (idle_junk ? junk_transfer() : '0);
      valid[t] = offering[t];
      mask[t*P +: P] = shown.mask;
      offsets[t*P*OFFSET_BITS +: P*OFFSET_BITS] = shown.offsets;
      headers[t*HEADER_BITS +: HEADER_BITS] = shown.header;
      ready[t] = ready_percent >= 100 ? 1'b1 : chance(ready_percent);
    end
    pt_valid <= valid;
    pt_mask <= mask;
    pt_offset <= offsets;
    pt_header <= headers;
    rt_ready <= ready;
  endfunction

  // core clock edge: observe, then drive the next cycle

  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n && core_pin_last) begin
      core_fall = core_edge;
      core_flush_edge = core_edge + 5;
      core_pin_low = 1'b1;
    end
    if (core_rst_n && !core_pin_last) begin
      core_rise = core_edge;
      core_rise_time = $realtime;
      reload_checked = 1'b0;
      core_pin_low = 1'b0;
    end
    core_pin_last = core_rst_n;
    if (core_edge == core_flush_edge) flush_core();
    if (core_armed) begin
      check_commit_link(core_edge);
      check_rate_links(core_edge);
      check_point_links(core_edge);
    end
    ring_time[core_edge % RING] = $realtime;
    ring_stale[core_edge % RING] = stale_count;
    ring_overflow[core_edge % RING] = overflow_count;
    ring_generation[core_edge % RING] = core_resets;
    drive_commit(core_edge);
    drive_points(core_edge);
  end

  // cm_ready comes from a register, so a pulse on cm_valid and cm_first in the middle
  // of a cycle must not move it. No edge falls inside the pulse, so the link sees no
  // transfer and the commit on offer is unchanged.
  always @(negedge core_clk) begin
    bit ready_before;
    ready_before = cm_ready;
    valid_probe = 1'b1;
    first_probe = 1'b1;
    #(0.01);
    if (core_armed && cm_ready !== ready_before)
      fail($sformatf("cm_ready moved from %b to %b with cm_valid and cm_first in the same cycle", ready_before, cm_ready));
    valid_probe = 1'b0;
    #(0.01);
    if (core_armed && cm_ready !== ready_before) fail("cm_ready moved with cm_first in the same cycle");
    first_probe = 1'b0;
    #(0.01);
    if (core_armed && cm_ready !== ready_before) fail("cm_ready did not return after the cm_valid and cm_first pulse");
  end

  // register port monitor

  always @(posedge reg_clk) begin
    reg_edge++;
    if (!reg_rst_n && reg_pin_last) begin
      reg_fall = reg_edge;
      reg_fall_time = $realtime;
      reg_flush_edge = reg_edge + 4;
      reg_pin_low = 1'b1;
    end
    if (reg_rst_n && !reg_pin_last) begin
      reg_rise = reg_edge;
      reg_rise_time = $realtime;
      reg_pin_low = 1'b0;
    end
    reg_pin_last = reg_rst_n;
    if (reg_edge == reg_flush_edge) begin
      reg_params = RESET_PARAMS;
      reg_writes = '0;
      known_writes = '0;
      copy_known = copy_known && copy_params == RESET_PARAMS;
      reg_armed = 1'b1;
    end
    if (reg_armed) begin
      if (!rp_ack && rp_rdata != '0) fail("rp_rdata not zero while rp_ack is low");
      if (ack_closed(reg_edge) && rp_ack) fail("rp_ack high while the register domain is in reset");
      if (!reg_unsettled(reg_edge)) begin
        if (reg_sampled && !rp_ack) fail("register request not acknowledged in the next reg_clk cycle");
        if (rp_ack && !reg_sampled) fail("rp_ack without a sampled request");
      end
    end
    reg_sampled = rp_req && !rp_ack;
  end

  // register accesses

  function automatic logic [31:0] context_word(int c);
    return {20'd0, reg_params.shift[c], 2'd0, reg_params.init[c]};
  endfunction

  function automatic logic [31:0] register_value(logic [3:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_SLICE_QP: return {26'd0, reg_params.qp};
      ADDR_CTX_GT0: return context_word(CTX_GT0);
      ADDR_CTX_GT1: return context_word(CTX_GT1);
      ADDR_CTX_FLAG: return context_word(CTX_FLAG);
      default: return '0;
    endcase
  endfunction

  function automatic void model_write(logic [3:0] addr, logic [31:0] data);
    int c;
    if (addr < ADDR_SLICE_QP || addr > ADDR_CTX_FLAG) return;
    if (addr == ADDR_SLICE_QP) reg_params.qp = data[5:0];
    else begin
      c = int'(addr) - int'(ADDR_CTX_GT0);
      reg_params.init[c] = data[5:0];
      reg_params.shift[c] = data[11:8];
    end
    reg_writes++;
    copy_known = 1'b0;
    last_write_time = $realtime;
  endfunction

  realtime last_ack_time = 0;

  // The port does not sample in the acknowledge cycle, so dropping the request at the
  // next falling edge still ends the access before the following sampling edge.
  task automatic release_request();
    @(negedge reg_clk);
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
  endtask

  task automatic reg_access(input bit write, input logic [3:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit hold = 1'b0);
    int waited;
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_we = write;
    rp_addr = addr;
    rp_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to address %0d never acknowledged", addr));
        break;
      end
    end while (!rp_ack);
    rdata = rp_rdata;
    last_ack_time = $realtime;
    if (write && rp_ack) model_write(addr, data);
    if (!hold) release_request();
  endtask

  task automatic reg_write(input logic [3:0] addr, input logic [31:0] data, input bit hold = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, hold);
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [31:0] data, input bit hold = 1'b0);
    reg_access(1'b0, addr, '0, data, hold);
  endtask

  task automatic reg_expect(input logic [3:0] addr, input logic [31:0] want);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != want) fail($sformatf("register %0d reads %h, expected %h", addr, value, want));
  endtask

  task automatic write_slice(slice_params_t params, bit reverse = 1'b0);
    logic [31:0] words [4];
    words[0] = {26'd0, params.qp};
    for (int c = 0; c < 3; c++) words[c + 1] = {20'd0, params.shift[c], 2'd0, params.init[c]};
    for (int i = 0; i < 4; i++) begin
      int w;
      w = reverse ? 3 - i : i;
      reg_write(4'(int'(ADDR_SLICE_QP) + w), words[w]);
    end
  endtask

  // Poll STATUS until the core copy holds the latest write, then trust it in the model.
  task automatic wait_copy();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[7:0] != reg_writes)
        fail($sformatf("STATUS write count %0d, expected %0d", status[7:0], reg_writes));
      if (status[31:17] != '0) fail($sformatf("STATUS unused bits set: %h", status));
      if (status[16] && status[15:8] == reg_writes) begin
        copy_params = reg_params;
        copy_known = 1'b1;
        known_writes = reg_writes;
        return;
      end
    end
    fail("core copy never caught up with the register file");
  endtask

  // COUNTS may lag by one handshake round: bound it by the model's counts then and now.
  task automatic read_counts();
    logic [31:0] value;
    realtime oldest;
    int lower_stale;
    int lower_overflow;
    bit bounded;
    int unsigned generation;
    reg_read(ADDR_COUNTS, value);
    oldest = last_ack_time - SNAPSHOT_REG_CYCLES * 2 * REG_HALF;
    generation = core_resets;
    bounded = 1'b0;
    lower_stale = 0;
    lower_overflow = 0;
    for (int i = 0; i < RING - 1 && i < int'(core_edge); i++) begin
      int slot;
      slot = int'((core_edge - i) % RING);
      if (ring_generation[slot] != generation) break;
      if (ring_time[slot] <= oldest) begin
        lower_stale = ring_stale[slot];
        lower_overflow = ring_overflow[slot];
        bounded = 1'b1;
        break;
      end
    end
    if (bounded) begin
      if (int'(value[15:0]) < lower_stale || int'(value[15:0]) > stale_count)
        fail($sformatf("COUNTS stale %0d outside %0d..%0d", value[15:0], lower_stale, stale_count));
      if (int'(value[31:16]) < lower_overflow || int'(value[31:16]) > overflow_count)
        fail($sformatf("COUNTS overflow %0d outside %0d..%0d", value[31:16], lower_overflow, overflow_count));
    end
    if (generation == last_counts_generation &&
        (int'(value[15:0]) < last_counts_stale || int'(value[31:16]) < last_counts_overflow))
      fail("COUNTS decreased between two reads");
    last_counts_stale = int'(value[15:0]);
    last_counts_overflow = int'(value[31:16]);
    last_counts_generation = generation;
  endtask

  // sequencing helpers

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic reg_cycles(int n);
    repeat (n) @(negedge reg_clk);
  endtask

  function automatic bit links_idle();
    if (cm_offering || commit_queue.size() > 0) return 1'b0;
    for (int t = 0; t < TILES; t++)
      if (offering[t] || expected[t].size() > 0 || directed[t].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    traffic_on = 1'b0;
    auto_commit = 1'b0;
    ready_percent = 100;
    for (int i = 0; i < 4000 && !links_idle(); i++) core_cycles(1);
    if (!links_idle()) fail("links did not drain");
    core_cycles(8);
  endtask

  task automatic check_counts_exact();
    drain();
    reg_cycles(SNAPSHOT_REG_CYCLES + 8);
    reg_expect(ADDR_COUNTS, {16'(overflow_count), 16'(stale_count)});
    last_counts_stale = stale_count;
    last_counts_overflow = overflow_count;
    last_counts_generation = core_resets;
  endtask

  task automatic wait_commits_idle();
    for (int i = 0; i < 2000 && (cm_offering || commit_queue.size() > 0); i++) core_cycles(1);
    if (cm_offering || commit_queue.size() > 0) fail("commit never accepted");
  endtask

  task automatic send_start(logic [BINS_BITS-1:0] bin_word, output int unsigned accepted);
    queue_start(bin_word, 0);
    wait_commits_idle();
    accepted = last_commit_edge;
  endtask

  task automatic start_traffic(int unsigned first_cycle);
    traffic_start = first_cycle;
    traffic_on = 1'b1;
  endtask

  task automatic start_commits(int unsigned first_cycle);
    auto_next = first_cycle;
    auto_commit = 1'b1;
  endtask

  task automatic wait_commit_ready();
    for (int i = 0; i < 2000 && !cm_open; i++) core_cycles(1);
    if (!cm_open) fail("cm_ready never rose after reset");
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(10);
    reg_rst_n = 1'b1;
    core_cycles(4);
    core_rst_n = 1'b1;
    wait_commit_ready();
  endtask

  // Power-up with the register domain released first and the core held in reset. The counters
  // are cleared by the core reset and nothing has been counted, so COUNTS reads 0 in both fields
  // from the register reset's release, through handshake rounds completed while the core is in
  // reset, through the core's release, and until a round launched after the release has completed.
  // The design's registers may start at any value: this read must not show their power-up contents.
  task automatic bring_up_core_held();
    logic [31:0] value;
    realtime released;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(10);
    reg_rst_n = 1'b1;
    for (int i = 0; i < 2 * SNAPSHOT_REG_CYCLES; i += 3) begin
      reg_read(ADDR_COUNTS, value);
      if (value != '0) fail($sformatf("COUNTS %h with the core held in reset since power-up, expected 0", value));
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = $realtime;
    while ($realtime < released + 2 * SNAPSHOT_REG_CYCLES * 2 * REG_HALF) begin
      reg_read(ADDR_COUNTS, value);
      if (value != '0) fail($sformatf("COUNTS %h after the core's first release, expected 0", value));
    end
    wait_commit_ready();
  endtask

  // Power-up with the registers programmed while the core is still in reset. The slice start is
  // offered from the core's release on and must be accepted in the first cycle that cm_ready allows,
  // with the programmed parameters in the core copy.
  task automatic bring_up_programmed(slice_params_t params, output int unsigned accepted);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_cycles(10);
    reg_rst_n = 1'b1;
    reg_cycles(6);
    write_slice(params);
    reg_cycles(2);
    commit_edges.delete();
    queue_start('0, 0);
    core_cycles(4);
    core_rst_n = 1'b1;
    wait_commits_idle();
    if (commit_edges.size() != 1 || !cm_open || commit_edges[0] != cm_reopen_edge)
      fail("the slice start offered at power-up was not accepted in the first cycle cm_ready rose");
    accepted = last_commit_edge;
  endtask

  task automatic open_slice(output int unsigned accepted);
    send_start('0, accepted);
  endtask

  function automatic slice_params_t make_params(int qp, int init0, int shift0, int init1, int shift1,
                                                int init2, int shift2);
    slice_params_t params;
    params.qp = 6'(qp);
    params.init[CTX_GT0] = 6'(init0);
    params.shift[CTX_GT0] = 4'(shift0);
    params.init[CTX_GT1] = 6'(init1);
    params.shift[CTX_GT1] = 4'(shift1);
    params.init[CTX_FLAG] = 6'(init2);
    params.shift[CTX_FLAG] = 4'(shift2);
    return params;
  endfunction

  task automatic set_tags(tag_policy_t policy);
    for (int t = 0; t < TILES; t++) tag_policy[t] = policy;
  endtask

  // A commit queued here is held through the reset: a slice start, or an ordinary
  // commit on the cleared states.
  task automatic core_reset_pulse(int cycles, bit queue_commit, bit start);
    int unsigned fall;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fall = core_edge + 1;
    if (queue_commit && start) queue_start('0, fall + 4);
    if (queue_commit && !start) begin
      commit_queue.push_back('{epoch: next_epoch, first: 1'b0, bin_word: random_bins(BINS_MAX), not_before: fall + 4,
                               kind: COMMIT_BLOCK});
      next_epoch++;
    end
    core_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  // runs

  task automatic test_workload();
    int unsigned start;
    int unsigned steady;
    int window;
    bring_up();
    offset_mode = OFFSET_WIDE;
    mask_mode = MASK_FULL;
    idle_junk = 1'b0;
    bins_mode = BINS_MAX;
    present_percent = 100;
    ready_percent = 100;
    defer_commits = 1'b0;
    strict_commit_ready = 1'b1;
    block_length = 8;
    for (int t = 0; t < TILES; t++) tag_policy[t] = t % 2 == 0 ? TAG_NEWEST : TAG_OLDER;
    no_stale = '1;
    open_slice(start);
    start_commits(start + 8);
    start_traffic(start + 8);
    steady = start + 24;
    window = 3000;
    measure_from = steady;
    measure_to = steady + window;
    measure_latency = 1'b1;
    core_cycles(int'(steady + window - core_edge));
    $display("FIGURE steady_start_ns %0.1f", real'(steady) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(steady + window) * period_ns);
    read_counts();
    drain();
    measure_latency = 1'b0;
    foreach (latency_log[i]) begin
      if (latency_log[i].accepted + 24 > measure_to) continue;
      if (latency_log[i].first_fresh == 0) fail($sformatf("no fresh result for the commit of cycle %0d",
                                                           latency_log[i].accepted));
      else if (int'(latency_log[i].first_fresh - latency_log[i].accepted) > worst_latency)
        worst_latency = int'(latency_log[i].first_fresh - latency_log[i].accepted);
    end
    $display("FIGURE points_per_cycle %0.2f", real'(points_measured) / real'(window));
    $display("FIGURE points_per_tile %0d", P);
    $display("FIGURE commit_latency_cycles %0d", worst_latency);
    if (points_measured != longint'(window) * TILES * P)
      fail($sformatf("%0d points accepted in %0d cycles, expected %0d per cycle", points_measured, window,
                     TILES * P));
    if (worst_latency != 8) fail($sformatf("worst commit latency %0d cycles, expected 8", worst_latency));
    check_counts_exact();
  endtask

  task automatic test_traffic();
    int unsigned start;
    int presence [4];
    int readiness [4];
    bring_up();
    set_tags(TAG_MIXED);
    no_stale = '1;
    offset_mode = OFFSET_MIXED;
    mask_mode = MASK_RANDOM;
    bins_mode = BINS_RANDOM;
    gap_min = 8;
    gap_max = 20;
    exact_gap_percent = 35;
    short_gap_percent = 10;
    open_slice(start);
    start_commits(start + 8);
    start_traffic(start + 8);

    // two rounds of knobs, the second across a slice start in mid-traffic
    for (int round = 0; round < 2; round++) begin
      block_length = rand_between(4, 12);
      presence = '{rand_between(50, 90), 100, 100, rand_between(20, 60)};
      readiness = '{rand_between(30, 70), 100, 50, rand_between(80, 95)};
      if (round == 1) begin
        tag_policy[0] = TAG_SLICE;
        tag_policy[TILES/2] = TAG_SLICE;
        present_percent = presence[0];
        ready_percent = readiness[0];
        start_commits(core_edge + 2);
        start_traffic(core_edge + 2);
        write_slice(make_params(rand_between(0, 63), rand_between(0, 63), rand_between(0, 15), rand_between(0, 63),
                                rand_between(0, 15), rand_between(0, 63), rand_between(0, 15)));
        wait_copy();
        start_lead = rand_between(0, 1);
        start_request = 1'b1;
      end
      for (int phase = 0; phase < 4; phase++) begin
        present_percent = presence[phase];
        ready_percent = readiness[phase];
        if (phase == 2) begin
          // long stalls fill every tile's queue
          for (int burst = 0; burst < 6; burst++) begin
            ready_percent = 0;
            core_cycles(rand_between(10, 40));
            ready_percent = 100;
            core_cycles(rand_between(5, 20));
          end
        end else begin
          core_cycles(350);
        end
        read_counts();
      end
      if (start_request || slice_serial != round + 1)
        fail("bench: slice start of the second round not sent");
      check_counts_exact();
    end
    start_lead = 0;
  endtask

  task automatic test_slice();
    int unsigned start;
    int unsigned base;
    int spacing [5];
    slice_params_t next;
    int unsigned ignored;
    bring_up();
    spacing = '{0, 4, 8, 16, 24};
    set_tags(TAG_MIXED);
    tag_policy[1] = TAG_SLICE;
    tag_policy[2] = TAG_SLICE;
    tag_policy[TILES-1] = TAG_PROBE;
    no_stale = '1;
    no_stale[TILES-1] = 1'b0;
    mask_mode = MASK_RANDOM;
    bins_mode = BINS_RANDOM;
    gap_min = 8;
    gap_max = 12;
    exact_gap_percent = 50;
    present_percent = 90;
    ready_percent = 85;

    // first slice
    write_slice(make_params(22, 12, 9, 58, 2, 33, 13));
    wait_copy();
    open_slice(start);
    start_commits(start + 8);
    start_traffic(start + 8);
    core_cycles(250);

    // next slice written while this one commits
    next = make_params(40, 5, 0, 63, 15, 0, 6);
    write_slice(next);
    wait_copy();
    core_cycles(150);

    // block commits 8 cycles apart across the boundary, the slice start between two of them
    auto_commit = 1'b0;
    wait_commits_idle();
    present_percent = 100;
    ready_percent = 100;
    core_cycles(12);
    commit_edges.delete();
    commit_starts.delete();
    base = core_edge + 2;
    queue_block(random_bins(BINS_MAX), base);
    start_lead = 1;
    queue_start('0, base + 4);
    start_lead = 0;
    queue_block(random_bins(BINS_RANDOM), base + 8);
    queue_block(random_bins(BINS_MAX), base + 16);
    queue_block(random_bins(BINS_RANDOM), base + 24);
    wait_commits_idle();
    foreach (spacing[i])
      if (commit_edges.size() != 5 || commit_edges[i] != base + spacing[i] || commit_starts[i] != (i == 1))
        fail($sformatf("slice boundary commit %0d accepted in cycle %0d, expected cycle %0d", i,
                       commit_edges.size() > i ? commit_edges[i] : 0, base + spacing[i]));

    // a commit every 4 cycles: a first block commit right behind the old slice's last
    // block, and another right behind its slice start
    core_cycles(12);
    commit_edges.delete();
    commit_starts.delete();
    base = core_edge + 2;
    queue_block(random_bins(BINS_MAX), base);
    start_lead = 1;
    queue_start('0, base + 4);
    start_lead = 0;
    queue_block(random_bins(BINS_MAX), base + 8);
    queue_block(random_bins(BINS_MAX), base + 12);
    queue_block(random_bins(BINS_RANDOM), base + 16);
    queue_start('0, base + 20);
    queue_block(random_bins(BINS_MAX), base + 24);
    queue_block(random_bins(BINS_RANDOM), base + 28);
    wait_commits_idle();
    for (int i = 0; i < 8; i++)
      if (commit_edges.size() != 8 || commit_edges[i] != base + 4 * i || commit_starts[i] != (i == 1 || i == 5))
        fail($sformatf("back-to-back commit %0d accepted in cycle %0d, expected cycle %0d", i,
                       commit_edges.size() > i ? commit_edges[i] : 0, base + 4 * i));
    present_percent = 90;
    ready_percent = 85;
    start_commits(core_edge + 8);
    core_cycles(200);

    // reverse write order, QP at its top, slice start with counts above the limits
    write_slice(make_params(63, 63, 15, 0, 0, 1, 5), 1'b1);
    reg_write(ADDR_SLICE_QP, 32'hffff_ffff);
    wait_copy();
    auto_commit = 1'b0;
    wait_commits_idle();
    send_start(random_bins(BINS_OVER), ignored);

    // the next slice written before this one's first block commit, which reloads the latched copy
    write_slice(make_params(0, 35, 4, 20, 3, 50, 12));
    wait_copy();
    start_commits(core_edge + 8);
    core_cycles(200);

    // QP at zero
    auto_commit = 1'b0;
    wait_commits_idle();
    send_start('0, ignored);
    start_commits(core_edge + 8);
    core_cycles(150);
    check_counts_exact();
  endtask

  // Block commits every 8 cycles with the slice start 4 cycles after a block
  // commit, one block before the new slice's first. Search tags the new slice's
  // first blocks with the slice start's epoch while the tagging rule allows it.
  task automatic test_slice_boundary();
    int unsigned start;
    slice_params_t params [4];
    int previous;
    int starts;
    bring_up();
    params[0] = make_params(12, 10, 4, 50, 7, 25, 2);
    params[1] = make_params(55, 60, 9, 5, 12, 45, 6);
    params[2] = make_params(30, 3, 1, 63, 3, 14, 11);
    params[3] = make_params(63, 40, 15, 20, 0, 58, 8);
    set_tags(TAG_SLICE);
    no_stale = '1;
    offset_mode = OFFSET_MIXED;
    mask_mode = MASK_FULL;
    bins_mode = BINS_RANDOM;
    present_percent = 100;
    ready_percent = 100;
    defer_commits = 1'b0;
    strict_commit_ready = 1'b1;
    gap_min = 8;
    gap_max = 8;
    block_length = 8;
    boundary_watch = 1'b1;
    commit_edges.delete();
    commit_starts.delete();
    commit_offers.delete();

    // first slice
    write_slice(params[0]);
    wait_copy();
    expect_slice(slice_serial + 1, params[0]);
    open_slice(start);
    start_commits(start + 8);
    start_traffic(start + 8);

    // three boundaries, each slice written as soon as the previous start is in
    for (int b = 1; b < 4; b++) begin
      write_slice(params[b]);
      wait_copy();
      expect_slice(slice_serial + 1, params[b]);
      start_lead = 1;
      start_request = 1'b1;
      for (int i = 0; i < 200 && slice_serial != b + 1; i++) core_cycles(1);
      if (slice_serial != b + 1) fail($sformatf("bench: slice start %0d never accepted", b + 1));
    end
    core_cycles(48);
    auto_commit = 1'b0;
    wait_commits_idle();
    drain();
    start_lead = 0;

    // block cadence, and each slice start 4 cycles after a block commit
    previous = -1;
    starts = 0;
    foreach (commit_edges[i]) begin
      if (commit_starts[i]) begin
        starts++;
        if (i > 0 && (commit_starts[i - 1] || commit_edges[i] != commit_edges[i - 1] + 4))
          fail($sformatf("slice start accepted in cycle %0d, expected 4 cycles after a block commit", commit_edges[i]));
        continue;
      end
      if (previous >= 0 && commit_edges[i] != commit_edges[previous] + 8)
        fail($sformatf("block commits accepted in cycles %0d and %0d, expected 8 apart", commit_edges[previous],
                       commit_edges[i]));
      previous = i;
    end
    if (starts != 4) fail($sformatf("bench: %0d slice starts accepted, expected 4", starts));

    // blocks 0 and 1 of every slice: fresh, and priced with its initial states
    for (int slice = 1; slice <= 4; slice++) begin
      int unsigned start_edge;
      int unsigned first_edge;
      int blocks;
      int want;
      start_edge = 0;
      first_edge = 0;
      blocks = -1;
      foreach (commit_edges[i]) begin
        if (commit_starts[i] && blocks < 0) begin
          if (slice == count_starts(i)) begin
            start_edge = commit_edges[i];
            blocks = 0;
          end
        end else if (blocks >= 0 && !commit_starts[i]) begin
          blocks++;
          if (blocks == (slice == 1 ? 1 : 2)) begin
            first_edge = commit_edges[i];
            break;
          end
        end
      end
      want = int'(first_edge - start_edge) * TILES;
      note($sformatf("slice %0d: start in cycle %0d, first block commit in cycle %0d, %0d fresh transfers on its start's set, %0d priced apart from the old slice",
                     slice, start_edge, first_edge, boundary_fresh[slice], boundary_telling[slice]));
      if (first_edge == 0 || boundary_fresh[slice] != want)
        fail($sformatf("slice %0d: %0d fresh transfers on the slice start's set, expected %0d", slice,
                       boundary_fresh[slice], want));
      if (slice > 1 && boundary_telling[slice] < want / 2)
        fail($sformatf("bench: only %0d transfers of slice %0d tell its initial costs from the old slice's",
                       boundary_telling[slice], slice));
    end
    boundary_watch = 1'b0;
    check_counts_exact();
  endtask

  function automatic int count_starts(int upto);
    int starts;
    starts = 0;
    for (int i = 0; i <= upto; i++)
      if (commit_starts[i]) starts++;
    return starts;
  endfunction

  function automatic void expect_slice(int unsigned slice, slice_params_t params);
    boundary_known[slice] = 1'b1;
    boundary_costs[slice] = cost_set(slice_start(params));
  endfunction

  // A register write sampled at a known reg_clk edge, with the model updated at
  // that edge rather than at the acknowledge.
  task automatic sampled_write(input logic [3:0] addr, input logic [31:0] data, input int delay, input bit block,
                               input bit raced);
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_we = 1'b1;
    rp_addr = addr;
    rp_wdata = data;
    @(posedge reg_clk);
    if (rp_ack) fail("bench: register port busy at the sampled write");
    model_write(addr, data);
    if (raced) begin
      if (block) queue_block(random_bins(BINS_RANDOM), core_edge + 1 + delay);
      queue_start('0, core_edge + 1 + delay);
    end
    @(posedge reg_clk);
    if (!rp_ack) fail("register write not acknowledged in the next reg_clk cycle");
    last_ack_time = $realtime;
    release_request();
  endtask

  // Slice starts offered in the first cycle that cm_ready allows after a register
  // write, swept across the copy's refresh. The commit takes the copy as it stands
  // in its accepting cycle: STATUS decides old or new wherever its bounds reach,
  // and elsewhere every tile must see one of the two, whole.
  task automatic test_first_after_write();
    int unsigned start;
    int outcome [3];
    int decided;
    bring_up();
    set_tags(TAG_NEWEST);
    no_stale = '1;
    mask_mode = MASK_FULL;
    offset_mode = OFFSET_MIXED;
    present_percent = 100;
    ready_percent = 100;
    defer_commits = 1'b0;
    bins_mode = BINS_RANDOM;
    write_slice(make_params(10, 12, 5, 58, 9, 20, 3));
    wait_copy();
    open_slice(start);
    queue_block(random_bins(BINS_MAX), start + 8);
    start_traffic(start + 8);
    wait_commits_idle();
    core_cycles(16);
    outcome = '{0, 0, 0};
    decided = 0;

    for (int trial = 0; trial < 20; trial++) begin
      logic [3:0] addr;
      logic [31:0] data;
      logic [31:0] status;
      logic [7:0] new_count;
      bit polled;
      bit block;
      bit sent;
      bit must_new;
      bit must_old;
      int start_index;
      int unsigned start_edge;
      realtime start_time;
      realtime ack_times [$];
      logic [7:0] counts [$];
      addr = 4'(int'(ADDR_SLICE_QP) + trial % 4);
      if (addr == ADDR_SLICE_QP) data = {26'd0, reg_params.qp < 6'd32 ? 6'(40 + trial) : 6'(trial)};
      else data = {20'd0, 4'(3 * trial), 2'd0,
                   reg_params.init[int'(addr) - int'(ADDR_CTX_GT0)] < 6'd32 ? 6'(40 + trial) : 6'(trial)};
      polled = trial >= 16;
      block = trial % 2 == 1;
      copy_race = !polled;
      commit_edges.delete();
      commit_starts.delete();
      commit_offers.delete();
      commit_times.delete();
      ack_times.delete();
      counts.delete();

      // the write, then STATUS back to back until well past the slice start
      sampled_write(addr, data, 4 * trial, block, !polled);
      new_count = reg_writes;
      start_index = -1;
      sent = !polled;
      for (int i = 0; i < 400; i++) begin
        reg_read(ADDR_STATUS, status, 1'b1);
        ack_times.push_back(last_ack_time);
        counts.push_back(status[15:8]);
        if (!sent && status[16] && status[15:8] == new_count) begin
          // the write has reached the copy: start the slice in the next cycle
          sent = 1'b1;
          copy_params = reg_params;
          copy_known = 1'b1;
          known_writes = reg_writes;
          if (block) queue_block(random_bins(BINS_RANDOM), 0);
          queue_start('0, 0);
        end
        if (start_index < 0)
          foreach (commit_starts[j])
            if (commit_starts[j]) begin
              start_index = j;
              start_edge = commit_edges[j];
              start_time = commit_times[j];
            end
        if (start_index >= 0 && last_ack_time > start_time + SNAPSHOT_REG_CYCLES * 2 * REG_HALF + 4 * REG_HALF) break;
      end
      release_request();
      if (start_index < 0) begin
        fail($sformatf("bench: trial %0d slice start never accepted", trial));
        continue;
      end
      if (block ? start_index != 1 || commit_edges[1] != commit_edges[0] + 4 : commit_offers[0] != commit_edges[0])
        fail($sformatf("slice start offered in cycle %0d not accepted in the first cycle cm_ready allowed (cycle %0d)",
                       commit_offers[start_index], commit_edges[start_index]));

      // what STATUS proves about the copy in the accepting cycle
      must_new = 1'b0;
      must_old = 1'b0;
      foreach (ack_times[i]) begin
        if (counts[i] == new_count && ack_times[i] <= start_time - period_ns) must_new = 1'b1;
        if (counts[i] != new_count && ack_times[i] - SNAPSHOT_REG_CYCLES * 2 * REG_HALF >= start_time) must_old = 1'b1;
      end
      if (must_new && must_old) fail($sformatf("trial %0d: STATUS shows the write both before and after", trial));
      core_cycles(4);

      // resolve the raced copy from the rates seen
      if (polled) begin
        if (!must_new) fail($sformatf("bench: trial %0d polled STATUS but no read shows the write", trial));
        outcome[2]++;
      end else if (race_commit < 0 || race_choice == 0) begin
        fail($sformatf("bench: trial %0d: no transfer told the old copy from the new", trial));
      end else begin
        if (must_new && race_choice != 2)
          fail($sformatf("slice start in cycle %0d used the old copy, but STATUS showed the write before it", start_edge));
        if (must_old && race_choice != 1)
          fail($sformatf("slice start in cycle %0d used the new copy, but STATUS showed the old one after it", start_edge));
        if (must_new || must_old) decided++;
        outcome[race_choice - 1]++;
        foreach (history[i])
          if (history[i].raced && int'(history[i].index) == race_commit) begin
            if (race_choice == 2) history[i].costs = history[i].race_costs;
            history[i].raced = 1'b0;
          end
        if (race_choice == 2) unit_model.latched = race_latched;
        race_commit = -1;
      end
      copy_race = 1'b0;
      wait_copy();

      // the first block commit reloads the latched copy, whatever the copy holds now
      queue_block(random_bins(BINS_MAX), 0);
      wait_commits_idle();
      queue_block(random_bins(BINS_RANDOM), last_commit_edge + 8);
      wait_commits_idle();
      core_cycles(24);
    end
    note($sformatf("slice starts right after a write: %0d took the old copy, %0d the new (%0d of them decided by STATUS), %0d after polling",
                   outcome[0], outcome[1], decided, outcome[2]));
    check_counts_exact();
  endtask

  task automatic check_registers_kept();
    for (int a = ADDR_ID; a <= ADDR_CTX_FLAG; a++) reg_expect(4'(a), register_value(4'(a)));
  endtask

  task automatic test_core_reset();
    int unsigned start;
    int unsigned accepted;
    logic [31:0] value;
    bring_up_core_held();
    set_tags(TAG_NEWEST);
    tag_policy[TILES-2] = TAG_MIXED;
    tag_policy[TILES-1] = TAG_PROBE;
    mask_mode = MASK_RANDOM;
    bins_mode = BINS_RANDOM;
    gap_min = 8;
    gap_max = 10;
    present_percent = 100;
    ready_percent = 85;
    bring_up_programmed(make_params(45, 40, 6, 20, 1, 50, 11), start);
    start_commits(start + 8);
    start_traffic(start + 8);
    wait_copy();
    core_cycles(150);

    // minimum pulse with a slice start, long pulse with a block commit, and a longer pulse with a
    // slice start and the slice parameters written while the core is in reset
    for (int pulse = 0; pulse < 3; pulse++) begin
      bit first;
      int length;
      first = pulse != 1;
      length = pulse == 0 ? 4 : pulse == 1 ? 60 : 400;
      auto_commit = 1'b0;
      wait_commits_idle();
      while (core_edge < last_commit_edge + 3) core_cycles(1);
      commit_edges.delete();
      fork
        core_reset_pulse(length, 1'b1, first);
        if (pulse == 1) begin
          reg_cycles(3);
          reg_expect(ADDR_SLICE_QP, register_value(ADDR_SLICE_QP));
          reg_expect(ADDR_CTX_FLAG, register_value(ADDR_CTX_FLAG));
        end
        if (pulse == 2) begin
          reg_cycles(4);
          write_slice(make_params(36, 17, 5, 41, 14, 59, 3));
        end
      join
      wait_commits_idle();
      if (commit_edges.size() != 1 || !cm_open || commit_edges[0] != cm_reopen_edge)
        fail("the commit held through the reset was not accepted in the first cycle cm_ready rose");
      else
        note($sformatf("reset released in cycle %0d, cm_ready reopened in cycle %0d", core_rise,
                       cm_reopen_edge));
      if (pulse == 1) begin
        // an ordinary commit on the cleared states, then the slice start
        core_cycles(4);
        send_start('0, accepted);
      end
      start_commits(core_edge + 8);
      check_registers_kept();
      wait_copy();
      reg_read(ADDR_STATUS, value);
      if (value[7:0] != reg_writes || value[15:8] != reg_writes || !value[16])
        fail($sformatf("STATUS %h after core reset, expected write counts %0d and copy valid", value, reg_writes));
      core_cycles(150);
      check_counts_exact();
      start_commits(core_edge + 2);
      start_traffic(core_edge + 2);
      core_cycles(120);
    end

    // resets of 12 and 13 cycles, each with a write acknowledged shortly before the release, begun
    // at staggered times: the slice start accepted when cm_ready reopens uses the written QP,
    // although a handshake round launched before the write may still be open at the release
    for (int i = 0; i < 24; i++) begin
      auto_commit = 1'b0;
      wait_commits_idle();
      core_cycles(i);
      commit_edges.delete();
      fork
        core_reset_pulse(12 + i % 2, 1'b1, 1'b1);
        begin
          @(negedge core_clk);
          reg_write(ADDR_SLICE_QP, {26'd0, 6'(20 + i)});
        end
      join
      wait_commits_idle();
      if (commit_edges.size() != 1 || !cm_open || commit_edges[0] != cm_reopen_edge)
        fail("the slice start held through the reset was not accepted in the first cycle cm_ready rose");
      start_commits(core_edge + 8);
      core_cycles(40);
    end

    // short pulses of 4 to 13 cycles begun at staggered times, so that they start in every phase of
    // the handshake round
    begin
      int delay;
      int earliest;
      int latest;
      earliest = 1000;
      latest = 0;
      for (int i = 0; i < 60; i++) begin
        auto_commit = 1'b0;
        wait_commits_idle();
        core_cycles(i);
        commit_edges.delete();
        core_reset_pulse(4 + (i * 7) % 10, 1'b1, 1'b1);
        wait_commits_idle();
        if (commit_edges.size() != 1 || !cm_open || commit_edges[0] != cm_reopen_edge) begin
          fail("the slice start held through the reset was not accepted in the first cycle cm_ready rose");
        end else begin
          delay = int'(cm_reopen_edge - core_rise);
          if (delay < earliest) earliest = delay;
          if (delay > latest) latest = delay;
        end
        start_commits(core_edge + 8);
      end
      note($sformatf("60 releases: cm_ready reopened %0d to %0d cycles after the release was seen", earliest,
                     latest));
    end

    // register resets that overlap the release of a 6-cycle core reset: the register reset begins
    // in each of the six reg_clk cycles of a handshake round, and the core's release is swept in
    // half-nanosecond steps across the register reset's entry. The slice start accepted when
    // cm_ready reopens uses the copy from a round launched after the core's release.
    for (int i = 0; i < 36; i++) begin
      auto_commit = 1'b0;
      wait_commits_idle();
      reg_write(ADDR_SLICE_QP, {26'd0, 6'(40 + i % 20)});
      reg_cycles(10 + i % 6);
      commit_edges.delete();
      fork
        begin
          reg_rst_n = 1'b0;
          reg_cycles(4);
          reg_rst_n = 1'b1;
        end
        begin
          #(4.5 + 0.5 * (i / 6));
          core_reset_pulse(6, 1'b1, 1'b1);
        end
      join
      wait_commits_idle();
      if (commit_edges.size() != 1 || !cm_open || commit_edges[0] != cm_reopen_edge)
        fail("the slice start held through the overlapping resets was not accepted in the first cycle cm_ready rose");
      start_commits(core_edge + 8);
      core_cycles(20);
    end
    core_cycles(60);
    check_counts_exact();
  endtask

  task automatic test_reg_reset();
    int unsigned start;
    bit hammer;
    realtime fall_time;
    realtime rise_time;
    int after_acks;
    logic [31:0] value;
    bring_up();
    set_tags(TAG_MIXED);
    no_stale = '1;
    mask_mode = MASK_RANDOM;
    bins_mode = BINS_OVER;
    gap_min = 8;
    gap_max = 14;
    present_percent = 90;
    ready_percent = 80;
    write_slice(make_params(45, 17, 7, 29, 10, 3, 14));
    wait_copy();
    open_slice(start);
    start_commits(start + 8);
    start_traffic(start + 8);
    core_cycles(100);
    bins_mode = BINS_RANDOM;
    core_cycles(60);

    // minimum pulse under back-to-back reads
    hammer = 1'b1;
    after_acks = 0;
    fall_time = 0;
    rise_time = 0;
    fork
      begin
        while (hammer) begin
          reg_read(ADDR_SLICE_QP, value, 1'b1);
          if (rise_time > 0 && last_ack_time > rise_time) begin
            if (after_acks == 0) begin
              int edges;
              edges = int'((last_ack_time - rise_time) / (2 * REG_HALF) + 0.5);
              if (edges < 3 || edges > 5)
                fail($sformatf("first register access acknowledged %0d reg_clk edges after release", edges));
            end
            if (value != {26'd0, QP_RESET}) fail($sformatf("SLICE_QP reads %h after register reset", value));
            after_acks++;
            if (after_acks == 3) hammer = 1'b0;
          end else if (fall_time == 0 && value != 32'd45) begin
            fail($sformatf("SLICE_QP reads %h before register reset", value));
          end
        end
        release_request();
      end
      begin
        reg_cycles(5);
        fall_time = $realtime;
        reg_rst_n = 1'b0;
        reg_cycles(4);
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        rise_time = $realtime;
      end
    join
    check_registers_kept();
    reg_read(ADDR_STATUS, value);
    if (value[7:0] != 8'd0) fail($sformatf("STATUS write count %0d after register reset", value[7:0]));
    read_counts();
    wait_copy();

    // long pulse with a write held across it
    fork
      begin
        reg_cycles(2);
        reg_rst_n = 1'b0;
        reg_cycles(30);
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        rise_time = $realtime;
      end
      begin
        reg_cycles(10);
        reg_write(ADDR_CTX_GT1, {20'd0, 4'd7, 2'd0, 6'd50});
        begin
          int edges;
          edges = int'((last_ack_time - rise_time) / (2 * REG_HALF) + 0.5);
          if (edges < 3 || edges > 5)
            fail($sformatf("write held through reset acknowledged %0d reg_clk edges after release", edges));
        end
      end
    join
    if (reg_writes != 8'd1) fail("bench: write held through reset not counted once");
    check_registers_kept();
    wait_copy();
    auto_commit = 1'b0;
    wait_commits_idle();
    open_slice(start);
    start_commits(start + 8);
    core_cycles(200);
    check_counts_exact();
  endtask

  task automatic test_stale();
    int unsigned start;
    int unsigned ignored;
    bring_up();
    next_epoch = 4'd11;
    tag_policy[0] = TAG_NEWEST;
    tag_policy[1] = TAG_OLDER;
    tag_policy[2] = TAG_MIXED;
    tag_policy[3] = TAG_PROBE;
    tag_policy[4] = TAG_RANDOM;
    tag_policy[5] = TAG_UNMATCHED;
    tag_policy[6] = TAG_UNMATCHED;
    tag_policy[7] = TAG_PROBE;
    mask_mode = MASK_RANDOM;
    bins_mode = BINS_RANDOM;
    defer_commits = 1'b0;
    gap_min = 8;
    gap_max = 12;
    exact_gap_percent = 50;
    present_percent = 100;
    ready_percent = 100;
    open_slice(start);
    start_commits(start + 8);
    start_traffic(start);
    core_cycles(300);
    read_counts();

    // one epoch number on both held sets
    // The bins are all ones and then all zeros, so the two sets price most slots
    // differently and every tile shows whether it took the newer one.
    auto_commit = 1'b0;
    wait_commits_idle();
    set_tags(TAG_PROBE);
    foreach (shadow_hits[t]) shadow_hits[t] = 0;
    commit_queue.push_back('{epoch: next_epoch, first: 1'b0, bin_word: {10'h3ff, 2'd2, 3'd4, 3'd4}, not_before: 0,
                             kind: COMMIT_BLOCK});
    commit_queue.push_back('{epoch: next_epoch, first: 1'b0, bin_word: {10'h000, 2'd2, 3'd4, 3'd4}, not_before: 0,
                             kind: COMMIT_BLOCK});
    next_epoch++;
    wait_commits_idle();
    core_cycles(30);
    begin
      string counts;
      counts = "";
      foreach (shadow_hits[t]) begin
        counts = {counts, $sformatf(" %0d", shadow_hits[t])};
        if (shadow_hits[t] < 8)
          fail($sformatf("bench: tile %0d priced only %0d transfers that tell the two sets of epoch %0d apart", t,
                         shadow_hits[t], next_epoch - 4'd1));
      end
      note($sformatf("transfers that tell the two sets of epoch %0d apart, tiles 0 to 7:%s", next_epoch - 4'd1,
                     counts));
    end
    start_commits(core_edge + 8);

    // every tile stale in the same cycles
    set_tags(TAG_UNMATCHED);
    core_cycles(64);
    check_counts_exact();

    // run the stale counter into saturation
    start_traffic(core_edge + 1);
    mask_mode = MASK_FULL;
    while (stale_count < COUNT_MAX) begin
      core_cycles(500);
      read_counts();
    end
    core_cycles(40);
    check_counts_exact();
    if (stale_count != COUNT_MAX) fail("bench: stale counter model not saturated");

    // a core reset clears it
    start_traffic(core_edge + 1);
    core_reset_pulse(4, 1'b1, 1'b1);
    wait_commits_idle();
    set_tags(TAG_NEWEST);
    core_cycles(60);
    check_counts_exact();
  endtask

  task automatic test_overflow();
    int unsigned start;
    logic [BINS_BITS-1:0] list [$];
    int over;
    int gaps [3];
    bring_up();
    set_tags(TAG_MIXED);
    no_stale = '1;
    mask_mode = MASK_RANDOM;
    present_percent = 90;
    ready_percent = 90;
    open_slice(start);
    start_traffic(start + 8);
    core_cycles(10);
    list = '{{10'h3ff, 2'd0, 3'd0, 3'd5}, {10'h3ff, 2'd0, 3'd5, 3'd0}, {10'h3ff, 2'd3, 3'd0, 3'd0},
             {10'h3ff, 2'd3, 3'd7, 3'd7}, {10'h2a5, 2'd2, 3'd4, 3'd4}, {10'h15a, 2'd3, 3'd1, 3'd6},
             {10'h0f0, 2'd0, 3'd6, 3'd1}, {10'h333, 2'd2, 3'd5, 3'd5}, {10'h000, 2'd3, 3'd7, 3'd7},
             {10'h3ff, 2'd2, 3'd4, 3'd4}};
    for (int i = 0; i < 8; i++) list.push_back(random_bins(BINS_OVER));
    for (int i = 0; i < 4; i++) list.push_back(random_bins(BINS_RANDOM));
    over = 0;
    gaps = '{4, 5, 8};
    foreach (list[i]) begin
      if (i == 12) begin
        // a slice start's counts are ignored, and never counted however large
        queue_start(random_bins(BINS_OVER), core_edge + 4);
        wait_commits_idle();
      end
      if (bins_overflow(list[i])) over++;
      queue_block(list[i], core_edge + gaps[i % 3]);
      wait_commits_idle();
      if (i % 6 == 5) read_counts();
    end
    core_cycles(40);
    check_counts_exact();
    if (overflow_count != over) fail($sformatf("bench: %0d overflowed commits modelled, %0d sent", overflow_count, over));
  endtask

  function automatic transfer_t aimed_transfer(int amvr, int centre_x, int centre_y, int pred_x, int pred_y,
                                               int pred1_x, int pred1_y, int targets [P], logic [P-1:0] mask);
    transfer_t transfer;
    longint rounded_x;
    longint rounded_y;
    int shift;
    shift = amvr_shift(amvr);
    transfer.header = '0;
    transfer.header.amvr = 2'(amvr);
    transfer.header.centre_x = COORD_BITS'(centre_x);
    transfer.header.centre_y = COORD_BITS'(centre_y);
    transfer.header.pred0_x = PRED_BITS'(pred_x);
    transfer.header.pred0_y = PRED_BITS'(pred_y);
    transfer.header.pred1_x = PRED_BITS'(pred1_x);
    transfer.header.pred1_y = PRED_BITS'(pred1_y);
    rounded_x = round_predictor(longint'(pred_x), shift);
    rounded_y = round_predictor(longint'(pred_y), shift);
    for (int s = 0; s < P; s++) begin
      longint mv_x;
      longint mv_y;
      mv_x = rounded_x + (longint'(targets[s]) <<< shift);
      mv_y = rounded_y - (longint'(targets[(s + 1) % P]) <<< shift);
      transfer.offsets[s].x = COORD_BITS'(clip_signed(int'((mv_x >>> 2) - centre_x), COORD_BITS));
      transfer.offsets[s].y = COORD_BITS'(clip_signed(int'((mv_y >>> 2) - centre_y), COORD_BITS));
    end
    transfer.mask = mask;
    return transfer;
  endfunction

  // MVDs of +2^k or -2^k, k = (s + rotation) % 17, against the predictor under test in one
  // component of slot s. That predictor's MVD in the other component is 0 and the other
  // predictor sits 65534 steps away there, so it is dearer under every cost set the table gives.
  function automatic transfer_t power_transfer(int predictor, int component, int sign, int rotation, int far);
    transfer_t transfer;
    int pred_step [2][2];
    int centre [2];
    int offset [P][2];
    int other;
    int step;
    other = 1 - component;
    pred_step[predictor][component] = -sign * 32767;
    pred_step[1 - predictor][component] = -sign * 32767;
    pred_step[predictor][other] = far * 32767;
    pred_step[1 - predictor][other] = -far * 32767;
    centre[component] = sign > 0 ? 2 : -1;
    centre[other] = far * 16384;
    for (int s = 0; s < P; s++) begin
      step = sign * (1 << ((s + rotation) % 17));
      offset[s][component] = pred_step[predictor][component] + step - centre[component];
      offset[s][other] = pred_step[predictor][other] - centre[other];
    end
    transfer = '0;
    transfer.header.amvr = 2'd0;
    transfer.header.centre_x = COORD_BITS'(centre[0]);
    transfer.header.centre_y = COORD_BITS'(centre[1]);
    transfer.header.pred0_x = PRED_BITS'(4 * pred_step[0][0]);
    transfer.header.pred0_y = PRED_BITS'(4 * pred_step[0][1]);
    transfer.header.pred1_x = PRED_BITS'(4 * pred_step[1][0]);
    transfer.header.pred1_y = PRED_BITS'(4 * pred_step[1][1]);
    for (int s = 0; s < P; s++) begin
      if (offset[s][0] != clip_signed(offset[s][0], COORD_BITS) ||
          offset[s][1] != clip_signed(offset[s][1], COORD_BITS))
        fail($sformatf("bench: slot %0d offset (%0d, %0d) out of range", s, offset[s][0], offset[s][1]));
      transfer.offsets[s].x = COORD_BITS'(offset[s][0]);
      transfer.offsets[s].y = COORD_BITS'(offset[s][1]);
    end
    transfer.mask = '1;
    return transfer;
  endfunction

  task automatic test_extremes();
    int unsigned start;
    int edge_values [6];
    int pred_edges [6];
    int offset_edges [5];
    int targets [P];
    int count;
    transfer_t transfer;
    bring_up();
    write_slice(make_params(51, 13, 3, 41, 8, 22, 5));
    wait_copy();
    set_tags(TAG_NEWEST);
    random_traffic = 1'b0;
    mask_mode = MASK_RANDOM;
    bins_mode = BINS_MAX;
    gap_min = 8;
    gap_max = 16;
    present_percent = 100;
    ready_percent = 70;
    open_slice(start);
    start_commits(start + 8);
    core_cycles(10);

    edge_values = '{-32768, 32767, 0, 1, -1, -32767};
    pred_edges = '{-131072, 131071, 0, -1, 131040, -131040};
    offset_edges = '{-32768, 32767, 0, 1, -1};
    count = 0;
    for (int amvr = 0; amvr < 4; amvr++) begin
      int shift;
      int half;
      shift = amvr_shift(amvr);
      half = 1 << (shift - 1);

      // extreme centres, offsets and predictors
      foreach (edge_values[c]) foreach (pred_edges[p]) begin
        transfer = '0;
        transfer.header.amvr = 2'(amvr);
        transfer.header.centre_x = COORD_BITS'(edge_values[c]);
        transfer.header.centre_y = COORD_BITS'(edge_values[(c + p) % 6]);
        transfer.header.pred0_x = PRED_BITS'(pred_edges[p]);
        transfer.header.pred0_y = PRED_BITS'(pred_edges[(p + 3) % 6]);
        transfer.header.pred1_x = PRED_BITS'(pred_edges[(p + 1) % 6]);
        transfer.header.pred1_y = PRED_BITS'(pred_edges[(p + 2) % 6]);
        for (int s = 0; s < P; s++) begin
          transfer.offsets[s].x = COORD_BITS'(offset_edges[(s + c) % 5]);
          transfer.offsets[s].y = COORD_BITS'(offset_edges[(s + p) % 5]);
        end
        transfer.mask = (count % 5 == 4) ? random_mask() : '1;
        directed[count % TILES].push_back(transfer);
        count++;
      end

      // predictors on rounding ties and MVDs of 0, 1, 2 and powers of two
      for (int j = 0; j < 20; j++) begin
        int sign;
        int pred;
        int magnitude;
        sign = j % 2 == 0 ? 1 : -1;
        pred = sign * (((j * 977) % 2000) * (1 << shift) + half);
        for (int s = 0; s < P; s++) begin
          magnitude = (j + s) % 20;
          case (magnitude)
            0: targets[s] = 0;
            1: targets[s] = 1;
            2: targets[s] = -1;
            3: targets[s] = 2;
            4: targets[s] = -2;
            5: targets[s] = 3;
            default: targets[s] = ((magnitude % 2) ? -1 : 1) * (1 << (magnitude - 5));
          endcase
        end
        transfer = aimed_transfer(amvr, j % 3 == 0 ? 0 : sign * 20000, -sign * 1000, pred, -pred + sign,
                                  pred + half, pred - 1, targets, j % 4 == 3 ? random_mask() : '1);
        directed[count % TILES].push_back(transfer);
        count++;
      end
    end
    // powers of two on each predictor, component and slot
    // The worst case for the predictor under test charges it the largest flag and
    // zero-class costs, and it must still win there.
    for (int predictor = 0; predictor < 2; predictor++)
      for (int component = 0; component < 2; component++)
        for (int sign = -1; sign <= 1; sign += 2)
          for (int rotation = 0; rotation < 17; rotation++)
            for (int t = 0; t < TILES; t++) begin
              cost_set_t worst;
              rates_t priced;
              transfer = power_transfer(predictor, component, sign, rotation, (t + rotation) % 2 ? 1 : -1);
              worst = '0;
              worst.gt0_0 = COST_BITS'(table_cost(0));
              if (predictor == 0) worst.flag_0 = COST_BITS'(table_cost(0));
              else worst.flag_1 = COST_BITS'(table_cost(0));
              priced = transfer_rates(transfer, worst, 1'b0);
              if (priced.index != (predictor == 0 ? P'(0) : '1))
                fail($sformatf("bench: predictor %0d not the cheaper one in a power-of-two transfer", predictor));
              directed[t].push_back(transfer);
              count++;
            end

    start_traffic(core_edge + 1);
    for (int i = 0; i < 4000 && !links_idle(); i++) core_cycles(1);
    note($sformatf("%0d directed transfers checked", count));
    check_counts_exact();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [4];
    realtime ack_times [$];
    int unsigned ignored;
    bring_up();

    // reset values of every address
    for (int a = 0; a < 16; a++) begin
      reg_read(4'(a), value);
      if (a == int'(ADDR_STATUS)) begin
        if (value[15:0] != '0 || value[31:17] != '0) fail($sformatf("STATUS reads %h after reset", value));
      end else if (value != register_value(4'(a))) begin
        fail($sformatf("register %0d reads %h after reset, expected %h", a, value, register_value(4'(a))));
      end
    end
    if (register_value(ADDR_ID) != 32'h4B52_0601 && P == 6) fail("bench: ID value");
    wait_copy();
    reg_expect(ADDR_STATUS, 32'h0001_0000);

    // read-write registers and their unused bits
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    foreach (patterns[i])
      for (int a = ADDR_SLICE_QP; a <= ADDR_CTX_FLAG; a++) begin
        reg_write(4'(a), patterns[i]);
        reg_expect(4'(a), register_value(4'(a)));
      end
    reg_write(ADDR_SLICE_QP, 32'd64);
    reg_expect(ADDR_SLICE_QP, 32'd0);
    reg_read(ADDR_STATUS, value);
    if (value[7:0] != 8'd17) fail($sformatf("STATUS write count %0d after 17 writes", value[7:0]));

    // read-only and unlisted addresses ignore writes
    foreach (patterns[i])
      for (int a = 0; a < 16; a++) begin
        if (a >= int'(ADDR_SLICE_QP) && a <= int'(ADDR_CTX_FLAG)) continue;
        reg_write(4'(a), patterns[i]);
      end
    for (int a = 0; a < 16; a++) begin
      if (a == int'(ADDR_STATUS) || a == int'(ADDR_COUNTS)) continue;
      reg_expect(4'(a), register_value(4'(a)));
    end
    reg_expect(ADDR_COUNTS, 32'd0);
    reg_read(ADDR_STATUS, value);
    if (value[7:0] != 8'd17) fail($sformatf("STATUS write count %0d after ignored writes", value[7:0]));
    wait_copy();

    // back-to-back requests with rp_req held high
    for (int i = 0; i < 12; i++) begin
      logic [3:0] addr;
      addr = 4'(i % 7);
      if (i % 3 == 1) reg_write(addr, $urandom(), 1'b1);
      else begin
        reg_read(addr, value, 1'b1);
        if (addr != ADDR_STATUS && addr != ADDR_COUNTS && value != register_value(addr))
          fail($sformatf("back-to-back read of %0d gave %h, expected %h", addr, value, register_value(addr)));
      end
      ack_times.push_back(last_ack_time);
    end
    release_request();
    for (int i = 1; i < ack_times.size(); i++)
      if (ack_times[i] - ack_times[i - 1] != 4 * REG_HALF)
        fail($sformatf("back-to-back acknowledges %0.3f ns apart", ack_times[i] - ack_times[i - 1]));

    // write count wraps at 256
    while (reg_writes != 8'd250) reg_write(ADDR_CTX_GT0, {20'd0, 4'($urandom()), 2'd0, 6'($urandom())}, 1'b1);
    for (int i = 0; i < 9; i++) reg_write(ADDR_CTX_GT1, {20'd0, 4'($urandom()), 2'd0, 6'($urandom())}, i < 8);
    if (reg_writes != 8'd3) fail("bench: write count model did not wrap");
    wait_copy();
    reg_expect(ADDR_STATUS, 32'h0001_0303);

    // the copy feeds the next slice
    write_slice(make_params(30, 9, 2, 44, 11, 61, 7));
    wait_copy();
    set_tags(TAG_NEWEST);
    open_slice(ignored);
    start_commits(core_edge + 8);
    start_traffic(core_edge + 8);
    core_cycles(150);
    check_counts_exact();
  endtask

  // case files from the reference model

  typedef struct {
    bit is_slice;
    slice_params_t params;
    bit first;
    logic [BINS_BITS-1:0] bin_word;
    cost_set_t costs;
  } context_step_t;

  task automatic test_cases();
    int file;
    string line;
    int fields;
    int lines;
    int amvr, cx, cy, p0x, p0y, p1x, p1y, ox, oy, g00, g01, g10, g11, f0, f1, want_rate, want_index;
    int qp, i0, s0, i1, s1, i2, s2;
    int first, gt0_count, gt1_count, flag_count, gt0_bins, gt1_bins, flag_bins;
    int costs [6];
    string word;
    cost_set_t set;
    int rate;
    bit index;
    transfer_t samples [$];
    context_step_t steps [$];
    context_step_t step;
    slice_params_t params;
    context_unit_t unit;
    bit start;
    cost_set_t got;
    int unsigned ignored;
    int commits_driven;

    bring_up();
    for (int k = 0; k < 128; k++)
      if (table_cost(k) != int'(cost_table_pkg::COST_TABLE_FLAT[k*COST_BITS +: COST_BITS]))
        fail($sformatf("cost table entry %0d: bench %0d, package %0d", k, table_cost(k),
                       cost_table_pkg::COST_TABLE_FLAT[k*COST_BITS +: COST_BITS]));

    // rate cases
    file = $fopen("tests/cases/rate_cases.txt", "r");
    if (file == 0) fail("cannot open tests/cases/rate_cases.txt");
    lines = 0;
    while (file != 0 && $fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", amvr, cx, cy, p0x, p0y, p1x,
                       p1y, ox, oy, g00, g01, g10, g11, f0, f1, want_rate, want_index);
      if (fields <= 0) continue;
      if (fields != 17) begin
        fail($sformatf("rate case line not parsed: %s", line));
        continue;
      end
      set.gt0_0 = COST_BITS'(g00);
      set.gt0_1 = COST_BITS'(g01);
      set.gt1_0 = COST_BITS'(g10);
      set.gt1_1 = COST_BITS'(g11);
      set.flag_0 = COST_BITS'(f0);
      set.flag_1 = COST_BITS'(f1);
      slot_rate(cx, cy, p0x, p0y, p1x, p1y, ox, oy, amvr, set, rate, index);
      if (rate != want_rate || int'(index) != want_index)
        fail($sformatf("rate case %0d: bench gives rate %0d index %0d, file %0d index %0d: %s", lines, rate,
                       index, want_rate, want_index, line));
      lines++;
      if (lines % 7 == 0 || samples.size() < 24) begin
        transfer_t transfer;
        transfer.header = '0;
        transfer.header.amvr = 2'(amvr);
        transfer.header.centre_x = COORD_BITS'(cx);
        transfer.header.centre_y = COORD_BITS'(cy);
        transfer.header.pred0_x = PRED_BITS'(p0x);
        transfer.header.pred0_y = PRED_BITS'(p0y);
        transfer.header.pred1_x = PRED_BITS'(p1x);
        transfer.header.pred1_y = PRED_BITS'(p1y);
        for (int s = 0; s < P; s++) begin
          transfer.offsets[s].x = COORD_BITS'(ox + (s == 0 ? 0 : rand_between(-2, 2)));
          transfer.offsets[s].y = COORD_BITS'(oy + (s == 0 ? 0 : rand_between(-2, 2)));
        end
        transfer.mask = '1;
        samples.push_back(transfer);
      end
    end
    if (file != 0) $fclose(file);
    note($sformatf("%0d rate cases agree", lines));
    if (lines == 0) fail("no rate cases read");

    // context cases
    file = $fopen("tests/cases/context_cases.txt", "r");
    if (file == 0) fail("cannot open tests/cases/context_cases.txt");
    lines = 0;
    params = RESET_PARAMS;
    unit = '0;
    while (file != 0 && $fgets(line, file) > 0) begin
      word = "";
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s", word) <= 0) continue;
      if (word == "slice") begin
        fields = $sscanf(line, "%s %d %d %d %d %d %d %d", word, qp, i0, s0, i1, s1, i2, s2);
        if (fields != 8) begin
          fail($sformatf("context case line not parsed: %s", line));
          continue;
        end
        if (qp < 0 || qp > 63 || i0 < 0 || i0 > 63 || i1 < 0 || i1 > 63 || i2 < 0 || i2 > 63 ||
            s0 < 0 || s0 > 15 || s1 < 0 || s1 > 15 || s2 < 0 || s2 > 15)
          fail($sformatf("context case slice outside the register fields: %s", line));
        params = make_params(qp, i0, s0, i1, s1, i2, s2);
        step.is_slice = 1'b1;
        step.params = params;
        steps.push_back(step);
      end else if (word == "commit") begin
        fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d", word, first, gt0_count, gt1_count,
                         flag_count, gt0_bins, gt1_bins, flag_bins, costs[0], costs[1], costs[2], costs[3],
                         costs[4], costs[5]);
        if (fields != 14) begin
          fail($sformatf("context case line not parsed: %s", line));
          continue;
        end
        step.is_slice = 1'b0;
        step.first = first != 0;
        step.bin_word = {2'(flag_bins), 4'(gt1_bins), 4'(gt0_bins), 2'(flag_count), 3'(gt1_count), 3'(gt0_count)};
        step.costs = {12'(costs[5]), 12'(costs[4]), 12'(costs[3]), 12'(costs[2]), 12'(costs[1]), 12'(costs[0])};
        start = is_slice_start(unit, step.first);
        unit = apply_commit(unit, step.first, step.bin_word, params);
        got = commit_costs(unit, start);
        if (got != step.costs)
          fail($sformatf("context case %0d: bench gives costs %0d %0d %0d %0d %0d %0d: %s", lines, got.gt0_0,
                         got.gt0_1, got.gt1_0, got.gt1_1, got.flag_0, got.flag_1, line));
        steps.push_back(step);
        lines++;
      end else begin
        fail($sformatf("context case line not parsed: %s", line));
      end
    end
    if (file != 0) $fclose(file);
    note($sformatf("%0d context cases agree", lines));
    if (lines == 0) fail("no context cases read");

    // drive a sample through the design, starting from the reset states
    set_tags(TAG_NEWEST);
    mask_mode = MASK_RANDOM;
    present_percent = 80;
    ready_percent = 90;
    start_traffic(core_edge + 1);
    commits_driven = 0;
    foreach (steps[i]) begin
      if (commits_driven >= 48) break;
      if (steps[i].is_slice) begin
        write_slice(steps[i].params);
        wait_copy();
        continue;
      end
      commit_queue.push_back('{epoch: next_epoch, first: steps[i].first, bin_word: steps[i].bin_word, not_before: 0,
                               kind: COMMIT_FILE});
      next_epoch++;
      wait_commits_idle();
      if (history[history.size() - 1].costs != steps[i].costs)
        fail($sformatf("bench: costs after driven commit %0d differ from the case file", commits_driven));
      commits_driven++;
      for (int s = 0; s < 2 && samples.size() > 0; s++)
        directed[$urandom_range(TILES - 1, 0)].push_back(samples.pop_front());
      core_cycles(16);
    end
    while (samples.size() > 0) directed[$urandom_range(TILES - 1, 0)].push_back(samples.pop_front());
    core_cycles(40);
    check_counts_exact();
  endtask

  // end of run

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("%0d transfers accepted, %0d results checked, %0d commits, %0d errors", transfers_accepted,
             results_checked, commits_accepted, errors);
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endfunction

  // clocks

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      #(REG_HALF) reg_clk = 1'b1;
      #(REG_HALF) reg_clk = 1'b0;
    end
  end

  // watchdog and test selection

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    limit = test_name == "stale" || test_name == "core_reset" ? 30000.0 : 12000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        finish_bench();
      end
    join_none
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "slice": test_slice();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "stale": test_stale();
      "overflow": test_overflow();
      "extremes": test_extremes();
      "registers": test_registers();
      "cases": test_cases();
      "slice_boundary": test_slice_boundary();
      "first_after_write": test_first_after_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_bench();
  end

endmodule
