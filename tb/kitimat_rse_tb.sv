// Kitimat-RSE top-level testbench

`timescale 1ns/1ps

module kitimat_rse_tb;

  import rse_pkg::*;
  import kitimat_ref_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DESC = 12'h010;
  localparam logic [11:0] REG_PUSH = 12'h030;
  localparam logic [11:0] REG_PUSH_RESULT = 12'h034;
  localparam logic [11:0] REG_DROP_UNKNOWN = 12'h040;
  localparam logic [11:0] REG_DROP_RANGE = 12'h044;
  localparam logic [11:0] REG_ABORTED = 12'h048;
  localparam logic [11:0] REG_DONE = 12'h04C;
  localparam logic [11:0] REG_UNMAPPED = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5253_4501;
  localparam logic [31:0] IDCODE_VALUE = 32'h15E0_1001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_UNUSED = 4'h3;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [9:0] BIST_ALL_DONE = 10'b01_0101_0101;

  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  // APB and TAP outputs are sampled this long before the rising edge, inputs change on the falling edge
  localparam real PROBE_LEAD = 0.02;

  localparam int SOURCES = 64;
  localparam int JUNK_SOURCE = SOURCES - 1;
  localparam int RESTORE_CYCLES = 16;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int WINDOW_START = 1500;
  localparam int WINDOW_CYCLES = 12000;

  // March C- makes ten accesses to each of a bank macro's 256 words, one per cycle
  localparam int BANK_MARCH_CYCLES = 2560;

  // Strided tiles (counts 0 to 3, strides 0 to 3, base) whose offset sums carry through every bit
  localparam int STRIDED_TILES = 9;
  localparam int STRIDED[STRIDED_TILES][9] = '{
    '{33, 1, 1, 1, 31, 0, 0, 0, 161},
    '{1, 1, 9, 8, 0, 0, 11, 91, 1014},
    '{1, 1, 55, 1, 0, 0, 15, 0, 9},
    '{1, 26, 1, 1, 0, 31, 0, 0, 363},
    '{1, 1, 1, 65, 0, 0, 0, 15, 184},
    '{1, 10, 4, 2, 0, 51, 15, 510, 371},
    '{8, 5, 1, 1, 118, 21, 0, 0, 157},
    '{1, 1, 16, 1, 0, 0, 63, 0, 158},
    '{1, 1, 1, 9, 0, 0, 0, 127, 586}
  };

  localparam logic [15:0] UNKNOWN_TILE = 16'hF000;

  typedef enum logic [2:0] {
    TILE_QUEUED,
    TILE_DRAINING,
    TILE_DONE,
    TILE_ABORTED,
    TILE_LOST
  } tile_state_t;

  typedef struct packed {
    descriptor_t desc;
    tile_state_t state;
    logic [10:0] lines;
    logic [10:0] delivered;
    logic [63:0] last_delivery;
  } tile_record_t;

  typedef struct packed {
    logic [511:0] sum;
    logic [6:0] count;
  } line_sum_t;

  typedef struct packed {
    logic [15:0] tile;
    logic [63:0] coord;
    logic [511:0] data;
  } flit_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [15:0] in_tile = '0;
  logic [63:0] in_coord = '0;
  logic [511:0] in_data = '0;
  logic eg_valid;
  logic eg_ready = 1'b0;
  logic [15:0] eg_tile;
  logic [57:0] eg_addr;
  logic [511:0] eg_data;
  logic tile_done;
  logic [15:0] tile_done_id;
  logic pm_off_req = 1'b0;
  logic pm_off_ack;
  logic pm_idle;
  logic pclk = 1'b0;
  logic preset_n = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_ALL-1:0] scan_in = '0;
  logic [SCAN_ALL-1:0] scan_out;

  kitimat_rse dut (
    .clk,
    .rst_n,
    .in_valid,
    .in_ready,
    .in_tile,
    .in_coord,
    .in_data,
    .eg_valid,
    .eg_ready,
    .eg_tile,
    .eg_addr,
    .eg_data,
    .tile_done,
    .tile_done_id,
    .pm_off_req,
    .pm_off_ack,
    .pm_idle,
    .pclk,
    .preset_n,
    .apb_sel,
    .apb_enable,
    .apb_write,
    .apb_addr,
    .apb_wdata,
    .apb_rdata,
    .apb_ready,
    .apb_slverr,
    .tck,
    .trst_n,
    .tms,
    .tdi,
    .tdo,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Bench state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit reported[string];
  real clk_period = 1.25;
  real watchdog_ns = 100000.0;
  logic clk_probe = 1'b0;
  logic pclk_probe = 1'b0;
  logic tck_probe = 1'b0;
  logic tck_running = 1'b1;
  longint cycle = 0;

  // Scoreboard
  tile_record_t tiles[int];
  line_sum_t sums[int];
  logic [511:0] finished_lines[int];
  int awaiting_done[$];
  longint expected_drop_unknown = 0;
  longint expected_drop_range = 0;
  longint expected_aborted = 0;
  longint expected_done = 0;
  logic engine_accepting = 1'b0;
  logic push_in_core_reset = 1'b0;
  logic abort_expected = 1'b0;
  logic bist_active = 1'b0;
  logic monitor_on = 1'b0;
  logic pins_directed = 1'b0;
  logic edge_watch = 1'b0;
  realtime last_rise = 0.0;
  longint finishing[int];
  logic stale_watch = 1'b0;
  logic [15:0] stale_tile = '0;
  int stale_lines = 0;

  // Router
  flit_t source_flits[SOURCES][$];
  logic [SOURCES-1:0] source_enabled = '1;
  bit released[int];
  logic router_on = 1'b0;
  int router_last = SOURCES - 1;
  int router_source = -1;
  logic flit_taken = 1'b0;
  longint accepted_total = 0;
  longint delivered_total = 0;
  longint stall_cycles = 0;

  // Egress handshake: 0 low, 1 high, 2 random
  int eg_mode = 1;
  int eg_percent = 50;
  logic [31:0] eg_random_state = 32'h6A09_E667;
  logic eg_held = 1'b0;
  logic [15:0] held_tile = '0;
  logic [57:0] held_addr = '0;
  logic [511:0] held_data = '0;

  // Reset and power tracking
  logic rst_request = 1'b0;
  logic pm_request = 1'b0;
  int core_low_edges = 0;
  longint core_release_cycle = -1000;
  int pm_request_edges = 0;
  logic pm_ack_before = 1'b0;
  logic ack_watch = 1'b0;

  // Throughput window
  logic window_active = 1'b0;
  longint window_accepted = 0;
  longint window_cycles = 0;
  longint window_idle = 0;

  // Pusher
  descriptor_t plan[$];
  int next_base = 0;
  int next_tile_id = 16'h0100;
  logic pusher_busy = 1'b0;
  logic [7:0][31:0] desc_shadow = '0;

  // Request handshakes of the APB master, push engine, register checks and TAP master
  logic apb_busy = 1'b0;
  int apb_tickets = 0;
  int apb_turn = 0;
  logic apb_pending = 1'b0;
  logic apb_job_write = 1'b0;
  logic [11:0] apb_job_address = '0;
  logic [31:0] apb_job_wdata = '0;
  logic [31:0] apb_job_rdata = '0;
  logic apb_job_error = 1'b0;
  logic push_busy = 1'b0;
  logic push_pending = 1'b0;
  descriptor_t push_job_desc = '0;
  int push_job_expected = 0;
  int push_job_code = 0;
  logic status_pending = 1'b0;
  logic status_on = 1'b0;
  logic status_off = 1'b0;
  logic status_bist = 1'b0;
  logic counters_pending = 1'b0;
  logic tap_pending = 1'b0;
  logic tap_job_instruction = 1'b0;
  int tap_job_length = 0;
  logic [63:0] tap_job_data_in = '0;
  logic [63:0] tap_job_data_out = '0;
  logic background_on = 1'b0;
  int background_reads = 0;

  // Clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // Sample the core-domain pins just before each rising edge of clk
  initial begin : core_probe
    void'($value$plusargs("period_ns=%f", clk_period));
    #(clk_period / 2.0 - PROBE_LEAD);
    forever begin
      clk_probe = 1'b1;
      #(PROBE_LEAD);
      clk_probe = 1'b0;
      #(clk_period - PROBE_LEAD);
    end
  end

  initial begin : apb_clock
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0 - PROBE_LEAD);
      pclk_probe = 1'b1;
      #(PROBE_LEAD);
      pclk_probe = 1'b0;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
    end
  end

  initial begin : jtag_clock
    #11.7;
    forever begin
      #(TCK_PERIOD / 2.0 - PROBE_LEAD);
      tck_probe = tck_running;
      #(PROBE_LEAD);
      tck_probe = 1'b0;
      tck = tck_running;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
  end

  // Watchdog
  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        $error("watchdog");
        $finish;
      end
    end
  end

  // Reporting
  function automatic void note(string message);
    $display("[%0d ns] %s", longint'($realtime), message);
  endfunction

  // Keep running after a failure so that one run shows every broken check, up to a limit
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0d ns] %s", longint'($realtime), message);
    if (errors >= 20) begin
      $error("%0d checks failed", errors);
      $finish;
    end
  endfunction

  // Report a failing per-cycle check once, keyed by its wording
  function automatic void fail_once(string key, string detail = "");
    if (reported.exists(key))
      return;
    reported[key] = 1'b1;
    fail({key, detail});
  endfunction

  function automatic logic [31:0] random32();
    return stimulus::next();
  endfunction

  function automatic int random_below(int limit);
    return stimulus::below(limit);
  endfunction

  // Scoreboard helpers
  function automatic int line_key(logic [15:0] tile, int offset);
    return (int'(tile) << 10) | offset;
  endfunction

  // Test for the key on its own, because reading a missing key inserts it and both sides of && may be read
  function automatic logic is_queued(int id);
    if (!tiles.exists(id))
      return 1'b0;
    return tiles[id].state == TILE_QUEUED || tiles[id].state == TILE_DRAINING;
  endfunction

  function automatic int queued_count();
    int count = 0;
    foreach (tiles[id])
      if (is_queued(id))
        count++;
    return count;
  endfunction

  function automatic interval_t tile_interval(descriptor_t desc);
    interval_t interval;
    interval.base = desc.base;
    interval.span = 11'(descriptor_rules::span(desc));
    return interval;
  endfunction

  function automatic void forget_lines(int id);
    int keys[$];
    foreach (sums[key])
      if ((key >> 10) == id)
        keys.push_back(key);
    foreach (keys[i])
      sums.delete(keys[i]);
    keys.delete();
    foreach (finished_lines[key])
      if ((key >> 10) == id)
        keys.push_back(key);
    foreach (keys[i])
      finished_lines.delete(keys[i]);
  endfunction

  // Push outcome that the rules give for the current pool
  function automatic int predict_push(descriptor_t desc);
    int code;
    if (push_in_core_reset)
      return PUSH_NOT_ACCEPTING;
    code = descriptor_rules::code(desc);
    if (code != PUSH_OK)
      return code;
    foreach (tiles[id])
      if (is_queued(id) && tiles[id].desc.tile == desc.tile)
        return PUSH_DUPLICATE;
    foreach (tiles[id])
      if (is_queued(id) && descriptor_rules::overlap(tile_interval(desc), tile_interval(tiles[id].desc)))
        return PUSH_OVERLAP;
    if (queued_count() >= POOL_ENTRIES)
      return PUSH_FULL;
    if (!engine_accepting)
      return PUSH_NOT_ACCEPTING;
    return PUSH_OK;
  endfunction

  // First base whose lines are clear of every queued tile
  function automatic int free_base(int span);
    interval_t wanted;
    logic clear;
    wanted.span = 11'(span);
    for (int base = 0; base < BUFFER_LINES; base++) begin
      wanted.base = 10'(base);
      clear = 1'b1;
      foreach (tiles[id])
        if (is_queued(id) && descriptor_rules::overlap(wanted, tile_interval(tiles[id].desc)))
          clear = 1'b0;
      if (clear)
        return base;
    end
    return 0;
  endfunction

  function automatic void add_tile(descriptor_t desc);
    tile_record_t record;
    record.desc = desc;
    record.state = TILE_QUEUED;
    record.lines = 11'(descriptor_rules::lines(desc));
    record.delivered = '0;
    record.last_delivery = '0;
    tiles[int'(desc.tile)] = record;
  endfunction

  // Fold an accepted flit into its line sum
  function automatic void score_flit(logic [15:0] tile, logic [63:0] coord, logic [511:0] data);
    int id;
    int offset;
    int key;
    line_sum_t entry;
    descriptor_t desc;

    id = int'(tile);
    if (!is_queued(id)) begin
      expected_drop_unknown++;
      return;
    end
    desc = tiles[id].desc;
    offset = descriptor_rules::offset(desc, coord);
    if (offset < 0) begin
      expected_drop_range++;
      return;
    end

    key = line_key(tile, offset);
    if (finished_lines.exists(key)) begin
      fail($sformatf("bench sent an extra contribution to tile %h offset %0d", tile, offset));
      return;
    end
    if (sums.exists(key)) begin
      entry = sums[key];
    end else begin
      entry.sum = float_math::negative_zero_line(desc.fmt);
      entry.count = '0;
    end
    entry.sum = float_math::line_add(entry.sum, data, desc.fmt);
    entry.count = entry.count + 1;
    if (entry.count == desc.ranks) begin
      finished_lines[key] = entry.sum;
      sums.delete(key);
    end else begin
      sums[key] = entry;
    end
  endfunction

  // Check a line taken at the egress port
  function automatic void score_line(logic [15:0] tile, logic [57:0] addr, logic [511:0] data);
    int id;
    int key;
    logic [57:0] offset;
    logic [511:0] expected;

    id = int'(tile);
    delivered_total++;
    if (!tiles.exists(id)) begin
      fail($sformatf("egress line for tile %h, which was never queued", tile));
      return;
    end
    offset = addr - tiles[id].desc.dest;
    if (offset >= 58'(BUFFER_LINES)) begin
      fail($sformatf("egress tile %h addr %h lies outside the tile (dest %h)", tile, addr, tiles[id].desc.dest));
      return;
    end
    key = line_key(tile, int'(offset));
    if (!finished_lines.exists(key)) begin
      fail($sformatf("egress tile %h offset %0d: line not complete, delivered twice, or of a tile in state %0d",
                     tile, offset, tiles[id].state));
      return;
    end
    expected = finished_lines[key];
    finished_lines.delete(key);
    if (data !== expected) begin
      for (int lane = 0; lane < 16; lane++)
        if (data[32*lane +: 32] !== expected[32*lane +: 32]) begin
          fail($sformatf("egress tile %h offset %0d lane %0d: got %h expected %h (%s)", tile, offset, lane,
                         data[32*lane +: 32], expected[32*lane +: 32], tiles[id].desc.fmt ? "BF16" : "FP32"));
          break;
        end
      return;
    end
    tiles[id].delivered = tiles[id].delivered + 1;
    tiles[id].last_delivery = 64'(cycle);
    if (tiles[id].delivered == tiles[id].lines)
      awaiting_done.push_back(id);
  endfunction

  function automatic void score_done(logic [15:0] tile);
    int id;
    id = int'(tile);
    if (!is_queued(id)) begin
      fail($sformatf("tile_done for tile %h, which is not queued", tile));
      return;
    end
    if (tiles[id].delivered != tiles[id].lines) begin
      fail($sformatf("tile_done for tile %h after %0d of %0d lines", tile, tiles[id].delivered, tiles[id].lines));
      return;
    end
    if (cycle != longint'(tiles[id].last_delivery) + 2)
      fail_once("tile_done latency after the last line of a tile is not 2 cycles",
                $sformatf(": %0d cycles on tile %h", cycle - longint'(tiles[id].last_delivery), tile));
    if (tiles[id].state == TILE_DRAINING && abort_expected)
      fail($sformatf("tile_done for tile %h after the power-off abort", tile));
    tiles[id].state = TILE_DONE;
    expected_done++;
  endfunction

  // Core reset empties the pool without tile_done or abort counts
  function automatic void model_core_reset();
    foreach (awaiting_done[i])
      if (is_queued(awaiting_done[i]))
        finishing[awaiting_done[i]] = longint'(tiles[awaiting_done[i]].last_delivery);
    foreach (tiles[id])
      if (is_queued(id)) begin
        tiles[id].state = TILE_LOST;
        forget_lines(id);
      end
    awaiting_done.delete();
    expected_drop_unknown = 0;
    expected_drop_range = 0;
    expected_aborted = 0;
    expected_done = 0;
  endfunction

  function automatic void model_abort();
    abort_expected = 1'b0;
    foreach (tiles[id])
      if (tiles[id].state == TILE_DRAINING) begin
        tiles[id].state = TILE_ABORTED;
        forget_lines(id);
        expected_aborted++;
      end
  endfunction

  function automatic void model_drain();
    foreach (tiles[id])
      if (tiles[id].state == TILE_QUEUED)
        tiles[id].state = TILE_DRAINING;
  endfunction

  // Core domain. Every output is driven from a flip-flop, so on the falling edge the outputs
  // show what the next rising edge will see. This one process applies the inputs for that edge
  // and then judges it, which keeps the order of both fixed.
  always @(negedge clk) begin : core_domain
    cycle++;

    // Judge the outputs that the last rising edge produced
    if (monitor_on) begin
      check_quiet();
      watch_power();
      if (!core_held()) begin
        watch_egress_stability();
        if (tile_done)
          score_done(tile_done_id);
        watch_done_latency();
      end else if (core_low_edges < 3) begin
        watch_reset_done();
      end
    end

    // Apply the inputs for the next rising edge
    rst_n = rst_request;
    pm_off_req = pm_request;
    drive_router();
    case (eg_mode)
      0: eg_ready = 1'b0;
      1: eg_ready = 1'b1;
      default: eg_ready = next_random(eg_random_state) % 100 < 32'(eg_percent);
    endcase

    // Score the handshakes of that edge. They still complete on the first edge with rst_n low, and later ones
    // before the fourth edge are discarded with the rest of the engine.
    if (monitor_on && !core_held()) begin
      watch_ingress();
      watch_egress();
    end

    // Count the edges with rst_n low; the reset acts on the first
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        model_core_reset();
        eg_held = 1'b0;
      end
      if (core_low_edges == 3)
        finishing.delete();
      if (core_low_edges == 8 && !pins_directed)
        monitor_on = 1'b1;
    end else begin
      if (core_low_edges > 0)
        core_release_cycle = cycle;
      core_low_edges = 0;
    end
    if (pm_off_req)
      pm_request_edges++;
    else
      pm_request_edges = 0;
  end

  function automatic logic core_held();
    return core_low_edges > 0;
  endfunction

  function automatic logic core_restoring();
    return core_low_edges == 0 && (cycle - core_release_cycle) <= RESTORE_CYCLES;
  endfunction

  // The reset reaches the output registers at the third edge after rst_n falls, so in_ready, eg_valid and
  // tile_done are judged from the fourth (Kitimat-RSE interface, Resets)
  function automatic void check_quiet();
    if ((core_low_edges >= 3 || core_restoring()) && in_ready)
      fail_once("in_ready high from the fourth edge of a core reset or while restoring");
    if (core_low_edges >= 3 && (eg_valid || tile_done))
      fail_once("eg_valid or tile_done high from the fourth edge of a core reset");
    if (core_low_edges >= 3 && (pm_off_ack || !pm_idle))
      fail_once("pm_off_ack high or pm_idle low from the fourth edge of a core reset");
    if (bist_active && (in_ready || eg_valid || tile_done))
      fail_once("in_ready, eg_valid or tile_done active while BIST runs");
  endfunction

  // Every core-domain output is driven from a flip-flop, so it changes only at a rising edge of clk
  always @(posedge clk)
    last_rise = $realtime;

  function automatic void check_edge(string name);
    if (edge_watch && $realtime != last_rise)
      fail_once($sformatf("%s changed between rising edges of clk", name),
                $sformatf(": %0d ps after an edge", longint'(($realtime - last_rise) * 1000.0)));
  endfunction

  always @(in_ready)
    check_edge("in_ready");
  always @(eg_valid)
    check_edge("eg_valid");
  always @(eg_tile or eg_addr or eg_data)
    check_edge("eg_tile, eg_addr or eg_data");
  always @(tile_done or tile_done_id)
    check_edge("tile_done or tile_done_id");
  always @(pm_off_ack)
    check_edge("pm_off_ack");
  always @(pm_idle)
    check_edge("pm_idle");

  function automatic void watch_ingress();
    if (in_valid && in_ready) begin
      score_flit(in_tile, in_coord, in_data);
      accepted_total++;
      if (window_active)
        window_accepted++;
      if (router_source >= 0)
        flit_taken = 1'b1;
      if (accepted_total % 5000 == 0)
        note($sformatf("%0d flits accepted, %0d lines delivered", accepted_total, delivered_total));
    end
    if (in_valid && !in_ready)
      stall_cycles++;
    if (window_active) begin
      window_cycles++;
      if (!in_valid)
        window_idle++;
    end
  endfunction

  function automatic void watch_egress_stability();
    if (eg_held)
      if (!eg_valid || eg_tile != held_tile || eg_addr != held_addr || eg_data != held_data)
        fail($sformatf("egress line of tile %h addr %h changed or withdrawn while eg_ready was low", held_tile, held_addr));
  endfunction

  function automatic void watch_egress();
    if (eg_valid && eg_ready && stale_watch && eg_tile == stale_tile)
      stale_lines++;
    if (eg_valid && eg_ready)
      score_line(eg_tile, eg_addr, eg_data);
    eg_held = eg_valid && !eg_ready;
    held_tile = eg_tile;
    held_addr = eg_addr;
    held_data = eg_data;
  endfunction

  function automatic void watch_power();
    // Allow the pin register, the power controller and the in_ready register
    if (pm_request_edges >= 3 && in_ready)
      fail_once("in_ready high after pm_off_req");
    if (pm_off_ack && (in_ready || eg_valid || tile_done))
      fail_once("in_ready, eg_valid or tile_done active with pm_off_ack high");
    if (!core_held() && !core_restoring() && pm_off_ack && !pm_ack_before && pm_request_edges == 0)
      fail_once("pm_off_ack rose without pm_off_req");
    pm_ack_before = pm_off_ack;
  endfunction

  // Only a tile whose last line left by the first edge of a core reset gets its tile_done
  function automatic void watch_reset_done();
    int late[$];
    logic expected;
    if (tile_done) begin
      expected = 1'b0;
      if (finishing.exists(int'(tile_done_id)))
        expected = cycle == finishing[int'(tile_done_id)] + 2;
      if (!expected)
        fail_once("tile_done in a core reset for a tile whose last line left after the first edge",
                  $sformatf(": tile %h", tile_done_id));
      else
        finishing.delete(int'(tile_done_id));
    end
    foreach (finishing[id])
      if (cycle >= finishing[id] + 2)
        late.push_back(id);
    foreach (late[i]) begin
      fail_once("no tile_done for a tile whose last line left by the first edge of a core reset",
                $sformatf(": tile %h", 16'(late[i])));
      finishing.delete(late[i]);
    end
  endfunction

  function automatic void watch_done_latency();
    int remaining[$];
    foreach (awaiting_done[i]) begin
      int id = awaiting_done[i];
      if (is_queued(id)) begin
        if (cycle - longint'(tiles[id].last_delivery) > 1 && !(tiles[id].state == TILE_DRAINING && abort_expected))
          fail_once("no tile_done in the cycle after the last line of a tile");
        else
          remaining.push_back(id);
      end
    end
    awaiting_done = remaining;
  endfunction

  // Router: round robin over sources, one flit each, holding a flit until it is taken
  function automatic void drive_router();
    int source;
    if (flit_taken) begin
      void'(source_flits[router_source].pop_front());
      router_last = router_source;
      router_source = -1;
      flit_taken = 1'b0;
    end
    if (!router_on)
      router_source = -1;
    if (router_on && router_source < 0) begin
      for (int step = 1; step <= SOURCES; step++) begin
        source = (router_last + step) % SOURCES;
        if (source_enabled[source] && source_flits[source].size() > 0
            && released.exists(int'(source_flits[source][0].tile))) begin
          router_source = source;
          break;
        end
      end
    end
    if (router_source >= 0) begin
      in_valid = 1'b1;
      in_tile = source_flits[router_source][0].tile;
      in_coord = source_flits[router_source][0].coord;
      in_data = source_flits[router_source][0].data;
    end else begin
      in_valid = 1'b0;
    end
  endfunction

  function automatic int flits_waiting();
    int count = 0;
    for (int source = 0; source < SOURCES; source++)
      count += source_flits[source].size();
    return count;
  endfunction

  function automatic logic [63:0] coordinate_of(descriptor_t desc, int index);
    logic [63:0] coord;
    for (int d = 0; d < 4; d++) begin
      coord[16*d +: 16] = 16'(index % int'(desc.count[d]));
      index = index / int'(desc.count[d]);
    end
    return coord;
  endfunction

  function automatic descriptor_t make_descriptor(int ranks, logic fmt, int count0, int count1, int count2, int count3,
                                                  int stride0, int stride1, int stride2, int stride3);
    descriptor_t desc;
    logic [31:0] high;
    logic [31:0] low;
    desc.tile = 16'(next_tile_id);
    next_tile_id++;
    desc.fmt = fmt;
    desc.ranks = 7'(ranks);
    desc.base = '0;
    high = random32();
    low = random32();
    desc.dest = {high[25:0], low[31:10], 10'd0};
    desc.count = {16'(count3), 16'(count2), 16'(count1), 16'(count0)};
    desc.stride = {16'(stride3), 16'(stride2), 16'(stride1), 16'(stride0)};
    return desc;
  endfunction

  // Queue every rank's lines in coordinate order, rank r on source first_source + r
  function automatic void queue_tile(descriptor_t desc, int first_source, int style);
    flit_t flit;
    int lines;
    lines = int'(descriptor_rules::lines(desc));
    for (int rank = 0; rank < int'(desc.ranks); rank++)
      for (int index = 0; index < lines; index++) begin
        flit.tile = desc.tile;
        flit.coord = coordinate_of(desc, index);
        flit.data = stimulus::line(desc.fmt, style);
        source_flits[(first_source + rank) % SOURCES].push_back(flit);
      end
  endfunction

  function automatic void queue_flit(int source, logic [15:0] tile, logic [63:0] coord, logic fmt);
    flit_t flit;
    flit.tile = tile;
    flit.coord = coord;
    flit.data = stimulus::line(fmt, STYLE_PLAIN);
    source_flits[source].push_back(flit);
  endfunction

  // Queue a 2-rank tile of operand pairs. Line 4g + j holds pair 4g + k in every value of beat k, so
  // that each pair meets every lane of every bank.
  function automatic void queue_pairs(descriptor_t desc, logic [31:0] first[$], logic [31:0] second[$]);
    flit_t flit;
    logic [31:0] value;
    int pair;
    for (int line = 0; line < int'(desc.count[0]); line++)
      for (int rank = 0; rank < 2; rank++) begin
        flit.tile = desc.tile;
        flit.coord = 64'(line);
        for (int beat = 0; beat < 4; beat++) begin
          pair = (line / 4 * 4 + beat) % first.size();
          value = rank == 0 ? first[pair] : second[pair];
          for (int word = 0; word < 4; word++)
            flit.data[128*beat + 32*word +: 32] = desc.fmt ? {value[15:0], value[15:0]} : value;
        end
        source_flits[rank].push_back(flit);
      end
  endfunction

  // APB master. Requests from every thread are served here one at a time, so the
  // transfer sequence is compiled once.
  always begin : apb_master
    int waited;
    wait (apb_pending);
    @(negedge pclk);

    // Transfers follow each other without an idle cycle while requests wait
    while (apb_pending) begin
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = apb_job_write;
      apb_addr = apb_job_address;
      apb_wdata = apb_job_wdata;
      @(negedge pclk);
      apb_enable = 1'b1;
      waited = 0;
      apb_job_rdata = '0;
      apb_job_error = 1'b1;
      forever begin
        @(posedge pclk_probe);
        if (!preset_n)
          break;
        if (apb_ready) begin
          apb_job_rdata = apb_rdata;
          apb_job_error = apb_slverr;
          break;
        end
        waited++;
        if (waited > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of %h never completed", apb_job_write ? "write" : "read", apb_job_address));
          break;
        end
      end
      @(posedge pclk);
      apb_pending = 1'b0;
      @(negedge pclk);
    end

    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int ticket;
    ticket = apb_tickets;
    apb_tickets++;
    wait (!apb_busy && apb_turn == ticket);
    apb_busy = 1'b1;
    apb_job_write = write;
    apb_job_address = address;
    apb_job_wdata = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_job_rdata;
    error = apb_job_error;
    apb_turn++;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    apb_access(1'b0, address, '0, rdata, error);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic error;
    apb_read(address, rdata, error);
    if (error || rdata !== expected)
      fail($sformatf("%s reads %h (slverr %b), expected %h", name, rdata, error, expected));
  endtask

  // Push engine. Descriptor words are written only where they differ from the holding
  // registers. An expected code below 0 takes the bench rules alone and skips PUSH_RESULT
  // unless the push answers slverr.
  always begin : push_engine
    logic [7:0][31:0] words;
    logic [31:0] rdata;
    logic error;
    int predicted;
    int queued_before;
    descriptor_t desc;
    wait (push_pending);
    desc = push_job_desc;

    // Write the holding registers
    words = descriptor_rules::words(desc);
    for (int i = 0; i < 8; i++)
      if (desc_shadow[i] != words[i]) begin
        apb_access(1'b1, REG_DESC + 12'(4 * i), words[i], rdata, error);
        if (error)
          fail($sformatf("write of DESC%0d answered slverr", i));
        desc_shadow[i] = words[i];
      end

    // Push and compare with the rules
    predicted = predict_push(desc);
    if (push_job_expected >= 0 && predicted != push_job_expected)
      fail($sformatf("bench rules give code %0d for tile %h, test expects %0d", predicted, desc.tile, push_job_expected));
    queued_before = queued_count();
    apb_access(1'b1, REG_PUSH, '0, rdata, error);
    push_job_code = 0;
    if (error || push_job_expected > 0) begin
      apb_read(REG_PUSH_RESULT, rdata, error);
      if (error)
        fail("PUSH_RESULT read answered slverr");
      push_job_code = int'(rdata);
    end
    if (push_job_code != predicted)
      fail($sformatf("push of tile %h (ranks %0d counts %h strides %h base %0d) gave code %0d, expected %0d",
                     desc.tile, desc.ranks, desc.count, desc.stride, desc.base, push_job_code, predicted));

    // Record the outcome
    if (push_job_code == PUSH_OK) begin
      add_tile(desc);
      released[int'(desc.tile)] = 1'b1;
    end else if (queued_count() != queued_before) begin
      fail("rejected push changed the pool");
    end
    push_pending = 1'b0;
  end

  task automatic push(input descriptor_t desc, input int expected, output int code);
    while (push_busy)
      @(negedge pclk);
    push_busy = 1'b1;
    push_job_desc = desc;
    push_job_expected = expected;
    push_pending = 1'b1;
    wait (!push_pending);
    code = push_job_code;
    push_busy = 1'b0;
  endtask

  task automatic push_expect(input descriptor_t desc, input int expected);
    int code;
    push(desc, expected, code);
  endtask

  // Find buffer lines clear of every queued tile, waiting for tiles to finish
  task automatic allocate_base(inout descriptor_t desc);
    interval_t wanted;
    logic clear;
    forever begin
      desc.base = 10'(next_base);
      wanted = tile_interval(desc);
      clear = queued_count() < POOL_ENTRIES;
      foreach (tiles[id])
        if (is_queued(id) && descriptor_rules::overlap(wanted, tile_interval(tiles[id].desc)))
          clear = 1'b0;
      if (clear)
        break;
      repeat (8)
        @(negedge clk);
    end
    next_base = (next_base + int'(wanted.span)) % BUFFER_LINES;
  endtask

  task automatic push_plan();
    descriptor_t desc;
    int code;
    pusher_busy = 1'b1;
    while (plan.size() > 0) begin
      desc = plan.pop_front();
      allocate_base(desc);
      push(desc, -1, code);
    end
    pusher_busy = 1'b0;
  endtask

  // Register checks, each served by one process
  always begin : status_checker
    logic [31:0] rdata;
    logic [31:0] expected;
    logic error;
    int queued;
    wait (status_pending);
    repeat (16)
      @(negedge clk);
    queued = queued_count();
    apb_read(REG_STATUS, rdata, error);
    expected = {17'd0, 7'(queued), 4'd0, status_bist, status_off, status_on, queued == 0};
    if (error || rdata !== expected)
      fail($sformatf("STATUS reads %h (slverr %b), expected %h", rdata, error, expected));
    if (pm_idle !== (queued == 0))
      fail($sformatf("pm_idle is %b with %0d tiles queued", pm_idle, queued));
    status_pending = 1'b0;
  end

  task automatic check_status(input logic on, input logic off, input logic bist);
    status_on = on;
    status_off = off;
    status_bist = bist;
    status_pending = 1'b1;
    wait (!status_pending);
  endtask

  always begin : counter_checker
    wait (counters_pending);
    repeat (16)
      @(negedge clk);
    expect_register(REG_DROP_UNKNOWN, 32'(expected_drop_unknown), "DROP_UNKNOWN");
    expect_register(REG_DROP_RANGE, 32'(expected_drop_range), "DROP_RANGE");
    expect_register(REG_ABORTED, 32'(expected_aborted), "ABORTED");
    expect_register(REG_DONE, 32'(expected_done), "DONE");
    note($sformatf("counters: %0d unknown, %0d out of range, %0d aborted, %0d done",
                   expected_drop_unknown, expected_drop_range, expected_aborted, expected_done));
    counters_pending = 1'b0;
  end

  task automatic check_counters();
    counters_pending = 1'b1;
    wait (!counters_pending);
  endtask

  task automatic expect_core_register_in_reset(input logic [11:0] address, input string name);
    logic [31:0] rdata;
    logic error;
    apb_read(address, rdata, error);
    if (!error || rdata !== '0)
      fail($sformatf("%s read during core reset gave %h with slverr %b, expected 0 with slverr", name, rdata, error));
  endtask

  // Wait until every queued tile is done and nothing is left to offer
  task automatic wait_all_done(input int limit_cycles);
    int waited = 0;
    int quiet = 0;
    while (quiet < 32) begin
      @(negedge clk);
      waited++;
      if (!pusher_busy && !in_valid && queued_count() == 0 && finished_lines.num() == 0)
        quiet++;
      else
        quiet = 0;
      if (waited > limit_cycles) begin
        fail($sformatf("traffic did not finish in %0d cycles: %0d tiles queued, %0d lines undelivered, %0d flits waiting",
                       limit_cycles, queued_count(), finished_lines.num(), flits_waiting()));
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_accepted(input longint count, input int limit_cycles);
    int waited = 0;
    while (accepted_total < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("only %0d of %0d flits accepted after %0d cycles", accepted_total, count, limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_power_on();
    logic [31:0] rdata;
    logic error;
    int tries = 0;
    forever begin
      apb_read(REG_STATUS, rdata, error);
      if (!error && rdata[1])
        break;
      tries++;
      if (tries > 200) begin
        fail($sformatf("engine not powered on, STATUS %h slverr %b", rdata, error));
        break;
      end
    end
    engine_accepting = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    engine_accepting = 1'b0;
    rst_request = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_request = 1'b1;
  endtask

  // TAP master: TMS and TDI change on the falling edge, TDO is taken before the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck_probe);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  task automatic tap_reset_to_idle();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift a register from Run-Test/Idle and return there
  always begin : tap_master
    logic bit_out;
    wait (tap_pending);
    tap_job_data_out = '0;
    tap_move(1'b1);
    if (tap_job_instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < tap_job_length; i++) begin
      tap_step(i == tap_job_length - 1, tap_job_data_in[i], bit_out);
      tap_job_data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_pending = 1'b0;
  end

  task automatic tap_shift(input logic instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    tap_job_instruction = instruction;
    tap_job_length = length;
    tap_job_data_in = data_in;
    tap_pending = 1'b1;
    wait (!tap_pending);
    data_out = tap_job_data_out;
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(instruction), captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("IR capture shifted out %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  // Read IDCODE, and with extra bits check that TDI comes out after the 32 bits of the register
  task automatic expect_idcode(input string when, input int extra = 0);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = 64'hFFFF_FFFF_FFFF_FF5A;
    tap_shift(1'b0, 32 + extra, pattern, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %h, expected %h", when, value[31:0], IDCODE_VALUE));
    else if (extra > 0 && (value >> 32) !== (pattern & ((64'd1 << extra) - 1)))
      fail($sformatf("IDCODE %s: the %0d bits after the register gave %h, expected %h", when, extra, value >> 32,
                     pattern & ((64'd1 << extra) - 1)));
    else
      note($sformatf("IDCODE %s reads %h", when, value[31:0]));
  endtask

  task automatic expect_bypass(input string name);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = 64'h0000_0E35;
    tap_shift(1'b0, 12, pattern, value);
    if (value[11:0] !== {pattern[10:0], 1'b0})
      fail($sformatf("%s: 12 bits through the bypass register gave %h, expected %h", name, value[11:0],
                     {pattern[10:0], 1'b0}));
  endtask

  task automatic read_bist_status(output logic [9:0] status);
    logic [63:0] value;
    tap_shift(1'b0, 10, '0, value);
    status = value[9:0];
  endtask

  task automatic write_bist_start(input logic start);
    logic [63:0] ignored;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'(start), ignored);
  endtask

  task automatic wait_bist_running(input logic running);
    logic [31:0] rdata;
    logic error;
    int tries = 0;
    forever begin
      apb_read(REG_STATUS, rdata, error);
      if (!error && rdata[3] == running)
        break;
      tries++;
      if (tries > 200) begin
        fail($sformatf("STATUS BIST running bit did not become %b (STATUS %h)", running, rdata));
        break;
      end
    end
  endtask

  // Reference self-check against the model's case files
  task automatic check_case_file(input string path, input logic bf16);
    int file;
    int cases = 0;
    int mismatches = 0;
    int fields;
    string text;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] result;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      fields = $sscanf(text, "%h %h %h", a, b, expected);
      if (fields != 3)
        continue;
      cases++;
      result = bf16 ? 32'(float_math::bf16_add(a[15:0], b[15:0])) : float_math::fp32_add(a, b);
      if (result !== expected) begin
        mismatches++;
        if (mismatches <= 5)
          $display("  %s: %h + %h gives %h, file says %h", path, a, b, result, expected);
      end
    end
    $fclose(file);
    if (cases == 0)
      fail($sformatf("%s holds no cases", path));
    else if (mismatches > 0)
      fail($sformatf("reference arithmetic disagrees with %0d of %0d cases in %s", mismatches, cases, path));
    else
      note($sformatf("reference arithmetic matches all %0d cases in %s", cases, path));
  endtask

  // Start-up: every reset low for more than 16 cycles of its clock
  task automatic start_up();
    fork
      begin
        repeat (18)
          @(negedge tck);
        trst_n = 1'b1;
      end
    join_none
    fork
      begin
        repeat (24)
          @(negedge clk);
        rst_request = 1'b1;
      end
      begin
        repeat (20)
          @(negedge pclk);
        preset_n = 1'b1;
      end
    join
    wait_power_on();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_PUSH_RESULT, '0, "PUSH_RESULT");
    check_status(1'b1, 1'b0, 1'b0);
    note("out of reset");
  endtask

  // Plan FP32 tiles in rows of 8, 16 or 32 lines, with an occasional gap between rows
  function automatic void plan_fp32_tiles(int count, int min_ranks, int max_ranks, int min_lines, int max_lines);
    descriptor_t desc;
    int width;
    int height;
    int gap;
    for (int i = 0; i < count; i++) begin
      width = 8 << random_below(3);
      height = (min_lines + random_below(max_lines - min_lines + 1)) / width;
      if (height == 0)
        height = 1;
      gap = random_below(3) == 0 ? random_below(5) : 0;
      desc = make_descriptor(min_ranks + random_below(max_ranks - min_ranks + 1), 1'b0, width, height, 1, 1,
                             1, width + gap, random_below(2) * random_below(64), 0);
      plan.push_back(desc);
      queue_tile(desc, 0, STYLE_PLAIN);
    end
  endfunction

  // Mark the pusher busy before the fork, so that a wait for it right after the call does not pass early
  function automatic void start_plan();
    pusher_busy = 1'b1;
    fork
      push_plan();
    join_none
  endfunction

  // Sustained FP32 workload
  task automatic run_workload();
    descriptor_t desc;
    longint planned = 0;
    int width;
    int height;
    int gap;
    longint rate;

    note("workload: FP32 tiles of 4 to 16 ranks, ranks interleaved flit by flit");
    while (planned < 16000) begin
      width = 8 << random_below(3);
      height = (64 + random_below(65)) / width;
      gap = random_below(3) == 0 ? random_below(5) : 0;
      if (random_below(5) == 0)
        desc = make_descriptor(4 + random_below(13), 1'b0, width, 2, height / 2 + 1, 1,
                               1, width + gap, 2 * (width + gap), 0);
      else
        desc = make_descriptor(4 + random_below(13), 1'b0, width, height, 1, 1, 1, width + gap, 0, 0);
      planned += descriptor_rules::lines(desc) * longint'(desc.ranks);
      plan.push_back(desc);
      queue_tile(desc, 0, STYLE_PLAIN);
    end
    note($sformatf("workload: %0d tiles, %0d flits", plan.size(), planned));

    eg_mode = 1;
    start_plan();
    router_on = 1'b1;
    wait_accepted(1, 5000);
    wait_cycles(WINDOW_START);
    window_active = 1'b1;
    wait_cycles(WINDOW_CYCLES);
    window_active = 1'b0;
    rate = window_accepted * 1000 / window_cycles;
    note($sformatf("workload: %0d flits in %0d cycles, %0d cycles without an offered flit",
                   window_accepted, window_cycles, window_idle));
    if (seed == 1)
      $display("FIGURE flits_per_kcycle %0d", rate);
    else
      note($sformatf("workload seed %0d: %0d flits per 1000 cycles", seed, rate));

    wait_all_done(200000);
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // BF16 sums with ties, subnormals, infinities and NaNs
  task automatic run_bf16();
    descriptor_t desc;

    note("bf16: reference arithmetic against the case files");
    check_case_file("tests/cases/fp32_add.txt", 1'b0);
    check_case_file("tests/cases/bf16_add.txt", 1'b1);

    note("bf16: BF16 and FP32 tiles with special values inside lines");
    desc = make_descriptor(2, 1'b1, 32, 1, 1, 1, 1, 0, 0, 0);
    plan.push_back(desc);
    queue_tile(desc, 0, STYLE_SPECIAL);
    desc = make_descriptor(5, 1'b1, 16, 3, 1, 1, 1, 20, 0, 0);
    plan.push_back(desc);
    queue_tile(desc, 0, STYLE_SPECIAL);
    desc = make_descriptor(8, 1'b1, 8, 4, 1, 1, 1, 8, 0, 0);
    plan.push_back(desc);
    queue_tile(desc, 0, STYLE_SPECIAL);
    desc = make_descriptor(13, 1'b1, 4, 4, 2, 1, 4, 1, 16, 0);
    plan.push_back(desc);
    queue_tile(desc, 0, STYLE_SPECIAL);
    desc = make_descriptor(6, 1'b0, 32, 1, 1, 1, 1, 0, 0, 0);
    plan.push_back(desc);
    queue_tile(desc, 0, STYLE_SPECIAL);
    desc = make_descriptor(3, 1'b1, 64, 1, 1, 1, 1, 0, 0, 0);
    plan.push_back(desc);
    queue_tile(desc, 0, STYLE_ORDER);

    note("bf16: operand pairs for cancellation, the exponent floor, rounding carries and the sticky bit");
    for (int fmt = 0; fmt < 2; fmt++) begin
      float_cases::build(1'(fmt));
      desc = make_descriptor(2, 1'(fmt), (float_cases::first.size() + 3) / 4 * 4, 1, 1, 1, 1, 0, 0, 0);
      plan.push_back(desc);
      queue_pairs(desc, float_cases::first, float_cases::second);
      note($sformatf("bf16: %0d %s pairs", float_cases::first.size(), fmt ? "BF16" : "FP32"));
    end

    eg_mode = 1;
    start_plan();
    router_on = 1'b1;
    wait_all_done(50000);
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Same-line runs and rank count limits
  task automatic run_same_line();
    descriptor_t desc;
    longint first_cycle;
    longint accepted_before;
    longint flits;
    longint rate;

    note("same_line: rank counts 0, 65 and 127 are rejected");
    engine_accepting = 1'b1;
    for (int i = 0; i < 3; i++) begin
      desc = make_descriptor(i == 0 ? 0 : (i == 1 ? 65 : 127), 1'b0, 16, 1, 1, 1, 1, 0, 0, 0);
      desc.base = 10'(512);
      push_expect(desc, PUSH_RANKS);
    end
    check_status(1'b1, 1'b0, 1'b0);

    note("same_line: a 64-rank tile, 64 same-line flits in a row");
    eg_mode = 1;
    desc = make_descriptor(64, 1'b0, 16, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(1000);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 0, STYLE_PLAIN);
    flits = longint'(desc.ranks) * 16;
    accepted_before = accepted_total;
    router_on = 1'b1;
    wait_accepted(accepted_before + 1, 2000);
    first_cycle = cycle;
    wait_accepted(accepted_before + flits, 40000);
    rate = flits * 1000 / (cycle - first_cycle + 1);
    $display("FIGURE same_line_flits_per_kcycle %0d", rate);
    note($sformatf("same_line: %0d flits of the 64-rank tile in %0d cycles", flits, cycle - first_cycle + 1));
    wait_all_done(20000);

    note("same_line: a 1-rank tile, each flit is its own last contribution");
    desc = make_descriptor(1, 1'b0, 64, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(1020);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 0, STYLE_SPECIAL);
    desc = make_descriptor(1, 1'b1, 8, 8, 1, 1, 1, 8, 0, 0);
    desc.base = 10'(100);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 5, STYLE_SPECIAL);
    wait_all_done(20000);

    note("same_line: 64-rank BF16 tile and 8-rank tiles side by side");
    desc = make_descriptor(64, 1'b1, 8, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(200);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 0, STYLE_SPECIAL);
    for (int i = 0; i < 3; i++) begin
      desc = make_descriptor(8, 1'b0, 16, 2, 1, 1, 1, 16, 0, 0);
      desc.base = 10'(300 + 40 * i);
      push_expect(desc, PUSH_OK);
      queue_tile(desc, 8 * i, STYLE_PLAIN);
    end
    wait_all_done(40000);
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Egress back-pressure on last contributions
  task automatic run_backpressure();
    descriptor_t desc;
    logic [15:0] last_tile;

    // Offer more last contributions than staging holds, so that every slot up to the in_ready margin is used
    note("backpressure: 1-rank tile, last contributions to every bank with eg_ready low");
    engine_accepting = 1'b1;
    eg_mode = 0;
    desc = make_descriptor(1, 1'b0, 160, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(0);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 0, STYLE_PLAIN);
    router_on = 1'b1;
    wait_cycles(600);
    if (!eg_valid)
      fail("no line presented after 600 cycles of last contributions");
    note($sformatf("backpressure: %0d of 160 flits taken with eg_ready low", accepted_total));
    eg_mode = 2;
    eg_percent = 30;
    wait_all_done(20000);

    note("backpressure: 8-rank tile, the last rank sent with eg_ready low");
    eg_mode = 1;
    desc = make_descriptor(8, 1'b0, 16, 4, 1, 1, 1, 16, 0, 0);
    desc.base = 10'(100);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 0, STYLE_PLAIN);
    last_tile = desc.tile;
    source_enabled[7] = 1'b0;
    wait_accepted(accepted_total + 7 * 64, 5000);
    wait_cycles(200);
    eg_mode = 0;
    source_enabled[7] = 1'b1;
    wait_cycles(400);
    note($sformatf("backpressure: %0d flits waiting with eg_ready low", flits_waiting()));
    eg_mode = 2;
    eg_percent = 50;
    wait_all_done(20000);

    note("backpressure: FP32 tiles with eg_ready random");
    for (int i = 0; i < 2; i++) begin
      eg_percent = 25 + 50 * i;
      plan_fp32_tiles(1, 4, 8, 32, 64);
      start_plan();
      wait_all_done(40000);
    end
    eg_mode = 1;
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Skewed ranks, dropped flits, rejected pushes, out-of-order picks
  task automatic run_skew();
    localparam logic [57:0] SKEW_DEST = 58'h0AB_CDEF_0000;
    descriptor_t desc;
    descriptor_t held;
    descriptor_t template;
    descriptor_t skewed[$];
    longint start_cycle;
    longint start_stalls;
    longint phase_cycles;
    int active[$];
    int remaining[int];
    int pick;
    flit_t flit;
    logic [31:0] rdata;
    logic error;

    note("skew: 64 tiles fill the pool, rank A runs through all of them before rank B starts");
    engine_accepting = 1'b1;
    eg_mode = 1;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      desc = make_descriptor(2, 1'b0, 4, 1, 1, 1, 1, 0, 0, 0);
      desc.base = 10'(4 * i);
      desc.dest = SKEW_DEST;
      push(desc, -1, pick);
      skewed.push_back(desc);
    end

    // Full pool: the earlier codes still take priority over code 7
    template = make_descriptor(2, 1'b0, 4, 1, 1, 1, 1, 0, 0, 0);
    template.base = 10'(300);
    template.dest = SKEW_DEST;
    push_expect(template, PUSH_FULL);
    desc = template;
    desc.base = 10'(2);
    push_expect(desc, PUSH_OVERLAP);
    desc = skewed[POOL_ENTRIES-1];
    desc.base = 10'(300);
    push_expect(desc, PUSH_DUPLICATE);
    desc.ranks = '0;
    push_expect(desc, PUSH_RANKS);
    check_status(1'b1, 1'b0, 1'b0);

    // Unknown tiles and coordinates out of range arrive between rank A's flits
    source_enabled[1] = 1'b0;
    foreach (skewed[i])
      queue_tile(skewed[i], 0, STYLE_PLAIN);
    for (int i = 0; i < 40; i++) begin
      queue_flit(JUNK_SOURCE, UNKNOWN_TILE + 16'(i % 4), {random32(), random32()}, 1'b0);
      queue_flit(JUNK_SOURCE, skewed[i].tile, {16'd0, 16'd0, 16'd0, 16'(4 + random_below(3))}, 1'b0);
      released[int'(UNKNOWN_TILE) + i % 4] = 1'b1;
    end
    queue_flit(JUNK_SOURCE, skewed[0].tile, {16'd0, 16'd1, 16'd0, 16'd0}, 1'b0);
    queue_flit(JUNK_SOURCE, skewed[1].tile, {16'd1, 16'd0, 16'd0, 16'd0}, 1'b0);
    queue_flit(JUNK_SOURCE, skewed[2].tile, {16'd0, 16'd0, 16'd1, 16'd0}, 1'b0);
    queue_flit(JUNK_SOURCE, template.tile, '0, 1'b0);
    released[int'(template.tile)] = 1'b1;

    start_cycle = cycle;
    start_stalls = stall_cycles;
    router_on = 1'b1;
    while (source_flits[0].size() > 0 || source_flits[JUNK_SOURCE].size() > 0) begin
      wait_cycles(1);
      if (cycle - start_cycle > 5000) begin
        fail("rank A's flits for later tiles were not taken while tile 0 waited for rank B");
        break;
      end
    end
    phase_cycles = cycle - start_cycle;
    note($sformatf("skew: rank A and 84 dropped flits taken in %0d cycles, %0d stalled", phase_cycles,
                   stall_cycles - start_stalls));
    if ((stall_cycles - start_stalls) * 4 > phase_cycles)
      fail("ingress stalled for more than a quarter of the skewed phase");
    foreach (skewed[i])
      if (!is_queued(int'(skewed[i].tile)))
        fail($sformatf("tile %h finished before rank B sent anything", skewed[i].tile));
    source_enabled[1] = 1'b1;
    wait_all_done(20000);
    check_counters();

    note("skew: rejected descriptors leave the pool as it was");
    held = make_descriptor(4, 1'b0, 16, 4, 1, 1, 1, 16, 0, 0);
    held.base = 10'(1000);
    held.dest = SKEW_DEST;
    push_expect(held, PUSH_OK);
    released.delete(int'(held.tile));
    queue_tile(held, 0, STYLE_PLAIN);

    template = make_descriptor(2, 1'b0, 4, 1, 1, 1, 1, 0, 0, 0);
    template.base = 10'(300);
    template.dest = SKEW_DEST;
    desc = template;
    desc.ranks = '0;
    push_expect(desc, PUSH_RANKS);
    desc.ranks = 7'(65);
    desc.count[0] = '0;
    push_expect(desc, PUSH_RANKS);
    desc = template;
    desc.count[0] = '0;
    push_expect(desc, PUSH_ZERO_COUNT);
    desc = template;
    desc.count = {16'd1, 16'd1, 16'd16, 16'd0};
    desc.stride = {16'd0, 16'd0, 16'd128, 16'd1};
    push_expect(desc, PUSH_ZERO_COUNT);
    desc.count[0] = 16'd16;
    push_expect(desc, PUSH_SPAN);
    desc = template;
    desc.count[0] = 16'd2048;
    push_expect(desc, PUSH_SPAN);
    desc.count[0] = 16'd2;
    desc.stride[0] = 16'd1024;
    push_expect(desc, PUSH_SPAN);
    desc = template;
    desc.count = {16'd1, 16'd1, 16'd16, 16'd16};
    desc.stride = {16'd0, 16'd0, 16'd8, 16'd1};
    push_expect(desc, PUSH_ALIAS);
    desc.count = {16'd1, 16'd1, 16'd2, 16'd4};
    desc.stride = {16'd0, 16'd0, 16'd0, 16'd2};
    push_expect(desc, PUSH_ALIAS);
    desc.count = {16'd1, 16'd1, 16'd8, 16'd8};
    desc.stride = {16'd0, 16'd0, 16'd4, 16'd8};
    push_expect(desc, PUSH_ALIAS);
    desc = held;
    desc.base = 10'(300);
    push_expect(desc, PUSH_DUPLICATE);
    desc.base = 10'(1010);
    push_expect(desc, PUSH_DUPLICATE);
    desc = template;
    desc.count[0] = 16'd8;
    desc.base = 10'(1020);
    push_expect(desc, PUSH_OVERLAP);
    desc.count[0] = 16'd16;
    desc.base = 10'(30);
    push_expect(desc, PUSH_OVERLAP);
    queue_flit(JUNK_SOURCE, template.tile, '0, 1'b0);
    released[int'(template.tile)] = 1'b1;

    // Flits of finished tiles drop as unknown too
    queue_flit(JUNK_SOURCE, skewed[0].tile, '0, 1'b0);
    queue_flit(JUNK_SOURCE, skewed[POOL_ENTRIES-1].tile, '0, 1'b0);
    check_status(1'b1, 1'b0, 1'b0);

    note("skew: transposed and non-aliasing layouts are accepted");
    desc = make_descriptor(2, 1'b0, 4, 4, 1, 1, 4, 1, 0, 0);
    desc.base = 10'(40);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 2, STYLE_PLAIN);
    desc = make_descriptor(2, 1'b0, 2, 2, 2, 2, 8, 4, 2, 1);
    desc.base = 10'(60);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 4, STYLE_PLAIN);
    desc = make_descriptor(2, 1'b0, 3, 2, 1, 1, 2, 1, 0, 0);
    desc.base = 10'(80);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 6, STYLE_PLAIN);
    desc = make_descriptor(2, 1'b0, 4, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(995);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 8, STYLE_PLAIN);
    released[int'(held.tile)] = 1'b1;
    wait_all_done(20000);
    check_counters();

    note("skew: same-line pairs among other lines force out-of-order picks");
    desc = make_descriptor(6, 1'b0, 16, 1, 1, 1, 4, 0, 0, 0);
    desc.base = 10'(1);
    push_expect(desc, PUSH_OK);
    held = make_descriptor(4, 1'b0, 32, 1, 1, 1, 1, 0, 0, 0);
    held.base = 10'(200);
    push_expect(held, PUSH_OK);
    for (int index = 0; index < 16; index++)
      remaining[index] = 6;
    for (int index = 0; index < 32; index++)
      remaining[100 + index] = 4;
    while (remaining.num() > 0) begin
      while (active.size() < 5 && remaining.num() > active.size()) begin
        foreach (remaining[key]) begin
          logic listed;
          listed = 1'b0;
          foreach (active[i])
            if (active[i] == key)
              listed = 1'b1;
          if (!listed && random_below(4) == 0) begin
            active.push_back(key);
            break;
          end
        end
      end
      pick = random_below(active.size());
      if (active[pick] < 100) begin
        flit.tile = desc.tile;
        flit.coord = 64'(active[pick]);
      end else begin
        flit.tile = held.tile;
        flit.coord = 64'(active[pick] - 100);
      end
      flit.data = stimulus::line(1'b0, STYLE_ORDER);
      source_flits[0].push_back(flit);
      remaining[active[pick]] = remaining[active[pick]] - 1;
      if (remaining[active[pick]] == 0) begin
        remaining.delete(active[pick]);
        active.delete(pick);
      end
    end
    wait_all_done(20000);

    note("skew: unmapped and read-only registers answer slverr");
    apb_read(REG_UNMAPPED, rdata, error);
    if (!error || rdata != '0)
      fail($sformatf("read of an unmapped register gave %h with slverr %b", rdata, error));
    apb_access(1'b1, REG_UNMAPPED, 32'h1, rdata, error);
    if (!error)
      fail("write to an unmapped register did not answer slverr");
    apb_access(1'b1, REG_ID, 32'h0, rdata, error);
    if (!error)
      fail("write to ID did not answer slverr");
    apb_access(1'b1, REG_DONE, 32'h0, rdata, error);
    if (!error)
      fail("write to DONE did not answer slverr");
    apb_access(1'b1, REG_PUSH_RESULT, 32'h5, rdata, error);
    if (!error)
      fail("write to PUSH_RESULT did not answer slverr");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_PUSH_RESULT, 32'(PUSH_OK), "PUSH_RESULT after a write");
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [7:0][31:0] words;
    logic [31:0] rdata;
    logic [31:0] value;
    logic error;
    logic taken;
    descriptor_t desc;
    flit_t flit;
    longint accepted_before;
    longint release_cycle;

    note("resets: FP32 traffic, then rst_n alone");
    eg_mode = 1;
    plan_fp32_tiles(3, 4, 8, 32, 48);
    start_plan();
    router_on = 1'b1;
    wait_accepted(accepted_total + flits_waiting() / 2, 20000);
    wait (!pusher_busy);

    router_on = 1'b0;
    engine_accepting = 1'b0;
    rst_request = 1'b0;
    fork
      begin
        wait_cycles(400);
      end
      begin
        wait_cycles(40);
        expect_core_register_in_reset(REG_STATUS, "STATUS");
        expect_core_register_in_reset(REG_DROP_UNKNOWN, "DROP_UNKNOWN");
        expect_core_register_in_reset(REG_DONE, "DONE");
        push_in_core_reset = 1'b1;
        desc = make_descriptor(2, 1'b0, 8, 1, 1, 1, 1, 0, 0, 0);
        push_expect(desc, PUSH_NOT_ACCEPTING);
        desc.ranks = '0;
        push_expect(desc, PUSH_NOT_ACCEPTING);
        push_in_core_reset = 1'b0;
        expect_register(REG_ID, ID_VALUE, "ID during core reset");
      end
    join
    note($sformatf("resets: core reset held, %0d flits left at the router", flits_waiting()));

    // Offer a flit in the first cycle after rst_n rises
    flit.tile = UNKNOWN_TILE;
    flit.coord = '0;
    flit.data = stimulus::line(1'b0, STYLE_PLAIN);
    source_flits[JUNK_SOURCE].push_front(flit);
    released[int'(UNKNOWN_TILE)] = 1'b1;
    source_enabled = '0;
    source_enabled[JUNK_SOURCE] = 1'b1;
    router_last = JUNK_SOURCE - 1;
    accepted_before = accepted_total;
    router_on = 1'b1;
    rst_request = 1'b1;
    release_cycle = cycle;
    wait_accepted(accepted_before + 1, 2000);
    note($sformatf("resets: flit offered as rst_n rose was taken %0d cycles later", cycle - release_cycle));
    wait_power_on();
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);

    note("resets: old flits drop as unknown, new tiles reuse the buffer lines");
    source_enabled = '1;
    next_base = 0;
    plan_fp32_tiles(3, 4, 8, 32, 48);
    start_plan();
    wait_all_done(40000);
    check_counters();

    note("resets: preset_n alone, interrupting a push while tiles are summed");
    plan_fp32_tiles(3, 4, 8, 32, 48);
    start_plan();
    wait (!pusher_busy);
    wait_accepted(accepted_total + flits_waiting() / 3, 20000);
    desc = make_descriptor(4, 1'b0, 16, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(free_base(16));
    words = descriptor_rules::words(desc);
    for (int i = 0; i < 8; i++)
      if (desc_shadow[i] != words[i]) begin
        apb_access(1'b1, REG_DESC + 12'(4 * i), words[i], rdata, error);
        desc_shadow[i] = words[i];
      end

    // Drive the PUSH transfer by hand so that the reset lands inside it
    wait (!apb_busy);
    apb_busy = 1'b1;
    repeat (2)
      @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = REG_PUSH;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk_probe);
    if (apb_ready)
      note("resets: PUSH completed before preset_n fell");
    @(negedge pclk);
    preset_n = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    repeat (20)
      @(negedge pclk);
    desc_shadow = '0;

    // Start a write in the first cycle after preset_n rises
    value = 32'h00AB_1234;
    preset_n = 1'b1;
    apb_sel = 1'b1;
    apb_write = 1'b1;
    apb_addr = REG_DESC;
    apb_wdata = value;
    @(negedge pclk);
    apb_enable = 1'b1;
    error = 1'b1;
    for (int waited = 0; waited < APB_WAIT_LIMIT; waited++) begin
      @(posedge pclk_probe);
      if (apb_ready) begin
        error = apb_slverr;
        break;
      end
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_busy = 1'b0;
    if (error)
      fail("write started in the first cycle after preset_n did not complete cleanly");
    desc_shadow[0] = value;
    expect_register(REG_DESC, value, "DESC0 written after APB reset");
    for (int i = 1; i < 8; i++)
      expect_register(REG_DESC + 12'(4 * i), '0, $sformatf("DESC%0d after APB reset", i));
    expect_register(REG_PUSH_RESULT, '0, "PUSH_RESULT after APB reset");

    // STATUS tells whether the interrupted push was taken
    wait_all_done(40000);
    apb_read(REG_STATUS, rdata, error);
    taken = rdata[14:8] == 7'd1;
    if (error || rdata[14:8] > 7'd1)
      fail($sformatf("STATUS after the interrupted push reads %h", rdata));
    if (taken)
      add_tile(desc);
    if (taken)
      note("resets: the interrupted push was taken");
    else
      note("resets: the interrupted push was not taken");
    queue_tile(desc, 0, STYLE_PLAIN);
    released[int'(desc.tile)] = 1'b1;
    wait_all_done(20000);
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);

    note("resets: trst_n alone while tiles are summed");
    plan_fp32_tiles(3, 4, 8, 32, 48);
    start_plan();
    wait (trst_n);
    tap_reset_to_idle();
    tap_instruction(IR_BYPASS);
    wait (!pusher_busy);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5)
      tap_step(1'b0, 1'b1, error);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (20)
      @(negedge tck);

    // Leave Test-Logic-Reset on the third rising edge after trst_n rises
    trst_n = 1'b1;
    tms = 1'b0;
    repeat (3)
      @(posedge tck_probe);
    expect_idcode("after trst_n");
    wait_all_done(40000);
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // APB writes and pushes while the core is held in reset in mid-traffic
  task automatic run_reset_apb();
    localparam int HOLD_CYCLES = 1600;
    logic [7:0][31:0] first_words;
    logic [7:0][31:0] held_words;
    logic [31:0] rdata;
    logic [31:0] result;
    logic error;
    logic result_error;
    descriptor_t desc;
    descriptor_t first;
    descriptor_t held;
    longint reset_cycle;
    longint push_cycle;
    longint release_cycle;
    int lost_base;
    int waited;

    note("reset_apb: FP32 tiles and dropped flits, so that the counters hold nonzero values");
    eg_mode = 1;
    plan_fp32_tiles(2, 2, 4, 16, 32);
    queue_flit(JUNK_SOURCE, UNKNOWN_TILE, '0, 1'b0);
    released[int'(UNKNOWN_TILE)] = 1'b1;
    desc = plan[0];
    queue_flit(JUNK_SOURCE, desc.tile, 64'(desc.count[0]), 1'b0);
    start_plan();
    router_on = 1'b1;
    wait_all_done(20000);
    check_counters();
    if (expected_done == 0 || expected_drop_unknown == 0 || expected_drop_range == 0)
      fail($sformatf("reset_apb: counters before the reset: %0d done, %0d unknown, %0d out of range, none may be 0",
                     expected_done, expected_drop_unknown, expected_drop_range));

    // Watch pm_off_ack through the reset and the restore, since pm_off_req stays low
    ack_watch = 1'b1;
    fork
      while (ack_watch) begin
        @(negedge clk);
        if (pm_off_ack)
          fail_once("pm_off_ack high during or after a core reset with pm_off_req low");
      end
    join_none

    // Hold back rank 3, so that every line of the batch is partly summed when the reset falls, and keep
    // eg_ready low, so that finished lines of a 1-rank tile wait on the egress port
    note("reset_apb: a second batch of tiles, rst_n falls with a third of its flits taken");
    router_on = 1'b0;
    desc = make_descriptor(1, 1'b0, 8, 1, 1, 1, 1, 0, 0, 0);
    plan.push_back(desc);
    queue_tile(desc, 20, STYLE_PLAIN);
    plan_fp32_tiles(3, 4, 8, 32, 48);
    source_enabled[3] = 1'b0;
    eg_mode = 0;
    start_plan();
    wait (!pusher_busy);
    router_on = 1'b1;
    wait_accepted(accepted_total + (flits_waiting() - source_flits[3].size()) / 3, 20000);
    waited = 0;
    while (!eg_valid && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (queued_count() == 0 || sums.num() == 0 || !eg_valid || !in_valid)
      fail($sformatf("reset_apb: no traffic as rst_n falls (%0d tiles queued, %0d lines partly summed, %s)",
                     queued_count(), sums.num(), $sformatf("eg_valid %b, in_valid %b", eg_valid, in_valid)));
    note($sformatf("reset_apb: rst_n falls, %0d tiles queued, %0d lines partly summed, %0d finished, %0d flits waiting",
                   queued_count(), sums.num(), finished_lines.num(), flits_waiting()));
    engine_accepting = 1'b0;
    rst_request = 1'b0;
    reset_cycle = cycle;
    source_enabled = '1;

    // Write the holding registers while the router keeps offering flits
    first = make_descriptor(4, 1'b0, 16, 2, 1, 1, 1, 16, 0, 0);
    foreach (tiles[id])
      if (tiles[id].state == TILE_LOST)
        lost_base = int'(tiles[id].desc.base);
    first.base = 10'(lost_base);
    first_words = descriptor_rules::words(first);
    wait_cycles(2);
    for (int i = 0; i < 8; i++) begin
      apb_access(1'b1, REG_DESC + 12'(4 * i), first_words[i], rdata, error);
      if (error)
        fail($sformatf("write of DESC%0d during core reset answered slverr", i));
    end
    desc_shadow = first_words;
    for (int i = 0; i < 8; i++)
      expect_register(REG_DESC + 12'(4 * i), first_words[i], $sformatf("DESC%0d during core reset", i));

    // Push during the reset
    push_cycle = cycle;
    apb_access(1'b1, REG_PUSH, '0, rdata, error);
    if (!core_held())
      fail("PUSH during core reset was answered only after rst_n rose");
    if (!error)
      fail("PUSH during core reset completed without slverr");
    note($sformatf("reset_apb: PUSH during core reset answered after %0d clk cycles", cycle - push_cycle));
    expect_register(REG_PUSH_RESULT, 32'(PUSH_NOT_ACCEPTING), "PUSH_RESULT after a push during core reset");

    // Read the core registers and write read-only ones
    expect_core_register_in_reset(REG_STATUS, "STATUS");
    expect_core_register_in_reset(REG_DROP_UNKNOWN, "DROP_UNKNOWN");
    expect_core_register_in_reset(REG_DROP_RANGE, "DROP_RANGE");
    expect_core_register_in_reset(REG_ABORTED, "ABORTED");
    expect_core_register_in_reset(REG_DONE, "DONE");
    apb_access(1'b1, REG_DONE, 32'h0000_1234, rdata, error);
    if (!error)
      fail("write to DONE during core reset did not answer slverr");
    apb_access(1'b1, REG_PUSH_RESULT, 32'h0000_0003, rdata, error);
    if (!error)
      fail("write to PUSH_RESULT during core reset did not answer slverr");
    expect_register(REG_PUSH_RESULT, 32'(PUSH_NOT_ACCEPTING), "PUSH_RESULT after a write during core reset");
    expect_register(REG_ID, ID_VALUE, "ID during core reset");

    // Rewrite the words that change after the rejected push
    held = first;
    held.tile = 16'(next_tile_id);
    next_tile_id++;
    held.dest = first.dest + 58'h100_0000;
    held_words = descriptor_rules::words(held);
    for (int i = 0; i < 8; i++)
      if (held_words[i] != first_words[i]) begin
        apb_access(1'b1, REG_DESC + 12'(4 * i), held_words[i], rdata, error);
        if (error)
          fail($sformatf("rewrite of DESC%0d during core reset answered slverr", i));
      end
    desc_shadow = held_words;
    for (int i = 0; i < 8; i++)
      expect_register(REG_DESC + 12'(4 * i), held_words[i], $sformatf("DESC%0d rewritten during core reset", i));
    if (!core_held())
      fail("the APB accesses outlasted the core reset");
    note($sformatf("reset_apb: APB accesses done %0d clk cycles into the reset", cycle - reset_cycle));

    // Stop the router before release, so that the counters can be read before any flit
    while (cycle - reset_cycle < HOLD_CYCLES)
      wait_cycles(1);
    if (!in_valid)
      fail("reset_apb: no flit offered at the end of the core reset");
    router_on = 1'b0;
    wait_cycles(2);
    note($sformatf("reset_apb: rst_n rises after %0d cycles, %0d flits left at the router", cycle - reset_cycle,
                   flits_waiting()));
    eg_mode = 1;
    rst_request = 1'b1;
    wait (rst_n);
    release_cycle = cycle;
    fork

      // A push in the first pclk cycle after rst_n rises meets the reset synchronizer and the restore, so either
      // code 8 with slverr or code 0 is allowed (Kitimat-RSE interface, Resets). STATUS later has to agree.
      begin
        apb_access(1'b1, REG_PUSH, '0, rdata, error);
        apb_read(REG_PUSH_RESULT, result, result_error);
        if (result_error)
          fail("PUSH_RESULT read after the first push after reset answered slverr");
        if (result == 32'(PUSH_OK) && !error) begin
          add_tile(held);
          note("reset_apb: the push in the first cycle after rst_n rose was accepted");
        end else if (result == 32'(PUSH_NOT_ACCEPTING) && error) begin
          note("reset_apb: the push in the first cycle after rst_n rose was refused with code 8");
        end else begin
          fail($sformatf("push in the first cycle after rst_n rose gave code %0d with slverr %b, %s", result, error,
                         "expected 0, or 8 with slverr"));
        end
      end

      // Wait for the restore and in_ready
      begin
        waited = 0;
        while (!in_ready && waited < 2000) begin
          wait_cycles(1);
          waited++;
        end
        if (!in_ready)
          fail("in_ready did not rise after the core reset");
        else
          note($sformatf("reset_apb: in_ready rose %0d cycles after rst_n", cycle - release_cycle));
      end
    join
    wait_power_on();

    // Check what the core reset cleared and what it kept
    expect_register(REG_DROP_UNKNOWN, '0, "DROP_UNKNOWN after core reset");
    expect_register(REG_DROP_RANGE, '0, "DROP_RANGE after core reset");
    expect_register(REG_ABORTED, '0, "ABORTED after core reset");
    expect_register(REG_DONE, '0, "DONE after core reset");
    for (int i = 0; i < 8; i++)
      expect_register(REG_DESC + 12'(4 * i), held_words[i], $sformatf("DESC%0d after core reset", i));
    check_status(1'b1, 1'b0, 1'b0);

    // Push the held descriptor without rewriting it
    if (!is_queued(int'(held.tile))) begin
      apb_access(1'b1, REG_PUSH, '0, rdata, error);
      apb_read(REG_PUSH_RESULT, result, result_error);
      if (error || result_error || result != 32'(PUSH_OK))
        fail($sformatf("push of the held descriptor after core reset gave code %0d with slverr %b", result, error));
      else
        add_tile(held);
    end

    // Push a second tile by rewriting only the tile ID and base
    desc = held;
    desc.tile = 16'(next_tile_id);
    next_tile_id++;
    desc.base = held.base + 10'(descriptor_rules::span(held));
    push_expect(desc, PUSH_OK);

    note("reset_apb: two new tiles on the lost tiles' lines, old flits drop as unknown");
    released[int'(held.tile)] = 1'b1;
    queue_tile(held, 16, STYLE_SPECIAL);
    queue_tile(desc, 24, STYLE_PLAIN);
    router_on = 1'b1;
    wait_all_done(40000);
    if (!tiles.exists(int'(held.tile)) || tiles[int'(held.tile)].state != TILE_DONE)
      fail($sformatf("held tile %h did not complete after the core reset", held.tile));
    if (!tiles.exists(int'(desc.tile)) || tiles[int'(desc.tile)].state != TILE_DONE)
      fail($sformatf("tile %h pushed after the core reset did not complete", desc.tile));
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
    ack_watch = 1'b0;
  endtask

  // Background APB reads while the power sequence runs
  task automatic background_reader();
    logic [31:0] rdata;
    logic error;
    while (background_on) begin
      apb_read(REG_ID, rdata, error);
      if (error || rdata !== ID_VALUE)
        fail($sformatf("ID read during the power sequence gave %h slverr %b", rdata, error));
      apb_read(REG_STATUS, rdata, error);
      if (error ? rdata !== '0 : (rdata[31:15] !== '0 || rdata[7:4] !== '0 || rdata[3] || (rdata[1] && rdata[2])))
        fail($sformatf("STATUS read during the power sequence gave %h slverr %b", rdata, error));
      background_reads += 2;
    end
  endtask

  // Power-off in mid-workload, core reset while off, restore
  task automatic run_power();
    logic [7:0][31:0] words;
    descriptor_t late;
    longint half;
    descriptor_t desc;
    descriptor_t waiting;
    logic [31:0] rdata;
    logic error;
    int code;
    int drained;
    int waited;
    longint release_cycle;
    longint delivered_before;

    note("power: FP32 traffic with APB reads in the background");
    eg_mode = 1;
    plan_fp32_tiles(4, 8, 8, 32, 64);
    half = accepted_total + flits_waiting() / 2;
    late = make_descriptor(4, 1'b0, 16, 1, 1, 1, 1, 0, 0, 0);
    plan.push_back(late);
    queue_tile(late, 40, STYLE_PLAIN);
    for (int source = 40; source < 44; source++)
      source_enabled[source] = 1'b0;
    start_plan();
    background_on = 1'b1;
    fork
      background_reader();
    join_none
    wait (!pusher_busy);
    router_on = 1'b1;
    wait_accepted(half, 20000);

    // Hold a line on the egress port so that the abort waits for it
    eg_mode = 0;
    desc = make_descriptor(2, 1'b0, 4, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(free_base(4));
    words = descriptor_rules::words(desc);
    for (int i = 0; i < 8; i++)
      if (desc_shadow[i] != words[i]) begin
        apb_access(1'b1, REG_DESC + 12'(4 * i), words[i], rdata, error);
        if (error)
          fail($sformatf("write of DESC%0d answered slverr", i));
        desc_shadow[i] = words[i];
      end
    waited = 0;
    while (!eg_valid && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (!eg_valid)
      fail("no egress line to hold before pm_off_req");
    note("power: pm_off_req with a line held on the egress port");
    model_drain();
    engine_accepting = 1'b0;
    drained = queued_count();
    pm_request = 1'b1;
    source_enabled = '1;
    wait_cycles(4);
    push_expect(desc, PUSH_NOT_ACCEPTING);
    apb_read(REG_STATUS, rdata, error);
    if (error || rdata[2:1] != 2'b00)
      fail($sformatf("STATUS during the drain reads %h, expected neither ON nor OFF", rdata));
    if (pm_off_ack)
      fail("pm_off_ack rose while a line was held on the egress port");
    abort_expected = 1'b1;

    // Let the drain of 32 cycles end before eg_ready rises
    while (pm_request_edges < 64)
      wait_cycles(1);
    eg_mode = 1;
    delivered_before = delivered_total;
    waited = 0;
    while (!pm_off_ack && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (!pm_off_ack)
      fail("pm_off_ack did not rise");

    // Allow only the held line and the one in the egress skid buffer to leave after the abort
    if (delivered_total - delivered_before > 2)
      fail($sformatf("%0d lines left the egress port after the abort, at most 2 expected",
                     delivered_total - delivered_before));
    model_abort();
    note($sformatf("power: off, %0d of %0d tiles aborted, %0d flits left at the router", expected_aborted, drained,
                   flits_waiting()));
    engine_accepting = 1'b1;
    check_counters();
    check_status(1'b0, 1'b1, 1'b0);

    note("power: a push while off waits for the rail");
    desc.base = 10'(0);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 10, STYLE_PLAIN);
    check_status(1'b0, 1'b1, 1'b0);

    note("power: core reset while the rail is off");
    core_reset(64);
    release_cycle = cycle;
    wait_cycles(64);
    if (!pm_off_ack)
      fail("pm_off_ack low after a core reset with pm_off_req high");
    engine_accepting = 1'b1;
    check_counters();
    check_status(1'b0, 1'b1, 1'b0);
    waiting = make_descriptor(4, 1'b0, 16, 4, 1, 1, 1, 16, 0, 0);
    waiting.base = 10'(0);
    push_expect(waiting, PUSH_OK);
    queue_tile(waiting, 20, STYLE_PLAIN);
    desc = make_descriptor(8, 1'b0, 32, 2, 1, 1, 1, 32, 0, 0);
    desc.base = 10'(64);
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 24, STYLE_PLAIN);

    note("power: rail good, pm_off_req falls");
    engine_accepting = 1'b0;
    pm_request = 1'b0;
    release_cycle = cycle;
    waited = 0;
    while (pm_off_ack && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (pm_off_ack)
      fail("pm_off_ack did not fall after pm_off_req");
    else if (cycle - release_cycle < RESTORE_CYCLES)
      fail($sformatf("pm_off_ack fell %0d cycles after pm_off_req, before the partition reset", cycle - release_cycle));
    wait_power_on();
    wait_all_done(60000);
    background_on = 1'b0;
    wait_cycles(200);
    note($sformatf("power: restored, %0d background APB reads", background_reads));
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
    run_power_backlog();
  endtask

  // Power-off with one tile backed up in staging, then a new tile on the same buffer lines
  task automatic run_power_backlog();
    localparam int BACKLOG_LINES = 64;
    localparam int BACKLOG_MIN = 32;
    descriptor_t stale;
    descriptor_t fresh;
    longint accepted_before;
    longint first_cycle;
    longint request_cycle;
    longint stale_accepted;
    longint staged;
    int drain_lines;
    int waited;

    // Put every line of both tiles in bank 1, so that the bank takes a flit every 4 cycles at most
    note("power: 2-rank tile on one bank, flits backed up in staging");
    eg_mode = 1;
    stale = make_descriptor(2, 1'b0, BACKLOG_LINES, 1, 1, 1, 4, 0, 0, 0);
    stale.base = 10'(1);
    fresh = make_descriptor(2, 1'b0, BACKLOG_LINES, 1, 1, 1, 4, 0, 0, 0);
    fresh.base = stale.base;
    push_expect(stale, PUSH_OK);
    push_expect(fresh, PUSH_OVERLAP);

    // Start the old tile
    accepted_before = accepted_total;
    queue_tile(stale, 0, STYLE_PLAIN);
    wait_accepted(accepted_before + 1, 2000);
    first_cycle = cycle;
    wait_accepted(accepted_before + 3 * BACKLOG_LINES / 2, 4000);

    // Raise pm_off_req with the backlog in place
    model_drain();
    engine_accepting = 1'b0;
    pm_request = 1'b1;
    request_cycle = cycle;
    wait_cycles(8);
    stale_accepted = accepted_total - accepted_before;

    // Allow the bank a pick every 4 cycles until 8 cycles after the request
    staged = stale_accepted - ((request_cycle - first_cycle + 8) / 4 + 1);
    note($sformatf("power: %0d flits of tile %h accepted, at least %0d of them still in staging", stale_accepted,
                   stale.tile, staged));
    if (staged < BACKLOG_MIN)
      fail($sformatf("only %0d flits backed up in staging at pm_off_req, %0d wanted", staged, BACKLOG_MIN));

    waited = 0;
    while (!pm_off_ack && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (!pm_off_ack)
      fail("pm_off_ack did not rise with a backlog in staging");
    drain_lines = int'(tiles[int'(stale.tile)].delivered);
    model_abort();
    stale_tile = stale.tile;
    stale_lines = 0;
    stale_watch = 1'b1;
    note($sformatf("power: off, tile %h aborted after %0d of %0d lines, %0d of its flits left at the router",
                   stale.tile, drain_lines, BACKLOG_LINES, flits_waiting()));
    engine_accepting = 1'b1;
    check_counters();
    check_status(1'b0, 1'b1, 1'b0);

    // Reuse the lines of the aborted tile under a new tile ID
    note($sformatf("power: tile %h pushed on the lines of tile %h while off", fresh.tile, stale.tile));
    push_expect(fresh, PUSH_OK);
    check_status(1'b0, 1'b1, 1'b0);

    // Restore, then send the new tile behind the rest of the old one
    engine_accepting = 1'b0;
    pm_request = 1'b0;
    waited = 0;
    while (pm_off_ack && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (pm_off_ack)
      fail("pm_off_ack did not fall after pm_off_req");
    wait_power_on();
    queue_tile(fresh, 2, STYLE_PLAIN);
    wait_all_done(20000);
    stale_watch = 1'b0;

    // Check that only the new tile reached the shared lines
    if (stale_lines != 0)
      fail($sformatf("%0d lines of aborted tile %h left the egress port after pm_off_ack", stale_lines, stale.tile));
    if (tiles[int'(fresh.tile)].state != TILE_DONE)
      fail($sformatf("tile %h on the lines of the aborted tile did not complete", fresh.tile));
    note($sformatf("power: tile %h delivered %0d of %0d lines, none of tile %h after the abort", fresh.tile,
                   tiles[int'(fresh.tile)].delivered, BACKLOG_LINES, stale.tile));
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Push the strided tiles one at a time, since each spans most of the buffer
  task automatic run_strided_tiles();
    descriptor_t desc;
    for (int i = 0; i < STRIDED_TILES; i++) begin
      desc = make_descriptor(2, 1'b0, STRIDED[i][0], STRIDED[i][1], STRIDED[i][2], STRIDED[i][3],
                             STRIDED[i][4], STRIDED[i][5], STRIDED[i][6], STRIDED[i][7]);
      desc.base = 10'(STRIDED[i][8]);
      push_expect(desc, PUSH_OK);
      queue_tile(desc, 0, STYLE_PLAIN);
      wait_all_done(5000);
    end
  endtask

  // TAP, memory BIST, then traffic after a core reset
  task automatic run_jtag();
    logic [9:0] status;
    real start_ns;
    real done_ns[4];
    int tries;

    note("jtag: IDCODE, BYPASS and unused instructions while strided tiles run");
    eg_mode = 1;
    router_on = 1'b1;
    fork
      begin
        wait (trst_n);
        tap_reset_to_idle();
        expect_idcode("after reset");
        tap_instruction(IR_BYPASS);
        expect_bypass("BYPASS");
        tap_instruction(IR_UNUSED);
        expect_bypass("unused instruction");
        tap_instruction(IR_IDCODE);
        expect_idcode("selected", 8);
      end
      begin
        run_strided_tiles();
        check_counters();
      end
    join

    // The tiles leave partial sums in the bank macros, which BIST must overwrite before it compares
    note("jtag: memory BIST over all 28 macros");
    write_bist_start(1'b1);
    start_ns = $realtime;
    done_ns = '{-1.0, -1.0, -1.0, -1.0};
    fork
      begin
        wait_bist_running(1'b1);
        bist_active = 1'b1;
        engine_accepting = 1'b0;
        push_expect(make_descriptor(2, 1'b0, 8, 1, 1, 1, 1, 0, 0, 0), PUSH_NOT_ACCEPTING);
      end
      begin
        tap_instruction(IR_MBIST_STATUS);
        tries = 0;
        do begin
          read_bist_status(status);
          tries++;
          for (int bank = 0; bank < 4; bank++)
            if (status[2 + 2 * bank] && done_ns[bank] < 0.0)
              done_ns[bank] = $realtime - start_ns;
        end while ((status & BIST_ALL_DONE) != BIST_ALL_DONE && tries < 400);
      end
    join
    if ((status & BIST_ALL_DONE) != BIST_ALL_DONE)
      fail($sformatf("BIST not done, MBIST_STATUS %b", status));
    else if ((status & ~BIST_ALL_DONE) != '0)
      fail($sformatf("BIST failed, MBIST_STATUS %b", status));
    else
      note($sformatf("jtag: BIST passed on the top and every bank, MBIST_STATUS %b", status));

    // Each done bit is read after it rose, so the time seen can only be longer than the test itself
    for (int bank = 0; bank < 4; bank++)
      if (done_ns[bank] >= 0.0 && done_ns[bank] < BANK_MARCH_CYCLES * clk_period)
        fail($sformatf("bank %0d BIST done %0.0f ns after start, shorter than %0d cycles of March C-", bank,
                       done_ns[bank], BANK_MARCH_CYCLES));
    note($sformatf("jtag: bank 0 BIST done seen %0.0f ns after start, at least %0.0f ns expected", done_ns[0],
                   BANK_MARCH_CYCLES * clk_period));
    check_status(1'b1, 1'b0, 1'b1);

    note("jtag: BIST start cleared");
    bist_active = 1'b0;
    write_bist_start(1'b0);
    wait_bist_running(1'b0);
    tap_instruction(IR_MBIST_STATUS);
    tries = 0;
    do begin
      read_bist_status(status);
      tries++;
    end while (status != '0 && tries < 20);
    if (status != '0)
      fail($sformatf("MBIST_STATUS %b after BIST start was cleared", status));

    note("jtag: trst_n with tck stopped in the middle of a BIST run");
    write_bist_start(1'b1);
    wait_bist_running(1'b1);
    bist_active = 1'b1;
    @(negedge tck);
    tck_running = 1'b0;
    #(2 * TCK_PERIOD);
    bist_active = 1'b0;
    trst_n = 1'b0;
    wait_bist_running(1'b0);

    note("jtag: core reset and normal traffic while trst_n ends");
    fork
      begin
        // Hold trst_n for 20 running cycles, then leave Test-Logic-Reset on the third edge
        tck_running = 1'b1;
        repeat (20)
          @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b0;
        repeat (3)
          @(posedge tck_probe);
        expect_idcode("after trst_n");
        tap_instruction(IR_MBIST_STATUS);
        read_bist_status(status);
        if (status != '0)
          fail($sformatf("MBIST_STATUS %b after trst_n", status));
      end
      begin
        core_reset(32);
        wait_power_on();
        check_counters();
        plan_fp32_tiles(2, 4, 4, 32, 32);
        start_plan();
        wait_all_done(40000);
        check_counters();
      end
    join
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Push a one-rank tile of one line and hold its line on the egress port with eg_ready low
  task automatic hold_one_line(output descriptor_t desc, output logic [511:0] data);
    int waited;
    eg_mode = 0;
    desc = make_descriptor(1, 1'b0, 1, 1, 1, 1, 1, 0, 0, 0);
    desc.base = 10'(random_below(BUFFER_LINES));
    push_expect(desc, PUSH_OK);
    queue_tile(desc, 0, STYLE_PLAIN);
    router_on = 1'b1;
    waited = 0;
    while (!eg_valid && waited < 500) begin
      wait_cycles(1);
      waited++;
    end
    router_on = 1'b0;
    if (!eg_valid || !finished_lines.exists(line_key(desc.tile, 0))) begin
      fail($sformatf("line of tile %h not offered on eg_* within 500 cycles", desc.tile));
      data = '0;
      return;
    end
    data = finished_lines[line_key(desc.tile, 0)];
    if (eg_tile !== desc.tile || eg_addr !== desc.dest || eg_data !== data)
      fail($sformatf("line on eg_* is tile %h addr %h, expected tile %h addr %h with the flit's data", eg_tile, eg_addr,
                     desc.tile, desc.dest));
  endtask

  // Wait for in_ready after a core reset, then for STATUS to show the engine on
  task automatic wait_restored(input string name);
    int waited;
    waited = 0;
    while (!in_ready && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (!in_ready)
      fail($sformatf("%s: in_ready did not rise within 1000 cycles of the end of the core reset", name));
    wait_power_on();
  endtask

  // Core reset while the last line of a tile waits on the egress port. eg_ready rises just after edge target - 1
  // and rst_n falls before edge 1, both at random points of their cycles, where edge n is the n-th rising edge of
  // clk after rst_n falls. Target 4 leaves no delivery possible.
  task automatic run_reset_egress();
    localparam int TRIES = 24;
    localparam int HOLD_EDGES = 20;
    localparam int LAST_EDGE = 60;
    descriptor_t desc;
    logic [511:0] data;
    int target;
    int delivered;
    int done_edge;
    int release_edge;
    int ready_edge;
    int ready_ps;
    int fall_ps;
    int outcomes[5];

    note("reset_egress: core reset while the last line of a one-rank tile waits on eg_*");
    eg_mode = 1;
    outcomes = '{0, 0, 0, 0, 0};
    for (int attempt = 0; attempt < TRIES; attempt++) begin
      target = attempt < TRIES / 2 ? 1 : (attempt % 4 == 0 ? 0 : attempt % 4 + 1);
      hold_one_line(desc, data);
      wait_cycles(5);

      // Judge this reset at the pins alone, since rst_n may fall after the falling edge that counts reset edges
      monitor_on = 1'b0;
      pins_directed = 1'b1;
      ready_ps = 1 + random_below(40);
      fall_ps = ready_ps + 1 + random_below(int'(clk_period * 1000.0) - 90);
      @(posedge clk);
      fork
        begin
          #(target * clk_period + real'(ready_ps) / 1000.0);
          eg_mode = 1;
          eg_ready = 1'b1;
        end
        begin
          #(clk_period + real'(fall_ps) / 1000.0);
          engine_accepting = 1'b0;
          rst_request = 1'b0;
          rst_n = 1'b0;
        end
      join_none

      // Sample every edge from edge 0, the last one before the fall
      delivered = -1;
      done_edge = -1;
      release_edge = -1;
      ready_edge = -1;
      for (int edge_index = 0; edge_index <= LAST_EDGE; edge_index++) begin
        @(posedge clk_probe);
        if (eg_valid && eg_ready) begin
          if (delivered >= 0)
            fail_once("reset_egress: the line was delivered twice", $sformatf(", try %0d", attempt));
          else if (eg_tile !== desc.tile || eg_addr !== desc.dest || eg_data !== data)
            fail_once("reset_egress: the line delivered differs from the line that waited",
                      $sformatf(", try %0d edge %0d", attempt, edge_index));
          delivered = edge_index;
        end
        if (delivered < 0 && edge_index <= 3
            && (!eg_valid || eg_tile !== desc.tile || eg_addr !== desc.dest || eg_data !== data))
          fail_once("reset_egress: eg_* withdrawn or changed before the fourth edge after rst_n fell, line undelivered",
                    $sformatf(": try %0d, eg_valid %b at edge %0d, rst_n falls %0d ps after edge 0", attempt, eg_valid,
                              edge_index, fall_ps));
        if (edge_index >= 4 && eg_valid)
          fail_once("reset_egress: eg_valid high from the fourth edge after rst_n fell",
                    $sformatf(": try %0d edge %0d", attempt, edge_index));
        if (edge_index >= 4 && in_ready && (release_edge < 0 || edge_index < release_edge + 18))
          fail_once("reset_egress: in_ready high from the fourth edge after rst_n fell, before the restore",
                    $sformatf(": try %0d edge %0d", attempt, edge_index));
        if (tile_done) begin
          if (done_edge < 0)
            done_edge = edge_index;
          if (delivered < 0 || delivered > 1 || edge_index != delivered + 2 || tile_done_id !== desc.tile)
            fail_once("reset_egress: tile_done for a tile whose last line was not delivered by edge 1",
                      $sformatf(": try %0d, tile_done for %h at edge %0d, line delivered at edge %0d, %s", attempt,
                                tile_done_id, edge_index, delivered,
                                $sformatf("rst_n falls %0d ps after edge 0", fall_ps)));
        end
        if (in_ready && release_edge >= 0 && ready_edge < 0)
          ready_edge = edge_index;

        // Release rst_n between edges after holding it for the stated cycles
        if (edge_index == HOLD_EDGES) begin
          @(posedge clk);
          #(real'(100 + random_below(int'(clk_period * 1000.0) - 250)) / 1000.0);
          rst_request = 1'b1;
          rst_n = 1'b1;
          release_edge = edge_index + 1;
        end
      end
      if (delivered >= 0 && delivered <= 1 && done_edge != delivered + 2)
        fail_once("reset_egress: no tile_done in the second cycle after a delivery by edge 1",
                  $sformatf(": try %0d, delivered at edge %0d, tile_done at edge %0d", attempt, delivered, done_edge));
      if (delivered != (target <= 3 ? target : -1))
        fail_once("reset_egress: the line was not delivered at the edge where eg_ready was first high",
                  $sformatf(": try %0d, eg_ready from edge %0d, delivered at edge %0d", attempt, target, delivered));
      outcomes[target]++;
      note($sformatf("reset_egress: try %0d, rst_n falls %0d ps after edge 0, eg_ready up %0d ps after edge %0d, %s",
                     attempt, fall_ps, ready_ps, target - 1,
                     delivered >= 0 ? $sformatf("line delivered at edge %0d", delivered) : "line not delivered"));
      note($sformatf("reset_egress: try %0d, %s, %s", attempt,
                     done_edge >= 0 ? $sformatf("tile_done at edge %0d", done_edge) : "no tile_done",
                     ready_edge >= 0 ? $sformatf("in_ready back at edge %0d", ready_edge) : "in_ready still low"));

      // Hand the pins back once the engine is on again
      wait_restored("reset_egress");
      monitor_on = 1'b1;
      pins_directed = 1'b0;
      check_counters();
    end
    note($sformatf("reset_egress: deliveries targeted at edges 0 to 3 and none: %0d, %0d, %0d, %0d, %0d", outcomes[0],
                   outcomes[1], outcomes[2], outcomes[3], outcomes[4]));
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Core reset that falls and rises between edges of clk, with a line waiting on eg_* and in_ready high
  task automatic run_reset_edges();
    descriptor_t desc;
    logic [511:0] data;
    int fall_ps;
    int rise_ps;
    int ready_low;
    int valid_low;

    note("reset_edges: rst_n falls and rises between edges of clk, every core-domain output watched");
    for (int attempt = 0; attempt < 4; attempt++) begin
      hold_one_line(desc, data);
      wait_cycles(5);
      if (!in_ready)
        fail("reset_edges: in_ready low before the core reset");

      // Keep both changes before the falling edge, where the core-domain process counts reset edges
      fall_ps = attempt == 0 ? 525 : 5 + random_below(int'(clk_period * 500.0) - 10);
      rise_ps = attempt == 0 ? 525 : 5 + random_below(int'(clk_period * 500.0) - 10);
      @(posedge clk);
      #(real'(fall_ps) / 1000.0);
      engine_accepting = 1'b0;
      rst_request = 1'b0;
      rst_n = 1'b0;
      ready_low = -1;
      valid_low = -1;
      for (int edge_index = 1; edge_index <= 20; edge_index++) begin
        @(posedge clk_probe);
        if (!in_ready && ready_low < 0)
          ready_low = edge_index;
        if (!eg_valid && valid_low < 0)
          valid_low = edge_index;
      end
      note($sformatf("reset_edges: rst_n falls %0d ps after an edge, in_ready low from edge %0d, eg_valid from %0d",
                     fall_ps, ready_low, valid_low));
      @(posedge clk);
      #(real'(rise_ps) / 1000.0);
      rst_request = 1'b1;
      rst_n = 1'b1;
      wait_restored("reset_edges");
      check_counters();
    end
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Power-off request first seen at edge k + 1 after a core reset ends (edge 1 is the first rising edge of clk with
  // rst_n high), while the partitions are being restored. Interface specification, Power sequence: a request first
  // seen at edge 1 or 2 meets the end of the reset, so pm_off_ack is high from edge 4; one first seen at edges 3 to 23
  // is counted from edge 24, so pm_off_ack is high from edge 61; a later one gives pm_off_ack from the 38th edge of the
  // request, eg_ready being high throughout.
  task automatic run_power_restore();
    localparam int LAST_K = 26;
    int request_edges;
    int ack_edge;
    int want_edge;
    int waited;
    logic acked;
    logic restored;
    logic early;
    string failing;

    note("power_restore: pm_off_req first seen at edges 1 to 27 after rst_n rises, flits offered in every cycle");
    eg_mode = 1;
    released[int'(UNKNOWN_TILE)] = 1'b1;
    source_enabled = '0;
    source_enabled[JUNK_SOURCE] = 1'b1;
    router_on = 1'b1;
    failing = "";
    for (int k = 0; k <= LAST_K; k++) begin
      while (source_flits[JUNK_SOURCE].size() < 300)
        queue_flit(JUNK_SOURCE, UNKNOWN_TILE, {random32(), random32()}, 1'b0);

      // Hold rst_n low for 18 cycles. A request set at a rising edge reaches its pin at the next falling edge.
      @(posedge clk);
      engine_accepting = 1'b0;
      rst_request = 1'b0;
      repeat (18)
        @(posedge clk);
      rst_request = 1'b1;
      repeat (k)
        @(posedge clk);
      pm_request = 1'b1;

      // Count the edges that see pm_off_req high, and lower it once pm_off_ack is seen
      request_edges = 0;
      ack_edge = -1;
      acked = 1'b0;
      restored = 1'b0;
      early = 1'b0;
      waited = 0;
      while (!restored && waited < 3000) begin
        @(posedge clk_probe);
        waited++;
        if (pm_off_req)
          request_edges++;
        if (request_edges > 0 && pm_off_ack && !acked) begin
          acked = 1'b1;
          ack_edge = request_edges;
        end
        if (acked && !pm_off_ack)
          restored = 1'b1;
        if (request_edges >= 4 && !restored && in_ready) begin
          early = 1'b1;
          fail_once("power_restore: in_ready high from the fourth edge of pm_off_req until the partitions are restored",
                    $sformatf(": k %0d, edge %0d of the request, pm_off_ack seen %b, in_valid %b", k, request_edges,
                              acked, in_valid));
        end
        if (acked && pm_request)
          pm_request = 1'b0;
      end
      if (early)
        failing = {failing, $sformatf(" %0d", k)};
      if (!restored)
        fail($sformatf("power_restore: k %0d, pm_off_ack seen %b but not low again within 3000 cycles", k, acked));
      wait_restored("power_restore");
      note($sformatf("power_restore: k %0d, pm_off_ack seen at edge %0d of the request, restored after %0d edges", k,
                     ack_edge, waited));
      // Edge e after rst_n rises is edge e - k of the request
      if (k + 1 <= 2)
        want_edge = 4 - k;
      else if (k + 1 <= 23)
        want_edge = 61 - k;
      else
        want_edge = 38;
      if (acked && ack_edge != want_edge)
        fail($sformatf("power_restore: k %0d, pm_off_ack high from edge %0d of the request, %0d expected", k, ack_edge,
                       want_edge));
      if (!restored)
        break;
    end
    if (failing != "")
      fail({"power_restore: in_ready was high before the restore for k =", failing});
    router_on = 1'b0;
    check_counters();
    check_status(1'b1, 1'b0, 1'b0);
  endtask

  // Test selection
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus::start(seed);

    case (test_name)
      "workload": watchdog_ns = 200000.0;
      default: watchdog_ns = 100000.0;
    endcase
    note($sformatf("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period));
    start_up();
    edge_watch = 1'b1;

    case (test_name)
      "workload": run_workload();
      "bf16": run_bf16();
      "same_line": run_same_line();
      "backpressure": run_backpressure();
      "skew": run_skew();
      "resets": run_resets();
      "reset_apb": run_reset_apb();
      "power": run_power();
      "jtag": run_jtag();
      "reset_egress": run_reset_egress();
      "reset_edges": run_reset_edges();
      "power_restore": run_power_restore();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%s: %0d flits accepted, %0d lines delivered, %0d tiles done", test_name, accepted_total,
                   delivered_total, expected_done));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
