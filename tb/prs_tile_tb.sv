`timescale 1ns/1ps

module prs_tile_tb;

  // LIMITS
  localparam int CONTEXTS    = 5;
  localparam int CREDITS     = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int CASE_DEPTH  = 1024;
  localparam int EVENT_DEPTH = 64;
  localparam int TABLE_WORDS = 3 * 256 + 32;
  localparam int STALL_LIMIT = 400;
  localparam int HOLD_LIMIT  = 32;
  localparam int FULL_HOLD   = 6;     // cycles a full queue is held before the head is granted
  localparam int QUIET_TAIL  = 24;
  localparam int ERROR_LIMIT = 25;

  // CASE CODES
  localparam int ANY_CONTEXT         = 8;
  localparam int HOLD_FOR_FULL_QUEUE = 15;

  localparam int NOISE_QUIET     = 0;
  localparam int NOISE_RANDOM    = 1;
  localparam int NOISE_BROADCAST = 2;

  localparam int EVENT_RESET     = 1;
  localparam int EVENT_MARK      = 2;
  localparam int EVENT_SETTINGS  = 15;
  localparam int MARK_LOAD_START = 1;
  localparam int MARK_LOAD_END   = 2;

  // what the result register holds, by the cycle of res_valid
  localparam int HELD_NONE       = 0;
  localparam int HELD_CONTINUING = 1;
  localparam int HELD_ENDING_HIT = 2;
  localparam int HELD_MISS       = 3;

  localparam int CASE_BITS = 992;

  typedef struct packed {
    logic [31:0]  waits;
    logic [3:0]   wake_hold;
    logic [3:0]   retire_delay;
    logic [11:0]  gap;
    logic [3:0]   target;
    logic         drain;
    logic         bus;
    logic [3:0]   max_lookups;
    logic [5:0]   start_offset;
    logic [7:0]   start_state;
    logic [3:0]   key_count;
    logic [191:0] keys;
    logic [207:0] record;
    logic [511:0] window;
  } case_t;

  typedef struct packed {
    logic [7:0]       kind;
    logic [3:0][15:0] argument;   // the first argument is argument[3]
  } event_t;

  // DUT PORTS
  logic                clk              = 1'b0;
  logic                rst_n            = 1'b0;
  logic                scan_en          = 1'b0;
  logic [7:0]          scan_in          = '0;
  logic [7:0]          scan_out;
  logic                wake             = 1'b0;
  logic [511:0]        win0_data        = '0;
  logic [511:0]        win1_data        = '0;
  logic [CONTEXTS-1:0] load0            = '0;
  logic [CONTEXTS-1:0] load1            = '0;
  logic [7:0]          cfg_start_state  = '0;
  logic [5:0]          cfg_start_offset = '0;
  logic [3:0]          cfg_max_lookups  = 4'd1;
  logic                req_valid;
  logic [2:0]          req_ctx;
  logic [23:0]         req_key;
  logic                req_credit       = 1'b0;
  logic                res_valid        = 1'b0;
  logic [2:0]          res_ctx          = '0;
  logic                res_hit          = 1'b0;
  logic [24:0]         res_action       = '0;
  logic [CONTEXTS-1:0] ctx_done;
  logic                ret_valid        = 1'b0;
  logic [2:0]          ret_ctx          = '0;
  logic [207:0]        hv_data;

  prs_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .wake             (wake),
    .win0_data        (win0_data),
    .win1_data        (win1_data),
    .load0            (load0),
    .load1            (load1),
    .cfg_start_state  (cfg_start_state),
    .cfg_start_offset (cfg_start_offset),
    .cfg_max_lookups  (cfg_max_lookups),
    .req_valid        (req_valid),
    .req_ctx          (req_ctx),
    .req_key          (req_key),
    .req_credit       (req_credit),
    .res_valid        (res_valid),
    .res_ctx          (res_ctx),
    .res_hit          (res_hit),
    .res_action       (res_action),
    .ctx_done         (ctx_done),
    .ret_valid        (ret_valid),
    .ret_ctx          (ret_ctx),
    .hv_data          (hv_data)
  );

  // CASE DATA
  logic [CASE_BITS-1:0] case_lines  [CASE_DEPTH];
  logic [71:0]          event_lines [EVENT_DEPTH];
  logic [31:0]          table_words [TABLE_WORDS];

  string test_name = "workload";
  int    case_count = 0;
  int    event_count = 0;
  int    cycle_limit = 0;
  int    noise_mode = NOISE_QUIET;
  int    initial_reset = 8;

  function automatic case_t case_at(int index);
    return case_t'(case_lines[index]);
  endfunction

  function automatic event_t event_at(int index);
    return event_t'(event_lines[index]);
  endfunction

  function automatic logic [23:0] expected_key(int index, int lookup);
    case_t entry = case_at(index);
    return entry.keys[24*lookup +: 24];
  endfunction

  function automatic int grant_wait(int index, int lookup);
    case_t entry = case_at(index);
    return int'(entry.waits[4*lookup +: 4]);
  endfunction

  // CLOCK
  real period_ns = 0.941;
  int  period_ps = 941;
  int  high_ps = 470;

  initial begin
    event_t settings;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    $readmemh({"tests/cases/tile_", test_name, "_windows.hex"}, case_lines);
    $readmemh({"tests/cases/tile_", test_name, "_events.hex"}, event_lines);
    $readmemh({"tests/cases/tile_", test_name, "_table.hex"}, table_words);
    settings = event_at(0);
    if (settings.kind != EVENT_SETTINGS) begin
      $display("BENCH FAIL (no case files for test %s)", test_name);
      $error("missing case files");
      $finish;
    end
    case_count = int'(settings.argument[3]);
    event_count = int'(settings.argument[2]);
    cycle_limit = int'(settings.argument[1]);
    noise_mode = int'(settings.argument[0][15:8]);
    initial_reset = int'(settings.argument[0][7:0]);
    $display("test %s: %0d windows, %0d events, reset %0d cycles", test_name, case_count, event_count,
             initial_reset);

    // Cycle 0 has no falling edge of its own, so it counts as the first cycle of the reset.
    start_reset(0, initial_reset, 1);
    reset_left--;

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  int errors = 0;

  task automatic error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%0d ns): %s", cycle, $rtoi($realtime), message);
  endtask

  function automatic string record_text(logic [207:0] record);
    return $sformatf("truncated %0d end %0d lookups %0d state %02h vector %h", record[207],
                     record[206:204], record[203:200], record[199:192], record[191:0]);
  endfunction

  // NOISE
  // A fixed xorshift rather than $urandom, so the netlist runs drive the same values.
  logic [31:0] noise_state = 32'h2545_f491;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic logic [511:0] noise_window();
    logic [511:0] value;
    for (int part = 0; part < 16; part++)
      value[32*part +: 32] = noise();
    return value;
  endfunction

  // LOOKUP BANK
  // Three match words ANDed, and the lowest matching entry selects the action.
  function automatic void bank_lookup(input logic [23:0] key, output logic hit,
                                      output logic [24:0] action);
    logic [31:0] match;
    match = table_words[key[7:0]] & table_words[256 + key[15:8]] & table_words[512 + key[23:16]];
    hit = match != '0;
    action = '0;
    for (int entry = 31; entry >= 0; entry--)
      if (match[entry])
        action = table_words[768 + entry][24:0];
  endfunction

  // SPINE STATE
  // Contexts
  bit busy        [CONTEXTS] = '{default: 1'b0};
  bit reserved    [CONTEXTS] = '{default: 1'b0};
  bit done_late   [CONTEXTS] = '{default: 1'b0};
  int slot_case   [CONTEXTS] = '{default: 0};
  int loaded_at   [CONTEXTS] = '{default: 0};
  int issued      [CONTEXTS] = '{default: 0};
  int answered    [CONTEXTS] = '{default: 0};
  int answered_at [CONTEXTS] = '{default: 0};
  int ready_from  [CONTEXTS] = '{default: 0};   // may be ready from this cycle
  int sure_from   [CONTEXTS] = '{default: 0};   // must be ready from this cycle
  int done_at     [CONTEXTS] = '{default: -1};
  int request_at  [CONTEXTS] = '{default: 0};
  int waited      [CONTEXTS] = '{default: 0};   // grant wait of the last request
  int retired_at  [CONTEXTS] = '{default: -10};
  int filled      [CONTEXTS] = '{default: 0};   // vector bytes written
  bit appended    [CONTEXTS] = '{default: 1'b0}; // the last result wrote vector bytes
  bit last_hit    [CONTEXTS] = '{default: 1'b0}; // the last result was a hit

  // Allocation order
  int alloc_order [CONTEXTS] = '{default: 0};
  int alloc_count = 0;

  // Request queue of the tile
  int          queue_context [QUEUE_DEPTH + 1] = '{default: 0};
  int          queue_case    [QUEUE_DEPTH + 1] = '{default: 0};
  int          queue_lookup  [QUEUE_DEPTH + 1] = '{default: 0};
  int          queue_cycle   [QUEUE_DEPTH + 1] = '{default: 0};
  logic [23:0] queue_key     [QUEUE_DEPTH + 1] = '{default: '0};
  int          queue_count = 0;
  int          last_grant = -10;
  int          full_since = -1;

  // Credits and results in flight, by cycle modulo 8
  bit          credit_due [8] = '{default: 1'b0};
  bit          result_due [8] = '{default: 1'b0};
  int          result_ctx [8] = '{default: 0};
  logic        result_hit [8] = '{default: 1'b0};
  logic [24:0] result_act [8] = '{default: '0};
  int          held_kind  [8] = '{default: HELD_NONE};
  int          held_ctx   [8] = '{default: 0};

  // Requests and credits since the reset, by cycle modulo 16
  int request_sum [16] = '{default: 0};
  int credit_sum  [16] = '{default: 0};

  // Request port
  logic [2:0]  last_req_ctx = '0;
  logic [23:0] last_req_key = '0;
  int          last_pick = 0;
  bit          pick_known = 1'b0;

  // Retire
  bit retire_pending = 1'b0;
  int retire_case = 0;

  // Loads
  int planned_count = 0;
  int planned_ctx  [2] = '{default: 0};
  int planned_case [2] = '{default: 0};
  int next_case = 0;
  int last_load = 0;
  int load_base = 0;
  bit resume = 1'b1;
  int resume_gap = 1;
  int wake_until = 0;
  int idle_since = 0;
  int case_loaded_at [CASE_DEPTH];

  // Reset
  int reset_left = 0;
  int check_from = 0;
  int loads_from = 0;
  int next_event = 1;

  // Progress
  int last_progress = 0;
  int last_activity = 0;
  bit finished = 1'b0;

  // FIGURES AND COVERAGE OF THE RUN
  int windows_checked = 0;
  int windows_lost = 0;
  int round_trip_samples = 0;
  int round_trip_max = 0;
  int contested_picks = 0;
  int returned_picks [CONTEXTS] = '{default: 0};   // the last pick is ready again among others
  int reset_pair_picks = 0;                        // first pick after reset, 0 and 1 ready
  int wrapped_picks = 0;
  int directed_picks = 0;
  int starved_cycles = 0;
  int full_queue_cycles = 0;
  int all_busy_cycles = 0;
  int loads_after_retire = 0;
  int soonest_retires = 0;                 // in the cycle after ctx_done rose
  int soonest_after_extract = 0;           // the same, after a final hit that wrote bytes
  int paired_loads = 0;
  int end_seen [4] = '{default: 0};
  int truncated_seen = 0;
  int edge_loads [2][2] = '{default: '{default: 0}};   // [bus][first or last context]
  int offset_loads [3] = '{default: 0};    // start offsets 0, 62 and 63
  int limit_loads [2] = '{default: 0};     // limits 1 and 8
  int resets_done = 0;
  int short_resets = 0;
  int first_cycle_loads = 0;
  int longest_quiet = 0;
  int late_loads = 0;

  initial
    for (int index = 0; index < CASE_DEPTH; index++)
      case_loaded_at[index] = -1;

  function automatic int request_sum_at(int at);
    return at < check_from ? 0 : request_sum[at % 16];
  endfunction

  function automatic int credit_sum_at(int at);
    return at < check_from ? 0 : credit_sum[at % 16];
  endfunction

  // Holds a key that has not issued yet, whether or not it may issue now
  function automatic bit has_key(int ctx);
    return busy[ctx] && issued[ctx] == answered[ctx] &&
           issued[ctx] < int'(case_at(slot_case[ctx]).key_count);
  endfunction

  function automatic bit parse_ended(int ctx);
    return busy[ctx] && answered[ctx] == int'(case_at(slot_case[ctx]).key_count);
  endfunction

  // Cycle in which ctx_done rises once the parse has ended
  function automatic int done_due(int ctx);
    if (case_at(slot_case[ctx]).key_count == 0)
      return loaded_at[ctx] + 1;
    return answered_at[ctx] + 2;
  endfunction

  // CHECKS ON THE TILE'S OUTPUTS
  task automatic check_reset_values(int now);
    if (req_valid !== 1'b0 || ctx_done !== '0 || hv_data !== '0 || req_ctx !== '0 || req_key !== '0)
      error($sformatf("outputs not cleared when the reset ends: req_valid %b req_ctx %0d req_key %h ctx_done %b hv_data %h",
                      req_valid, req_ctx, req_key, ctx_done, hv_data));
  endtask

  task automatic check_vector(int now);
    if (retire_pending) begin
      case_t entry = case_at(retire_case);
      if (hv_data !== entry.record)
        error($sformatf("window %0d retired as %s, expected %s", retire_case, record_text(hv_data),
                        record_text(entry.record)));
      windows_checked++;
      if (entry.record[206:204] < 4)
        end_seen[entry.record[205:204]]++;
      truncated_seen += int'(entry.record[207]);
    end else if (hv_data !== '0) begin
      error($sformatf("hv_data not zero in a cycle after no retire: %s", record_text(hv_data)));
    end
  endtask

  task automatic check_done(int now);
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (ctx_done[ctx]) begin
        if (!busy[ctx] || loaded_at[ctx] >= now) begin
          if (retired_at[ctx] == now - 1)
            error($sformatf("ctx_done[%0d] still high in the cycle after its retire", ctx));
          else
            error($sformatf("ctx_done[%0d] for a context that holds no window", ctx));
        end else if (!parse_ended(ctx) || issued[ctx] != answered[ctx]) begin
          error($sformatf("ctx_done[%0d] with %0d of %0d lookups answered", ctx, answered[ctx],
                          case_at(slot_case[ctx]).key_count));
        end else if (done_at[ctx] < 0) begin
          if (now != done_due(ctx))
            error($sformatf("ctx_done[%0d] rose in cycle %0d, expected in cycle %0d", ctx, now, done_due(ctx)));
          done_at[ctx] = now;
          last_progress = now;
        end
      end else if (busy[ctx] && done_at[ctx] >= 0) begin
        error($sformatf("ctx_done[%0d] fell before the context was retired", ctx));
        done_at[ctx] = -1;
      end else if (parse_ended(ctx) && !done_late[ctx] && now >= done_due(ctx)) begin
        error($sformatf("ctx_done[%0d] not raised in cycle %0d, after the last %s", ctx, done_due(ctx),
                        case_at(slot_case[ctx]).key_count == 0 ? "load" : last_hit[ctx] ? "hit" : "miss"));
        done_late[ctx] = 1'b1;
      end
    end
  endtask

  // Pick order for an issue from the ready set, decided in cycle decision
  task automatic check_pick(int ctx, int decision);
    bit may   [CONTEXTS];
    bit must  [CONTEXTS];
    int ready = 0;
    for (int other = 0; other < CONTEXTS; other++) begin
      may[other] = has_key(other) && ready_from[other] <= decision;
      must[other] = has_key(other) && sure_from[other] <= decision;
      ready += int'(must[other]);
    end
    if (!may[ctx]) begin
      error($sformatf("request for context %0d, which was not ready to issue", ctx));
      return;
    end

    if (pick_known) begin
      for (int step = 1; step < CONTEXTS; step++) begin
        int other = (last_pick + step) % CONTEXTS;
        if (other == ctx)
          break;
        if (must[other])
          error($sformatf("pick order: context %0d issued while context %0d was ready and comes first after %0d",
                          ctx, other, last_pick));
      end
      if (must[0] && must[2] && last_pick == 1 && ctx == 2)
        directed_picks++;
      if (ctx < last_pick)
        wrapped_picks++;
    end else begin
      for (int other = 0; other < ctx; other++)
        if (must[other])
          error($sformatf("first pick after reset: context %0d issued while context %0d was ready", ctx, other));
      if (must[0] && must[1])
        reset_pair_picks++;
    end
    if (ready >= 2)
      contested_picks++;
    if (pick_known && must[last_pick] && ready >= 2)
      returned_picks[last_pick]++;
    last_pick = ctx;
    pick_known = 1'b1;
  endtask

  task automatic check_requests(int now);
    int decision = now - 1;
    int sure_credits = CREDITS - request_sum_at(decision) + credit_sum_at(decision - 2);
    int held = decision - 1 >= check_from ? held_kind[(decision - 1) % 8] : HELD_NONE;
    int held_context = held_ctx[(decision - 1) % 8];
    bit ready_waiting = 1'b0;

    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      if (has_key(ctx) && sure_from[ctx] <= decision - 1)
        ready_waiting = 1'b1;

    // issue rules of the decision cycle
    if (held == HELD_CONTINUING && sure_credits >= 1 && !(req_valid && req_ctx == 3'(held_context)))
      error($sformatf("context %0d had a continuing hit in the result register and a credit, and did not issue at once",
                      held_context));
    if (held == HELD_ENDING_HIT && req_valid)
      error($sformatf("request for context %0d in the cycle after a hit that ended the parse of context %0d",
                      req_ctx, held_context));
    if ((held == HELD_NONE || held == HELD_MISS) && sure_credits >= 1 && ready_waiting && !req_valid &&
        decision - 1 >= check_from)
      error($sformatf("a context was ready for two cycles and the tile held %0d credits, but nothing issued",
                      sure_credits));

    if (ready_waiting && CREDITS - request_sum_at(decision) + credit_sum_at(decision) <= 0)
      starved_cycles++;
    if (queue_count == QUEUE_DEPTH)
      full_queue_cycles++;

    if (req_valid) begin
      int available = CREDITS - request_sum_at(now - 1) + credit_sum_at(now - 1);
      int ctx = int'(req_ctx);
      last_progress = now;
      last_activity = now;
      if (available < 1)
        error($sformatf("request for context %0d without a credit (%0d requests and %0d credits since the reset)",
                        ctx, request_sum_at(now - 1), credit_sum_at(now - 1)));

      if (ctx >= CONTEXTS || !busy[ctx] || loaded_at[ctx] > now - 2) begin
        error($sformatf("request for context %0d, which holds no window", ctx));
      end else if (issued[ctx] != answered[ctx]) begin
        error($sformatf("second request for context %0d while it waits on a result", ctx));
      end else if (issued[ctx] >= int'(case_at(slot_case[ctx]).key_count)) begin
        error($sformatf("request for context %0d after its parse ended (%0d lookups)", ctx, issued[ctx]));
      end else begin
        logic [23:0] key = expected_key(slot_case[ctx], issued[ctx]);
        bit from_result = issued[ctx] > 0 && answered_at[ctx] == now - 2;
        if (req_key !== key)
          error($sformatf("context %0d, window %0d, lookup %0d: key %h, expected %h", ctx,
                          slot_case[ctx], issued[ctx], req_key, key));
        if (!from_result)
          check_pick(ctx, decision);
        else if (waited[ctx] == 0 && sure_credits >= 1) begin
          int round_trip = decision - request_at[ctx];
          round_trip_samples++;
          if (round_trip > round_trip_max)
            round_trip_max = round_trip;
        end

        queue_context[queue_count] = ctx;
        queue_case[queue_count] = slot_case[ctx];
        queue_lookup[queue_count] = issued[ctx];
        queue_cycle[queue_count] = now;
        queue_key[queue_count] = req_key;
        if (queue_count < QUEUE_DEPTH)
          queue_count++;
        issued[ctx]++;
        request_at[ctx] = now;
      end
      request_sum[now % 16] = request_sum_at(now - 1) + 1;
    end else begin
      if (req_ctx !== last_req_ctx || req_key !== last_req_key)
        error($sformatf("req_ctx or req_key moved without a request: %0d %h, last request %0d %h", req_ctx,
                        req_key, last_req_ctx, last_req_key));
      request_sum[now % 16] = request_sum_at(now - 1);
    end
    last_req_ctx = req_ctx;
    last_req_key = req_key;
  endtask

  task automatic check_outputs(int now);
    int busy_count = 0;
    if (now < check_from)
      return;
    if (now == check_from)
      check_reset_values(now);
    check_vector(now);
    check_done(now);
    check_requests(now);

    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      busy_count += int'(busy[ctx]);
    if (busy_count == CONTEXTS)
      all_busy_cycles++;
    if (now - last_activity > longest_quiet)
      longest_quiet = now - last_activity;
  endtask

  // RESET
  task automatic clear_spine();
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (busy[ctx])
        windows_lost++;
      busy[ctx] = 1'b0;
      reserved[ctx] = 1'b0;
      done_at[ctx] = -1;
      done_late[ctx] = 1'b0;
      retired_at[ctx] = -10;
    end
    planned_count = 0;
    alloc_count = 0;
    queue_count = 0;
    full_since = -1;
    for (int slot = 0; slot < 8; slot++) begin
      credit_due[slot] = 1'b0;
      result_due[slot] = 1'b0;
      held_kind[slot] = HELD_NONE;
    end
    for (int slot = 0; slot < 16; slot++) begin
      request_sum[slot] = 0;
      credit_sum[slot] = 0;
    end
    last_req_ctx = '0;
    last_req_key = '0;
    pick_known = 1'b0;
    retire_pending = 1'b0;
  endtask

  task automatic start_reset(int now, int length, int gap);
    rst_n = 1'b0;
    reset_left = length;
    check_from = now + length + 1;
    loads_from = now + length + 1;
    load_base = now + length;
    resume = 1'b1;
    resume_gap = gap;
    idle_since = now + length;
    last_progress = now + length;
    clear_spine();
  endtask

  // SPINE: GRANTS, CREDITS AND RESULTS
  task automatic grant(int now);
    int head_start;
    int wait_code;
    bit go;
    if (queue_count == 0)
      return;
    head_start = queue_cycle[0] + 1 > last_grant + 1 ? queue_cycle[0] + 1 : last_grant + 1;
    wait_code = grant_wait(queue_case[0], queue_lookup[0]);
    if (queue_count < QUEUE_DEPTH)
      full_since = -1;
    else if (full_since < 0)
      full_since = now;
    if (wait_code == HOLD_FOR_FULL_QUEUE)
      go = now >= head_start && ((full_since >= 0 && now >= full_since + FULL_HOLD) ||
                                 now >= head_start + HOLD_LIMIT);
    else
      go = now >= head_start + wait_code;
    if (!go)
      return;

    bank_lookup(queue_key[0], result_hit[(now + 3) % 8], result_act[(now + 3) % 8]);
    result_due[(now + 3) % 8] = 1'b1;
    result_ctx[(now + 3) % 8] = queue_context[0];
    credit_due[(now + 1) % 8] = 1'b1;
    waited[queue_context[0]] = now - (queue_cycle[0] + 1);
    last_grant = now;
    full_since = -1;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_context[slot] = queue_context[slot + 1];
      queue_case[slot] = queue_case[slot + 1];
      queue_lookup[slot] = queue_lookup[slot + 1];
      queue_cycle[slot] = queue_cycle[slot + 1];
      queue_key[slot] = queue_key[slot + 1];
    end
    queue_count--;
  endtask

  task automatic drive_credit(int now);
    req_credit = credit_due[now % 8];
    credit_due[now % 8] = 1'b0;
    credit_sum[now % 16] = credit_sum_at(now - 1) + int'(req_credit);
  endtask

  task automatic drive_result(int now);
    held_kind[now % 8] = HELD_NONE;
    if (!result_due[now % 8]) begin
      res_valid = 1'b0;
      if (noise_mode == NOISE_RANDOM) begin
        logic [31:0] value = noise();
        res_ctx = value[2:0];
        res_hit = value[3];
        res_action = 25'(noise());
      end
      return;
    end

    begin
      int ctx = result_ctx[now % 8];
      int keys = int'(case_at(slot_case[ctx]).key_count);
      result_due[now % 8] = 1'b0;
      res_valid = 1'b1;
      res_ctx = 3'(ctx);
      res_hit = result_hit[now % 8];
      res_action = result_hit[now % 8] ? result_act[now % 8] :
                   noise_mode == NOISE_RANDOM ? 25'(noise()) : '0;
      answered[ctx]++;
      answered_at[ctx] = now;
      appended[ctx] = 1'b0;
      last_hit[ctx] = res_hit;
      if (res_hit) begin
        int length = res_action[23:20] > 8 ? 8 : int'(res_action[23:20]);
        appended[ctx] = filled[ctx] < 24 && length > 0;
        filled[ctx] = filled[ctx] + length > 24 ? 24 : filled[ctx] + length;
      end
      held_ctx[now % 8] = ctx;
      if (!res_hit)
        held_kind[now % 8] = HELD_MISS;
      else if (answered[ctx] < keys)
        held_kind[now % 8] = HELD_CONTINUING;
      else
        held_kind[now % 8] = HELD_ENDING_HIT;
      if (answered[ctx] < keys) begin
        ready_from[ctx] = now + 2;
        sure_from[ctx] = now + 3;
      end
      last_progress = now;
      last_activity = now;
    end
  endtask

  // SPINE: RETIRE
  task automatic drive_retire(int now);
    retire_pending = 1'b0;
    ret_valid = 1'b0;
    if (noise_mode == NOISE_RANDOM)
      ret_ctx = 3'(noise());
    if (alloc_count == 0)
      return;

    begin
      int ctx = alloc_order[0];
      int delay = int'(case_at(slot_case[ctx]).retire_delay);
      // Retire from the cycle after ctx_done rises, one cycle sooner than the top can. The
      // extract of a final hit writes the vector in the cycle of the rise, so a tile that read
      // the vector before its last bytes fails the record compare.
      if (done_at[ctx] < 0 || now < done_at[ctx] + 1 + delay)
        return;
      if (now == done_at[ctx] + 1) begin
        soonest_retires++;
        soonest_after_extract += int'(appended[ctx]);
      end
      ret_valid = 1'b1;
      ret_ctx = 3'(ctx);
      retire_pending = 1'b1;
      retire_case = slot_case[ctx];
      retired_at[ctx] = now;
      busy[ctx] = 1'b0;
      done_at[ctx] = -1;
      for (int slot = 0; slot + 1 < CONTEXTS; slot++)
        alloc_order[slot] = alloc_order[slot + 1];
      alloc_count--;
      last_progress = now;
      last_activity = now;
    end
  endtask

  // SPINE: LOADS
  task automatic drive_loads(int now);
    logic [CONTEXTS-1:0] strobe0 = '0;
    logic [CONTEXTS-1:0] strobe1 = '0;
    bit bus_used [2] = '{default: 1'b0};

    for (int slot = 0; slot < planned_count; slot++) begin
      int ctx = planned_ctx[slot];
      int index = planned_case[slot];
      case_t entry = case_at(index);
      if (entry.bus) begin
        strobe1[ctx] = 1'b1;
        win1_data = entry.window;
      end else begin
        strobe0[ctx] = 1'b1;
        win0_data = entry.window;
      end
      bus_used[entry.bus] = 1'b1;
      cfg_start_state = entry.start_state;
      cfg_start_offset = entry.start_offset;
      cfg_max_lookups = entry.max_lookups;

      if (retired_at[ctx] == now - 1)
        loads_after_retire++;
      if (now == loads_from)
        first_cycle_loads++;
      if (ctx == 0 || ctx == CONTEXTS - 1)
        edge_loads[entry.bus][ctx == 0 ? 0 : 1]++;
      if (entry.start_offset == 0)
        offset_loads[0]++;
      if (entry.start_offset == 62)
        offset_loads[1]++;
      if (entry.start_offset == 63)
        offset_loads[2]++;
      if (entry.max_lookups == 1)
        limit_loads[0]++;
      if (entry.max_lookups == 8)
        limit_loads[1]++;

      busy[ctx] = 1'b1;
      reserved[ctx] = 1'b0;
      slot_case[ctx] = index;
      loaded_at[ctx] = now;
      issued[ctx] = 0;
      answered[ctx] = 0;
      filled[ctx] = 0;
      appended[ctx] = 1'b0;
      last_hit[ctx] = 1'b0;
      ready_from[ctx] = now + 1;
      sure_from[ctx] = now + 1;
      done_at[ctx] = -1;
      done_late[ctx] = 1'b0;
      alloc_order[alloc_count] = ctx;
      alloc_count++;
      case_loaded_at[index] = now;
      last_load = now;
      last_progress = now;
      last_activity = now;
      if (now + int'(entry.wake_hold) > wake_until)
        wake_until = now + int'(entry.wake_hold);
      for (int number = 1; number < event_count + 1; number++) begin
        event_t marker = event_at(number);
        if (marker.kind == EVENT_MARK && int'(marker.argument[3]) == index) begin
          if (marker.argument[2] == MARK_LOAD_START)
            $display("FIGURE load_start_ns %0d", $rtoi($realtime));
          else if (marker.argument[2] == MARK_LOAD_END)
            $display("FIGURE load_end_ns %0d", $rtoi($realtime));
        end
      end
    end
    if (planned_count == 2)
      paired_loads++;
    planned_count = 0;
    load0 = strobe0;
    load1 = strobe1;

    // Windows for other tiles pass on the broadcast buses, and the settings only matter at a load.
    if (noise_mode == NOISE_RANDOM) begin
      if (!bus_used[0])
        win0_data = noise_window();
      if (!bus_used[1])
        win1_data = noise_window();
      if (strobe0 == '0 && strobe1 == '0) begin
        logic [31:0] value = noise();
        cfg_start_state = value[7:0];
        cfg_start_offset = value[13:8];
        cfg_max_lookups = value[19:16];
      end
    end else if (noise_mode == NOISE_BROADCAST) begin
      logic [31:0] value = noise();
      if (!bus_used[0] && value[3:0] < 9)
        win0_data = case_at(int'(value[15:8]) % case_count).window;
      if (!bus_used[1] && value[7:4] < 9)
        win1_data = case_at(int'(value[23:16]) % case_count).window;
    end
  endtask

  function automatic int free_context(int target, int now);
    if (target < CONTEXTS)
      return !busy[target] && !reserved[target] ? target : -1;
    for (int step = 0; step < CONTEXTS; step++) begin
      int ctx = (target - ANY_CONTEXT + step) % CONTEXTS;
      if (!busy[ctx] && !reserved[ctx])
        return ctx;
    end
    return -1;
  endfunction

  // Plans the loads of the next cycle, whose wake is driven in this one.
  task automatic plan_loads(int now);
    bit any_busy = 1'b0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      any_busy |= busy[ctx];
    if (any_busy)
      idle_since = now + 1;

    while (next_case < case_count && planned_count < 2 && now + 1 >= loads_from) begin
      case_t entry = case_at(next_case);
      int gap = resume ? resume_gap : int'(entry.gap);
      int base = resume ? load_base : last_load;
      int ctx;
      if (planned_count == 1) begin
        case_t first = case_at(planned_case[0]);
        if (gap != 0 || entry.bus == first.bus || entry.start_state != first.start_state ||
            entry.start_offset != first.start_offset || entry.max_lookups != first.max_lookups)
          break;
      end else begin
        if (now + 1 < base + (gap == 0 ? 1 : gap))
          break;
        if (entry.drain && (any_busy || now + 1 < idle_since + gap))
          break;
      end
      ctx = free_context(int'(entry.target), now);
      if (ctx < 0) begin
        if (planned_count == 0 && now + 1 == base + (gap == 0 ? 1 : gap) && !entry.drain)
          late_loads++;
        break;
      end
      reserved[ctx] = 1'b1;
      planned_ctx[planned_count] = ctx;
      planned_case[planned_count] = next_case;
      planned_count++;
      next_case++;
      resume = 1'b0;
    end
    wake = planned_count > 0 || now < wake_until;
  endtask

  // EVENTS
  task automatic fire_events(int now);
    while (next_event <= event_count) begin
      event_t action = event_at(next_event);
      if (action.kind != EVENT_RESET) begin
        next_event++;
        continue;
      end
      if (case_loaded_at[action.argument[3]] < 0 ||
          now < case_loaded_at[action.argument[3]] + int'(action.argument[2]))
        return;
      // Loads planned for this cycle go back to the list, so they follow the reset.
      if (planned_count > 0)
        next_case = planned_case[0];
      start_reset(now, int'(action.argument[1]), int'(action.argument[0]));
      resets_done++;
      if (action.argument[1] == 3)
        short_resets++;
      $display("reset at cycle %0d for %0d cycles, after window %0d", now, action.argument[1],
               action.argument[3]);
      next_event++;
      return;
    end
  endtask

  // INPUTS OF ONE CYCLE
  task automatic drive_idle();
    load0 = '0;
    load1 = '0;
    res_valid = 1'b0;
    req_credit = 1'b0;
    ret_valid = 1'b0;
    retire_pending = 1'b0;
    wake = 1'b0;
  endtask

  task automatic drive(int now);
    if (reset_left == 0)
      fire_events(now);
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      drive_idle();
      return;
    end
    rst_n = 1'b1;
    if (now < loads_from) begin
      drive_idle();
      plan_loads(now);
      return;
    end

    grant(now);
    drive_credit(now);
    drive_result(now);
    drive_retire(now);
    drive_loads(now);
    plan_loads(now);
  endtask

  // END OF RUN
  task automatic require(bit condition, string message);
    if (!condition)
      error(message);
  endtask

  task automatic report();
    $display("windows: %0d, checked %0d, lost in resets %0d, delayed for a free context %0d; cycles %0d",
             case_count, windows_checked, windows_lost, late_loads, cycle);
    $display("picks: %0d contested, %0d wrapped, %0d of the directed case; %0d cycles starved of credits, %0d with a full queue, %0d with every context busy",
             contested_picks, wrapped_picks, directed_picks, starved_cycles, full_queue_cycles, all_busy_cycles);
    $display("ends: %0d final, %0d miss, %0d overrun, %0d limit, %0d truncated", end_seen[0], end_seen[1],
             end_seen[2], end_seen[3], truncated_seen);
    $display("retires: %0d in the cycle after ctx_done rose, %0d of them after the extract of a final hit",
             soonest_retires, soonest_after_extract);
    require(windows_checked + windows_lost == case_count,
            $sformatf("%0d windows checked and %0d lost, of %0d", windows_checked, windows_lost, case_count));
    require(next_event > event_count, "not every reset of the run took place");
    if (round_trip_samples > 0) begin
      require(round_trip_max == 5, $sformatf("uncontended lookup round trip of %0d cycles", round_trip_max));
      if (test_name == "traffic")
        $display("FIGURE lookup_round_trip_cycles %0d", round_trip_max);
    end

    case (test_name)
      "traffic": begin
        require(round_trip_samples >= 50 && paired_loads >= 20, "too few uncontended lookups or paired loads");
        require(soonest_after_extract >= 20,
                $sformatf("only %0d retires in the cycle after ctx_done rose on a final hit's extract",
                          soonest_after_extract));
      end
      "busy":
        require(all_busy_cycles >= 500, $sformatf("every context busy in only %0d cycles", all_busy_cycles));
      "credits":
        require(starved_cycles >= 50 && full_queue_cycles >= 50,
                "the request queue was not filled while a context waited for a credit");
      "order": begin
        require(directed_picks >= 1 && wrapped_picks >= 10 && contested_picks >= 30,
                "the directed pick-order case or enough contested picks did not occur");
        require(reset_pair_picks >= 1, "contexts 0 and 1 were never ready together at the first pick after a reset");
        for (int ctx = 0; ctx < CONTEXTS; ctx++)
          require(returned_picks[ctx] >= 1,
                  $sformatf("context %0d was never ready again at a contested pick after being picked", ctx));
      end
      "slots": begin
        require(loads_after_retire >= 8, $sformatf("%0d loads right after a retire", loads_after_retire));
        for (int bus = 0; bus < 2; bus++)
          for (int side = 0; side < 2; side++)
            require(edge_loads[bus][side] >= 4, $sformatf("few loads on bus %0d into context %0d", bus,
                                                          side == 0 ? 0 : CONTEXTS - 1));
        for (int kind = 0; kind < 3; kind++)
          require(offset_loads[kind] >= 4, "start offsets 0, 62 and 63 not all loaded");
        require(limit_loads[0] >= 4 && limit_loads[1] >= 4, "limits 1 and 8 not both loaded");
      end
      "endings":
        require(end_seen[0] > 0 && end_seen[1] > 0 && end_seen[2] > 0 && end_seen[3] > 0 && truncated_seen > 0,
                "not every ending was retired");
      "resets":
        require(resets_done >= 10 && short_resets >= 5 && first_cycle_loads >= 5,
                "too few resets, minimum-length resets or loads in the first cycle after a reset");
      "idle":
        require(longest_quiet >= 500, $sformatf("longest quiet stretch %0d cycles", longest_quiet));
      default: ;
    endcase
  endtask

  task automatic finish();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // CYCLE LOOP
  // Outputs are sampled and checked at the falling edge, then the inputs of the
  // same cycle are driven from what was seen in earlier cycles.
  always @(negedge clk) begin
    int now;
    bit any_busy;
    now = cycle;
    any_busy = 1'b0;

    if (!finished) begin
      check_outputs(now);
      drive(now);

      for (int ctx = 0; ctx < CONTEXTS; ctx++)
        any_busy |= busy[ctx];
      if (!any_busy)
        last_progress = now;
      for (int ctx = 0; ctx < CONTEXTS; ctx++)
        any_busy |= reserved[ctx];

      if (errors >= ERROR_LIMIT) begin
        $display("stopped after %0d errors", errors);
        report();
        finish();
      end else if (now > cycle_limit || (any_busy && now - last_progress > STALL_LIMIT)) begin
        error(now > cycle_limit ? "watchdog: the run did not end within its cycle limit" :
                                  "watchdog: no request, result, retire or ctx_done for too long");
        report();
        finish();
      end else if (next_case >= case_count && !any_busy && reset_left == 0 && now >= check_from &&
                   now - last_activity >= QUIET_TAIL && next_event > event_count) begin
        report();
        finish();
      end
    end
  end

endmodule
