`timescale 1ns/1ps

module grunion_bvh_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_PINNED       = 12'h008;
  localparam logic [11:0] ADDR_NODE_BASE    = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND      = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_APPLIED_BASE = 12'h018;
  localparam logic [11:0] ADDR_HITS         = 12'h020;
  localparam logic [11:0] ADDR_MISSES       = 12'h024;
  localparam logic [11:0] ADDR_REFILLS      = 12'h028;
  localparam logic [11:0] ADDR_REPLAYS      = 12'h02C;

  localparam logic [31:0] BLOCK_ID        = 32'h47420001;
  localparam logic [31:0] COMMAND_APPLY   = 32'd1;
  localparam logic [31:0] COMMAND_PRELOAD = 32'd2;
  localparam logic [31:0] COMMAND_FLUSH   = 32'd3;

  // INTERFACE FIGURES
  localparam real RESET_NS          = 40.0;
  localparam real PCLK_PERIOD       = 5.0;
  localparam int  HIT_LATENCY       = 8;
  localparam int  LATENCY_LIMIT     = 10;
  localparam int  READY_AFTER_RESET = 8;
  localparam int  MAX_OWED_LINES    = 40;

  // CLOCKS AND RESETS
  real  clk_period;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // TRAVERSAL PORTS
  logic         req_valid  [2];
  logic         req_ready  [2];
  logic [23:0]  req_index  [2];
  logic [7:0]   req_tag    [2];
  logic [2:0]   req_octant [2];
  logic         rsp_valid  [2];
  logic         rsp_ready  [2];
  logic [767:0] rsp_node   [2];
  logic [7:0]   rsp_tag    [2];

  // FILL AND MISS PORTS
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [31:0]  miss_line;

  // APB PORT
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] scan_out;

  grunion_bvh dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .tu0_req_valid  (req_valid[0]),
    .tu0_req_ready  (req_ready[0]),
    .tu0_req_index  (req_index[0]),
    .tu0_req_tag    (req_tag[0]),
    .tu0_req_octant (req_octant[0]),
    .tu0_rsp_valid  (rsp_valid[0]),
    .tu0_rsp_ready  (rsp_ready[0]),
    .tu0_rsp_node   (rsp_node[0]),
    .tu0_rsp_tag    (rsp_tag[0]),
    .tu1_req_valid  (req_valid[1]),
    .tu1_req_ready  (req_ready[1]),
    .tu1_req_index  (req_index[1]),
    .tu1_req_tag    (req_tag[1]),
    .tu1_req_octant (req_octant[1]),
    .tu1_rsp_valid  (rsp_valid[1]),
    .tu1_rsp_ready  (rsp_ready[1]),
    .tu1_rsp_node   (rsp_node[1]),
    .tu1_rsp_tag    (rsp_tag[1]),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_line      (miss_line),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  longint cycle;
  int     error_count;
  logic [63:0] random_state;
  logic [63:0] image_salt;

  // RANDOM NUMBERS
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ERRORS
  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (error_count >= 25) begin
      finish_run();
    end
  endtask

  // MEMORY IMAGE
  // Each byte of a beat is zero, all ones, small or random, so that imask and meta bytes give internal, leaf and
  // empty children, and bases near 2^24 make the index sums wrap.
  function automatic logic [127:0] l1_beat(input logic [31:0] line, input logic [2:0] beat);
    logic [63:0]  low;
    logic [63:0]  high;
    logic [63:0]  shape;
    logic [127:0] raw;
    logic [127:0] word;
    low = mix64({line, 29'd0, beat} ^ image_salt);
    high = mix64(low ^ 64'h9E3779B97F4A7C15);
    shape = mix64(high ^ 64'hD1B54A32D192ED03);
    raw = {high, low};
    for (int b = 0; b < 16; b++) begin
      case (shape[4*b +: 4])
        4'd0, 4'd1, 4'd2, 4'd3: word[8*b +: 8] = 8'h00;
        4'd4, 4'd5:             word[8*b +: 8] = 8'hFF;
        4'd6, 4'd7:             word[8*b +: 8] = {3'b000, raw[8*b +: 5]};
        default:                word[8*b +: 8] = raw[8*b +: 8];
      endcase
    end
    return word;
  endfunction

  function automatic logic [127:0] node_word(input logic [31:0] base, input logic [23:0] index, input int word);
    int          beat;
    logic [31:0] line;
    beat = 5 * int'(index[4:0]) + word;
    line = base + 32'(index[23:5]) * 32'd20 + 32'(beat / 8);
    return l1_beat(line, 3'(beat % 8));
  endfunction

  // EXPECTED DECODED NODE
  int children_internal;
  int children_leaf;
  int children_empty;
  int children_wrapped;

  function automatic logic [767:0] expected_node(input logic [31:0] base, input logic [23:0] index,
                                                 input logic [2:0] octant);
    logic [127:0] words [5];
    logic [767:0] node;
    logic [79:0]  record;
    logic [7:0]   imask;
    logic [7:0]   meta;
    logic [7:0]   low;
    logic [7:0]   high;
    logic [23:0]  child_base;
    logic [23:0]  triangle_base;
    logic [7:0]   below;
    for (int w = 0; w < 5; w++) begin
      words[w] = node_word(base, index, w);
    end
    node = '0;
    node[127:0] = words[0];
    imask = words[0][127:120];
    child_base = words[1][23:0];
    triangle_base = words[1][55:32];
    for (int i = 0; i < 8; i++) begin
      record = '0;
      for (int a = 0; a < 3; a++) begin
        low = words[2 + a][8*i +: 8];
        high = words[2 + a][64 + 8*i +: 8];
        record[8*a +: 8] = octant[a] ? high : low;
        record[24 + 8*a +: 8] = octant[a] ? low : high;
      end
      meta = words[1][64 + 8*i +: 8];
      below = imask & 8'((16'd1 << i) - 16'd1);
      if (imask[i]) begin
        record[71:48] = child_base + 24'($countones(below));
      end else if (meta != 8'd0) begin
        record[71:48] = triangle_base + 24'(meta[4:0]);
      end else begin
        record[71:48] = 24'd0;
      end
      record[79:72] = meta;
      node[128 + 80*i +: 80] = record;
    end
    return node;
  endfunction

  task automatic count_children(input logic [31:0] base, input logic [23:0] index);
    logic [127:0] word0;
    logic [127:0] word1;
    logic [7:0]   imask;
    logic [7:0]   meta;
    word0 = node_word(base, index, 0);
    word1 = node_word(base, index, 1);
    imask = word0[127:120];
    for (int i = 0; i < 8; i++) begin
      meta = word1[64 + 8*i +: 8];
      if (imask[i]) begin
        children_internal++;
        if ({1'b0, word1[23:0]} + 25'($countones(imask & 8'((16'd1 << i) - 16'd1))) > 25'hFFFFFF) begin
          children_wrapped++;
        end
      end else if (meta != 8'd0) begin
        children_leaf++;
        if ({1'b0, word1[55:32]} + 25'(meta[4:0]) > 25'hFFFFFF) begin
          children_wrapped++;
        end
      end else begin
        children_empty++;
      end
    end
  endtask

  // CONFIGURATION AS APPLIED
  // While a command is in flight, a request may be answered from the old or the new base.
  logic [31:0] applied_base;
  bit          applied_enable;
  int          applied_pinned;
  bit          command_window;
  logic [31:0] window_old_base;
  logic [31:0] window_new_base;

  // SCOREBOARD
  bit          scoreboard_active [2][256];
  logic [23:0] scoreboard_index  [2][256];
  logic [2:0]  scoreboard_octant [2][256];
  logic [31:0] scoreboard_base_a [2][256];
  logic [31:0] scoreboard_base_b [2][256];
  longint      scoreboard_cycle  [2][256];
  bit          scoreboard_timed  [2][256];   // held to the hit latency
  bit          tag_busy          [2][256];
  int          outstanding       [2];
  int          accepted_total    [2];
  int          answered_total    [2];
  longint      last_accept_cycle [2];
  int          accepted_since_reset;
  int          latency_max;
  int          latency_count;
  longint      response_cycle   [logic [24:0]];   // {port, index}, last response first seen
  int          response_latency [logic [24:0]];

  // TRAVERSAL UNIT MODEL
  logic [27:0] directed [2][$];   // {timed, octant, index}
  int          random_percent [2];
  int          pool_treelet   [2][64];
  int          pool_size      [2];
  int          fresh_every    [2];
  int          offers_made    [2];
  int          fresh_next;
  int          offer_tag      [2];
  bit          offer_timed    [2];
  int          next_tag       [2];
  int          ready_mode     [2];   // 0 always, 1 random, 2 held low, 3 bursts
  int          ready_percent  [2];
  int          burst_low      [2];
  int          burst_high     [2];
  int          burst_left     [2];
  bit          burst_ready    [2];
  bit          response_held  [2];
  logic [767:0] held_node     [2];
  logic [7:0]  held_tag       [2];
  bit          accepted_now   [2];

  // L1 MODEL
  logic [31:0] owed_lines [$];
  int          beat_in_line;
  int          beats_delivered;
  int          treelet_beats;
  int          fill_credit;          // beats still to offer, -1 for no limit
  longint      fill_release_cycle;   // fill_credit returns to no limit at this cycle
  int          fill_gap_percent;
  int          miss_ready_percent;
  bit          miss_held;
  logic [31:0] held_line;
  int          run_position;
  logic [31:0] run_first_line;
  int          fetch_treelet [$];
  longint      fetch_cycle [$];
  longint      fetch_done_cycle [$];
  int          fetches_done;
  int          refills_seen;
  longint      last_treelet_done;

  // RESET TRACKING
  bit     core_in_reset;
  longint core_release_cycle;
  bit     ready_seen [2];
  bit     check_ready_after_reset;

  // CORE RESET ACTIONS
  // Accepted requests get no response after a core reset, and the L1 drops what it owes.
  task automatic drop_core_state();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        scoreboard_active[p][t] = 0;
        tag_busy[p][t] = 0;
      end
      if (req_valid[p]) begin
        tag_busy[p][offer_tag[p]] = 1;
      end
      outstanding[p] = 0;
      response_held[p] = 0;
    end
    owed_lines.delete();
    beat_in_line = 0;
    treelet_beats = 0;
    run_position = 0;
    miss_held = 0;
    fetches_done = fetch_treelet.size();
    refills_seen = 0;
    accepted_since_reset = 0;
    applied_base = 32'd0;
    applied_enable = 1;
    applied_pinned = 0;
    command_window = 0;
  endtask

  // RESPONSE CHECK
  task automatic retire_response(input int port);
    int           tag;
    logic [767:0] expected_a;
    logic [767:0] expected_b;
    tag = int'(rsp_tag[port]);
    if (!scoreboard_active[port][tag]) begin
      report_error($sformatf("port %0d: response with tag %0d and no request outstanding", port, tag));
      return;
    end
    expected_a = expected_node(scoreboard_base_a[port][tag], scoreboard_index[port][tag],
                               scoreboard_octant[port][tag]);
    if (rsp_node[port] !== expected_a) begin
      expected_b = expected_node(scoreboard_base_b[port][tag], scoreboard_index[port][tag],
                                 scoreboard_octant[port][tag]);
      if (rsp_node[port] !== expected_b) begin
        report_error($sformatf("port %0d tag %0d index %06h octant %0d base %08h: node differs",
                               port, tag, scoreboard_index[port][tag], scoreboard_octant[port][tag],
                               scoreboard_base_a[port][tag]));
        for (int f = 0; f < 9; f++) begin
          if (f == 0 && rsp_node[port][127:0] !== expected_a[127:0]) begin
            $display("  header seen %032h expected %032h", rsp_node[port][127:0], expected_a[127:0]);
          end
          if (f > 0 && rsp_node[port][128 + 80*(f-1) +: 80] !== expected_a[128 + 80*(f-1) +: 80]) begin
            $display("  child %0d seen %020h expected %020h", f - 1, rsp_node[port][128 + 80*(f-1) +: 80],
                     expected_a[128 + 80*(f-1) +: 80]);
          end
        end
      end
    end
    count_children(scoreboard_base_a[port][tag], scoreboard_index[port][tag]);
    scoreboard_active[port][tag] = 0;
    tag_busy[port][tag] = 0;
    outstanding[port]--;
    answered_total[port]++;
  endtask

  // MISS LINE CHECK
  function automatic int treelet_of_line(input logic [31:0] line, input logic [31:0] base);
    logic [31:0] offset;
    offset = line - base;
    if (offset % 32'd20 != 0 || offset / 32'd20 >= 32'h80000) begin
      return -1;
    end
    return int'(offset / 32'd20);
  endfunction

  task automatic take_miss_line(input logic [31:0] line);
    int treelet;
    if (run_position == 0) begin
      treelet = -1;
      if (command_window) begin
        treelet = treelet_of_line(line, window_new_base);
        if (treelet < 0) begin
          treelet = treelet_of_line(line, window_old_base);
        end
      end else begin
        treelet = treelet_of_line(line, applied_base);
      end
      if (treelet < 0) begin
        report_error($sformatf("miss_line %08h is not the first line of a treelet at the applied NODE_BASE %08h",
                               line, applied_base));
      end
      run_first_line = line;
      fetch_treelet.push_back(treelet);
      fetch_cycle.push_back(cycle);
      fetch_done_cycle.push_back(-1);
      refills_seen++;
    end else if (line !== run_first_line + 32'(run_position)) begin
      report_error($sformatf("miss_line %08h out of order, expected %08h", line,
                             run_first_line + 32'(run_position)));
    end
    run_position = (run_position + 1) % 20;
    owed_lines.push_back(line);
    if (owed_lines.size() > MAX_OWED_LINES) begin
      report_error($sformatf("%0d lines outstanding, more than two treelets", owed_lines.size()));
    end
  endtask

  function automatic int fetch_count(input int treelet);
    int count;
    count = 0;
    foreach (fetch_treelet[i]) begin
      if (fetch_treelet[i] == treelet) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int fetch_position(input int treelet);
    foreach (fetch_treelet[i]) begin
      if (fetch_treelet[i] == treelet) begin
        return i;
      end
    end
    return -1;
  endfunction

  // REQUEST CHOICE
  function automatic int free_tag(input int port);
    int tag;
    for (int k = 0; k < 256; k++) begin
      tag = (next_tag[port] + k) % 256;
      if (!tag_busy[port][tag]) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bit choose_request(input int port, output logic [23:0] index, output logic [2:0] octant,
                                        output bit timed);
    int treelet;
    timed = 0;
    if (directed[port].size() > 0) begin
      {timed, octant, index} = directed[port].pop_front();
      return 1;
    end
    if (random_percent[port] == 0 || pool_size[port] == 0 || !chance(random_percent[port])) begin
      return 0;
    end
    offers_made[port]++;
    if (fresh_every[port] > 0 && offers_made[port] % fresh_every[port] == 0) begin
      treelet = fresh_next;
      fresh_next++;
    end else begin
      treelet = pool_treelet[port][random_below(pool_size[port])];
    end
    index = {19'(treelet), 5'(random_below(32))};
    octant = 3'(random_below(8));
    return 1;
  endfunction

  function automatic bit next_ready(input int port);
    case (ready_mode[port])
      0: return 1;
      1: return chance(ready_percent[port]);
      2: return 0;
      default: begin
        if (burst_left[port] <= 0) begin
          burst_ready[port] = !burst_ready[port];
          burst_left[port] = 1 + random_below(burst_ready[port] ? burst_high[port] : burst_low[port]);
        end
        burst_left[port]--;
        return burst_ready[port];
      end
    endcase
  endfunction

  // CORE CLOCK MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit   fill_taken;
    logic [23:0] index;
    logic [2:0]  octant;
    bit   timed;
    int   tag;

    cycle = cycle + 1;
    fill_taken = 0;
    if (!rst_n) begin
      // The first cycles of the power-on reset are not judged, since flops start from any value.
      if (cycle > 8) begin
        for (int p = 0; p < 2; p++) begin
          if (req_ready[p]) report_error($sformatf("tu%0d_req_ready high during core reset", p));
          if (rsp_valid[p]) report_error($sformatf("tu%0d_rsp_valid high during core reset", p));
        end
        if (fill_ready) report_error("fill_ready high during core reset");
        if (miss_valid) report_error("miss_valid high during core reset");
      end
      if (!core_in_reset) begin
        core_in_reset = 1;
        drop_core_state();
      end
      fill_valid <= 0;
      miss_ready <= 0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_release_cycle = cycle;
        ready_seen[0] = 0;
        ready_seen[1] = 0;
      end

      // TRAVERSAL MONITOR
      for (int p = 0; p < 2; p++) begin
        accepted_now[p] = 0;
        if (req_ready[p]) begin
          ready_seen[p] = 1;
          if (!applied_enable && !command_window) begin
            report_error($sformatf("tu%0d_req_ready high while ENABLE is applied as 0", p));
          end
        end
        if (check_ready_after_reset && !ready_seen[p] && applied_enable &&
            cycle == core_release_cycle + READY_AFTER_RESET + 1) begin
          report_error($sformatf("tu%0d_req_ready not high within %0d cycles of the core reset release", p,
                                 READY_AFTER_RESET));
        end
        if (req_valid[p] && req_ready[p]) begin
          tag = int'(req_tag[p]);
          if (scoreboard_active[p][tag]) begin
            report_error($sformatf("bench reused tag %0d on port %0d", tag, p));
          end
          scoreboard_active[p][tag] = 1;
          scoreboard_index[p][tag] = req_index[p];
          scoreboard_octant[p][tag] = req_octant[p];
          scoreboard_base_a[p][tag] = command_window ? window_old_base : applied_base;
          scoreboard_base_b[p][tag] = command_window ? window_new_base : applied_base;
          scoreboard_cycle[p][tag] = cycle;
          scoreboard_timed[p][tag] = offer_timed[p];
          outstanding[p]++;
          accepted_total[p]++;
          accepted_since_reset++;
          last_accept_cycle[p] = cycle;
          accepted_now[p] = 1;
        end
        if (rsp_valid[p]) begin
          if (response_held[p]) begin
            if (rsp_node[p] !== held_node[p] || rsp_tag[p] !== held_tag[p]) begin
              report_error($sformatf("tu%0d response changed while valid and not ready", p));
            end
          end else if (scoreboard_active[p][int'(rsp_tag[p])]) begin
            if (int'(cycle - 1 - scoreboard_cycle[p][int'(rsp_tag[p])]) > latency_max) begin
              latency_max = int'(cycle - 1 - scoreboard_cycle[p][int'(rsp_tag[p])]);
            end
            if (scoreboard_timed[p][int'(rsp_tag[p])] &&
                int'(cycle - 1 - scoreboard_cycle[p][int'(rsp_tag[p])]) > HIT_LATENCY) begin
              report_error($sformatf("tu%0d tag %0d: hit answered after %0d cycles, the interface gives %0d", p,
                                     int'(rsp_tag[p]), cycle - 1 - scoreboard_cycle[p][int'(rsp_tag[p])],
                                     HIT_LATENCY));
            end
            latency_count++;
            response_cycle[{1'(p), scoreboard_index[p][int'(rsp_tag[p])]}] = cycle;
            response_latency[{1'(p), scoreboard_index[p][int'(rsp_tag[p])]}] =
              int'(cycle - 1 - scoreboard_cycle[p][int'(rsp_tag[p])]);
          end
          if (rsp_ready[p]) begin
            retire_response(p);
            response_held[p] = 0;
          end else begin
            response_held[p] = 1;
            held_node[p] = rsp_node[p];
            held_tag[p] = rsp_tag[p];
          end
        end else begin
          if (response_held[p]) begin
            report_error($sformatf("tu%0d_rsp_valid fell before the response was taken", p));
          end
          response_held[p] = 0;
        end
      end

      // FILL MONITOR
      if (fill_ready && owed_lines.size() == 0) begin
        report_error("fill_ready high while no line is owed");
      end
      if (fill_valid && fill_ready) begin
        fill_taken = 1;
        beats_delivered++;
        beat_in_line++;
        treelet_beats++;
        if (beat_in_line == 8) begin
          void'(owed_lines.pop_front());
          beat_in_line = 0;
        end
        if (treelet_beats == 160) begin
          treelet_beats = 0;
          last_treelet_done = cycle;
          if (fetches_done < fetch_done_cycle.size()) begin
            fetch_done_cycle[fetches_done] = cycle;
          end
          fetches_done++;
        end
      end

      // MISS MONITOR
      if (miss_valid) begin
        if (miss_held && miss_line !== held_line) begin
          report_error("miss_line changed while miss_valid was high and not taken");
        end
        if (miss_ready) begin
          take_miss_line(miss_line);
          miss_held = 0;
        end else begin
          miss_held = 1;
          held_line = miss_line;
        end
      end else begin
        if (miss_held) begin
          report_error("miss_valid fell before the line request was taken");
        end
        miss_held = 0;
      end

      // L1 DRIVER
      if (cycle == fill_release_cycle) begin
        fill_credit = -1;
      end
      if (!fill_valid || fill_taken) begin
        if (owed_lines.size() > 0 && fill_credit != 0 && !chance(fill_gap_percent)) begin
          fill_valid <= 1;
          fill_data <= l1_beat(owed_lines[0], 3'(beat_in_line));
          if (fill_credit > 0) begin
            fill_credit--;
          end
        end else begin
          fill_valid <= 0;
        end
      end
      miss_ready <= chance(miss_ready_percent);
    end

    // TRAVERSAL DRIVER
    for (int p = 0; p < 2; p++) begin
      if (!req_valid[p] || accepted_now[p]) begin
        tag = free_tag(p);
        if (tag >= 0 && choose_request(p, index, octant, timed)) begin
          tag_busy[p][tag] = 1;
          offer_tag[p] = tag;
          offer_timed[p] = timed;
          next_tag[p] = (tag + 1) % 256;
          req_valid[p] <= 1;
          req_index[p] <= index;
          req_octant[p] <= octant;
          req_tag[p] <= 8'(tag);
        end else begin
          req_valid[p] <= 0;
        end
      end
      accepted_now[p] = 0;
      rsp_ready[p] <= next_ready(p);
    end
  end

  // APB MONITOR
  int  pclk_count = 0;
  real pclk_edge_ns = 0.0;   // last rising pclk edge
  real apb_setup_edge_ns;    // edge at which the slave samples the last access's setup phase

  always @(posedge pclk) begin
    pclk_count++;
    pclk_edge_ns = $realtime;
    if (!presetn && apb_pready && pclk_count > 3) begin
      report_error("apb_pready high during APB reset");
    end
  end

  always @(negedge presetn) begin
    apb_psel <= 0;
    apb_penable <= 0;
  end

  // APB WAIT STATES
  // Every completed access is judged by its class, except where the interface gives no figure: core register and
  // unlisted accesses that start within eight pclk cycles of an APB reset release, and core register accesses that
  // start within three pclk cycles of a core reset assertion. Near a release the interface's first cycles of service
  // apply, counted from the rising edge at which the setup phase begins.
  localparam real WAIT_SETTLE_NS    = 8.0 * PCLK_PERIOD;
  localparam real REFUSAL_SETTLE_NS = 3.0 * PCLK_PERIOD;
  localparam int  CORE_WAIT_STATES  = 4;
  localparam int  CLASS_APB         = 0;
  localparam int  CLASS_UNLISTED    = 1;
  localparam int  CLASS_READ_ONLY   = 2;   // write to a read-only core register
  localparam int  CLASS_BAD_COMMAND = 3;   // COMMAND write of a value other than 1 to 3
  localparam int  CLASS_CORE_RESET  = 4;   // core register while the core is in reset
  localparam int  CLASS_CROSSING    = 5;   // core register access carried across
  localparam int  CLASS_COUNT       = 6;

  real         core_assert_ns = 0.0;
  real         core_release_ns = 0.0;
  real         apb_release_ns = 0.0;
  int          core_release_edge = 0;
  int          apb_release_edge = 0;
  bit          access_open = 0;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  real         access_start_ns;     // rising edge at which the setup phase begins
  int          access_start_edge;
  int          access_waits;
  int          judged_count [CLASS_COUNT] = '{default: 0};
  int          judged_min   [CLASS_COUNT] = '{default: -1};
  int          judged_max   [CLASS_COUNT] = '{default: -1};
  int          busy_refusals = 0;
  bit          judged_read  [logic [11:0]];
  bit          judged_write [logic [11:0]];

  function automatic int access_class(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    case (address)
      ADDR_ID, ADDR_CTRL, ADDR_PINNED, ADDR_NODE_BASE: return CLASS_APB;
      ADDR_COMMAND: return (write && (wdata < 32'd1 || wdata > 32'd3)) ? CLASS_BAD_COMMAND : CLASS_CROSSING;
      ADDR_STATUS, ADDR_APPLIED_BASE, ADDR_HITS, ADDR_MISSES, ADDR_REFILLS,
      ADDR_REPLAYS: return write ? CLASS_READ_ONLY : CLASS_CROSSING;
      default: return CLASS_UNLISTED;
    endcase
  endfunction

  function automatic string class_name(input int kind);
    case (kind)
      CLASS_APB:         return "APB registers";
      CLASS_UNLISTED:    return "unlisted";
      CLASS_READ_ONLY:   return "read-only writes";
      CLASS_BAD_COMMAND: return "COMMAND values";
      CLASS_CORE_RESET:  return "core in reset";
      default:           return "carried across";
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID:           return "ID";
      ADDR_CTRL:         return "CTRL";
      ADDR_PINNED:       return "PINNED";
      ADDR_NODE_BASE:    return "NODE_BASE";
      ADDR_COMMAND:      return "COMMAND";
      ADDR_STATUS:       return "STATUS";
      ADDR_APPLIED_BASE: return "APPLIED_BASE";
      ADDR_HITS:         return "HITS";
      ADDR_MISSES:       return "MISSES";
      ADDR_REFILLS:      return "REFILLS";
      ADDR_REPLAYS:      return "REPLAYS";
      default:           return $sformatf("unlisted %03h", address);
    endcase
  endfunction

  // The release edges are taken from pclk_count, so edge 1 is the first rising pclk edge after the release.
  always @(negedge rst_n) core_assert_ns = $realtime;

  always @(posedge rst_n) begin
    core_release_ns = $realtime;
    core_release_edge = pclk_count;
  end

  always @(posedge presetn) begin
    apb_release_ns = $realtime;
    apb_release_edge = pclk_count;
  end

  // FIRST CYCLE OF SERVICE
  // Outcomes of accesses whose setup phase begins at edges 0 to 3 after a release, by wait states (15 or more in the
  // last bin). The third row has no figure in the interface and is only recorded.
  localparam int SERVICE_APB_RESET  = 0;   // APB registers after an APB reset
  localparam int SERVICE_CORE_RESET = 1;   // core registers after a core reset
  localparam int SERVICE_CORE_APB   = 2;   // core registers after an APB reset

  int service_served  [3][4][16] = '{default: '{default: '{default: 0}}};
  int service_refused [3][4][16] = '{default: '{default: '{default: 0}}};

  task automatic record_service(input int row, input int start_edge);
    int waits;
    if (start_edge < 0 || start_edge > 3) begin
      return;
    end
    waits = access_waits > 15 ? 15 : access_waits;
    if (apb_pslverr) begin
      service_refused[row][start_edge][waits]++;
    end else begin
      service_served[row][start_edge][waits]++;
    end
  endtask

  function automatic string service_row_name(input int row);
    case (row)
      SERVICE_APB_RESET:  return "APB registers after an APB reset";
      SERVICE_CORE_RESET: return "core registers after a core reset";
      default:            return "core registers after an APB reset";
    endcase
  endfunction

  task automatic report_service();
    string text;
    for (int row = 0; row < 3; row++) begin
      text = "";
      for (int start_edge = 0; start_edge < 4; start_edge++) begin
        text = {text, $sformatf(" | edge %0d:", start_edge)};
        for (int waits = 0; waits < 16; waits++) begin
          if (service_served[row][start_edge][waits] > 0) begin
            text = {text, $sformatf(" %0d served after %0d", service_served[row][start_edge][waits], waits)};
          end
          if (service_refused[row][start_edge][waits] > 0) begin
            text = {text, $sformatf(" %0d PSLVERR after %0d", service_refused[row][start_edge][waits], waits)};
          end
        end
      end
      $display("FIRST SERVICE %s%s", service_row_name(row), text);
    end
  endtask

  task automatic check_service(input int row);
    int count;
    for (int start_edge = 0; start_edge < 4; start_edge++) begin
      count = 0;
      for (int waits = 0; waits < 16; waits++) begin
        count += service_served[row][start_edge][waits] + service_refused[row][start_edge][waits];
      end
      if (count == 0) begin
        report_error($sformatf("bench: no access began at edge %0d for %s", start_edge, service_row_name(row)));
      end
    end
  endtask

  // JUDGEMENT
  // Core registers are refused up to edge 1 after a core reset release and served from edge 3, and edge 2 can do
  // either. APB registers take wait states until edge 2 after an APB reset release.
  task automatic judge_wait_states();
    int  kind;
    int  apb_edge;
    int  core_edge;
    bit  apb_settled;
    bit  refused;
    int  expected;
    string operation;
    operation = "read";
    if (access_write) begin
      operation = "write";
    end
    kind = access_class(access_write, access_address, access_wdata);
    apb_edge = access_start_edge - apb_release_edge;
    core_edge = access_start_edge - core_release_edge;
    apb_settled = access_start_ns >= apb_release_ns + WAIT_SETTLE_NS;
    refused = 0;
    if (kind == CLASS_APB) begin
      record_service(SERVICE_APB_RESET, apb_edge);
      if (apb_edge < 0) begin
        return;
      end
      expected = apb_edge < 2 ? 2 - apb_edge : 0;
    end else if (kind == CLASS_UNLISTED) begin
      if (!apb_settled) begin
        return;
      end
      expected = 0;
      refused = 1;
    end else begin
      if (kind == CLASS_CROSSING && rst_n && access_start_ns >= core_assert_ns + REFUSAL_SETTLE_NS) begin
        if (apb_settled) begin
          record_service(SERVICE_CORE_RESET, core_edge);
        end
        if (core_edge > 8) begin
          record_service(SERVICE_CORE_APB, apb_edge);
        end
      end
      if (!apb_settled || access_start_ns < core_assert_ns + REFUSAL_SETTLE_NS) begin
        return;
      end
      if (!rst_n || core_edge <= 1 || (core_edge == 2 && access_waits == 0 && apb_pslverr)) begin
        kind = CLASS_CORE_RESET;
      end
      expected = kind == CLASS_CROSSING ? CORE_WAIT_STATES : 0;
      refused = kind != CLASS_CROSSING;
    end

    if (access_waits != expected) begin
      report_error($sformatf("APB %s of %s (%s, edge %0d after presetn, %0d after rst_n): %0d wait states, expected %0d",
                             operation, register_name(access_address), class_name(kind), apb_edge, core_edge,
                             access_waits, expected));
    end
    if (refused && !apb_pslverr) begin
      report_error($sformatf("APB %s of %s (%s): finished without PSLVERR", operation, register_name(access_address),
                             class_name(kind)));
    end
    if (refused && !access_write && apb_prdata !== 32'd0) begin
      report_error($sformatf("APB read of %s (%s): %08h, expected 0", register_name(access_address),
                             class_name(kind), apb_prdata));
    end

    judged_count[kind]++;
    if (judged_min[kind] < 0 || access_waits < judged_min[kind]) begin
      judged_min[kind] = access_waits;
    end
    if (access_waits > judged_max[kind]) begin
      judged_max[kind] = access_waits;
    end
    if (kind == CLASS_CROSSING && access_write && apb_pslverr) begin
      busy_refusals++;
    end
    if (access_write) begin
      judged_write[access_address] = 1;
    end else begin
      judged_read[access_address] = 1;
    end
  endtask

  // The bus is sampled at the falling pclk edge, half a cycle ahead of the rising edge that it stands for, so that
  // the count does not depend on the order in which the simulator runs the processes that a rising edge wakes. A
  // setup phase is taken even while presetn is low, for an access that begins at edge 0.
  always @(negedge pclk) begin
    if (!apb_psel) begin
      access_open = 0;
    end else if (!apb_penable) begin
      access_open = 1;
      access_write = apb_pwrite;
      access_address = apb_paddr;
      access_wdata = apb_pwdata;
      access_start_ns = pclk_edge_ns;
      access_start_edge = pclk_count;
      access_waits = 0;
    end else if (!presetn) begin
      access_open = 0;
    end else if (access_open && !apb_pready) begin
      access_waits++;
    end else if (access_open) begin
      access_open = 0;
      judge_wait_states();
    end
  end

  task automatic report_wait_states();
    string text;
    text = "";
    for (int kind = 0; kind < CLASS_COUNT; kind++) begin
      text = {text, kind == 0 ? "" : ", ", class_name(kind), " "};
      if (judged_count[kind] == 0) begin
        text = {text, "none"};
      end else begin
        text = {text, $sformatf("%0d to %0d over %0d accesses", judged_min[kind], judged_max[kind],
                                judged_count[kind])};
      end
    end
    $display("APB wait states judged: %s, %0d COMMAND writes of 1 to 3 refused", text, busy_refusals);
    report_service();
  endtask

  task automatic check_judged(input logic [11:0] address);
    if (!judged_read.exists(address) || !judged_write.exists(address)) begin
      report_error($sformatf("bench: %s was not both read and written in an access judged for wait states",
                             register_name(address)));
    end
  endtask

  task automatic check_classes();
    for (int kind = 0; kind < CLASS_COUNT; kind++) begin
      if (judged_count[kind] == 0) begin
        report_error($sformatf("bench: no access of class %s judged for wait states", class_name(kind)));
      end
    end
    if (busy_refusals == 0) begin
      report_error("bench: no COMMAND write refused while BUSY judged for wait states");
    end
  endtask

  // WAITS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // A request accepted before the COMMAND write finishes may be answered from the old or the new base. Quiescing
  // answers every earlier request that holds a reference, so only the last two bases are candidates.
  task automatic open_window(input logic [31:0] new_base);
    window_old_base = applied_base;
    window_new_base = new_base;
    command_window = 1;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (scoreboard_active[p][t]) begin
          scoreboard_base_a[p][t] = applied_base;
          scoreboard_base_b[p][t] = new_base;
        end
      end
    end
  endtask

  // APB MASTER
  // The outputs change APB_DRIVE_NS after the pclk edge. Verilator lets a flop see a nonblocking assignment made at
  // its own edge by a process that the edge woke, so outputs driven at the edge would reach the slave one edge early
  // and the slave would never see the access phase that takes PREADY.
  localparam real APB_DRIVE_NS = 0.1;

  task automatic agent_apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input bit in_reset, output logic [31:0] rdata, output bit slverr,
                                  output bit aborted);
    int waited;
    rdata = 32'd0;
    slverr = 0;
    aborted = 0;
    @(posedge pclk);
    while (!presetn && !in_reset) begin
      @(posedge pclk);
    end
    #(APB_DRIVE_NS);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_setup_edge_ns = $realtime - APB_DRIVE_NS + PCLK_PERIOD;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
    end else begin
      #(APB_DRIVE_NS);
      apb_penable <= 1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        waited++;
        if (waited > 2000) begin
          report_error($sformatf("APB access to %03h did not finish", address));
          aborted = 1;
          break;
        end
      end
    end
    #(APB_DRIVE_NS);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic raw_apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(1, address, data, rdata, slverr, aborted);
    if (aborted || slverr) begin
      report_error($sformatf("APB write %08h to %03h failed (slverr %0d)", data, address, slverr));
    end
  endtask

  task automatic raw_apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_access(0, address, 32'd0, data, slverr, aborted);
    if (aborted || slverr) begin
      report_error($sformatf("APB read of %03h failed (slverr %0d)", address, slverr));
    end
  endtask

  task automatic raw_apb_expect(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit expect_slverr, input bit check_data, input logic [31:0] expect_data);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(write, address, wdata, rdata, slverr, aborted);
    if (aborted) begin
      report_error($sformatf("APB access to %03h was not completed", address));
    end else if (slverr !== expect_slverr) begin
      report_error($sformatf("APB %s of %03h: PSLVERR %0d, expected %0d", write ? "write" : "read", address,
                             slverr, expect_slverr));
    end else if (check_data && rdata !== expect_data) begin
      report_error($sformatf("APB read of %03h: %08h, expected %08h", address, rdata, expect_data));
    end
  endtask

  // COMMANDS
  task automatic raw_wait_not_busy(input int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      raw_apb_read(ADDR_STATUS, status);
      if (!status[1]) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        report_error("STATUS.BUSY did not clear");
        break;
      end
      pclk_cycles(4);
    end
  endtask

  task automatic raw_apply_config(input bit enable, input int pinned, input logic [31:0] base);
    logic [31:0] status;
    logic [31:0] value;
    raw_apb_write(ADDR_CTRL, {31'd0, enable});
    raw_apb_write(ADDR_PINNED, 32'(pinned));
    raw_apb_write(ADDR_NODE_BASE, base);
    open_window(base);
    $display("cycle %0d: APPLY enable %0d P %0d NODE_BASE %08h", cycle, enable, pinned, base);
    raw_apb_write(ADDR_COMMAND, COMMAND_APPLY);
    raw_wait_not_busy(4000, status);
    $display("cycle %0d: APPLY done", cycle);
    if (status[0] !== enable || int'(status[12:8]) != pinned) begin
      report_error($sformatf("STATUS %08h after APPLY of enable %0d, P %0d", status, enable, pinned));
    end
    raw_apb_read(ADDR_APPLIED_BASE, value);
    if (value !== base) begin
      report_error($sformatf("APPLIED_BASE %08h after APPLY of %08h", value, base));
    end
    applied_base = base;
    applied_enable = enable;
    applied_pinned = pinned;
    command_window = 0;
  endtask

  task automatic raw_run_command(input logic [31:0] command);
    logic [31:0] status;
    $display("cycle %0d: command %0d", cycle, command);
    raw_apb_write(ADDR_COMMAND, command);
    raw_wait_not_busy(20000, status);
    $display("cycle %0d: command %0d done", cycle, command);
  endtask

  // TRAFFIC CONTROL
  task automatic set_pool(input int port, input int first, input int count);
    pool_size[port] = count;
    for (int i = 0; i < count; i++) begin
      pool_treelet[port][i] = first + i;
    end
  endtask

  task automatic set_l1(input int gap_percent, input int ready_percent_value);
    fill_gap_percent = gap_percent;
    miss_ready_percent = ready_percent_value;
  endtask

  task automatic stop_traffic();
    random_percent[0] = 0;
    random_percent[1] = 0;
    fresh_every[0] = 0;
    fresh_every[1] = 0;
  endtask

  task automatic send(input int port, input logic [23:0] index, input logic [2:0] octant);
    directed[port].push_back({1'b0, octant, index});
  endtask

  // A timed request is for a resident node and must be answered within the hit latency.
  task automatic send_timed(input int port, input logic [23:0] index, input logic [2:0] octant);
    directed[port].push_back({1'b1, octant, index});
  endtask

  function automatic logic [23:0] node_of(input int treelet, input int local_node);
    return {19'(treelet), 5'(local_node)};
  endfunction

  function automatic bit port_quiet(input int port);
    return outstanding[port] == 0 && !req_valid[port] && directed[port].size() == 0;
  endfunction

  task automatic report_outstanding();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (scoreboard_active[p][t]) begin
          $display("  port %0d tag %0d index %06h accepted at cycle %0d still unanswered", p, t,
                   scoreboard_index[p][t], scoreboard_cycle[p][t]);
        end
      end
    end
  endtask

  task automatic raw_wait_port(input int port, input int limit, input string what);
    int waited;
    waited = 0;
    while (!port_quiet(port)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: port %0d still has %0d requests unanswered after %0d cycles", what, port,
                               outstanding[port] + directed[port].size() + int'(req_valid[port]), limit));
        report_outstanding();
        break;
      end
    end
  endtask

  // Stops new traffic, lets every response through and waits for every accepted request to be answered.
  task automatic raw_drain(input int limit, input string what);
    int waited;
    stop_traffic();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    fill_credit = -1;
    waited = 0;
    while (!port_quiet(0) || !port_quiet(1)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: %0d requests unanswered after %0d cycles", what,
                               outstanding[0] + outstanding[1], limit));
        report_outstanding();
        break;
      end
    end
    cycles(4);
  endtask

  task automatic wait_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (beats_delivered < count) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("fill beat %0d never taken (%0d so far)", count, beats_delivered));
        break;
      end
    end
  endtask

  function automatic int fresh_treelet();
    fresh_next++;
    return fresh_next - 1;
  endfunction

  // RESETS
  real apb_reset_asserted_ns;
  real core_release_due_ns;
  real apb_release_due_ns;

  // Asserts a reset away from the clock edges, at a random phase of the other clock.
  // With aligned set, the pulse starts the given delay after the next rising pclk edge.
  task automatic raw_core_reset_pulse(input real length_ns, input bit aligned, input real delay_ns);
    if (aligned) begin
      @(posedge pclk);
      #(delay_ns);
    end else begin
      @(negedge clk);
      #(clk_period * (0.1 + 0.3 * real'(random_below(100)) / 100.0));
    end
    core_release_due_ns = $realtime + length_ns;
    rst_n = 0;
    $display("core reset asserted at %0.3f ns for %0.1f ns", $realtime, length_ns);
    #(length_ns);
    rst_n = 1;
  endtask

  // With aligned set, the pulse starts the given delay after the next rising pclk edge.
  task automatic raw_apb_reset_pulse(input real length_ns, input bit aligned, input real delay_ns);
    if (aligned) begin
      @(posedge pclk);
      #(delay_ns);
    end else begin
      #(delay_ns);
      @(negedge pclk);
      #(PCLK_PERIOD * (0.1 + 0.3 * real'(random_below(100)) / 100.0));
    end
    apb_release_due_ns = $realtime + length_ns;
    presetn = 0;
    apb_reset_asserted_ns = $realtime;
    $display("APB reset asserted at %0.3f ns for %0.1f ns", $realtime, length_ns);
    #(length_ns);
    presetn = 1;
  endtask

  // RESET AGENTS
  // Reset pulses run in their own processes, so that a test can act while a reset is asserted.
  real core_pulse_length;
  bit  core_pulse_aligned;
  real core_pulse_delay;
  int  core_pulse_posted = 0;
  int  core_pulse_finished = 0;
  real apb_pulse_length;
  bit  apb_pulse_aligned;
  real apb_pulse_delay;
  int  apb_pulse_posted = 0;
  int  apb_pulse_finished = 0;

  initial begin : core_reset_agent
    forever begin
      wait (core_pulse_posted != core_pulse_finished);
      raw_core_reset_pulse(core_pulse_length, core_pulse_aligned, core_pulse_delay);
      core_pulse_finished++;
    end
  end

  initial begin : apb_reset_agent
    forever begin
      wait (apb_pulse_posted != apb_pulse_finished);
      raw_apb_reset_pulse(apb_pulse_length, apb_pulse_aligned, apb_pulse_delay);
      apb_pulse_finished++;
    end
  end

  task automatic start_core_reset(input real length_ns);
    core_pulse_length = length_ns;
    core_pulse_aligned = 0;
    core_pulse_posted++;
  endtask

  task automatic start_core_reset_at(input real length_ns, input real delay_ns);
    core_pulse_length = length_ns;
    core_pulse_aligned = 1;
    core_pulse_delay = delay_ns;
    core_pulse_posted++;
  endtask

  task automatic start_apb_reset(input real length_ns, input bit aligned, input real delay_ns);
    apb_pulse_length = length_ns;
    apb_pulse_aligned = aligned;
    apb_pulse_delay = delay_ns;
    apb_pulse_posted++;
  endtask

  task automatic wait_resets();
    wait (core_pulse_finished == core_pulse_posted && apb_pulse_finished == apb_pulse_posted);
  endtask

  task automatic core_reset_pulse(input real length_ns);
    start_core_reset(length_ns);
    wait_resets();
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    start_apb_reset(length_ns, 0, 0.0);
    wait_resets();
  endtask

  task automatic raw_check_apb_reset_values();
    raw_apb_expect(0, ADDR_ID, 0, 0, 1, BLOCK_ID);
    raw_apb_expect(0, ADDR_CTRL, 0, 0, 1, 32'h1);
    raw_apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'h0);
    raw_apb_expect(0, ADDR_NODE_BASE, 0, 0, 1, 32'h0);
  endtask

  task automatic raw_check_applied(input bit enable, input int pinned, input logic [31:0] base);
    logic [31:0] status;
    logic [31:0] value;
    raw_apb_read(ADDR_STATUS, status);
    if (status[0] !== enable || int'(status[12:8]) != pinned || status[1]) begin
      report_error($sformatf("STATUS %08h, expected enable %0d and P %0d, not busy", status, enable, pinned));
    end
    raw_apb_read(ADDR_APPLIED_BASE, value);
    if (value !== base) begin
      report_error($sformatf("APPLIED_BASE %08h, expected %08h", value, base));
    end
  endtask

  // COUNTERS
  task automatic raw_check_counters(input string what, input bit expect_no_replays);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] refills;
    logic [31:0] replays;
    raw_apb_read(ADDR_HITS, hits);
    raw_apb_read(ADDR_MISSES, misses);
    raw_apb_read(ADDR_REFILLS, refills);
    raw_apb_read(ADDR_REPLAYS, replays);
    $display("%s: HITS %0d MISSES %0d REFILLS %0d REPLAYS %0d, %0d requests and %0d treelet fetches seen",
             what, hits, misses, refills, replays, accepted_since_reset, refills_seen);
    if (hits + misses != 32'(accepted_since_reset)) begin
      report_error($sformatf("%s: HITS + MISSES = %0d, but %0d requests were looked up", what, hits + misses,
                             accepted_since_reset));
    end
    if (refills != 32'(refills_seen)) begin
      report_error($sformatf("%s: REFILLS = %0d, but %0d treelets were fetched", what, refills, refills_seen));
    end
    if (expect_no_replays && replays != 0) begin
      report_error($sformatf("%s: REPLAYS = %0d with rsp_ready always high", what, replays));
    end
  endtask

  // APB AGENT
  // Every access runs in this one process. Tests and sequences only post to it, which keeps each call small.
  bit          apb_post_write;
  logic [11:0] apb_post_address;
  logic [31:0] apb_post_wdata;
  bit          apb_post_in_reset = 0;   // start at the next edge even while presetn is low
  logic [31:0] apb_done_rdata;
  bit          apb_done_slverr;
  bit          apb_done_aborted;
  int          apb_posted = 0;
  int          apb_finished = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_post_write = write;
    apb_post_address = address;
    apb_post_wdata = wdata;
    apb_posted++;
    wait (apb_finished == apb_posted);
    rdata = apb_done_rdata;
    slverr = apb_done_slverr;
    aborted = apb_done_aborted;
  endtask

  initial begin : apb_agent
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    forever begin
      wait (apb_posted != apb_finished);
      agent_apb_access(apb_post_write, apb_post_address, apb_post_wdata, apb_post_in_reset, rdata, slverr,
                       aborted);
      apb_done_rdata = rdata;
      apb_done_slverr = slverr;
      apb_done_aborted = aborted;
      apb_finished++;
    end
  end

  // SEQUENCE AGENT
  localparam int STEP_APB_WRITE      = 1;
  localparam int STEP_APB_READ       = 2;
  localparam int STEP_APB_EXPECT     = 3;
  localparam int STEP_WAIT_NOT_BUSY  = 4;
  localparam int STEP_APPLY          = 5;
  localparam int STEP_COMMAND        = 6;
  localparam int STEP_WAIT_PORT      = 7;
  localparam int STEP_DRAIN          = 8;
  localparam int STEP_APB_RESET      = 9;
  localparam int STEP_APPLIED        = 10;
  localparam int STEP_COUNTERS       = 11;

  int          step_kind;
  logic [31:0] step_argument [6];
  string       step_text;
  logic [31:0] step_result;
  int          step_posted = 0;
  int          step_finished = 0;

  task automatic post_step(input int kind, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                           input logic [31:0] d, input logic [31:0] e, input logic [31:0] f, input string text);
    step_kind = kind;
    step_argument[0] = a;
    step_argument[1] = b;
    step_argument[2] = c;
    step_argument[3] = d;
    step_argument[4] = e;
    step_argument[5] = f;
    step_text = text;
    step_posted++;
    wait (step_finished == step_posted);
  endtask

  initial begin : sequence_agent
    logic [31:0] value;
    forever begin
      wait (step_posted != step_finished);
      value = 32'd0;
      case (step_kind)
        STEP_APB_WRITE:     raw_apb_write(step_argument[0][11:0], step_argument[1]);
        STEP_APB_READ:      raw_apb_read(step_argument[0][11:0], value);
        STEP_APB_EXPECT:    raw_apb_expect(step_argument[0][0], step_argument[1][11:0], step_argument[2],
                                           step_argument[3][0], step_argument[4][0], step_argument[5]);
        STEP_WAIT_NOT_BUSY: raw_wait_not_busy(int'(step_argument[0]), value);
        STEP_APPLY:         raw_apply_config(step_argument[0][0], int'(step_argument[1]), step_argument[2]);
        STEP_COMMAND:       raw_run_command(step_argument[0]);
        STEP_WAIT_PORT:     raw_wait_port(int'(step_argument[0]), int'(step_argument[1]), step_text);
        STEP_DRAIN:         raw_drain(int'(step_argument[0]), step_text);
        STEP_APB_RESET:     raw_check_apb_reset_values();
        STEP_APPLIED:       raw_check_applied(step_argument[0][0], int'(step_argument[1]), step_argument[2]);
        STEP_COUNTERS:      raw_check_counters(step_text, step_argument[0][0]);
        default:            report_error("bench: unknown sequence step");
      endcase
      step_result = value;
      step_finished++;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    post_step(STEP_APB_WRITE, 32'(address), data, 0, 0, 0, 0, "");
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    post_step(STEP_APB_READ, 32'(address), 0, 0, 0, 0, 0, "");
    data = step_result;
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit expect_slverr, input bit check_data, input logic [31:0] expect_data);
    post_step(STEP_APB_EXPECT, 32'(write), 32'(address), wdata, 32'(expect_slverr), 32'(check_data), expect_data,
              "");
  endtask

  task automatic wait_not_busy(input int limit, output logic [31:0] status);
    post_step(STEP_WAIT_NOT_BUSY, 32'(limit), 0, 0, 0, 0, 0, "");
    status = step_result;
  endtask

  task automatic apply_config(input bit enable, input int pinned, input logic [31:0] base);
    post_step(STEP_APPLY, 32'(enable), 32'(pinned), base, 0, 0, 0, "");
  endtask

  task automatic run_command(input logic [31:0] command);
    post_step(STEP_COMMAND, command, 0, 0, 0, 0, 0, "");
  endtask

  task automatic wait_port(input int port, input int limit, input string what);
    post_step(STEP_WAIT_PORT, 32'(port), 32'(limit), 0, 0, 0, 0, what);
  endtask

  task automatic drain(input int limit, input string what);
    post_step(STEP_DRAIN, 32'(limit), 0, 0, 0, 0, 0, what);
  endtask

  task automatic check_apb_reset_values();
    post_step(STEP_APB_RESET, 0, 0, 0, 0, 0, 0, "");
  endtask

  task automatic check_applied(input bit enable, input int pinned, input logic [31:0] base);
    post_step(STEP_APPLIED, 32'(enable), 32'(pinned), base, 0, 0, 0, "");
  endtask

  task automatic check_counters(input string what, input bit expect_no_replays);
    post_step(STEP_COUNTERS, 32'(expect_no_replays), 0, 0, 0, 0, 0, what);
  endtask

  // RUN LENGTHS
  function automatic real watchdog_ns(input string name);
    case (name)
      "workload": return 40000.0;
      "latency":  return 20000.0;
      "misses":   return 80000.0;
      "race":     return 80000.0;
      "pairs":    return 200000.0;
      "wake":     return 160000.0;
      "resets":   return 200000.0;
      "commands": return 80000.0;
      "stall":    return 120000.0;
      "apb":      return 40000.0;
      "apb_reset": return 240000.0;
      default:    return 80000.0;
    endcase
  endfunction

  function automatic logic [31:0] random_base();
    return random_word();
  endfunction

  task automatic wait_response_visible(input int port, input int limit, input string what);
    int waited;
    waited = 0;
    while (!rsp_valid[port]) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: no response on port %0d within %0d cycles", what, port, limit));
        break;
      end
    end
  endtask

  // WORKLOAD
  // Both ports offer a resident node every cycle. A second window adds one new treelet every 128 cycles, so that
  // a fill streams while the hits go on.
  task automatic test_workload();
    int  start_port [2];
    int  start_answered;
    int  start_beats;
    real rate;
    set_l1(0, 100);
    apply_config(1, 16, random_base());
    run_command(COMMAND_PRELOAD);
    for (int p = 0; p < 2; p++) begin
      set_pool(p, 0, 16);
      ready_mode[p] = 0;
      random_percent[p] = 100;
    end
    cycles(400);

    start_port[0] = answered_total[0];
    start_port[1] = answered_total[1];
    start_answered = answered_total[0] + answered_total[1];
    cycles(4000);
    rate = real'(answered_total[0] + answered_total[1] - start_answered) / 4000.0;
    $display("FIGURE hit_nodes_per_cycle %.3f", rate);
    $display("responses in the window: %0d on port 0, %0d on port 1", answered_total[0] - start_port[0],
             answered_total[1] - start_port[1]);

    // The ports take turns on a bank, so neither may fall far behind the other.
    for (int p = 0; p < 2; p++) begin
      if (10 * (answered_total[p] - start_port[p]) < 4 * (answered_total[0] + answered_total[1] - start_answered)) begin
        report_error($sformatf("port %0d got under 40%% of the responses with both ports offering", p));
      end
    end

    fresh_every[0] = 256;
    fresh_every[1] = 256;
    offers_made[1] = 128;
    cycles(800);
    start_answered = answered_total[0] + answered_total[1];
    start_beats = beats_delivered;
    cycles(4000);
    rate = real'(answered_total[0] + answered_total[1] - start_answered) / 4000.0;
    $display("FIGURE hit_nodes_per_cycle_fill %.3f", rate);
    $display("fill beats per cycle in that window %.3f", real'(beats_delivered - start_beats) / 4000.0);

    drain(20000, "workload");
    check_counters("workload", 1);

    // Resident hits on 24 managed treelets, loaded by misses, must meet the same rate, with neither port far behind.
    apply_config(1, 0, random_base());
    for (int i = 0; i < 24; i++) begin
      pool_treelet[0][i] = fresh_treelet();
      pool_treelet[1][i] = pool_treelet[0][i];
      send(i % 2, node_of(pool_treelet[0][i], random_below(32)), 3'(random_below(8)));
    end
    drain(20000, "workload, loading managed treelets");
    for (int p = 0; p < 2; p++) begin
      pool_size[p] = 24;
      ready_mode[p] = 0;
      random_percent[p] = 100;
    end
    cycles(400);
    start_port[0] = answered_total[0];
    start_port[1] = answered_total[1];
    start_answered = answered_total[0] + answered_total[1];
    cycles(2000);
    rate = real'(answered_total[0] + answered_total[1] - start_answered) / 2000.0;
    $display("managed resident hits: %.3f nodes a cycle, %0d on port 0, %0d on port 1", rate,
             answered_total[0] - start_port[0], answered_total[1] - start_port[1]);
    if (rate < 1.5) begin
      report_error($sformatf("%.3f nodes a cycle on resident managed treelets, under 1.5", rate));
    end
    for (int p = 0; p < 2; p++) begin
      if (10 * (answered_total[p] - start_port[p]) < 4 * (answered_total[0] + answered_total[1] - start_answered)) begin
        report_error($sformatf("port %0d got under 40%% of the managed resident hits", p));
      end
    end
    drain(20000, "workload, managed");
  endtask

  // LATENCY
  // Single requests and conflict-free pairs to resident nodes, each with the pipeline empty.
  task automatic test_latency();
    int          port;
    logic [23:0] first;
    logic [23:0] second;
    set_l1(0, 100);
    apply_config(1, 4, random_base());
    run_command(COMMAND_PRELOAD);
    cycles(20);
    latency_max = 0;
    latency_count = 0;
    for (int i = 0; i < 240; i++) begin
      first = node_of(random_below(4), random_below(32));
      if (i % 2 == 0) begin
        port = random_below(2);
        send(port, first, 3'(random_below(8)));
      end else begin
        second = node_of(random_below(4), random_below(32));
        while (second[1:0] == first[1:0]) begin
          second = node_of(random_below(4), random_below(32));
        end
        send(0, first, 3'(random_below(8)));
        send(1, second, 3'(random_below(8)));
      end
      wait_port(0, 100, "latency");
      wait_port(1, 100, "latency");
      cycles(1 + random_below(3));
    end
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_max > HIT_LATENCY) begin
      report_error($sformatf("resident conflict-free hit took %0d cycles, the interface gives %0d (limit %0d)",
                             latency_max, HIT_LATENCY, LATENCY_LIMIT));
    end
    drain(1000, "latency");
    check_counters("latency", 1);
  endtask

  // MISSES FROM COLD
  // More treelets than managed slots, with fill gaps and miss_ready backpressure.
  task automatic test_misses();
    int spread;
    int claimed [32];
    int mark;
    set_l1(30, 60);
    apply_config(1, 0, random_base());
    spread = 1 + random_below(10000);
    for (int p = 0; p < 2; p++) begin
      pool_size[p] = 48;
      pool_treelet[p][0] = 0;
      pool_treelet[p][1] = 32'h7FFFF;
      for (int i = 2; i < 48; i++) begin
        pool_treelet[p][i] = (i * 10007 + spread) % 32'h80000;
      end
      random_percent[p] = 40;
      ready_mode[p] = 1;
      ready_percent[p] = 90;
    end
    cycles(15000);
    drain(30000, "misses, 48 treelets in 32 slots");
    check_counters("misses, all managed", 0);

    set_l1(50, 40);
    apply_config(1, 27, random_base());
    for (int p = 0; p < 2; p++) begin
      pool_size[p] = 12;
      pool_treelet[p][0] = 3;
      pool_treelet[p][1] = 26;
      for (int i = 2; i < 12; i++) begin
        pool_treelet[p][i] = 100 + i;
      end
      random_percent[p] = 30;
      ready_mode[p] = 1;
      ready_percent[p] = 80;
    end
    cycles(8000);
    drain(30000, "misses, 12 treelets in 5 slots");
    check_counters("misses, five managed slots", 0);

    // victim order: with every managed slot resident and none referenced, new treelets take the oldest claims' slots
    set_l1(0, 100);
    apply_config(1, 0, random_base());
    for (int i = 0; i < 32; i++) begin
      claimed[i] = fresh_treelet();
      send(i % 2, node_of(claimed[i], random_below(32)), 3'(random_below(8)));
      drain(3000, "victim order, every slot claimed in turn");
    end
    for (int i = 0; i < 4; i++) begin
      send(i % 2, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      drain(3000, "victim order, four new treelets");
    end
    mark = fetch_treelet.size();
    for (int i = 4; i < 32; i++) begin
      send(i % 2, node_of(claimed[i], random_below(32)), 3'(random_below(8)));
    end
    drain(3000, "victim order, the 28 newer claims");
    for (int i = mark; i < fetch_treelet.size(); i++) begin
      report_error($sformatf("treelet %05h fetched again, but the four oldest claims had to be evicted first",
                             fetch_treelet[i]));
    end
    for (int i = 0; i < 4; i++) begin
      send(i % 2, node_of(claimed[i], random_below(32)), 3'(random_below(8)));
      drain(3000, "victim order, the four oldest claims");
      if (fetch_count(claimed[i]) != 2) begin
        report_error($sformatf("treelet %05h, one of the four oldest claims, was fetched %0d times, not again",
                               claimed[i], fetch_count(claimed[i])));
      end
    end
    check_counters("misses, victim order", 0);

    // victim order past a held slot
    // Slot 0 holds a reference when the turn reaches it, so the turn passes it. Slot 0 then waits for the turn to
    // come round again, although it holds the oldest claim.
    apply_config(1, 0, random_base());
    for (int i = 0; i < 32; i++) begin
      claimed[i] = fresh_treelet();
      send(i % 2, node_of(claimed[i], random_below(32)), 3'(random_below(8)));
      drain(3000, "victim order past a held slot, every slot claimed in turn");
    end
    ready_mode[0] = 2;
    send(0, node_of(claimed[0], random_below(32)), 3'(random_below(8)));
    wait_response_visible(0, 1000, "victim order past a held slot");
    send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    wait_port(1, 3000, "victim order, a new treelet beside the held slot");
    ready_mode[0] = 0;
    drain(3000, "victim order, the held slot released");
    send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    drain(3000, "victim order, a new treelet after the release");
    mark = fetch_treelet.size();
    send(0, node_of(claimed[0], random_below(32)), 3'(random_below(8)));
    for (int i = 3; i < 32; i++) begin
      send(i % 2, node_of(claimed[i], random_below(32)), 3'(random_below(8)));
    end
    drain(3000, "victim order, the claims in slots 0 and 3 to 31");
    for (int i = mark; i < fetch_treelet.size(); i++) begin
      report_error($sformatf("treelet %05h fetched again, but the turn had passed slot 0 and taken slots 1 and 2",
                             fetch_treelet[i]));
    end
    for (int i = 3; i < 32; i++) begin
      send(i % 2, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      drain(3000, "victim order, the turn through slots 3 to 31");
    end
    if (fetch_count(claimed[0]) != 1) begin
      report_error($sformatf("treelet %05h in slot 0 was evicted before the turn came round to it", claimed[0]));
    end
    send(0, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    drain(3000, "victim order, the turn back at slot 0");
    send(1, node_of(claimed[0], random_below(32)), 3'(random_below(8)));
    drain(3000, "victim order, the treelet of slot 0");
    if (fetch_count(claimed[0]) != 2) begin
      report_error($sformatf("treelet %05h in slot 0 was fetched %0d times, not again once the turn came round",
                             claimed[0], fetch_count(claimed[0])));
    end
    check_counters("misses, victim order past a held slot", 0);

    // alternate victim
    // The turn is at slot 28 when port 0 hits it in the cycle in which port 1 claims, so port 1 takes the
    // highest-numbered resident slot, 31, and slots 28 to 30 keep their treelets.
    apply_config(1, 28, random_base());
    for (int i = 0; i < 4; i++) begin
      claimed[i] = fresh_treelet();
      send(i % 2, node_of(claimed[i], random_below(32)), 3'(random_below(8)));
      drain(3000, "alternate victim, slots 28 to 31 claimed in turn");
    end
    cycles(1);
    send(0, node_of(claimed[0], random_below(32)), 3'(random_below(8)));
    send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    drain(3000, "alternate victim, a hit on slot 28 beside a claim");
    if (last_accept_cycle[0] != last_accept_cycle[1]) begin
      report_error($sformatf("bench: alternate victim, requests accepted in cycles %0d and %0d, not in one cycle",
                             last_accept_cycle[0], last_accept_cycle[1]));
    end
    mark = fetch_treelet.size();
    for (int i = 0; i < 3; i++) begin
      send(i % 2, node_of(claimed[i], random_below(32)), 3'(random_below(8)));
    end
    drain(3000, "alternate victim, the claims in slots 28 to 30");
    for (int i = mark; i < fetch_treelet.size(); i++) begin
      report_error($sformatf("treelet %05h fetched again, but the claim beside the hit on slot 28 had to take slot 31",
                             fetch_treelet[i]));
    end
    send(1, node_of(claimed[3], random_below(32)), 3'(random_below(8)));
    drain(3000, "alternate victim, the treelet of slot 31");
    if (fetch_count(claimed[3]) != 2) begin
      report_error($sformatf("treelet %05h in slot 31 was fetched %0d times, not again after the claim took its slot",
                             claimed[3], fetch_count(claimed[3])));
    end
    check_counters("misses, alternate victim", 0);
  endtask

  // THE RACE
  // Few managed slots shared by both ports, with responses held off in bursts so that woken rays wait to issue and
  // drop to replay while their slots would be the next victims.
  task automatic test_race();
    int resident_set [32];
    int claimed;
    int waited;
    set_l1(50, 50);
    apply_config(1, 28, random_base());
    set_pool(0, 28, 6);
    set_pool(1, 30, 6);
    for (int p = 0; p < 2; p++) begin
      random_percent[p] = 60;
    end
    ready_mode[0] = 3;
    burst_low[0] = 30;
    burst_high[0] = 12;
    ready_mode[1] = 1;
    ready_percent[1] = 50;
    cycles(10000);

    ready_mode[0] = 1;
    ready_percent[0] = 40;
    ready_mode[1] = 3;
    burst_low[1] = 40;
    burst_high[1] = 6;
    set_l1(10, 90);
    cycles(6000);
    drain(30000, "race, four managed slots");

    apply_config(1, 30, random_base());
    set_pool(0, 30, 4);
    set_pool(1, 30, 4);
    for (int p = 0; p < 2; p++) begin
      random_percent[p] = 50;
      ready_mode[p] = 3;
      burst_low[p] = 20;
      burst_high[p] = 10;
    end
    cycles(6000);
    drain(30000, "race, two managed slots");

    // Thirty-two treelets fit the 32 managed slots, so none may be evicted and each is fetched once.
    apply_config(1, 0, random_base());
    pool_treelet[0][0] = 0;
    for (int i = 1; i < 32; i++) begin
      pool_treelet[0][i] = fresh_treelet();
    end
    for (int p = 0; p < 2; p++) begin
      pool_size[p] = 32;
      for (int i = 0; i < 32; i++) begin
        pool_treelet[p][i] = pool_treelet[0][i];
      end
      random_percent[p] = 60;
      ready_mode[p] = 3;
      burst_low[p] = 25;
      burst_high[p] = 15;
    end
    set_l1(20, 80);
    cycles(9000);
    drain(30000, "race, 32 treelets in 32 slots");
    for (int i = 0; i < 32; i++) begin
      if (fetch_count(pool_treelet[0][i]) != 1) begin
        report_error($sformatf("treelet %05h fetched %0d times with every treelet fitting the managed slots",
                               pool_treelet[0][i], fetch_count(pool_treelet[0][i])));
      end
    end

    // Each of the 32 treelets in turn takes a request from both ports every cycle, so that references overlap on
    // every slot. Nothing may be fetched then.
    for (int i = 0; i < 32; i++) begin
      resident_set[i] = pool_treelet[0][i];
    end
    for (int i = 0; i < 32; i++) begin
      for (int p = 0; p < 2; p++) begin
        pool_size[p] = 1;
        pool_treelet[p][0] = resident_set[i];
        random_percent[p] = 100;
        ready_mode[p] = 3;
        burst_low[p] = 10;
        burst_high[p] = 10;
      end
      cycles(150);
    end
    drain(30000, "race, one treelet at a time");
    for (int i = 0; i < 32; i++) begin
      if (fetch_count(resident_set[i]) != 1) begin
        report_error($sformatf("treelet %05h fetched again while every treelet fits the managed slots",
                               resident_set[i]));
      end
    end

    // A port held off with a reference on one slot is far below its limit of M - 1 slots, so a miss of it on a new
    // treelet must still claim a slot and be fetched.
    for (int p = 0; p < 2; p++) begin
      ready_mode[p] = 2;
      send(p, node_of(resident_set[random_below(32)], random_below(32)), 3'(random_below(8)));
      wait_response_visible(p, 1000, "held port below its limit");
      claimed = fresh_treelet();
      send(p, node_of(claimed, random_below(32)), 3'(random_below(8)));
      waited = 0;
      while (fetch_count(claimed) == 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (fetch_count(claimed) == 0) begin
        report_error($sformatf("port %0d, held with one reference, did not claim a slot for a new treelet", p));
      end
      drain(5000, "held port below its limit");
    end

    // One port parks a full half of the park table on one treelet and holds its responses while the treelet
    // completes and its later requests hit, so that its references on that slot are at their most. The other port
    // then takes victims through every other managed slot.
    set_l1(0, 100);
    for (int held = 0; held < 2; held++) begin
      apply_config(1, 12, random_base());
      claimed = fresh_treelet();
      fill_credit = 0;
      ready_mode[held] = 2;
      for (int i = 0; i < 40; i++) begin
        send(held, node_of(claimed, i % 32), 3'(random_below(8)));
      end
      cycles(200);
      fill_credit = -1;
      cycles(300);
      for (int i = 0; i < 30; i++) begin
        send(1 - held, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      end
      wait_port(1 - held, 20000, "misses beside a slot with a full park half on it");
      ready_mode[held] = 0;
      drain(5000, "a full park half on one slot");
      if (fetch_count(claimed) != 1) begin
        report_error($sformatf("treelet %05h, held by port %0d with 40 requests, fetched %0d times", claimed, held,
                               fetch_count(claimed)));
      end
    end
    set_l1(20, 80);

    // Forty treelets in 32 slots, with references held on both ports.
    for (int p = 0; p < 2; p++) begin
      pool_size[p] = 40;
      for (int i = 0; i < 32; i++) begin
        pool_treelet[p][i] = resident_set[i];
      end
      random_percent[p] = 60;
      ready_mode[p] = 3;
      burst_low[p] = 25;
      burst_high[p] = 15;
      for (int i = 32; i < 40; i++) begin
        pool_treelet[p][i] = 300 + i;
      end
      random_percent[p] = 60;
    end
    cycles(9000);
    drain(30000, "race, 40 treelets in 32 slots");
    check_counters("race", 0);
  endtask

  // BOTH PORTS MISSING IN ONE CYCLE
  task automatic expect_same_cycle(input string what);
    if (last_accept_cycle[0] != last_accept_cycle[1]) begin
      $display("NOTE %s: requests accepted in cycles %0d and %0d, not in one cycle", what, last_accept_cycle[0],
               last_accept_cycle[1]);
    end
  endtask

  // The later request must be accepted exactly gap cycles after the earlier one, or the case was not driven.
  task automatic expect_spacing(input int first_port, input int gap, input string what);
    longint spacing;
    spacing = last_accept_cycle[1 - first_port] - last_accept_cycle[first_port];
    if (spacing != longint'(gap)) begin
      report_error($sformatf("bench: %s, requests accepted %0d cycles apart instead of %0d", what, spacing, gap));
    end
  endtask

  // Two treelets that differ in one bit alone and were never fetched. They stay below the fresh treelets.
  task automatic near_treelets(input int bit_index, output int clear, output int set);
    int value;
    do begin
      value = 32'h20000 | random_below(32'h20000);
      clear = value & ~(1 << bit_index);
      set = value | (1 << bit_index);
    end while (fetch_count(clear) != 0 || fetch_count(set) != 0);
  endtask

  // CLAIMS IN TURN
  // One port streams misses on 40 new treelets, so its claims keep the refill queue full. At cycle 30 the other port
  // misses once, on a treelet of its own, with five more requests on it behind. That miss may wait for the four
  // queued treelets and one more claim of the streaming port, so at most five other treelets start between its
  // acceptance and its own first line request.
  task automatic claim_turn_phase(input int stream, input int first_streamed, input int single, output int started,
                                  output longint answered_at);
    int          other;
    int          mark;
    int          position;
    int          streamed_before;
    int          single_before;
    int          first_node;
    longint      start;
    longint      accepted_at;
    logic [24:0] first_key;
    string       what;
    other = 1 - stream;
    what = $sformatf("claim turn, port %0d streaming", stream);
    set_l1(0, 100);
    core_reset_pulse(RESET_NS);
    cycles(12);

    // 40 misses on the streaming port from cycle 0
    mark = fetch_treelet.size();
    streamed_before = accepted_total[stream];
    single_before = accepted_total[other];
    start = cycle + 1;
    for (int i = 0; i < 40; i++) begin
      send(stream, node_of(first_streamed + i, random_below(32)), 3'(random_below(8)));
    end
    cycles(30);

    // one miss and five requests behind it from cycle 30
    first_node = random_below(32);
    for (int i = 0; i < 6; i++) begin
      send(other, node_of(single, (first_node + i) % 32), 3'(random_below(8)));
    end
    cycles(2);

    // the edge that ends cycle 30 takes the miss
    accepted_at = last_accept_cycle[other];
    if (accepted_total[other] != single_before + 1 || accepted_at != start + 31) begin
      report_error($sformatf("bench: %s, the miss offered at cycle 30 was not accepted at once", what));
    end
    if (accepted_total[stream] - streamed_before >= 40) begin
      report_error($sformatf("bench: %s, every streamed request was accepted before the miss", what));
    end

    // 41 treelets of 160 beats at one beat a cycle take 6,560 cycles of fill. The limit adds half of that for the
    // line requests and the claims between treelets.
    drain(10000, what);

    position = -1;
    for (int i = mark; i < fetch_treelet.size(); i++) begin
      if (fetch_treelet[i] == single && position < 0) begin
        position = i;
      end
    end
    started = 0;
    for (int i = mark; i < position; i++) begin
      if (fetch_cycle[i] >= accepted_at) begin
        started++;
      end
    end
    if (position < 0) begin
      report_error($sformatf("%s: treelet %0d of port %0d never fetched", what, single, other));
    end else if (started > 5) begin
      report_error($sformatf("%s: %0d other treelets started between port %0d's miss on treelet %0d and its first line request, more than 5",
                             what, started, other, single));
    end
    for (int i = 0; i < 40; i++) begin
      if (fetch_count(first_streamed + i) != 1) begin
        report_error($sformatf("%s: treelet %0d fetched %0d times", what, first_streamed + i,
                               fetch_count(first_streamed + i)));
      end
    end
    if (fetch_count(single) != 1) begin
      report_error($sformatf("%s: treelet %0d fetched %0d times", what, single, fetch_count(single)));
    end
    first_key = {1'(other), node_of(single, first_node)};
    answered_at = response_cycle.exists(first_key) ? response_cycle[first_key] - start : -1;
    check_counters(what, 1);
  endtask

  task automatic test_pairs();
    int          first;
    int          second;
    int          held_a;
    int          held_b;
    int          turn;              // port that claims at the next meeting on different treelets
    int          turn_treelet;
    int          other_treelet;
    int          started [2];
    longint      answered_at [2];
    logic [23:0] hit_index [2];
    logic [31:0] base;
    base = random_base();
    set_l1(20, 80);
    apply_config(1, 0, base);

    // same treelet
    for (int i = 0; i < 4; i++) begin
      first = fresh_treelet();
      cycles(1);
      send(0, node_of(first, random_below(32)), 3'(random_below(8)));
      send(1, node_of(first, random_below(32)), 3'(random_below(8)));
      drain(3000, "both ports missing one treelet");
      expect_same_cycle("same treelet");
      if (fetch_count(first) != 1) begin
        report_error($sformatf("treelet %05h missed by both ports in one cycle was fetched %0d times", first,
                               fetch_count(first)));
      end
    end

    check_counters("pairs, same treelet", 0);

    // different treelets, claims in turn
    // Rounds 0 to 4 follow one core reset and rounds 5 and 6 another, which must give the turn back to port 0 after
    // five meetings left it with port 1. Requests accepted in different cycles do not meet, so such a round keeps the
    // bench's turn and fails as not driven.
    for (int i = 0; i < 7; i++) begin
      if (i == 0 || i == 5) begin
        core_reset_pulse(RESET_NS);
        cycles(12);
        apply_config(1, 0, base);
        turn = 0;
      end
      first = fresh_treelet();
      second = fresh_treelet();
      cycles(1);
      send(0, node_of(first, random_below(32)), 3'(random_below(8)));
      send(1, node_of(second, random_below(32)), 3'(random_below(8)));
      drain(3000, "both ports missing two treelets");
      turn_treelet = turn ? second : first;
      other_treelet = turn ? first : second;
      if (fetch_count(first) != 1 || fetch_count(second) != 1) begin
        report_error($sformatf("treelets %05h and %05h fetched %0d and %0d times", first, second,
                               fetch_count(first), fetch_count(second)));
      end
      if (last_accept_cycle[0] != last_accept_cycle[1]) begin
        report_error($sformatf("bench: different treelets, round %0d, requests accepted in cycles %0d and %0d, not in one cycle",
                               i, last_accept_cycle[0], last_accept_cycle[1]));
      end else begin
        if (fetch_count(first) == 1 && fetch_count(second) == 1 &&
            fetch_position(turn_treelet) > fetch_position(other_treelet)) begin
          report_error($sformatf("different treelets, round %0d: port %0d's treelet %05h fetched before port %0d's %05h, whose turn it was",
                                 i, 1 - turn, other_treelet, turn, turn_treelet));
        end
        turn = 1 - turn;
      end
    end

    // one victim left: each port holds a response on one of three managed slots
    apply_config(1, 29, base);
    for (int same = 0; same < 2; same++) begin
      ready_mode[0] = 2;
      ready_mode[1] = 2;
      held_a = fresh_treelet();
      send(0, node_of(held_a, random_below(32)), 3'(random_below(8)));
      wait_response_visible(0, 3000, "one victim");
      held_b = fresh_treelet();
      send(1, node_of(held_b, random_below(32)), 3'(random_below(8)));
      wait_response_visible(1, 3000, "one victim");
      first = fresh_treelet();
      second = same ? first : fresh_treelet();
      cycles(1);
      send(0, node_of(first, random_below(32)), 3'(random_below(8)));
      send(1, node_of(second, random_below(32)), 3'(random_below(8)));
      cycles(800);
      if (!same && fetch_count(first) + fetch_count(second) > 1) begin
        report_error($sformatf("both %05h and %05h fetched while the other two slots hold unanswered requests",
                               first, second));
      end
      drain(5000, "one victim");
      if (fetch_count(first) != 1 || fetch_count(second) != 1) begin
        report_error($sformatf("one victim: treelets %05h and %05h fetched %0d and %0d times", first, second,
                               fetch_count(first), fetch_count(second)));
      end
    end

    // claim forwarding: the later port's request reaches the lookup up to three cycles after the other port's claim,
    // on the claimed treelet or on one that differs from it in a single bit, which in the same cycle is the pair's
    // own compare
    set_l1(0, 100);
    apply_config(1, 0, base);
    for (int gap = 1; gap <= 3; gap++) begin
      for (int port = 0; port < 2; port++) begin
        first = fresh_treelet();
        cycles(1);
        send(port, node_of(first, random_below(32)), 3'(random_below(8)));
        cycles(gap);
        send(1 - port, node_of(first, random_below(32)), 3'(random_below(8)));
        drain(3000, "one treelet, a claim ahead");
        expect_spacing(port, gap, "one treelet, a claim ahead");
        if (fetch_count(first) != 1) begin
          report_error($sformatf("treelet %05h claimed by port %0d and requested by port %0d %0d cycles later was fetched %0d times",
                                 first, port, 1 - port, gap, fetch_count(first)));
        end
      end
    end
    for (int gap = 0; gap <= 3; gap++) begin
      for (int bit_index = 0; bit_index < 19; bit_index++) begin
        for (int order = 0; order < 4; order++) begin
          near_treelets(bit_index, first, second);
          if (order[1]) begin
            held_a = first;
            first = second;
            second = held_a;
          end
          cycles(1);
          send(order[0], node_of(first, random_below(32)), 3'(random_below(8)));
          cycles(gap);
          send(!order[0], node_of(second, random_below(32)), 3'(random_below(8)));
          drain(3000, "near treelets, a claim ahead");
          expect_spacing(order[0], gap, "near treelets, a claim ahead");
          if (fetch_count(first) != 1 || fetch_count(second) != 1) begin
            report_error($sformatf("treelets %05h and %05h (bit %0d) %0d cycles apart fetched %0d and %0d times", first,
                                   second, bit_index, gap, fetch_count(first), fetch_count(second)));
          end
        end
      end
    end

    // a hit right behind a miss keeps the hit latency, also when both ports miss one treelet in one cycle
    apply_config(1, 4, base);
    run_command(COMMAND_PRELOAD);
    for (int i = 0; i < 12; i++) begin
      first = fresh_treelet();
      hit_index[0] = node_of(random_below(4), random_below(32));
      hit_index[1] = node_of(random_below(4), random_below(32));
      while (hit_index[1][1:0] == hit_index[0][1:0]) begin
        hit_index[1] = node_of(random_below(4), random_below(32));
      end
      fill_credit = 0;
      cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (i % 3 == 0 || i % 3 == port + 1) begin
          send(port, node_of(first, random_below(32)), 3'(random_below(8)));
          send_timed(port, hit_index[port], 3'(random_below(8)));
        end
      end
      cycles(40);
      fill_credit = -1;
      drain(3000, "hits behind a miss");
      if (fetch_count(first) != 1) begin
        report_error($sformatf("treelet %05h fetched %0d times", first, fetch_count(first)));
      end
    end
    set_l1(20, 80);

    // nearly full park table: nothing completes while both ports keep missing, in pairs of new treelets too
    apply_config(1, 0, base);
    for (int same = 0; same < 2; same++) begin
      fill_credit = 0;
      first = fresh_treelet();
      second = same ? first : fresh_treelet();
      for (int i = 0; i < 80; i++) begin
        if (i % 5 == 4) begin
          send(0, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
          send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
        end else begin
          send(0, node_of(first, random_below(32)), 3'(random_below(8)));
          send(1, node_of(second, random_below(32)), 3'(random_below(8)));
        end
      end
      cycles(600);
      fill_credit = -1;
      drain(60000, "nearly full park table");
    end
    check_counters("pairs", 0);

    // one port streaming misses against a single miss
    claim_turn_phase(0, 10000, 90000, started[1], answered_at[1]);
    claim_turn_phase(1, 10040, 90001, started[0], answered_at[0]);
    $display("claim turn: port 1's miss after %0d other treelets, answered at cycle %0d; port 0's miss after %0d, answered at cycle %0d",
             started[1], answered_at[1], started[0], answered_at[0]);
  endtask

  // FRESH BYPASS
  // A ray that parks in the cycle before its treelet completes is woken from the park table's bypass register,
  // since its entry is written only at the end of that cycle. The other port claims the treelets, and the rays
  // placed below the new one in its port's half wait for a treelet fetched later, so the new ray is the first woken
  // entry. With a take, one woken ray waits below them, held by the port's output, and is taken in the cycle of
  // completion. For entry 0 three woken rays fill entries 0 to 2, and the new ray takes entry 0 once it is freed.
  int fresh_misses;

  task automatic fresh_bypass_case(input int port, input int position, input bit with_take);
    int          other;
    int          woken_treelet;
    int          filling_treelet;
    int          later_treelet;
    int          woken_rays;
    int          beats;
    int          start_beats;
    int          release_at;
    logic [23:0] woken_index;
    logic [23:0] hit_index;
    logic [24:0] new_key;
    logic [24:0] hit_key;
    logic [24:0] woken_key;
    int          hit_latency;
    longint      answer_gap;
    other = 1 - port;
    woken_treelet = fresh_treelet();
    filling_treelet = fresh_treelet();
    later_treelet = fresh_treelet();
    woken_rays = with_take ? (position == 0 ? 3 : 1) : 0;

    // held port, one hit in its output register
    if (with_take) begin
      ready_mode[port] = 2;
      send(port, node_of(0, random_below(32)), 3'(random_below(8)));
      wait_response_visible(port, 100, "fresh bypass, held port");
      send(other, node_of(woken_treelet, random_below(32)), 3'(random_below(8)));
      fresh_misses++;
    end
    fill_credit = 0;
    send(other, node_of(filling_treelet, 4 * random_below(8) + 1 + random_below(3)), 3'(random_below(8)));
    fresh_misses++;
    cycles(12);

    // Woken rays stay off bank 3, which the last row write takes. Parked rays use node 31 and octant 7, so that
    // their entry data differs from the new ray's in as many bits as possible.
    for (int i = 0; i < woken_rays; i++) begin
      woken_index = node_of(woken_treelet, 4 * (2 * i + random_below(2)) + random_below(3));
      send(port, woken_index, 3'(random_below(8)));
    end
    for (int i = woken_rays; i < position; i++) begin
      send(port, node_of(later_treelet, 31), 3'd7);
    end
    fresh_misses += woken_rays > position ? woken_rays : position;
    cycles(position + 20);

    beats = with_take ? 319 : 159;
    start_beats = beats_delivered;
    fill_credit = beats;
    wait_beats(start_beats + beats, 3000);
    cycles(6);

    // The new ray is offered two cycles before the last beat, which makes its lookup the last one that parks, and a
    // hit follows right behind it. The held port is released one cycle after the beat, so that the woken ray below
    // is taken in the cycle of completion, or one cycle before the beat when three woken rays are taken in turn.
    release_at = position == 0 ? 1 : 3;
    for (int i = 0; i <= 3; i++) begin
      if (i == 0) begin
        hit_index = node_of(filling_treelet, 1 + random_below(31));
        send(port, node_of(filling_treelet, 0), 3'd0);
        send(port, hit_index, 3'(random_below(8)));
        fresh_misses++;
      end
      if (i == 2) begin
        fill_credit = 1;
      end
      if (with_take && i == release_at) begin
        ready_mode[port] = 0;
      end
      cycles(1);
    end
    ready_mode[port] = 0;
    drain(3000, $sformatf("fresh bypass, port %0d entry %0d", port, position));

    // Woken reads issue ahead of hits, so the hit behind the new ray waits exactly one cycle for it, and with a take
    // the woken ray below is answered in the cycle before the new one. Otherwise the case was not built.
    new_key = {1'(port), node_of(filling_treelet, 0)};
    hit_key = {1'(port), hit_index};
    woken_key = {1'(port), woken_index};
    hit_latency = response_latency.exists(hit_key) ? response_latency[hit_key] : -1;
    if (hit_latency != HIT_LATENCY + 1) begin
      report_error($sformatf("bench: fresh bypass, port %0d entry %0d: hit behind the new ray after %0d, not %0d",
                             port, position, hit_latency, HIT_LATENCY + 1));
    end
    if (with_take && response_cycle.exists(new_key) && response_cycle.exists(woken_key)) begin
      answer_gap = response_cycle[new_key] - response_cycle[woken_key];
      if (answer_gap != 1) begin
        report_error($sformatf("bench: fresh bypass, port %0d entry %0d: new ray %0d cycles after the woken ray",
                               port, position, answer_gap));
      end
    end
    if (fetch_count(filling_treelet) != 1 || (with_take && fetch_count(woken_treelet) != 1) ||
        (position > woken_rays && fetch_count(later_treelet) != 1)) begin
      report_error($sformatf("fresh bypass, port %0d entry %0d: a treelet was not fetched exactly once", port,
                             position));
    end
  endtask

  // WAKE AROUND COMPLETION, FIRST MISS AFTER RESET, FLUSH AND APPLY
  task automatic test_wake();
    int          treelet;
    int          port;
    int          start_beats;
    int          fill_at;
    int          probe_at;
    longint      offset;
    string       offsets;
    int          earlier;
    logic [31:0] base;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    base = random_base();
    set_l1(0, 100);
    apply_config(1, 0, base);

    // a lookup aimed at each cycle around the last beat of a treelet
    offsets = "";
    for (int d = -8; d <= 10; d++) begin
      treelet = fresh_treelet();
      start_beats = beats_delivered;
      fill_credit = 159;
      send(0, node_of(treelet, random_below(32)), 3'(random_below(8)));
      wait_beats(start_beats + 159, 3000);
      cycles(6);
      fill_at = d < 0 ? -d : 0;
      probe_at = d > 0 ? d : 0;
      port = (d + 8) % 2;
      for (int i = 0; i <= fill_at || i <= probe_at; i++) begin
        if (i == fill_at) begin
          fill_credit = 1;
        end
        if (i == probe_at) begin
          send(port, node_of(treelet, 31), 3'(random_below(8)));
          if (d >= -3 && d <= 3) begin
            send(1 - port, node_of(treelet, 28 + random_below(3)), 3'(random_below(8)));
          end
        end
        cycles(1);
      end
      wait_beats(start_beats + 160, 3000);
      drain(3000, "wake around completion");
      offset = last_accept_cycle[port] - last_treelet_done;
      offsets = {offsets, $sformatf(" %0d", offset)};
    end
    $display("lookups accepted at these cycles from the last fill beat:%s", offsets);

    // fresh bypass at every entry
    // Entries are driven from 27 down, so that each one still holds an earlier ray's data when the new ray takes it.
    apply_config(1, 1, base);
    run_command(COMMAND_PRELOAD);
    apb_read(ADDR_MISSES, misses_before);
    fresh_misses = 0;
    for (int port = 0; port < 2; port++) begin
      for (int with_take = 0; with_take < 2; with_take++) begin
        for (int position = 27; position >= 0; position--) begin
          fresh_bypass_case(port, position, with_take[0]);
        end
      end
    end
    apb_read(ADDR_MISSES, misses_after);
    $display("fresh bypass: 112 cases, %0d lookups parked, %0d expected", misses_after - misses_before, fresh_misses);
    if (misses_after - misses_before != 32'(fresh_misses)) begin
      report_error($sformatf("fresh bypass: %0d lookups parked, %0d placed to park in the last cycle before completion",
                             misses_after - misses_before, fresh_misses));
    end

    // first miss after a core reset, with the request offered during the reset
    start_core_reset(RESET_NS);
    wait (!rst_n);
    #(RESET_NS / 2.0);
    send(0, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    send(1, node_of(random_below(32'h60000), random_below(32)), 3'(random_below(8)));
    wait_resets();
    drain(3000, "first miss after a core reset");

    // first miss after FLUSH, and a treelet that was resident before it
    apply_config(1, 2, base);
    earlier = fresh_treelet();
    send(0, node_of(earlier, random_below(32)), 3'(random_below(8)));
    drain(3000, "before FLUSH");
    run_command(COMMAND_FLUSH);
    send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    send(0, node_of(earlier, random_below(32)), 3'(random_below(8)));
    drain(3000, "first miss after FLUSH");
    if (fetch_count(earlier) != 2) begin
      report_error($sformatf("treelet %05h fetched %0d times, expected again after FLUSH", earlier,
                             fetch_count(earlier)));
    end

    // first miss after APPLY, from the new base
    apply_config(1, 2, random_base());
    send(0, node_of(earlier, random_below(32)), 3'(random_below(8)));
    send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    drain(3000, "first miss after APPLY");
    if (fetch_count(earlier) != 3) begin
      report_error($sformatf("treelet %05h fetched %0d times, expected again after APPLY", earlier,
                             fetch_count(earlier)));
    end

    // first miss after an APB reset
    apb_reset_pulse(RESET_NS);
    send(0, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
    drain(3000, "first miss after an APB reset");
    check_counters("wake", 1);
  endtask

  // RESETS
  // Starts each round from random traffic, then each reset alone and both together at the minimum length, with
  // a request and an APB access waiting for the first cycle after each.
  task automatic random_traffic();
    int pinned;
    pinned = random_below(9);
    set_l1(random_below(60), 40 + random_below(61));
    apply_config(1, pinned, random_base());
    if (pinned > 0 && chance(50)) begin
      run_command(COMMAND_PRELOAD);
    end
    for (int p = 0; p < 2; p++) begin
      pool_size[p] = 10;
      for (int i = 0; i < 10; i++) begin
        pool_treelet[p][i] = (i < 3 && pinned > 0) ? random_below(pinned) : 200 + random_below(40);
      end
      random_percent[p] = 20 + random_below(80);
      ready_mode[p] = random_below(4) == 2 ? 0 : random_below(4);
      ready_percent[p] = 30 + random_below(70);
      burst_low[p] = 1 + random_below(30);
      burst_high[p] = 1 + random_below(30);
    end
  endtask

  task automatic core_access_during_reset(input int kind);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    realtime     started;
    started = $realtime;
    case (kind)
      0: apb_access(0, ADDR_STATUS, 32'd0, rdata, slverr, aborted);
      1: apb_access(1, ADDR_COMMAND, COMMAND_APPLY, rdata, slverr, aborted);
      default: apb_access(0, ADDR_HITS, 32'd0, rdata, slverr, aborted);
    endcase
    if (!rst_n) begin
      if (aborted || !slverr || rdata !== 32'd0) begin
        report_error($sformatf("core register access during a core reset: slverr %0d data %08h", slverr, rdata));
      end
    end else begin
      $display("NOTE core register access started at %0.1f ns finished after the reset", started);
    end
  endtask

  task automatic first_apb_access_after_core_reset();
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    wait (rst_n);
    apb_access(0, ADDR_STATUS, 32'd0, rdata, slverr, aborted);
    if (aborted) begin
      report_error("first APB access after a core reset did not complete");
    end else if (!slverr && rdata !== 32'h1) begin
      report_error($sformatf("STATUS %08h in the first access after a core reset", rdata));
    end
  endtask

  task automatic offer_during_reset();
    send(0, node_of(200 + random_below(40), random_below(32)), 3'(random_below(8)));
    send(1, node_of(random_below(32'h60000), random_below(32)), 3'(random_below(8)));
  endtask

  // The first request after a core reset is offered in the first cycle after the release, on bank 0. It is
  // accepted at edge 5, or at edge 6 when the release falls close to an edge.
  task automatic request_after_core_reset(input string what);
    int accepted_before;
    int waited;
    accepted_before = accepted_total[0];
    send(0, node_of(fresh_treelet(), {3'(random_below(8)), 2'b00}), 3'(random_below(8)));
    waited = 0;
    while (accepted_total[0] == accepted_before && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (accepted_total[0] == accepted_before) begin
      report_error($sformatf("%s: request offered after the core reset not accepted within 20 cycles", what));
    end else if (last_accept_cycle[0] > core_release_cycle + 5) begin
      report_error($sformatf("%s: request offered in the first cycle after the core reset accepted at edge %0d",
                             what, last_accept_cycle[0] - core_release_cycle + 1));
    end
  endtask

  // The first APB access after a core reset starts in the first pclk cycle after the release. The core may still
  // be in reset then (PSLVERR and data 0), or out of it with the reset values.
  task automatic status_after_core_reset(input string what);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(0, ADDR_STATUS, 32'd0, rdata, slverr, aborted);
    if (aborted || (slverr && rdata !== 32'd0) || (!slverr && rdata !== 32'h1)) begin
      report_error($sformatf("%s: first STATUS read after the core reset gave %08h, PSLVERR %0d", what, rdata,
                             slverr));
    end
  endtask

  // Posts an access whose setup phase begins at the given pclk edge after the release of the reset now asserted.
  // At edge 0 the master starts while the reset is still asserted, so the agent must not wait for presetn then.
  task automatic access_at_edge(input bit core, input int start_edge, input bit write, input logic [11:0] address,
                                input logic [31:0] wdata, output logic [31:0] rdata, output bit slverr,
                                output bit aborted);
    real release_ns;
    if (core) begin
      wait (!rst_n);
    end else begin
      wait (!presetn);
    end
    release_ns = core ? core_release_due_ns : apb_release_due_ns;
    if (start_edge == 0) begin
      @(posedge pclk);
      while ($realtime + 2.0 * PCLK_PERIOD <= release_ns) begin
        @(posedge pclk);
      end
    end else begin
      if (core) begin
        wait (rst_n);
      end else begin
        wait (presetn);
      end
      pclk_cycles(start_edge - 1);
    end
    apb_post_in_reset = !core && start_edge == 0;
    apb_access(write, address, wdata, rdata, slverr, aborted);
    apb_post_in_reset = 0;
  endtask

  // The core monitor samples rst_n at the clk edge itself, so a core reset that asserts or releases in the same
  // picosecond as a clk edge races with it. The sweep below moves such a pulse 25 ps later until it is clear.
  function automatic bit near_clk_edge(input real at_ns);
    longint phase_ps;
    phase_ps = (longint'($rtoi(at_ns * 1000.0 + 0.5)) - longint'($rtoi(clk_offset_ns * 1000.0 + 0.5))) %
               longint'(period_ps);
    return phase_ps < 10 || phase_ps > longint'(period_ps) - 10 ||
           (phase_ps > longint'(clk_half_ps) - 10 && phase_ps < longint'(clk_half_ps) + 10);
  endfunction

  task automatic test_resets();
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    logic [31:0] staged_base;
    int          staged_pinned;
    int          answered_before;
    int          start_beats;
    int          cut_at [6];
    int          treelet;
    int          accepted_before;
    string       outcome;
    logic [11:0] core_read [7];
    logic [11:0] address;
    real         delay;

    for (int round = 0; round < 3; round++) begin
      random_traffic();
      cycles(500 + random_below(2500));

      // core reset alone
      staged_base = random_base();
      staged_pinned = 1 + random_below(30);
      apb_write(ADDR_PINNED, 32'(staged_pinned));
      apb_write(ADDR_NODE_BASE, staged_base);
      start_core_reset(RESET_NS);
      wait (!rst_n);
      #(5.0);
      offer_during_reset();
      #(10.0);
      core_access_during_reset(round);
      first_apb_access_after_core_reset();
      wait_resets();
      cycles(20);
      check_applied(1, 0, 32'd0);
      apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'(staged_pinned));
      apb_expect(0, ADDR_NODE_BASE, 0, 0, 1, staged_base);
      apb_expect(0, ADDR_HITS, 0, 0, 0, 0);
      cycles(200 + random_below(800));

      // APB reset alone, cutting an access
      answered_before = answered_total[0] + answered_total[1];
      start_apb_reset(RESET_NS, 0, PCLK_PERIOD * real'(1 + random_below(3)));
      apb_access(0, ADDR_MISSES, 32'd0, rdata, slverr, aborted);
      wait_resets();
      apb_expect(0, ADDR_STATUS, 0, 0, 1, 32'h1);
      check_apb_reset_values();
      check_applied(1, 0, 32'd0);
      cycles(200 + random_below(800));
      if (random_percent[0] > 0 && ready_mode[0] == 0 && answered_total[0] + answered_total[1] == answered_before) begin
        report_error("no response after an APB reset alone");
      end

      // both resets together
      start_core_reset(RESET_NS);
      start_apb_reset(RESET_NS, 0, real'(random_below(30000)) / 1000.0);
      wait (!rst_n);
      #(5.0);
      offer_during_reset();
      wait_resets();
      apb_expect(0, ADDR_ID, 0, 0, 1, BLOCK_ID);
      cycles(20);
      check_apb_reset_values();
      check_applied(1, 0, 32'd0);
      cycles(200 + random_below(500));
      drain(30000, "after the resets");
      check_counters("resets", 0);
    end

    // core reset while a refill is owed, then refills whose data is checked
    cut_at = '{0, 3, 27, 80, 150, 159};
    for (int k = 0; k < 6; k++) begin
      set_l1(random_below(50), 50 + random_below(51));
      apply_config(1, 0, random_base());
      start_beats = beats_delivered;
      send(0, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      if (cut_at[k] == 0) begin
        while (refills_seen == 0 || run_position < 5) begin
          cycles(1);
        end
      end else begin
        wait_beats(start_beats + cut_at[k], 3000);
      end
      core_reset_pulse(RESET_NS);
      cycles(10);
      apply_config(1, 0, random_base());
      send(0, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      send(1, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      drain(5000, "refills after a core reset mid-refill");
      send(0, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      drain(5000, "refills after a core reset mid-refill");
    end

    // core reset in each cycle of a read on bank 0, from its acceptance to its response, then a request in the first
    // cycle after the release
    set_l1(0, 100);
    for (int k = 0; k < 10; k++) begin
      treelet = fresh_treelet();
      send(0, node_of(treelet, {3'(random_below(8)), 2'b00}), 3'(random_below(8)));
      drain(3000, "core reset during a read, the treelet fetched");
      accepted_before = accepted_total[0];
      cycles(1);
      send(0, node_of(treelet, {3'(random_below(8)), 2'b00}), 3'(random_below(8)));
      while (accepted_total[0] == accepted_before) begin
        cycles(1);
      end
      cycles(k);
      start_core_reset(RESET_NS);
      wait_resets();
      request_after_core_reset($sformatf("core reset %0d cycles into a read", k));
      drain(3000, "core reset during a read, the request after it");
    end

    // core reset across an APPLY write, in 1 ns steps
    set_l1(20, 80);
    apply_config(1, 3, random_base());
    set_pool(1, 300, 4);
    random_percent[1] = 20;
    outcome = "";
    for (int step = 0; step < 60; step++) begin
      staged_pinned = 4 + random_below(27);
      staged_base = random_base();
      apb_write(ADDR_PINNED, 32'(staged_pinned));
      apb_write(ADDR_NODE_BASE, staged_base);
      open_window(staged_base);
      start_core_reset_at(RESET_NS, real'(step) + 0.25);
      apb_access(1, ADDR_COMMAND, COMMAND_APPLY, rdata, slverr, aborted);
      if (aborted) begin
        report_error($sformatf("offset %0d ns: COMMAND write cut by a core reset did not finish", step));
      end
      outcome = {outcome, slverr ? "e" : "k"};
      if (core_pulse_finished == core_pulse_posted) begin
        report_error($sformatf("bench: offset %0d ns, the COMMAND write finished after the core reset", step));
      end
      wait_resets();
      fork
        request_after_core_reset($sformatf("core reset %0d ns into an APPLY write", step));
        status_after_core_reset($sformatf("core reset %0d ns into an APPLY write", step));
      join
      cycles(20);
      check_applied(1, 0, 32'd0);
      apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'(staged_pinned));
      apb_expect(0, ADDR_NODE_BASE, 0, 0, 1, staged_base);
      apply_config(1, 3, random_base());
      cycles(20);
    end
    $display("core reset offsets 0 to 59 ns into an APPLY write: %s (k completed, e PSLVERR)", outcome);
    drain(10000, "core reset during commands");
    check_counters("core reset during commands", 0);

    // first cycles of service, a core register read at edges 0 to 3 after releases at 20 phases of pclk
    core_read = '{ADDR_STATUS, ADDR_APPLIED_BASE, ADDR_HITS, ADDR_MISSES, ADDR_REFILLS, ADDR_REPLAYS, ADDR_COMMAND};
    for (int start_edge = 0; start_edge < 4; start_edge++) begin
      outcome = "";
      for (int phase = 0; phase < 20; phase++) begin
        address = core_read[(phase + start_edge) % 7];
        @(posedge pclk);
        delay = 0.125 + 0.25 * real'(phase);
        while (near_clk_edge($realtime + PCLK_PERIOD + delay) ||
               near_clk_edge($realtime + PCLK_PERIOD + delay + RESET_NS)) begin
          delay += 0.025;
        end
        start_core_reset_at(RESET_NS, delay);
        access_at_edge(1, start_edge, 0, address, 32'd0, rdata, slverr, aborted);
        if (aborted || (!slverr && rdata !== (address == ADDR_STATUS ? 32'h1 : 32'h0))) begin
          report_error($sformatf("read of %s at edge %0d after a core reset: %08h, PSLVERR %0d",
                                 register_name(address), start_edge, rdata, slverr));
        end
        outcome = {outcome, slverr ? "e" : "k"};
        wait_resets();
        cycles(20);
      end
      $display("core register read at edge %0d after 20 core reset releases: %s (k served, e PSLVERR)", start_edge,
               outcome);
    end
    check_service(SERVICE_CORE_RESET);
  endtask

  // COMMANDS UNDER TRAFFIC
  task automatic test_commands();
    int          pinned;
    int          mark;
    int          expected_next;
    logic [31:0] status;
    logic [31:0] base;
    pinned = 4;
    set_l1(30, 70);
    apply_config(1, pinned, random_base());
    run_command(COMMAND_PRELOAD);
    for (int p = 0; p < 2; p++) begin
      pool_size[p] = 12;
      for (int i = 0; i < 12; i++) begin
        pool_treelet[p][i] = i < 4 ? i : 100 + i + 4 * p;
      end
      random_percent[p] = 50;
      ready_mode[p] = 3;
      burst_low[p] = 12;
      burst_high[p] = 20;
    end
    for (int i = 0; i < 10; i++) begin
      cycles(300 + random_below(700));
      case (i % 5)
        0: begin
          pinned = 2 + random_below(5);
          apply_config(1, pinned, random_base());
        end
        1: run_command(COMMAND_PRELOAD);
        2: run_command(COMMAND_FLUSH);
        3: begin
          apply_config(0, pinned, applied_base);
          cycles(100);
          apply_config(1, pinned, applied_base);
        end
        default: apply_config(1, pinned, random_base());
      endcase
    end
    drain(30000, "commands under traffic");
    check_counters("commands", 0);

    // a pinned treelet requested after APPLY and before PRELOAD
    base = random_base();
    apply_config(1, 8, base);
    fill_credit = 0;
    mark = fetch_treelet.size();
    send(0, node_of(3, random_below(32)), 3'(random_below(8)));
    cycles(200);
    apb_write(ADDR_COMMAND, COMMAND_PRELOAD);
    pclk_cycles(20);
    apb_read(ADDR_STATUS, status);
    if (!status[1]) begin
      report_error("PRELOAD not busy while the pinned treelet it waits for is still owed");
    end
    fill_credit = -1;
    wait_not_busy(20000, status);
    drain(5000, "pinned treelet before PRELOAD");
    if (fetch_treelet.size() != mark + 9 || fetch_treelet[mark] != 3) begin
      report_error($sformatf("%0d fetches after APPLY of P = 8, expected treelet 3 and then 0 to 7",
                             fetch_treelet.size() - mark));
    end else begin
      expected_next = 0;
      for (int i = mark + 1; i < mark + 9; i++) begin
        if (fetch_treelet[i] != expected_next) begin
          report_error($sformatf("PRELOAD fetched treelet %0d where %0d was due", fetch_treelet[i],
                                 expected_next));
        end
        expected_next++;
      end
    end
    mark = fetch_treelet.size();
    for (int i = 0; i < 40; i++) begin
      send(i % 2, node_of(random_below(8), random_below(32)), 3'(random_below(8)));
    end
    drain(3000, "pinned treelets after PRELOAD");
    if (fetch_treelet.size() != mark) begin
      report_error("a pinned treelet was fetched again after PRELOAD had completed");
    end
  endtask

  // ONE PORT HELD OFF
  // With only two or three managed slots, one port's responses are held while the other port misses treelet
  // after treelet. The other port must keep being answered.
  task automatic stall_phase(input int held, input int pinned, input int held_treelets);
    int      other;
    longint  started;
    other = 1 - held;
    apply_config(1, pinned, random_base());
    ready_mode[held] = 2;
    for (int i = 0; i < held_treelets; i++) begin
      send(held, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      send(held, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      cycles(200);
    end
    for (int i = 0; i < 5; i++) begin
      started = cycle;
      send(other, node_of(fresh_treelet(), random_below(32)), 3'(random_below(8)));
      send(other, node_of(random_below(32'h60000), random_below(32)), 3'(random_below(8)));
      wait_port(other, 3000, $sformatf("port %0d missing while port %0d is held (P = %0d)", other, held, pinned));
      $display("port %0d miss %0d answered after %0d cycles with port %0d held", other, i, cycle - started, held);
    end
    ready_mode[held] = 0;
    drain(10000, "after the held port is released");
  endtask

  // One port's responses are held off in long bursts while the other port's misses take victims in turn through all
  // 32 managed slots, so that each slot comes up as a victim while the held port still reads it.
  task automatic rotation_phase(input int held, input int pinned, input int treelets);
    int other;
    other = 1 - held;
    apply_config(1, pinned, random_base());
    set_l1(0, 100);
    pool_size[held] = treelets;
    pool_size[other] = treelets;
    for (int i = 0; i < treelets; i++) begin
      pool_treelet[held][i] = fresh_treelet();
      pool_treelet[other][i] = pool_treelet[held][i];
    end
    random_percent[held] = 80;
    ready_mode[held] = 3;
    burst_low[held] = 300;
    burst_high[held] = 8;
    random_percent[other] = 30;
    fresh_every[other] = 8;
    ready_mode[other] = 0;
    cycles(12000);
    drain(30000, $sformatf("victims in turn with port %0d held in bursts, P = %0d", held, pinned));
  endtask

  // PORT 1 HOLDING SLOTS OF ONE PARITY
  // With P = 0 every slot is managed and the bench follows which treelet each slot holds. Port 1 holds references on
  // a group of slots of one parity, so that the neighbour s ^ 1 of each held slot s has none of port 1's references,
  // while port 0's new treelets take victims in turn past every slot of the group.
  localparam int HELD_GROUP = 6;   // slots held by port 1 at a time

  int slot_treelet [32];
  int last_claimed;

  task automatic read_lookups(output int hits, output int misses);
    logic [31:0] value;
    apb_read(ADDR_HITS, value);
    hits = int'(value);
    apb_read(ADDR_MISSES, value);
    misses = int'(value);
  endtask

  task automatic held_group_phase(input int first, input int count);
    int     held [$];
    bit     is_held [32];
    bit     passed [32];
    int     skipped [$];
    int     claim_slot [$];
    int     claim_treelet [$];
    int     next;
    int     mark;
    int     hits_before;
    int     misses_before;
    int     hits_after;
    int     misses_after;
    string  text;

    // group and the claims that take the turn past it
    // A held slot is passed only by a claim of a slot after it, so the last claim lies beyond the group.
    for (int i = 0; i < 32; i++) begin
      is_held[i] = 0;
      passed[i] = 0;
    end
    for (int i = 0; i < count; i++) begin
      held.push_back(first + 2 * i);
      is_held[first + 2 * i] = 1;
    end
    next = last_claimed;
    while (1) begin
      bit done;
      done = 1;
      foreach (held[i]) begin
        done = done && passed[held[i]];
      end
      if (done) begin
        break;
      end
      next = (next + 1) % 32;
      if (is_held[next]) begin
        skipped.push_back(next);
      end else begin
        claim_slot.push_back(next);
        claim_treelet.push_back(fresh_treelet());
        foreach (skipped[i]) begin
          passed[skipped[i]] = 1;
        end
        skipped.delete();
      end
    end
    text = "";
    foreach (held[i]) begin
      text = {text, $sformatf(" %0d", held[i])};
    end
    $display("cycle %0d: port 1 holds slots%s, port 0 claims %0d treelets from slot %0d to %0d", cycle, text,
             claim_slot.size(), claim_slot[0], claim_slot[claim_slot.size() - 1]);

    // Port 1 asks for the first slot twice, since its first response waits in the foot register and is not read
    // from the bank again.
    read_lookups(hits_before, misses_before);
    mark = fetch_treelet.size();
    ready_mode[1] = 2;
    send(1, node_of(slot_treelet[held[0]], random_below(32)), 3'(random_below(8)));
    foreach (held[i]) begin
      send(1, node_of(slot_treelet[held[i]], random_below(32)), 3'(random_below(8)));
    end
    cycles(60);
    read_lookups(hits_after, misses_after);
    if (hits_after - hits_before != count + 1 || misses_after != misses_before || fetch_treelet.size() != mark ||
        !rsp_valid[1]) begin
      report_error($sformatf("port 1 holding slots%s: %0d hits and %0d misses of %0d requests, %0d fetches",
                             text, hits_after - hits_before, misses_after - misses_before, count + 1,
                             fetch_treelet.size() - mark));
    end

    // port 0 claims past the group
    foreach (claim_treelet[i]) begin
      send(0, node_of(claim_treelet[i], random_below(32)), 3'(random_below(8)));
    end
    wait_port(0, 400 * claim_treelet.size(), $sformatf("port 0 claiming past slots%s held by port 1", text));
    if (fetch_treelet.size() != mark + claim_treelet.size()) begin
      report_error($sformatf("port 1 holding slots%s: %0d treelets fetched, %0d claimed", text,
                             fetch_treelet.size() - mark, claim_treelet.size()));
    end else begin
      foreach (claim_treelet[i]) begin
        if (fetch_treelet[mark + i] != claim_treelet[i]) begin
          report_error($sformatf("port 1 holding slots%s: fetch %0d was treelet %05h, claim %0d was %05h", text,
                                 i, fetch_treelet[mark + i], i, claim_treelet[i]));
        end
      end
    end

    // each held response must carry its own node
    ready_mode[1] = 0;
    wait_port(1, 1000, $sformatf("port 1 released after holding slots%s", text));
    foreach (claim_slot[i]) begin
      slot_treelet[claim_slot[i]] = claim_treelet[i];
    end
    last_claimed = claim_slot[claim_slot.size() - 1];
  endtask

  task automatic held_parity_phase();
    int mark;
    apply_config(1, 0, random_base());
    set_l1(0, 100);

    // every slot invalid, so the claims take slots 0 to 31 in order
    mark = fetch_treelet.size();
    for (int i = 0; i < 32; i++) begin
      slot_treelet[i] = fresh_treelet();
      send(0, node_of(slot_treelet[i], random_below(32)), 3'(random_below(8)));
    end
    wait_port(0, 8000, "held slots, every slot claimed in turn");
    for (int i = 0; i < 32; i++) begin
      if (mark + i >= fetch_treelet.size() || fetch_treelet[mark + i] != slot_treelet[i]) begin
        report_error($sformatf("held slots: fetch %0d after APPLY was not treelet %05h of slot %0d", i,
                               slot_treelet[i], i));
        break;
      end
    end
    last_claimed = 31;

    for (int parity = 0; parity < 2; parity++) begin
      for (int first = parity; first < 32; first += 2 * HELD_GROUP) begin
        held_group_phase(first, first + 2 * HELD_GROUP <= 32 ? HELD_GROUP : (32 - first + 1) / 2);
      end
    end

    // every slot must still hold the treelet that the bench placed in it
    mark = fetch_treelet.size();
    for (int i = 0; i < 32; i++) begin
      send(i % 2, node_of(slot_treelet[i], random_below(32)), 3'(random_below(8)));
    end
    drain(3000, "held slots, the treelets of all 32 slots");
    for (int i = mark; i < fetch_treelet.size(); i++) begin
      report_error($sformatf("held slots: treelet %05h fetched again, but every slot's treelet was to be resident",
                             fetch_treelet[i]));
    end
  endtask

  task automatic test_stall();
    set_l1(10, 90);
    stall_phase(0, 30, 2);
    stall_phase(1, 30, 2);
    stall_phase(0, 29, 3);
    stall_phase(1, 29, 3);
    rotation_phase(1, 16, 8);
    rotation_phase(0, 16, 8);
    rotation_phase(1, 0, 20);
    rotation_phase(0, 0, 20);
    held_parity_phase();
    check_counters("stall", 0);
  endtask

  // REGISTERS AND APB
  task automatic test_apb();
    logic [31:0] status;
    logic [31:0] value;
    logic [11:0] bad_address [8];
    logic [31:0] bad_command [4];
    logic [11:0] read_only [6];
    logic [31:0] base;

    // reset values
    check_apb_reset_values();
    apb_expect(0, ADDR_STATUS, 0, 0, 1, 32'h1);
    apb_expect(0, ADDR_APPLIED_BASE, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_HITS, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_MISSES, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_REFILLS, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_REPLAYS, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_COMMAND, 0, 0, 1, 32'h0);

    // staged registers
    apb_expect(1, ADDR_CTRL, 32'hFFFFFFFE, 0, 0, 0);
    apb_expect(0, ADDR_CTRL, 0, 0, 1, 32'h0);
    apb_expect(1, ADDR_CTRL, 32'hFFFFFFFF, 0, 0, 0);
    apb_expect(0, ADDR_CTRL, 0, 0, 1, 32'h1);
    apb_expect(1, ADDR_NODE_BASE, 32'hA5A5A5A5, 0, 0, 0);
    apb_expect(0, ADDR_NODE_BASE, 0, 0, 1, 32'hA5A5A5A5);
    apb_expect(1, ADDR_NODE_BASE, 32'h5A5A5A5A, 0, 0, 0);
    apb_expect(0, ADDR_NODE_BASE, 0, 0, 1, 32'h5A5A5A5A);
    apb_expect(1, ADDR_PINNED, 32'd30, 0, 0, 0);
    apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'd30);
    apb_expect(1, ADDR_PINNED, 32'd31, 1, 0, 0);
    apb_expect(1, ADDR_PINNED, 32'd32, 1, 0, 0);
    apb_expect(1, ADDR_PINNED, 32'hFFFFFFFF, 1, 0, 0);
    apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'd30);
    apb_expect(1, ADDR_PINNED, 32'd0, 0, 0, 0);
    apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'd0);
    apb_expect(1, ADDR_ID, ~BLOCK_ID, 1, 0, 0);
    apb_expect(0, ADDR_ID, 0, 0, 1, BLOCK_ID);

    // addresses that are not listed
    bad_address = '{12'h01C, 12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011};
    foreach (bad_address[i]) begin
      apb_expect(0, bad_address[i], 0, 1, 1, 32'h0);
      apb_expect(1, bad_address[i], 32'hFFFFFFFF, 1, 0, 0);
    end
    apb_expect(0, ADDR_ID, 0, 0, 1, BLOCK_ID);
    apb_expect(0, ADDR_CTRL, 0, 0, 1, 32'h1);
    apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_NODE_BASE, 0, 0, 1, 32'h5A5A5A5A);
    check_applied(1, 0, 32'h0);

    // bad command values
    bad_command = '{32'd0, 32'd4, 32'd7, 32'hFFFFFFFF};
    apb_write(ADDR_PINNED, 32'd5);
    foreach (bad_command[i]) begin
      apb_expect(1, ADDR_COMMAND, bad_command[i], 1, 0, 0);
    end
    pclk_cycles(10);
    check_applied(1, 0, 32'h0);

    // counters from a known sequence
    set_l1(0, 100);
    base = random_base();
    apply_config(1, 2, base);
    run_command(COMMAND_PRELOAD);
    for (int i = 0; i < 20; i++) begin
      send(i % 2, node_of(random_below(2), random_below(32)), 3'(random_below(8)));
    end
    drain(2000, "counters, hits");
    for (int i = 0; i < 3; i++) begin
      int treelet;
      treelet = fresh_treelet();
      send(i % 2, node_of(treelet, random_below(32)), 3'(random_below(8)));
      drain(3000, "counters, misses");
      send(1 - i % 2, node_of(treelet, random_below(32)), 3'(random_below(8)));
      drain(3000, "counters, hits after misses");
    end
    check_counters("counters", 1);
    apb_expect(0, ADDR_HITS, 0, 0, 1, 32'd23);
    apb_expect(0, ADDR_MISSES, 0, 0, 1, 32'd3);
    apb_expect(0, ADDR_REFILLS, 0, 0, 1, 32'd5);
    apb_expect(0, ADDR_COMMAND, 0, 0, 1, 32'h0);

    // writes to read-only core registers
    read_only = '{ADDR_STATUS, ADDR_APPLIED_BASE, ADDR_HITS, ADDR_MISSES, ADDR_REFILLS, ADDR_REPLAYS};
    foreach (read_only[i]) begin
      apb_read(read_only[i], value);
      apb_expect(1, read_only[i], ~value, 1, 0, 0);
      apb_expect(0, read_only[i], 0, 0, 1, value);
    end
    check_applied(1, 2, base);

    // responses dropped to replay
    ready_mode[0] = 2;
    for (int i = 0; i < 8; i++) begin
      send(0, node_of(random_below(2), random_below(32)), 3'(random_below(8)));
    end
    cycles(60);
    drain(2000, "replays");
    apb_read(ADDR_REPLAYS, value);
    if (value == 0 || value > 64) begin
      report_error($sformatf("REPLAYS %0d after eight hits behind a held response", value));
    end
    check_counters("counters after replays", 0);

    // a command while BUSY
    fill_credit = 0;
    apb_write(ADDR_COMMAND, COMMAND_PRELOAD);
    apb_read(ADDR_STATUS, status);
    if (!status[1]) begin
      report_error("STATUS.BUSY clear while PRELOAD waits for its fill");
    end
    apb_expect(1, ADDR_COMMAND, COMMAND_FLUSH, 1, 0, 0);
    apb_expect(1, ADDR_COMMAND, COMMAND_APPLY, 1, 0, 0);
    apb_expect(1, ADDR_COMMAND, COMMAND_PRELOAD, 1, 0, 0);
    fill_credit = -1;
    wait_not_busy(20000, status);
    check_applied(1, 2, base);

    // ENABLE applied as 0 holds both ports off
    random_percent[0] = 30;
    random_percent[1] = 30;
    set_pool(0, 0, 2);
    set_pool(1, 0, 2);
    cycles(100);
    apply_config(0, 2, base);
    cycles(200);
    apply_config(1, 2, base);
    drain(3000, "ENABLE");

    // core registers during a core reset, APB registers kept
    apb_write(ADDR_PINNED, 32'd9);
    start_core_reset(400.0);
    wait (!rst_n);
    #(20.0);
    apb_expect(0, ADDR_STATUS, 0, 1, 1, 32'h0);
    apb_expect(1, ADDR_COMMAND, COMMAND_APPLY, 1, 0, 0);
    apb_expect(0, ADDR_HITS, 0, 1, 1, 32'h0);
    apb_expect(0, ADDR_APPLIED_BASE, 0, 1, 1, 32'h0);
    apb_expect(0, ADDR_ID, 0, 0, 1, BLOCK_ID);
    apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'd9);
    if (rst_n) begin
      report_error("bench: the core reset ended before the accesses inside it");
    end
    wait_resets();
    cycles(20);
    check_applied(1, 0, 32'h0);
    apb_expect(0, ADDR_HITS, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_REFILLS, 0, 0, 1, 32'h0);
    apb_expect(0, ADDR_NODE_BASE, 0, 0, 1, base);
    apb_expect(0, ADDR_PINNED, 0, 0, 1, 32'd9);

    // APB reset keeps the applied configuration
    apply_config(1, 9, base ^ 32'h00FF00FF);
    apb_reset_pulse(RESET_NS);
    check_apb_reset_values();
    check_applied(1, 9, base ^ 32'h00FF00FF);
    check_counters("apb", 1);

    // every register and unlisted address judged for wait states
    check_judged(ADDR_ID);
    check_judged(ADDR_CTRL);
    check_judged(ADDR_PINNED);
    check_judged(ADDR_NODE_BASE);
    check_judged(ADDR_COMMAND);
    foreach (read_only[i]) begin
      check_judged(read_only[i]);
    end
    foreach (bad_address[i]) begin
      check_judged(bad_address[i]);
    end
    check_classes();
  endtask

  // APB RESET DURING A COMMAND TRANSFER
  // The reset is swept in 0.25 ns steps over the COMMAND write and the handshake behind it. The new ENABLE, P and
  // NODE_BASE differ from the applied ones in every bit, and neither P nor the base is zero, so that a mixture or the
  // reset values match neither set.
  localparam int   APB_RESET_STEPS = 192;
  localparam real  APB_RESET_STEP_NS = 0.25;

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    logic [31:0] status;
    logic [31:0] value;
    bit          new_enable;
    int          new_pinned;
    logic [31:0] new_base;
    real         setup_edge_ns;
    real         offset_ns;
    bit          early;
    int          early_steps;
    int          taken;
    int          dropped;
    bit          first_slverr;
    bit          first_aborted;
    string       outcome;
    bit          first_write [8];
    logic [11:0] first_address [8];
    logic [31:0] first_data [8];
    set_l1(20, 80);
    new_base = random_base();
    while (new_base == 32'd0 || new_base == 32'hFFFFFFFF) begin
      new_base = random_base();
    end
    apply_config(1, 10, new_base);
    set_pool(1, 300, 4);
    random_percent[1] = 20;
    taken = 0;
    dropped = 0;
    early_steps = 0;
    outcome = "";
    for (int step = 0; step < APB_RESET_STEPS; step++) begin
      new_enable = !applied_enable;
      new_pinned = applied_pinned ^ 5'h1F;
      new_base = ~applied_base;
      apb_write(ADDR_CTRL, {31'd0, new_enable});
      apb_write(ADDR_PINNED, 32'(new_pinned));
      apb_write(ADDR_NODE_BASE, new_base);
      open_window(new_base);
      offset_ns = 0.15 + APB_RESET_STEP_NS * real'(step);
      start_apb_reset(RESET_NS, 1, offset_ns);
      apb_access(1, ADDR_COMMAND, COMMAND_APPLY, rdata, slverr, aborted);
      setup_edge_ns = apb_setup_edge_ns;
      if (apb_pulse_finished == apb_pulse_posted) begin
        report_error($sformatf("bench: offset %0.2f ns, the COMMAND write finished after the APB reset", offset_ns));
      end
      wait_resets();

      // A reset that asserts no later than two clk periods after the edge that samples the setup phase reaches the
      // core's copy of presetn before the capture's three-cycle check has passed, so the command must be dropped.
      early = apb_reset_asserted_ns <= setup_edge_ns + 2.0 * clk_period;
      early_steps += int'(early);

      // The first access starts in the first pclk cycle after the release. The core was never in reset, so a read
      // of STATUS finishes without PSLVERR, with the old or the new ENABLE and P.
      apb_access(0, ADDR_STATUS, 32'd0, value, first_slverr, first_aborted);
      if (first_aborted || first_slverr ||
          !((value[0] == applied_enable && int'(value[12:8]) == applied_pinned) ||
            (value[0] == new_enable && int'(value[12:8]) == new_pinned))) begin
        report_error($sformatf("offset %0.2f ns: first STATUS read after the APB reset gave %08h, PSLVERR %0d",
                               offset_ns, value, first_slverr));
      end
      check_apb_reset_values();
      wait_not_busy(4000, status);
      apb_read(ADDR_APPLIED_BASE, value);
      if (status[0] == new_enable && int'(status[12:8]) == new_pinned && value === new_base) begin
        taken++;
        outcome = {outcome, "n"};
        if (early) begin
          report_error($sformatf("offset %0.2f ns: command applied, but the APB reset came %0.3f ns after the setup edge",
                                 offset_ns, apb_reset_asserted_ns - setup_edge_ns));
        end
        applied_base = new_base;
        applied_pinned = new_pinned;
        applied_enable = new_enable;
      end else if (status[0] == applied_enable && int'(status[12:8]) == applied_pinned && value === applied_base) begin
        dropped++;
        outcome = {outcome, "o"};
        if (!aborted && !slverr) begin
          report_error($sformatf("offset %0.2f ns: COMMAND write completed but the core kept the old values",
                                 offset_ns));
        end
      end else begin
        outcome = {outcome, "x"};
        report_error($sformatf("offset %0.2f ns: core applied a mixture, STATUS %08h APPLIED_BASE %08h (old %0d, P %0d, base %08h, new %0d, P %0d, base %08h)",
                               offset_ns, status, value, applied_enable, applied_pinned, applied_base, new_enable,
                               new_pinned, new_base));
        applied_base = value;
        applied_pinned = int'(status[12:8]);
        applied_enable = status[0];
      end
      command_window = 0;
      cycles(50);
    end
    $display("APB reset offsets 0.15 to %0.2f ns in %0.2f ns steps: %s (n new, o old), %0d applied, %0d dropped",
             0.15 + APB_RESET_STEP_NS * real'(APB_RESET_STEPS - 1), APB_RESET_STEP_NS, outcome, taken, dropped);
    $display("%0d resets asserted within two clk periods of the setup edge", early_steps);
    if (early_steps == 0) begin
      report_error("bench: no APB reset asserted within two clk periods of the setup edge");
    end
    if (!applied_enable) begin
      apply_config(1, applied_pinned, applied_base);
    end
    drain(10000, "APB reset during commands");

    // first cycles of service, an APB register access at edges 0 to 3 after releases at eight phases of pclk
    first_write = '{0, 0, 0, 0, 1, 1, 1, 0};
    first_address = '{ADDR_ID, ADDR_CTRL, ADDR_PINNED, ADDR_NODE_BASE, ADDR_CTRL, ADDR_PINNED, ADDR_NODE_BASE, ADDR_ID};
    first_data = '{BLOCK_ID, 32'h1, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, BLOCK_ID};
    for (int start_edge = 0; start_edge < 4; start_edge++) begin
      for (int phase = 0; phase < 8; phase++) begin
        start_apb_reset(RESET_NS, 1, 0.125 + 0.6 * real'(phase));
        access_at_edge(0, start_edge, first_write[phase], first_address[phase], first_data[phase], rdata, slverr,
                       aborted);
        if (aborted || slverr || (!first_write[phase] && rdata !== first_data[phase])) begin
          report_error($sformatf("access %0d to %s at edge %0d after an APB reset: %08h, PSLVERR %0d, aborted %0d",
                                 phase, register_name(first_address[phase]), start_edge, rdata, slverr, aborted));
        end
        wait_resets();
        pclk_cycles(4);
      end
    end
    check_service(SERVICE_APB_RESET);
  endtask

  // PROTOCOL COUNTEREXAMPLES
  // Each case drives the stimulus of one counterexample of the slot protocol models, in the order given there.
  task automatic held_port_case(input int gap, input string what);
    int      first;
    int      second;
    int      third;
    core_reset_pulse(RESET_NS);
    ready_mode[0] = 2;
    cycles(12);
    apply_config(1, 30, random_base());
    first = fresh_treelet();
    second = fresh_treelet();
    third = fresh_treelet();
    send(1, node_of(first, random_below(32)), 3'(random_below(8)));
    wait_port(1, 3000, what);
    send(0, node_of(second, random_below(32)), 3'(random_below(8)));
    wait_response_visible(0, 3000, what);
    cycles(gap);
    send(0, node_of(first, random_below(32)), 3'(random_below(8)));
    cycles(gap);
    send(1, node_of(third, random_below(32)), 3'(random_below(8)));
    wait_port(1, 3000, $sformatf("%s: port 1 miss with port 0 held", what));
    ready_mode[0] = 0;
    drain(5000, what);
  endtask

  task automatic test_protocol();
    int          first;
    int          second;
    int          held_a;
    int          held_b;
    int          start_beats;
    int          fill_at;
    int          probe_at;
    logic [31:0] base;
    logic [31:0] status;
    base = random_base();
    set_l1(20, 80);

    // DR-1: both ports miss one new treelet in the first cycle after a core reset
    core_reset_pulse(RESET_NS);
    cycles(12);
    first = fresh_treelet();
    send(0, node_of(first, random_below(32)), 3'(random_below(8)));
    send(1, node_of(first, random_below(32)), 3'(random_below(8)));
    drain(3000, "DR-1 one treelet");
    expect_same_cycle("DR-1 one treelet");
    if (fetch_count(first) != 1) begin
      report_error($sformatf("DR-1: treelet %05h fetched %0d times", first, fetch_count(first)));
    end

    // DR-1: two new treelets and one free slot, the other two filling with parked rays
    apply_config(1, 29, base);
    fill_credit = 0;
    held_a = fresh_treelet();
    held_b = fresh_treelet();
    send(0, node_of(held_a, random_below(32)), 3'(random_below(8)));
    send(1, node_of(held_b, random_below(32)), 3'(random_below(8)));
    cycles(100);
    first = fresh_treelet();
    second = fresh_treelet();
    send(0, node_of(first, random_below(32)), 3'(random_below(8)));
    send(1, node_of(second, random_below(32)), 3'(random_below(8)));
    cycles(300);
    fill_credit = -1;
    drain(5000, "DR-1 two treelets, one free slot");
    if (fetch_count(first) != 1 || fetch_count(second) != 1) begin
      report_error($sformatf("DR-1: treelets %05h and %05h fetched %0d and %0d times", first, second,
                             fetch_count(first), fetch_count(second)));
    end

    // DR-2: port 0 parks on a treelet, port 1's lookup swept across its completion
    apply_config(1, 0, base);
    set_l1(0, 100);
    for (int d = -5; d <= 6; d++) begin
      first = fresh_treelet();
      start_beats = beats_delivered;
      fill_credit = 159;
      send(0, node_of(first, random_below(32)), 3'(random_below(8)));
      wait_beats(start_beats + 159, 3000);
      cycles(6);
      fill_at = d < 0 ? -d : 0;
      probe_at = d > 0 ? d : 0;
      for (int i = 0; i <= fill_at || i <= probe_at; i++) begin
        if (i == fill_at) begin
          fill_credit = 1;
        end
        if (i == probe_at) begin
          send(1, node_of(first, random_below(32)), 3'(random_below(8)));
        end
        cycles(1);
      end
      drain(3000, "DR-2 lookup at completion");
    end

    // DR-3: both ports miss one new treelet after a core reset and after FLUSH
    set_l1(20, 80);
    core_reset_pulse(RESET_NS);
    cycles(12);
    first = fresh_treelet();
    send(0, node_of(first, random_below(32)), 3'(random_below(8)));
    send(1, node_of(first, random_below(32)), 3'(random_below(8)));
    drain(3000, "DR-3 after a core reset");
    run_command(COMMAND_FLUSH);
    first = fresh_treelet();
    send(0, node_of(first, random_below(32)), 3'(random_below(8)));
    send(1, node_of(first, random_below(32)), 3'(random_below(8)));
    drain(3000, "DR-3 after FLUSH");

    // DR-5: a change of P written while a ray is parked on the invalid pinned slot
    apply_config(1, 1, base);
    fill_credit = 0;
    send(1, node_of(0, random_below(32)), 3'(random_below(8)));
    cycles(100);
    fill_release_cycle = cycle + 400;
    apply_config(1, 0, base);
    drain(3000, "DR-5 command with a parked ray");

    // DR-6 and the victim guard: port 0 held from the reset on M = 2
    held_port_case(300, "DR-6");
    held_port_case(0, "victim guard");

    // pinned refill: both ports request node 0 of an invalid pinned slot, then PRELOAD
    core_reset_pulse(RESET_NS);
    cycles(12);
    apply_config(1, 1, random_base());
    send(0, node_of(0, 0), 3'(random_below(8)));
    send(1, node_of(0, 0), 3'(random_below(8)));
    run_command(COMMAND_PRELOAD);
    apb_read(ADDR_STATUS, status);
    drain(5000, "pinned refill");
    check_counters("protocol", 0);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency":  test_latency();
      "misses":   test_misses();
      "race":     test_race();
      "pairs":    test_pairs();
      "wake":     test_wake();
      "resets":   test_resets();
      "commands": test_commands();
      "stall":    test_stall();
      "apb":      test_apb();
      "apb_reset": test_apb_reset();
      "protocol": test_protocol();
      default:    report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // CLOCKS AND WATCHDOG
  // The core clock is split into whole picoseconds so that the period is exact.
  bit          clocks_running = 0;
  logic [63:0] period_ps;
  logic [63:0] clk_half_ps;
  real         clk_offset_ns;
  real         pclk_offset_ns;
  real         watchdog_limit_ns;

  initial begin : core_clock
    wait (clocks_running);
    #(clk_offset_ns);
    forever begin
      #(real'(clk_half_ps) / 1000.0) clk = 1;
      #(real'(period_ps - clk_half_ps) / 1000.0) clk = 0;
    end
  end

  initial begin : apb_clock
    wait (clocks_running);
    #(pclk_offset_ns);
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = 1;
      #(PCLK_PERIOD / 2.0) pclk = 0;
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_limit_ns);
    $display("watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.943;
    end
    random_state = mix64(64'(seed) ^ 64'h2545F4914F6CDD1D);
    image_salt = mix64(random_state);
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period);

    // INITIAL STATE
    cycle = 0;
    error_count = 0;
    rst_n = 0;
    presetn = 0;
    clk = 0;
    pclk = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    fill_valid = 0;
    fill_data = 0;
    miss_ready = 0;
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 0;
      req_index[p] = 0;
      req_tag[p] = 0;
      req_octant[p] = 0;
      rsp_ready[p] = 1;
      random_percent[p] = 0;
      pool_size[p] = 0;
      fresh_every[p] = 0;
      offers_made[p] = 0;
      next_tag[p] = 0;
      ready_mode[p] = 0;
      ready_percent[p] = 100;
      burst_low[p] = 8;
      burst_high[p] = 8;
      burst_left[p] = 0;
      burst_ready[p] = 1;
      accepted_total[p] = 0;
      answered_total[p] = 0;
    end
    fresh_next = 32'h40000 + random_below(32'h10000);
    fill_credit = -1;
    fill_release_cycle = -1;
    fill_gap_percent = 0;
    miss_ready_percent = 100;
    beats_delivered = 0;
    fetches_done = 0;
    latency_max = 0;
    latency_count = 0;
    children_internal = 0;
    children_leaf = 0;
    children_empty = 0;
    children_wrapped = 0;
    core_in_reset = 1;
    check_ready_after_reset = 1;
    drop_core_state();

    // CLOCKS
    // The core clock is split into whole picoseconds so that the period is exact.
    period_ps = 64'($rtoi(clk_period * 1000.0 + 0.5));
    clk_half_ps = period_ps / 2;
    clk_offset_ns = real'(random_below(1000)) / 1000.0;
    pclk_offset_ns = real'(random_below(5000)) / 1000.0;
    watchdog_limit_ns = watchdog_ns(test_name);
    clocks_running = 1;

    // POWER-ON RESET
    #(RESET_NS + 7.0 + real'(random_below(5000)) / 1000.0);
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
    #(real'(random_below(10000)) / 1000.0);
    @(negedge pclk);
    presetn = 1;
    pclk_cycles(2);
    cycles(10);

    run_test(test_name);

    if (latency_count > 0) begin
      $display("responses %0d on port 0 and %0d on port 1, largest latency %0d cycles", answered_total[0],
               answered_total[1], latency_max);
    end
    $display("children checked: %0d internal, %0d leaf, %0d empty, %0d with a wrapped index", children_internal,
             children_leaf, children_empty, children_wrapped);
    report_wait_states();
    finish_run();
  end

endmodule
