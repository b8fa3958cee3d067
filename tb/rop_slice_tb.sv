// Top-level testbench of the color blend slice
`timescale 1ns/1ps

module rop_slice_tb;

  // Figures of the specification that the checks use. The advance of a token is the number
  // of cycles from its acceptance to the acceptance of its quad.
  localparam int LANES = 2;
  localparam int TOKENS = 64;
  localparam int TOKEN_OVERHEAD = 12;
  localparam int ACCEPT_TO_RELEASE = 3;
  localparam int PARKED_RELEASE = 5;
  localparam int RETIRE_TO_READY = 2;
  localparam int SPACING_DIRECT = 11;
  localparam int SPACING_PARKED = 14;
  localparam int SINGLE_SLOT_RETIRE = 12;
  localparam int RETIRE_TO_REPLAY_READ = 3;
  localparam int ACCEPT_TO_DECISION = 2;
  localparam int RELEASE_TO_WRITE_LIMIT = 11;

  // Slots leave LANES (pixel, sample) pairs a cycle, in sample order.
  function automatic int slot_cycles(input logic [183:0] word);
    int pairs;
    pairs = $countones(word[143:128]);
    return (pairs + LANES - 1) / LANES;
  endfunction
  localparam int TAG_CLEAR = 64;
  localparam int BIST_OPERATIONS = 2240;
  localparam int BIST_TOTAL = 2253;
  localparam int BIST_LIMIT = 40000;
  localparam logic [31:0] CONTROL_RESET = 32'h0780_0801;
  localparam logic [31:0] CONTROL_READ_MASK = 32'h07ff_ffff;

  localparam int COMMAND = 8'h10;
  localparam int STATUS = 8'h11;
  localparam int BIST_RESULT = 8'h12;
  localparam int ERROR_CLEAR = 8'h13;

  localparam int STATUS_BIST_BUSY = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_FLUSH_BUSY = 2;
  localparam int STATUS_FLUSH_DONE = 3;
  localparam int STATUS_IDLE = 4;
  localparam int STATUS_EMPTY = 5;
  localparam int STATUS_NO_TOKEN = 8;
  localparam int STATUS_REFUSED = 9;

  // Scene records
  localparam int MAX_RECORDS = 32768;
  localparam logic [7:0] KIND_STATE = 8'h01;
  localparam logic [7:0] KIND_TOKEN = 8'h02;
  localparam logic [7:0] KIND_QUAD = 8'h03;
  localparam logic [7:0] KIND_RUN = 8'h04;
  localparam logic [7:0] KIND_FLUSH = 8'h05;
  localparam logic [7:0] KIND_BIST = 8'h06;
  localparam logic [7:0] KIND_INIT = 8'h07;
  localparam logic [7:0] KIND_FILL = 8'h09;
  localparam logic [7:0] KIND_VICTIM = 8'h0a;
  localparam logic [7:0] KIND_FINAL = 8'h0b;
  localparam logic [7:0] KIND_MARK = 8'h0c;
  localparam logic [7:0] KIND_CONFIG = 8'h0d;
  localparam logic [7:0] KIND_RESET = 8'h0e;
  localparam logic [7:0] KIND_READ = 8'h0f;
  localparam logic [7:0] KIND_WRITE = 8'h10;
  localparam logic [7:0] KIND_SWEEP = 8'h11;
  localparam logic [7:0] KIND_LOOSE = 8'h12;
  localparam logic [7:0] KIND_RING_RESET = 8'h13;
  localparam logic [7:0] KIND_RACE = 8'h14;
  localparam logic [7:0] KIND_FLUSH_RACE = 8'h15;
  localparam logic [7:0] KIND_RESET_AT = 8'h20;
  localparam logic [7:0] KIND_END = 8'hff;

  localparam int RUN_PROBE = 1;
  localparam int RUN_WINDOW = 2;
  localparam int RUN_FIRST_CYCLE = 4;
  localparam int RUN_REFUSE = 8;
  localparam int RUN_FLOOR = 16;
  localparam int RUN_SPACING = 32;
  localparam int RUN_CREDIT = 64;
  localparam int RUN_RESET_EDGE = 128;

  localparam int PROBE_SINGLE = 1;
  localparam int PROBE_MSAA = 2;
  localparam int PROBE_PARKED = 3;

  localparam int RESET_MID_FILL = 1;
  localparam int RESET_MID_EVICT = 2;
  localparam int RESET_RING = 3;
  localparam int RESET_BOTH = 4;
  localparam int RESET_AT = 5;
  localparam int RESET_LINKS = 6;

  localparam int SWEEP_CORE = 1;
  localparam int SWEEP_RING = 2;
  localparam int SWEEP_BOTH = 3;

  // Clocks and resets
  realtime clk_period = 1.0;
  realtime ring_period = 5.013;
  realtime ring_phase;
  realtime core_reset_length;
  realtime ring_reset_length;
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    ring_rst_n = 1'b0;

  // Ports
  logic         quad_valid;
  logic         quad_ready;
  logic [183:0] quad_data;
  logic         order_valid;
  logic         order_ready;
  logic [31:0]  order_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_write;
  logic [21:0]  l2_req_addr;
  logic [255:0] l2_req_data;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rop_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order_data    (order_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_data   (l2_rsp_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  l2_memory u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr (l2_req_addr),
    .l2_req_data (l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data (l2_rsp_data)
  );

  ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  link_driver u_link (
    .clk        (clk),
    .order_valid(order_valid),
    .order_ready(order_ready),
    .order_data (order_data),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad_data  (quad_data)
  );

  // Fill requests of one line, for the killed waiting token check
  int     watched_line = -1;
  longint watched_fill_edge = -1;

  always @(posedge clk) begin
    if (l2_req_valid && l2_req_ready && !l2_req_write && int'(l2_req_addr) == watched_line
        && watched_fill_edge < 0) begin
      watched_fill_edge = u_link.cycle;
    end
  end

  // Run settings
  string       test;
  bit          random_start;
  string       power_up_order = "together";
  bit          ring_up;
  int unsigned seed = 1;
  int          advance_override;
  int          advance_factor = 1;
  int          scene_advance = 40;
  int          errors;
  string       first_error;
  realtime     first_error_time;

  // Scene
  logic [263:0] records [MAX_RECORDS];
  int           record_count;
  int           armed_reset;
  bit           batch_started_early;
  int           overlap_kind;
  int           overlap_victims;

  // Results
  int      release_to_write_max = -1;
  int      release_to_write_count;
  real     window_throughput = -1.0;
  realtime window_start_time;
  realtime window_end_time;
  real     window_advance = 0.0;
  real     window_pairs = 0.0;
  int      bist_cycles_max = -1;
  int      same_sample_loop = -1;
  int      resets_applied;
  longint  ready_after_reset = -1;

  function automatic void error(input string message);
    $display("ERROR bench at %0.1f ns: %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
      first_error_time = $realtime;
    end
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_l2.errors + u_ring.errors + u_link.errors;
  endfunction

  task automatic finish_run();
    int count;
    string message;
    realtime when;
    count = total_errors();
    if (count == 0) begin
      $display("[%0.1f ns] %s: all checks passed", $realtime, test);
      $display("BENCH PASS");
    end
    else begin
      when = 1.0e12;
      message = "";
      if (errors > 0 && first_error_time < when) begin
        when = first_error_time;
        message = first_error;
      end
      if (u_l2.errors > 0 && u_l2.first_error_time < when) begin
        when = u_l2.first_error_time;
        message = u_l2.first_error;
      end
      if (u_ring.errors > 0 && u_ring.first_error_time < when) begin
        when = u_ring.first_error_time;
        message = u_ring.first_error;
      end
      if (u_link.errors > 0 && u_link.first_error_time < when) begin
        when = u_link.first_error_time;
        message = u_link.first_error;
      end
      $display("BENCH FAIL: %0d checks failed, the first at %0.1f ns: %s", count, when, message);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    error(reason);
    finish_run();
  endtask

  // Too many errors end the run early
  always @(posedge clk) begin
    if (total_errors() > 200) begin
      fail("more than 200 checks failed");
    end
  end

  // Port rules around the core reset. The bench sees a flop one edge after it loads, and
  // rst_n is seen high on edge 1, so order_ready, which loads on edge r + 64 with r = 3, is
  // first seen on edge 68. The synchronizer may take one period more.
  localparam int ORDER_OPEN_EDGE = TAG_CLEAR + 4;

  int     core_low_edges;
  int     core_high_edges = 1000000;
  bit     core_started;
  longint core_edge;
  int     order_open_edge = -1;
  int     quad_open_edge = -1;

  always @(posedge clk) begin
    core_edge++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      if (core_low_edges > 0) begin
        core_started = 1'b1;
      end
      core_low_edges = 0;
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
    end
    if (core_low_edges >= 4 && (quad_ready || order_ready || l2_rsp_ready || l2_req_valid)) begin
      error($sformatf("core in reset for %0d edges but quad_ready %b, order_ready %b, l2_rsp_ready %b, l2_req_valid %b",
                      core_low_edges, quad_ready, order_ready, l2_rsp_ready, l2_req_valid));
    end
    if (core_started && rst_n && core_high_edges <= TAG_CLEAR + 1 && (quad_ready || order_ready)) begin
      error($sformatf("quad_ready %b, order_ready %b on edge %0d after rst_n rose, inside the %0d-cycle tag clear",
                      quad_ready, order_ready, core_high_edges, TAG_CLEAR));
    end
    if (core_started && rst_n && order_ready && ready_after_reset < 0) begin
      ready_after_reset = core_high_edges;
    end

    // order_ready and quad_ready open on their own edges after every core reset
    if (!rst_n) begin
      order_open_edge = -1;
      quad_open_edge = -1;
    end
    else if (core_started) begin
      if (order_ready && order_open_edge < 0) begin
        order_open_edge = core_high_edges;
        if (order_open_edge < ORDER_OPEN_EDGE || order_open_edge > ORDER_OPEN_EDGE + 1) begin
          error($sformatf("order_ready first high on edge %0d after rst_n rose, expected edge %0d or %0d",
                          order_open_edge, ORDER_OPEN_EDGE, ORDER_OPEN_EDGE + 1));
        end
      end
      if (quad_ready && quad_open_edge < 0) begin
        quad_open_edge = core_high_edges;
        if (order_open_edge < 0 || quad_open_edge != order_open_edge + 1) begin
          error($sformatf("quad_ready first high on edge %0d after rst_n rose, order_ready on edge %0d; it must follow one edge later",
                          quad_open_edge, order_open_edge));
        end
      end
    end
  end

  // Link transfers against the core's synchronized reset. The probe bound into the slice for
  // the runs outside the sign-off list calls this on every clk edge with the reset as it stood
  // before the edge, since a sign-off bench may not reach inside the design.
  localparam int LINKS = 4;
  localparam int SENDER_HOLD_EDGES = 6;

  string      link_names [LINKS] = '{"quad", "order", "L2 response", "L2 request"};
  bit         probe_bound;
  bit         probe_in_reset;
  int         probe_fall_edges;
  int         probe_first_edge = -1;
  logic [3:0] probe_offered_first;
  logic [3:0] probe_taken_after_fall;
  int         probe_taken_in_reset;

  function automatic void core_reset_edge(input logic core_reset);
    logic [3:0] taken;
    logic [3:0] offered;
    taken = {l2_req_valid && l2_req_ready, l2_rsp_valid && l2_rsp_ready,
             order_valid && order_ready, quad_valid && quad_ready};
    offered = {l2_req_ready, l2_rsp_valid, order_valid, quad_valid};
    probe_bound = 1'b1;
    probe_fall_edges = rst_n ? 0 : probe_fall_edges + 1;
    if (probe_fall_edges == 1) begin
      probe_first_edge = -1;
      probe_taken_after_fall = '0;
      probe_taken_in_reset = 0;
    end

    if (core_reset === 1'b1) begin
      if (!probe_in_reset && probe_fall_edges > 0) begin
        probe_first_edge = probe_fall_edges;
        probe_offered_first = offered;
      end
      probe_in_reset = 1'b1;
      for (int link = 0; link < LINKS; link++) begin
        if (taken[link]) begin
          probe_taken_in_reset++;
          error($sformatf("%s link transfer on an edge on which the core's synchronized reset is high (%s)",
                          link_names[link], rst_n ? "rst_n high again"
                          : $sformatf("edge %0d after rst_n fell", probe_fall_edges)));
        end
      end
    end
    else begin
      probe_in_reset = 1'b0;
      if (probe_fall_edges > 0) begin
        probe_taken_after_fall |= taken;
      end
    end
  endfunction

  // Resets with every sender offering, counted per link
  int links_resets;
  int links_offered [LINKS];
  int links_busy [LINKS];
  int links_failed;

  // Of every four resets, one falls inside a write-back and one inside a fill response, each
  // with at least two beats to come, and two at a count of accepted quads. A point counted in
  // quads alone seldom meets the L2 request link busy, because a fill request is a single beat
  // and write-backs start only in the second half of a batch.
  localparam int LINKS_PLACES = 4;
  localparam int LINKS_IN_RESPONSE = 1;
  localparam int LINKS_IN_WRITE_BACK = 3;

  task automatic wait_links_point();
    longint limit;
    int target;
    int victims;
    limit = u_link.cycle + 20000;
    target = 1 + u_link.next_random() % 5;
    if (links_resets % LINKS_PLACES == LINKS_IN_WRITE_BACK) begin
      victims = u_l2.victims_complete + u_link.next_random() % 4;
      while (!(u_l2.writing && u_l2.victims_complete >= victims && u_l2.write_beat == target)) begin
        @(posedge clk);
        if (u_link.cycle > limit) begin
          fail($sformatf("no write-back reached beat %0d for the reset", target));
        end
      end
    end
    else if (links_resets % LINKS_PLACES == LINKS_IN_RESPONSE) begin
      while (!(u_l2.fill_line.size() > 0 && u_l2.response_beat == target)) begin
        @(posedge clk);
        if (u_link.cycle > limit) begin
          fail($sformatf("no fill response reached beat %0d for the reset", target));
        end
      end
    end
    else begin
      target = 4 + u_link.next_random() % ((u_link.quad_last - u_link.quad_first) * 3 / 4);
      while (u_link.batch_quads_accepted < target) begin
        @(posedge clk);
        if (u_link.cycle > limit) begin
          fail($sformatf("the batch did not reach %0d accepted quads for the reset", target));
        end
      end
      repeat (u_link.next_random() % 8) @(posedge clk);
    end
    u_l2.reset_lag = 2 + u_link.next_random() % 4;
  endtask

  // Transfers taken after rst_n fell and before the core's reset rose are lost with the rest
  // of the state, as the interface allows. The probe fails any later one.
  task automatic note_links_reset();
    string offered;
    string busy;
    longint opened;
    wait_order_ready(1'b1, 1000, opened);
    links_resets++;
    if (!probe_bound) begin
      error("no core reset probe is bound into the slice; build the bench with tb/core_reset_probe.sv");
      return;
    end
    if (probe_first_edge < 0) begin
      error("the core's synchronized reset did not rise while rst_n was low");
      return;
    end
    offered = "none";
    busy = "none";
    for (int link = 0; link < LINKS; link++) begin
      links_offered[link] += probe_offered_first[link];
      links_busy[link] += probe_taken_after_fall[link];
      if (probe_offered_first[link]) begin
        offered = offered == "none" ? link_names[link] : {offered, ", ", link_names[link]};
      end
      if (probe_taken_after_fall[link]) begin
        busy = busy == "none" ? link_names[link] : {busy, ", ", link_names[link]};
      end
    end
    if (probe_taken_in_reset > 0) begin
      links_failed++;
    end
    $display("[%0.1f ns] %s: reset %0d, L2 end %0d edges late: core reset first high before edge %0d after the fall; taken after the fall: %s; offered to the slice then: %s; %0d transfers in reset",
             $realtime, test, links_resets, u_l2.reset_lag, probe_first_edge, busy, offered,
             probe_taken_in_reset);
  endtask

  // Each link must have been busy into the reset often enough for the run to judge it.
  localparam int LINKS_RESETS_LEAST = 40;
  localparam int LINKS_BUSY_LEAST = 8;

  task automatic check_links_resets();
    string counts;
    counts = $sformatf("%s %0d and %0d", link_names[0], links_busy[0], links_offered[0]);
    for (int link = 1; link < LINKS; link++) begin
      counts = {counts, $sformatf(", %s %0d and %0d", link_names[link], links_busy[link],
                                  links_offered[link])};
    end
    $display("[%0.1f ns] %s: %0d resets, %0d with a transfer in reset; per link, resets with a transfer after the fall and with the sender offering on the first edge in reset: %s",
             $realtime, test, links_resets, links_failed, counts);
    if (links_resets < LINKS_RESETS_LEAST) begin
      error($sformatf("%0d resets in traffic, fewer than %0d", links_resets, LINKS_RESETS_LEAST));
    end
    for (int link = 0; link < LINKS; link++) begin
      if (links_busy[link] < LINKS_BUSY_LEAST || links_offered[link] < LINKS_BUSY_LEAST) begin
        error($sformatf("the %s link was busy after the fall in %0d and offered on the first edge in reset in %0d of %0d resets, fewer than %0d",
                        link_names[link], links_busy[link], links_offered[link], links_resets,
                        LINKS_BUSY_LEAST));
      end
    end
  endtask

  // Clock edges of the core, for waits in the bench
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      RESET_MID_FILL: return "rst_n during a fill";
      RESET_MID_EVICT: return "rst_n during a write-back";
      RESET_RING: return "ring_rst_n alone";
      RESET_BOTH: return "rst_n and ring_rst_n together";
      RESET_AT: return "rst_n at a set edge";
      RESET_LINKS: return "rst_n with every sender offering";
      default: return "unknown";
    endcase
  endfunction

  // Register access

  task automatic write_register(input int address, input logic [31:0] value);
    u_ring.write_register(address, value);
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    u_ring.read_register(address, value);
  endtask

  task automatic check_register(input int address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      error($sformatf("%s: register %02h read %h, expected %h under mask %h", what, address,
                      value, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS, value);
  endtask

  task automatic wait_idle(input bit allow_no_token);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[STATUS_IDLE]) begin
        if (!allow_no_token && status[STATUS_NO_TOKEN]) begin
          error("STATUS reports a quad without a token, but every quad had one");
          write_register(ERROR_CLEAR, 32'h100);
        end
        return;
      end
      cycles(20);
    end
    error("the slice did not become idle");
  endtask

  // Resets

  task automatic release_core_at(input realtime release_time, input int first_batch_token,
                                 input int last_batch_token, input int first_batch_quad,
                                 input int last_batch_quad, input bit with_token);
    // The first token is presented on the last clock edge before rst_n rises, so that the
    // first edge after the reset already samples it.
    if (with_token) begin
      @(negedge clk);
      while (release_time > $realtime + 1.5 * clk_period) begin
        @(negedge clk);
      end
      u_link.start_batch(first_batch_token, last_batch_token, first_batch_quad, last_batch_quad,
                         0, 0);
      batch_started_early = 1'b1;
    end
    if (release_time > $realtime) begin
      #(release_time - $realtime);
    end
    rst_n = 1'b1;
  endtask

  task automatic ring_access_at_release(input realtime release_time, output int packet);
    @(negedge ring_clk);
    while (release_time > $realtime + 1.5 * ring_period) begin
      @(negedge ring_clk);
    end
    packet = u_ring.queue_packet(2'd0, 0, STATUS, 32'h0, 0);
  endtask

  // Start state

  // Every flop of the slice drives an output here, so with a random start some of these
  // bits are set before the first clock edge.
  task automatic check_start_state();
    logic [299:0] outputs;
    #(clk_period * 0.2);
    outputs = {quad_ready, order_ready, l2_req_valid, l2_req_write, l2_req_addr, l2_req_data,
               l2_rsp_ready, ring_out_valid, ring_out_data};
    $display("[%0.1f ns] %s: %s start, %0d of %0d output bits high before the first edge",
             $realtime, test, random_start ? "random" : "zero", $countones(outputs),
             $bits(outputs));
    if (random_start && outputs == '0) begin
      error("a random start was asked for, but every output of the slice starts low");
    end
  endtask

  // Packets for other stations, which need nothing of the core
  task automatic forward_check(input int count);
    int packet;
    for (int index = 0; index < count; index++) begin
      packet = u_ring.queue_packet(2'(u_link.next_random() % 2), 1 + u_link.next_random() % 63,
                                   u_link.next_random() % 256, u_link.next_random(),
                                   u_link.next_random() % 3);
    end
    for (int index = 0; index < 4; index++) begin
      packet = u_ring.queue_packet(2'(2 + index % 2), u_link.next_random() % 64,
                                   u_link.next_random() % 256, u_link.next_random(), 0);
    end
    u_ring.wait_packet(packet);
    $display("[%0.1f ns] %s: %0d packets for other stations forwarded", $realtime, test,
             count + 4);
  endtask

  // Core reset alone, with the ring running and a write for this slice arriving in it
  task automatic core_reset_alone(input string when);
    realtime fall;
    int packet;
    int entry;
    logic [31:0] value;
    entry = u_link.next_random() % 8;
    value = u_link.next_random() & CONTROL_READ_MASK;
    @(posedge ring_clk);
    #(ring_period * (0.1 + 0.8 * real'(u_link.next_random() % 1000) / 1000.0));
    rst_n = 1'b0;
    fall = $realtime;
    resets_applied++;

    // The core is in reset by the third clk edge. Queue after the first ring edge from
    // there, so that the station takes the header on the third.
    #(3.0 * clk_period);
    @(posedge ring_clk);
    @(negedge ring_clk);
    packet = u_ring.queue_packet(2'd1, 0, entry, value, 0);
    #(fall + core_reset_length - $realtime);
    rst_n = 1'b1;
    $display("[%0.1f ns] %s: rst_n alone %s, released after %0.3f ns", $realtime, test, when,
             $realtime - fall);
    u_ring.wait_packet(packet);
    if (u_ring.packet_state[packet] != 1 || u_ring.packet_answer[packet] != 2'd3) begin
      error($sformatf("a write of BLEND_CTRL[%0d] taken on the third ring edge of a core reset was answered %0d, not 3",
                      entry, u_ring.packet_answer[packet]));
    end
  endtask

  // Ring reset alone, at a random phase of the ring clock
  task automatic ring_reset_alone(input string when);
    realtime fall;
    @(posedge ring_clk);
    #(ring_period * (0.1 + 0.8 * real'(u_link.next_random() % 1000) / 1000.0));
    ring_rst_n = 1'b0;
    fall = $realtime;
    resets_applied++;
    #(ring_reset_length);
    ring_rst_n = 1'b1;
    ring_up = 1'b1;
    $display("[%0.1f ns] %s: ring_rst_n alone %s, released after %0.3f ns", $realtime, test,
             when, $realtime - fall);
    ring_idle_after_reset();
  endtask

  // The master starts with idle cycles after a ring reset, since the station drops flits
  // until it sees one.
  task automatic ring_idle_after_reset();
    repeat (4) @(posedge ring_clk);
  endtask

  // Every register at its reset value. STATUS is idle, with the cache empty unless traffic
  // has run since the core reset.
  task automatic check_reset_registers(input string when, input logic [31:0] status_expected);
    $display("[%0.1f ns] %s: register reset values %s", $realtime, test, when);
    for (int entry = 0; entry < 8; entry++) begin
      check_register(entry, CONTROL_RESET, '1, {"BLEND_CTRL ", when});
      check_register(8 + entry, 32'h0, '1, {"BLEND_CONST ", when});
    end
    check_register(COMMAND, 32'h0, '1, {"COMMAND ", when});
    check_register(STATUS, status_expected, 32'h33f, {"STATUS ", when});
    check_register(BIST_RESULT, 32'h0, '1, {"BIST_RESULT ", when});
    check_register(ERROR_CLEAR, 32'h0, '1, {"ERROR_CLEAR ", when});
  endtask

  // Power-up: both resets together, or one alone with the other domain left in its start
  // state until its own reset.
  task automatic power_up();
    rst_n = power_up_order == "ring_first";
    ring_rst_n = power_up_order == "core_first";
    ring_up = power_up_order != "core_first";
    check_start_state();
    case (power_up_order)
      "together": begin
        fork
          begin
            #(core_reset_length - $realtime);
            rst_n = 1'b1;
          end
          begin
            #(ring_reset_length - $realtime);
            ring_rst_n = 1'b1;
          end
        join
        $display("[%0.1f ns] %s: both resets released after %0.3f ns and %0.3f ns", $realtime,
                 test, core_reset_length, ring_reset_length);
      end
      "core_first": begin
        #(core_reset_length - $realtime);
        rst_n = 1'b1;
        $display("[%0.1f ns] %s: rst_n alone released after %0.3f ns, the ring left in its start state",
                 $realtime, test, core_reset_length);
      end
      "ring_first": begin
        #(ring_reset_length - $realtime);
        ring_rst_n = 1'b1;
        $display("[%0.1f ns] %s: ring_rst_n alone released after %0.3f ns, the core left in its start state",
                 $realtime, test, ring_reset_length);
        ring_idle_after_reset();
        forward_check(16);
        core_reset_alone("after the ring reset");
      end
      default: fail({"unknown power-up order ", power_up_order});
    endcase

    // arm the assertions once the core reset has acted
    if (random_start) begin
      $asserton;
    end
  endtask

  task automatic wait_ready_after_power_up();
    longint opened;
    wait_order_ready(1'b1, 1000, opened);
    $display("[%0.1f ns] %s: order_ready high, tag clear done", $realtime, test);
  endtask

  // Triggers a reset in traffic and, for a core reset, ends the batch.
  task automatic reset_in_traffic(input int kind, input int next_run);
    longint limit;
    realtime fall;
    bit first_cycle;
    int first_token;
    int last_token;
    int first_quad;
    int last_quad;
    int packet;
    logic [31:0] status;
    limit = core_edge + 100000;
    case (kind)
      RESET_MID_FILL, RESET_BOTH: begin
        while (!(u_l2.fill_line.size() > 0 && u_l2.response_beat >= 3)) begin
          @(posedge clk);
          if (core_edge > limit) begin
            fail("no fill was in progress for the reset to hit");
          end
        end
      end
      RESET_MID_EVICT: begin
        while (!(u_l2.writing && u_l2.write_beat >= 3)) begin
          @(posedge clk);
          if (core_edge > limit) begin
            fail("no write-back was in progress for the reset to hit");
          end
        end
      end
      RESET_AT: begin
        wait_reset_point();
      end
      RESET_LINKS: begin
        wait_links_point();
      end
      default: begin
        while (u_link.batch_quads_accepted < (u_link.quad_last - u_link.quad_first) / 3) begin
          @(posedge clk);
        end
      end
    endcase
    #(clk_period * (0.1 + 0.8 * real'(u_link.next_random() % 1000) / 1000.0));
    fall = $realtime;
    resets_applied++;
    $display("[%0.1f ns] %s: %s, fill beat %0d, write-back beat %0d, %0d of %0d quads accepted",
             $realtime, test, kind_name(kind), u_l2.response_beat, u_l2.write_beat,
             u_link.batch_quads_accepted, u_link.quad_last - u_link.quad_first);
    if (kind == RESET_RING) begin
      ring_rst_n = 1'b0;
      ring_access_at_release(fall + ring_reset_length, packet);
      #(fall + ring_reset_length - $realtime);
      ring_rst_n = 1'b1;
      u_ring.wait_packet(packet);
      read_status(status);
      $display("[%0.1f ns] %s: ring back after reset, first packet %s, STATUS %h", $realtime,
               test, u_ring.packet_state[packet] == 1 ? "answered" : "lost", status);
      return;
    end

    rst_n = 1'b0;
    if (kind == RESET_BOTH) begin
      ring_rst_n = 1'b0;
    end

    // the senders keep offering until the slice has closed its links
    if (kind == RESET_LINKS) begin
      repeat (SENDER_HOLD_EDGES) @(posedge clk);
    end
    u_link.abort = 1'b1;
    u_link.clear_positions();
    u_l2.next_epoch();

    // the next batch starts in the first cycle after the reset when the scene asks for it
    first_cycle = 1'b0;
    if (next_run >= 0) begin
      first_cycle = (records[next_run][7:0] & RUN_FIRST_CYCLE) != 0;
    end
    batch_range_before(next_run, first_token, last_token, first_quad, last_quad);
    fork
      release_core_at(fall + core_reset_length, first_token, last_token, first_quad, last_quad,
                      first_cycle);
      if (kind == RESET_BOTH) begin
        ring_access_at_release(fall + ring_reset_length, packet);
        #(fall + ring_reset_length - $realtime);
        ring_rst_n = 1'b1;
      end
    join
    $display("[%0.1f ns] %s: rst_n released after %0.3f ns%s", $realtime, test,
             $realtime - fall, first_cycle ? ", first token waiting" : "");
    if (kind == RESET_BOTH) begin
      u_ring.wait_packet(packet);
    end
    if (kind == RESET_LINKS) begin
      note_links_reset();
    end
  endtask

  // Token and quad indices of the batch that a RUN record closes
  int scene_token_base [MAX_RECORDS];
  int scene_quad_base [MAX_RECORDS];

  task automatic batch_range_before(input int run_record, output int first_token,
                                    output int last_token, output int first_quad,
                                    output int last_quad);
    int index;
    if (run_record < 0) begin
      first_token = 0;
      last_token = 0;
      first_quad = 0;
      last_quad = 0;
      return;
    end
    last_token = scene_token_base[run_record];
    last_quad = scene_quad_base[run_record];
    index = run_record - 1;
    while (index > 0 && records[index][263:256] != KIND_RUN) begin
      index--;
    end
    first_token = records[index][263:256] == KIND_RUN ? scene_token_base[index] : 0;
    first_quad = records[index][263:256] == KIND_RUN ? scene_quad_base[index] : 0;
  endtask

  // Release-to-write from the port, by the order_ready credit

  // A quad's pairs leave LANES per cycle on consecutive edges.
  function automatic int issue_cycles(input logic [183:0] word);
    return ($countones(word[143:128]) + LANES - 1) / LANES;
  endfunction

  function automatic void note_release_to_write(input int value, input string what);
    $display("[%0.1f ns] %s: release-to-write of %s: %0d cycles", $realtime, test, what, value);
    release_to_write_count++;
    if (value > release_to_write_max) begin
      release_to_write_max = value;
    end
    if (value > RELEASE_TO_WRITE_LIMIT) begin
      error($sformatf("release-to-write of %s is %0d cycles, over the limit of %0d", what,
                      value, RELEASE_TO_WRITE_LIMIT));
    end
    if (value < 1) begin
      error($sformatf("order_ready rose %0d cycles after the release of %s, before its write could be made",
                      value, what));
    end
  endfunction

  task automatic wait_accepted(input int quad, output longint edge_number);
    longint limit;
    limit = u_link.cycle + 2000;
    while (u_link.quad_accept[quad] < 0) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("probe quad %0d was not accepted", quad));
      end
    end
    edge_number = u_link.quad_accept[quad];
  endtask

  task automatic wait_rise_after(input longint after, output longint edge_number);
    longint limit;
    limit = u_link.cycle + 200;
    while (!(u_link.order_ready_rise_edge > after)) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail("probe: order_ready did not rise after the probe quad");
      end
    end
    edge_number = u_link.order_ready_rise_edge;
  endtask

  task automatic run_probe(input int kind, input int first_token, input int last_token,
                           input int first_quad, input int last_quad);
    longint limit;
    longint accepted;
    longint parked_accepted;
    longint rise;
    longint write_edge;
    longint blocker_write;
    int slots;
    for (int quad = first_quad; quad < last_quad; quad++) begin
      u_link.quad_release[quad] = 1'b0;
    end
    // slots here counts issue cycles of the quad
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);

    // fill the token table
    limit = u_link.cycle + 5000;
    while (u_link.order_ready_low_run < 40) begin
      @(posedge clk);
      if (u_link.token_next == u_link.token_last) begin
        fail("probe: every token was accepted, so the token table never filled");
      end
      if (u_link.cycle > limit) begin
        fail("probe: order_ready did not stay low");
      end
    end
    $display("[%0.1f ns] %s: token table full after %0d tokens", $realtime, test,
             u_link.token_next - first_token);

    if (kind == PROBE_PARKED) begin
      // the younger quad parks behind the older one, which arrives 30 cycles later
      u_link.quad_release[first_quad + 1] = 1'b1;
      wait_accepted(first_quad + 1, parked_accepted);
      cycles(30);
      if (u_link.order_ready_rise_edge > parked_accepted) begin
        error("probe: order_ready rose while the parked quad's blocker had not arrived");
      end
      u_link.quad_release[first_quad] = 1'b1;
      wait_accepted(first_quad, accepted);
      wait_rise_after(accepted, rise);
      blocker_write = rise - RETIRE_TO_READY - 1;
      slots = slot_cycles(u_link.quad_word[first_quad]);
      note_release_to_write(int'(blocker_write - (accepted + ACCEPT_TO_RELEASE + slots - 1)),
                            "the blocking quad");
      wait_rise_after(rise, rise);
      write_edge = rise - RETIRE_TO_READY - 1;
      slots = slot_cycles(u_link.quad_word[first_quad + 1]);
      note_release_to_write(int'(write_edge - (blocker_write + PARKED_RELEASE + slots - 1)),
                            "the parked quad");
      same_sample_loop = int'(write_edge - blocker_write);
      $display("[%0.1f ns] %s: same-sample loop %0d cycles from write to write", $realtime,
               test, same_sample_loop);
    end
    else begin
      u_link.quad_release[first_quad] = 1'b1;
      wait_accepted(first_quad, accepted);
      wait_rise_after(accepted, rise);
      write_edge = rise - RETIRE_TO_READY - 1;
      slots = slot_cycles(u_link.quad_word[first_quad]);
      note_release_to_write(int'(write_edge - (accepted + ACCEPT_TO_RELEASE + slots - 1)),
                            $sformatf("the last of %0d issue cycles", slots));
      $display("[%0.1f ns] %s: quad accepted on edge %0d retired on edge %0d", $realtime, test,
               accepted, write_edge);
    end

    for (int quad = first_quad; quad < last_quad; quad++) begin
      u_link.quad_release[quad] = 1'b1;
    end
  endtask

  // Batches

  task automatic wait_batch();
    while (u_link.active && !u_link.abort) begin
      @(posedge clk);
    end
  endtask

  task automatic refuse_commands();
    logic [31:0] status;
    while (u_link.token_next != u_link.token_last) begin
      @(posedge clk);
    end
    write_register(COMMAND, 32'h2);
    write_register(COMMAND, 32'h1);
    read_status(status);
    if (!status[STATUS_REFUSED] || status[STATUS_BIST_BUSY] || status[STATUS_FLUSH_BUSY]) begin
      error($sformatf("flush and BIST with live tokens: STATUS %h, expected refused and neither busy",
                      status));
    end
    $display("[%0.1f ns] %s: flush and BIST refused with tokens live, STATUS %h", $realtime,
             test, status);
  endtask

  task automatic overlap_check();
    int accepted_before;
    accepted_before = u_link.tokens_accepted;
    while (u_link.tokens_accepted == accepted_before && u_link.active) begin
      @(posedge clk);
    end
    if (overlap_kind == KIND_FLUSH && u_l2.victims_missing(overlap_victims) != 0) begin
      error($sformatf("a token was accepted with %0d predicted flush write-backs not yet made",
                      u_l2.victims_missing(overlap_victims)));
    end
    overlap_kind = 0;
  endtask

  task automatic run_batch(input int run_record, input int next_run);
    int flags;
    int first_token;
    int last_token;
    int first_quad;
    int last_quad;
    int probe;
    longint start;
    bit orphans;
    real floor;
    flags = records[run_record][7:0];
    probe = records[run_record][55:48];
    batch_range_before(run_record, first_token, last_token, first_quad, last_quad);
    orphans = 1'b0;
    for (int quad = first_quad; quad < last_quad; quad++) begin
      if (u_link.quad_token[quad] == 16'hffff) begin
        orphans = 1'b1;
      end
    end
    start = u_link.cycle;

    // scoreboard review batches run on their own
    if ((flags & (RUN_SPACING | RUN_CREDIT | RUN_RESET_EDGE)) != 0
        || records[run_record][135:128] != 0 || records[run_record][143:136] != 0
        || records[run_record][159:152] != 0) begin
      review_batch(run_record, flags, first_token, last_token, first_quad, last_quad);
      return;
    end

    // a batch may already run, started with a reset release or during BIST
    if ((flags & RUN_FIRST_CYCLE) != 0 && !batch_started_early) begin
      error("a batch for the first cycle after reset was not started with the reset");
    end
    if (!batch_started_early) begin
      if ((flags & RUN_PROBE) != 0) begin
        run_probe(probe, first_token, last_token, first_quad, last_quad);
      end
      else begin
        if ((flags & RUN_REFUSE) != 0) begin
          for (int quad = first_quad; quad < last_quad; quad++) begin
            u_link.quad_release[quad] = 1'b0;
          end
        end
        u_link.start_batch(first_token, last_token, first_quad, last_quad,
                           records[run_record][31:16], records[run_record][47:32]);
      end
    end
    batch_started_early = 1'b0;
    if (records[run_record][96]) begin
      watched_line = int'(records[run_record][118:97]);
      watched_fill_edge = -1;
    end

    fork
      if (armed_reset != 0) begin
        reset_in_traffic(armed_reset, next_run);
      end
      if (overlap_kind != 0) begin
        overlap_check();
      end
      if ((flags & RUN_REFUSE) != 0) begin
        refuse_commands();
        for (int quad = first_quad; quad < last_quad; quad++) begin
          u_link.quad_release[quad] = 1'b1;
        end
      end
      wait_batch();
    join
    if (u_link.abort && armed_reset == 0) begin
      fail("the batch stopped without progress");
    end
    if (armed_reset != 0 && armed_reset != RESET_RING) begin
      armed_reset = 0;
      $display("[%0.1f ns] %s: batch ended by the reset after %0d cycles", $realtime, test,
               u_link.cycle - start);
      return;
    end
    armed_reset = 0;
    $display("[%0.1f ns] %s: batch of %0d tokens and %0d quads done in %0d cycles", $realtime,
             test, last_token - first_token, last_quad - first_quad, u_link.cycle - start);

    if ((flags & RUN_WINDOW) != 0) begin
      window_throughput = real'(u_link.window_samples)
                        / (real'(LANES) * real'(u_link.window_end - u_link.window_start));
      window_advance = real'(u_link.window_advance_sum) / real'(u_link.window_quads);
      window_pairs = real'(u_link.window_samples) / real'(u_link.window_quads);
      window_start_time = u_link.window_start_time;
      window_end_time = u_link.window_end_time;
      $display("[%0.1f ns] %s: window of %0d quads over %0d cycles, %0d samples, mean advance %0.1f, longest %0d",
               $realtime, test, u_link.window_quads, u_link.window_end - u_link.window_start,
               u_link.window_samples, window_advance, u_link.window_advance_max);
      if ((flags & RUN_FLOOR) != 0) begin
        floor = real'(records[run_record][71:56]) / 1000.0;
        $display("[%0.1f ns] %s: %0.4f samples per lane per cycle, at least %0.3f expected",
                 $realtime, test, window_throughput, floor);
        if (window_throughput < floor) begin
          error($sformatf("the window gave %0.4f samples per lane per cycle, below the least of %0.3f for its slots",
                          window_throughput, floor));
        end
      end
    end
    if (ring_up) begin
      wait_idle(orphans);
    end
    else begin
      wait_l2_quiet();
    end
    if (records[run_record][96]) begin
      killed_waiting_check(first_quad);
    end
  endtask

  // The batch's first quad pins the set of the second one's token, which waits for its
  // allocation, and the second quad is killed. The pinning quad has one slot, so it retires
  // SINGLE_SLOT_RETIRE edges after its acceptance, and the waiting token's replay is read
  // RETIRE_TO_REPLAY_READ edges after that. A kill decided on or before that edge cancels the
  // replay, so the killed token's line must not be filled.
  task automatic killed_waiting_check(input int first_quad);
    longint pinning;
    longint killed;
    string outcome;
    pinning = u_link.quad_accept[first_quad];
    killed = u_link.quad_accept[first_quad + 1];
    outcome = "not filled";
    if (watched_fill_edge >= 0) begin
      outcome = "filled";
    end
    $display("[%0.1f ns] %s: killed quad of a waiting token taken %0d edges after the pinning quad, line %06h %s",
             $realtime, test, killed - pinning, watched_line, outcome);
    if (watched_fill_edge >= 0
        && killed + ACCEPT_TO_DECISION <= pinning + SINGLE_SLOT_RETIRE + RETIRE_TO_REPLAY_READ) begin
      error($sformatf("line %06h of a token whose quad was killed %0d edges after the pinning quad was filled on edge %0d, although the kill came by the replay's read edge",
                      watched_line, killed - pinning, watched_fill_edge));
    end
    watched_line = -1;
  endtask

  // Without the ring, the end of a batch is seen at the L2 link alone.
  task automatic wait_l2_quiet();
    int quiet;
    quiet = 0;
    for (int cycle = 0; cycle < 20000 && quiet < 100; cycle++) begin
      @(posedge clk);
      if (u_l2.fill_line.size() == 0 && !u_l2.writing && !l2_req_valid) begin
        quiet++;
      end
      else begin
        quiet = 0;
      end
    end
    if (quiet < 100) begin
      error("the L2 link did not go quiet after the batch");
    end
    $display("[%0.1f ns] %s: batch done, L2 link quiet, ring not yet reset", $realtime, test);
  endtask

  // Ring reset alone between batches, which the core and its blend entries do not see
  task automatic ring_reset_record();
    bit was_up;
    was_up = ring_up;
    ring_reset_alone(was_up ? "while idle" : "after the core reset and traffic");
    wait_idle(1'b0);
    if (!was_up) begin
      check_reset_registers("after the ring reset", 32'h10);
    end
  endtask

  // Flush and BIST

  task automatic wait_order_ready(input bit level, input int limit, output longint edge_number);
    longint stop;
    stop = u_link.cycle + limit;
    @(posedge clk);
    while (order_ready !== level) begin
      @(posedge clk);
      if (u_link.cycle > stop) begin
        fail($sformatf("order_ready did not go to %b within %0d cycles", level, limit));
      end
    end
    edge_number = u_link.cycle;
  endtask

  task automatic flush(input bit overlap, input int expected_victims);
    logic [31:0] status;
    longint closed;
    $display("[%0.1f ns] %s: flush, %0d write-backs expected so far", $realtime, test,
             expected_victims);
    write_register(COMMAND, 32'h2);
    if (overlap) begin
      wait_order_ready(1'b0, 100, closed);
      overlap_kind = KIND_FLUSH;
      overlap_victims = expected_victims;
      return;
    end
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (!status[STATUS_FLUSH_BUSY] && status[STATUS_IDLE] && !u_l2.writing
          && u_l2.victims_missing(expected_victims) == 0) begin
        break;
      end
      if (poll == 399) begin
        error($sformatf("flush never finished, STATUS %h, %0d predicted write-backs missing",
                        status, u_l2.victims_missing(expected_victims)));
      end
      cycles(10);
    end
    if (!status[STATUS_FLUSH_DONE]) begin
      error($sformatf("flush over (busy low, idle, every write-back made) but STATUS %h has flush done low",
                      status));
    end
    if (status[STATUS_REFUSED]) begin
      error($sformatf("flush at idle set the refused bit, STATUS %h", status));
    end
    $display("[%0.1f ns] %s: flush done, STATUS %h", $realtime, test, status);
  endtask

  // A start refused at the command changes nothing at the ports, and no register but STATUS
  // bit 9.
  task automatic bist_refused();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] result_before;
    logic [31:0] result_after;
    bit          writing;
    int          closed_edges;
    read_status(status_before);
    read_register(BIST_RESULT, result_before);
    $display("[%0.1f ns] %s: BIST start on a cache that holds a line, STATUS %h", $realtime,
             test, status_before);
    if (status_before[STATUS_EMPTY]) begin
      error($sformatf("STATUS %h reports an empty cache after an allocation", status_before));
    end
    writing = 1'b1;
    closed_edges = 0;
    fork
      begin
        write_register(COMMAND, 32'h1);
        cycles(50);
        writing = 1'b0;
      end
      while (writing) begin
        @(posedge clk);
        if (!order_ready || !quad_ready) begin
          closed_edges++;
        end
      end
    join
    read_status(status_after);
    read_register(BIST_RESULT, result_after);
    if (closed_edges != 0) begin
      error($sformatf("a refused BIST start closed order_ready or quad_ready for %0d edges",
                      closed_edges));
    end
    if (!status_after[STATUS_REFUSED] || status_after[STATUS_BIST_BUSY]
        || status_after[STATUS_BIST_DONE] != status_before[STATUS_BIST_DONE] || status_after[STATUS_EMPTY]) begin
      error($sformatf("BIST start on a cache that holds a line: STATUS %h before, %h after; expected refused, not busy, done and empty unchanged",
                      status_before, status_after));
    end
    if (result_after !== result_before) begin
      error($sformatf("a refused BIST start changed BIST_RESULT from %h to %h", result_before,
                      result_after));
    end
    $display("[%0.1f ns] %s: after the start STATUS %h, BIST_RESULT %h", $realtime, test,
             status_after, result_after);
  endtask

  // BIST start with a token offered near the command. The core takes the write on edge
  // c - 2 and the order port closes on c, which the link driver sees low on c + 1. A token
  // taken on c - 2 to c makes BIST refuse on c + 7, so order_ready is low for eight edges. A
  // token taken later waits for the March, and one taken earlier makes the start refused at
  // the command. Any other pairing of the token's edge and the port's closing is a fault.
  int race_outcomes [3];

  task automatic bist_race(input logic [263:0] entry, input int next_run);
    int first_token;
    int last_token;
    int first_quad;
    int last_quad;
    int packet;
    int outcome;
    longint fall_before;
    longint closed;
    longint opened;
    longint token_edge;
    longint limit;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] result;
    real delay;
    string label;
    delay = real'(entry[15:0]) / 10.0;
    read_status(status_before);
    batch_range_before(next_run, first_token, last_token, first_quad, last_quad);
    fall_before = u_link.order_ready_fall_edge;

    // the header is driven on the next ring edge and taken on the one after
    @(negedge ring_clk);
    packet = u_ring.queue_packet(2'd1, 0, COMMAND, 32'h1, 0);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(delay);
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);
    batch_started_early = 1'b1;
    u_ring.wait_packet(packet);
    if (u_ring.packet_answer[packet] != 2'd2) begin
      error($sformatf("the BIST start write was answered %0d at an idle slice",
                      u_ring.packet_answer[packet]));
    end

    // closing of the order port, and its opening again
    limit = u_link.cycle + 60;
    while (u_link.order_ready_fall_edge == fall_before && u_link.cycle < limit) begin
      @(posedge clk);
    end
    closed = u_link.order_ready_fall_edge == fall_before ? -1 : u_link.order_ready_fall_edge;
    opened = -1;
    if (closed >= 0) begin
      limit = u_link.cycle + BIST_TOTAL + 200;
      while (!(u_link.order_ready_rise_edge > closed) && u_link.cycle < limit) begin
        @(posedge clk);
      end
      opened = u_link.order_ready_rise_edge > closed ? u_link.order_ready_rise_edge : -1;
    end
    limit = u_link.cycle + 200;
    while (u_link.token_accept[first_token] < 0 && u_link.cycle < limit) begin
      @(posedge clk);
    end
    token_edge = u_link.token_accept[first_token];
    read_status(status_after);
    read_register(BIST_RESULT, result);

    if (closed < 0) begin
      outcome = 0;
      if (token_edge < 0 || !status_after[STATUS_REFUSED] || status_after[STATUS_BIST_BUSY]
          || status_after[STATUS_BIST_DONE] != status_before[STATUS_BIST_DONE]) begin
        error($sformatf("BIST start with a token %0.1f ns after its header: the order port stayed open, token edge %0d, STATUS %h; expected a refusal at the command",
                        delay, token_edge, status_after));
      end
    end
    else if (token_edge >= 0 && token_edge < closed) begin
      outcome = 1;
      if (token_edge < closed - 3 || opened - closed != 8 || !status_after[STATUS_REFUSED]
          || status_after[STATUS_BIST_BUSY]
          || status_after[STATUS_BIST_DONE] != status_before[STATUS_BIST_DONE]) begin
        error($sformatf("BIST start with a token on edge %0d and the order port seen low from edge %0d to %0d: STATUS %h; expected the token within three edges before and a refusal after eight edges",
                        token_edge, closed, opened, status_after));
      end
    end
    else begin
      outcome = 2;
      if (opened < 0 || opened - closed < BIST_OPERATIONS || token_edge < opened
          || status_after[STATUS_REFUSED] || !status_after[STATUS_BIST_DONE]) begin
        error($sformatf("BIST start with a token after the order port closed: closed from edge %0d to %0d, token edge %0d, STATUS %h; expected a full run and the token after it",
                        closed, opened, token_edge, status_after));
      end
    end
    if (result !== entry[52:32]) begin
      error($sformatf("BIST_RESULT %h after the start, expected %h", result, entry[52:32]));
    end
    race_outcomes[outcome]++;
    case (outcome)
      0: label = "order port kept open";
      1: label = "token taken before the port closed";
      default: label = "token taken after the March";
    endcase
    $display("[%0.1f ns] %s: token %0.1f ns after the BIST header: %s (token edge %0d, port low %0d to %0d), STATUS %h",
             $realtime, test, delay, label, token_edge, closed, opened, status_after);

    // the last delay of a sweep checks that every outcome was met
    if (entry[16] && (race_outcomes[0] == 0 || race_outcomes[1] == 0 || race_outcomes[2] == 0)) begin
      error($sformatf("the sweep gave %0d refusals at the command, %0d after the quiet period and %0d runs; every outcome must occur",
                      race_outcomes[0], race_outcomes[1], race_outcomes[2]));
    end
  endtask

  // Flush command with a token offered near it (interface specification, Flush and BIST). The
  // core takes the write on edge c - 1, checks STATUS bit 4 as it stands on that edge, and the
  // order port closes on c, which the link driver sees low on c + 1. The token's quad comes a
  // set number of cycles after the token, later than a walk of every set takes. A token taken
  // on c - 2 to c is served by the flush: order_ready may rise again only after its quad has
  // been taken and its line written back with the quad blended. A token taken earlier makes
  // the command refused, and one taken later waits for the flush end. Any other pairing of the
  // token's edge and the port's closing is a fault.
  int flush_race_outcomes [3];

  function automatic int victims_through_flush(input int index, input int victims_so_far);
    int count;
    count = victims_so_far;
    for (int next = index + 1; next < record_count; next++) begin
      if (records[next][263:256] == KIND_FLUSH) begin
        break;
      end
      if (records[next][263:256] == KIND_VICTIM) begin
        count++;
        next += 8;
      end
    end
    return count;
  endfunction

  task automatic flush_race(input logic [263:0] entry, input int next_run,
                            input int victims_before, input int victims_after);
    int first_token;
    int last_token;
    int first_quad;
    int last_quad;
    int packet;
    int outcome;
    int missing_at_open;
    longint fall_before;
    longint closed;
    longint opened;
    longint token_edge;
    longint quad_edge;
    longint limit;
    logic [31:0] status_before;
    logic [31:0] status_after;
    real delay;
    string label;
    delay = real'(entry[15:0]) / 10.0;
    read_status(status_before);
    batch_range_before(next_run, first_token, last_token, first_quad, last_quad);
    fall_before = u_link.order_ready_fall_edge;
    if (victims_after - victims_before != 1 || last_token - first_token != 1
        || last_quad - first_quad != 1) begin
      fail($sformatf("flush race record with %0d tokens, %0d quads and %0d predicted write-backs; one each is needed",
                     last_token - first_token, last_quad - first_quad,
                     victims_after - victims_before));
    end

    // the header is driven on the next ring edge and taken on the one after
    @(negedge ring_clk);
    packet = u_ring.queue_packet(2'd1, 0, COMMAND, 32'h2, 0);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(delay);
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);
    batch_started_early = 1'b1;
    u_ring.wait_packet(packet);
    if (u_ring.packet_answer[packet] != 2'd2) begin
      error($sformatf("the flush command write was answered %0d", u_ring.packet_answer[packet]));
    end

    // closing of the order port, and its opening again
    limit = u_link.cycle + 60;
    while (u_link.order_ready_fall_edge == fall_before && u_link.cycle < limit) begin
      @(posedge clk);
    end
    closed = u_link.order_ready_fall_edge == fall_before ? -1 : u_link.order_ready_fall_edge;
    opened = -1;
    missing_at_open = -1;
    if (closed >= 0) begin
      limit = u_link.cycle + u_link.quad_delay[first_quad] + 3000;
      while (!(u_link.order_ready_rise_edge > closed) && u_link.cycle < limit) begin
        @(posedge clk);
      end
      if (u_link.order_ready_rise_edge > closed) begin
        opened = u_link.order_ready_rise_edge;
        missing_at_open = u_l2.victims_missing(victims_after);
      end
    end
    limit = u_link.cycle + 200;
    while (u_link.token_accept[first_token] < 0 && u_link.cycle < limit) begin
      @(posedge clk);
    end
    token_edge = u_link.token_accept[first_token];
    quad_edge = u_link.quad_accept[first_quad];
    read_status(status_after);

    if (closed < 0) begin
      outcome = 0;
      if (token_edge < 0 || !status_after[STATUS_REFUSED] || status_after[STATUS_FLUSH_BUSY]
          || status_after[STATUS_FLUSH_DONE] != status_before[STATUS_FLUSH_DONE]
          || u_l2.victims_missing(victims_after) != 1) begin
        error($sformatf("flush with a token %0.1f ns after its header: the order port stayed open, token edge %0d, STATUS %h, %0d write-backs missing; expected a refusal at the command and the line kept",
                        delay, token_edge, status_after, u_l2.victims_missing(victims_after)));
      end
    end
    else if (token_edge >= 0 && token_edge < closed) begin
      outcome = 1;
      if (token_edge < closed - 3 || opened < 0 || quad_edge < 0 || quad_edge >= opened
          || missing_at_open != 0 || status_after[STATUS_REFUSED]
          || status_after[STATUS_FLUSH_BUSY] || !status_after[STATUS_FLUSH_DONE]
          || !status_after[STATUS_EMPTY]) begin
        error($sformatf("flush with a token on edge %0d, its quad on edge %0d, the order port seen low from edge %0d to %0d with %0d write-backs missing then, STATUS %h; expected the token within three edges before the closing, the port open again only after the quad and the line's write-back, and the flush done on an empty cache",
                        token_edge, quad_edge, closed, opened, missing_at_open, status_after));
      end
    end
    else begin
      outcome = 2;
      if (opened < 0 || token_edge < opened || missing_at_open != 1
          || status_after[STATUS_REFUSED] || status_after[STATUS_FLUSH_BUSY]
          || !status_after[STATUS_FLUSH_DONE]) begin
        error($sformatf("flush with a token after the order port closed: closed from edge %0d to %0d, token edge %0d, %0d write-backs missing at the opening, STATUS %h; expected the flush done first, with nothing to write back, and the token after it",
                        closed, opened, token_edge, missing_at_open, status_after));
      end
    end
    flush_race_outcomes[outcome]++;
    case (outcome)
      0: label = "refused at the command";
      1: label = "token served by the flush";
      default: label = "token taken after the flush";
    endcase
    $display("[%0.1f ns] %s: token %0.1f ns after the flush header: %s (token edge %0d, quad edge %0d, port low %0d to %0d), STATUS %h",
             $realtime, test, delay, label, token_edge, quad_edge, closed, opened, status_after);

    // the last delay of a sweep checks that every outcome was met
    if (entry[16] && (flush_race_outcomes[0] == 0 || flush_race_outcomes[1] == 0
                      || flush_race_outcomes[2] == 0)) begin
      error($sformatf("the flush sweep gave %0d refusals, %0d tokens served by the flush and %0d tokens after it; every outcome must occur",
                      flush_race_outcomes[0], flush_race_outcomes[1], flush_race_outcomes[2]));
    end
  endtask

  task automatic bist(input logic [31:0] expected, input bit overlap, input bit refused,
                      input int next_run);
    logic [31:0] status;
    logic [31:0] result;
    longint closed;
    longint opened;
    int first_token;
    int last_token;
    int first_quad;
    int last_quad;
    int span;
    if (refused) begin
      bist_refused();
      return;
    end
    $display("[%0.1f ns] %s: BIST start", $realtime, test);
    write_register(COMMAND, 32'h1);
    wait_order_ready(1'b0, 200, closed);
    if (overlap) begin
      // tokens wait at the order port while the march runs
      batch_range_before(next_run, first_token, last_token, first_quad, last_quad);
      u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);
      batch_started_early = 1'b1;
    end
    wait_order_ready(1'b1, BIST_LIMIT + 1000, opened);
    span = int'(opened - closed);
    $display("[%0.1f ns] %s: order port closed for %0d cycles by BIST", $realtime, test, span);
    if (span > bist_cycles_max) begin
      bist_cycles_max = span;
    end
    if (span < BIST_OPERATIONS) begin
      error($sformatf("BIST closed the order port for %0d cycles, fewer than its %0d operations",
                      span, BIST_OPERATIONS));
    end
    if (span > BIST_LIMIT) begin
      error($sformatf("BIST took %0d cycles, over %0d", span, BIST_LIMIT));
    end

    // The order port closes an edge after the start edge and opens an edge after busy falls,
    // so it stays closed for the 2,253 cycles of a run at one operation per cycle. The bench
    // may see the opening an edge late.
    if (span > BIST_TOTAL + 1) begin
      error($sformatf("BIST closed the order port for %0d cycles, more than the %0d of one operation per cycle",
                      span, BIST_TOTAL));
    end
    if (overlap) begin
      return;
    end
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) begin
        break;
      end
      if (poll == 199) begin
        error($sformatf("BIST done never read, STATUS %h", status));
      end
    end
    read_register(BIST_RESULT, result);
    if (result !== expected) begin
      error($sformatf("BIST_RESULT %h, expected %h (failing macros %h)", result, expected,
                      ~result & expected));
    end
    $display("[%0.1f ns] %s: BIST done, STATUS %h, BIST_RESULT %h", $realtime, test, status,
             result);
  endtask

  // Resets in each cycle of a ring handshake

  task automatic sweep(input logic [263:0] entry);
    int address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] value;
    int kind;
    int offset;
    bit read;
    int packet;
    int first_packet;
    longint target;
    realtime fall;
    address = entry[7:0];
    read = entry[144];
    old_value = entry[63:32];
    new_value = entry[95:64];
    reset_value = entry[127:96];
    kind = entry[135:128];
    offset = entry[143:136];

    write_register(address, old_value);
    check_register(address, old_value, 32'hffff_ffff, "sweep set-up");
    repeat (12) @(posedge ring_clk);

    // the header is driven on the next ring edge and taken by the station on the one after
    @(negedge ring_clk);
    packet = u_ring.queue_packet(read ? 2'd0 : 2'd1, 0, address, read ? 32'h0 : new_value, 0);
    target = u_ring.edge_count + offset;
    while (u_ring.edge_count < target) begin
      @(posedge ring_clk);
    end
    #(ring_period * (0.05 + 0.9 * real'(u_link.next_random() % 1000) / 1000.0));
    fall = $realtime;
    resets_applied++;
    if (kind != SWEEP_RING) begin
      rst_n = 1'b0;
      u_link.clear_positions();
      u_l2.next_epoch();
    end
    if (kind != SWEEP_CORE) begin
      ring_rst_n = 1'b0;
    end
    fork
      begin
        if (kind != SWEEP_RING) begin
          #(core_reset_length);
          rst_n = 1'b1;
        end
      end
      begin
        ring_access_at_release(fall + (kind == SWEEP_CORE ? core_reset_length
                                                          : ring_reset_length), first_packet);
        if (kind != SWEEP_CORE) begin
          #(fall + ring_reset_length - $realtime);
          ring_rst_n = 1'b1;
        end
      end
    join
    u_ring.wait_packet(packet);
    u_ring.wait_packet(first_packet);
    read_register(address, value);
    if (kind == SWEEP_RING && read) begin
      if (value !== old_value) begin
        error($sformatf("ring reset %0d ring edges into a read of %02h: read %h, expected %h",
                        offset, address, value, old_value));
      end
    end
    else if (kind == SWEEP_RING) begin
      if (value !== old_value && value !== new_value) begin
        error($sformatf("ring reset %0d ring edges into a write of %02h: read %h, neither the old %h nor the new %h",
                        offset, address, value, old_value, new_value));
      end
    end
    else if (value !== reset_value) begin
      error($sformatf("core reset %0d ring edges into a %s of %02h: read %h, expected the reset value %h",
                      offset, read ? "read" : "write", address, value, reset_value));
    end
    $display("[%0.1f ns] %s: %s reset at ring edge %0d of a %s of %02h: first packet %s, register %h",
             $realtime, test, kind == SWEEP_CORE ? "core" : kind == SWEEP_RING ? "ring" : "both",
             offset, read ? "read" : "write", address,
             u_ring.packet_state[first_packet] == 1 ? "answered" : "lost", value);
    write_register(address, new_value ^ 32'h0055_aa00);
    check_register(address, new_value ^ 32'h0055_aa00, address < 8 ? CONTROL_READ_MASK : '1,
                   "after the sweep reset");
  endtask

  // Ring checks that need no scene

  // Send one read, check its answer and data, and wait until a next header can be answered
  task automatic fetch_pass(input int address, input logic [1:0] answer,
                            input logic [31:0] value, input string what);
    int packet;
    packet = u_ring.queue_packet(2'd0, 0, address, 32'h0, 0);
    u_ring.wait_packet(packet);
    if (u_ring.packet_answer[packet] != answer) begin
      error($sformatf("%s of %02h was answered %0d, not %0d", what, address,
                      u_ring.packet_answer[packet], answer));
    end
    else if (answer == 2'd2 && u_ring.packet_answer_data[packet] !== value) begin
      error($sformatf("%s of %02h returned %h, not %h", what, address,
                      u_ring.packet_answer_data[packet], value));
    end
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic ring_checks();
    int packets [8];
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] value;
    int packet;
    realtime fall;

    $display("[%0.1f ns] %s: packets for other stations", $realtime, test);
    for (int index = 0; index < 48; index++) begin
      packet = u_ring.queue_packet(2'(u_link.next_random() % 4), 1 + u_link.next_random() % 63,
                                   u_link.next_random() % 256, u_link.next_random(),
                                   u_link.next_random() % 3);
    end
    for (int index = 0; index < 8; index++) begin
      packet = u_ring.queue_packet(2'(2 + index % 2), 0, u_link.next_random() % 256,
                                   u_link.next_random(), 0);
    end
    u_ring.wait_packet(packet);
    for (int entry = 0; entry < 8; entry++) begin
      check_register(entry, CONTROL_RESET, '1, "after packets for other stations");
      check_register(8 + entry, 32'h0, '1, "after packets for other stations");
    end

    $display("[%0.1f ns] %s: back-to-back writes", $realtime, test);
    first_value = u_link.next_random() & CONTROL_READ_MASK;
    second_value = u_link.next_random() & CONTROL_READ_MASK;
    repeat (16) @(posedge ring_clk);
    packets[0] = u_ring.queue_packet(2'd1, 0, 5, first_value, 0);
    packets[1] = u_ring.queue_packet(2'd1, 0, 5, second_value, 0);
    packets[2] = u_ring.queue_packet(2'd0, 0, 5, 32'h0, 0);
    packets[3] = u_ring.queue_packet(2'd1, 0, 9, second_value, 0);
    for (int index = 0; index < 4; index++) begin
      u_ring.wait_packet(packets[index]);
    end
    if (u_ring.packet_answer[packets[0]] != 2'd2) begin
      error("the first of back-to-back writes was not answered ok");
    end
    for (int index = 1; index < 3; index++) begin
      if (u_ring.packet_answer[packets[index]] != 2'd3) begin
        error($sformatf("packet %0d of a back-to-back burst, three ring cycles behind the last, was answered %0d, not not-ready",
                        index, u_ring.packet_answer[packets[index]]));
      end
    end
    check_register(5, u_ring.packet_answer[packets[1]] == 2'd2 ? second_value : first_value, '1,
                   "after back-to-back writes");
    check_register(9, u_ring.packet_answer[packets[3]] == 2'd2 ? second_value : 32'h0, '1,
                   "after back-to-back writes");
    write_register(5, second_value);
    check_register(5, second_value, '1, "after the retried write");

    $display("[%0.1f ns] %s: read fetches and retries around another address", $realtime, test);
    first_value = u_link.next_random();
    second_value = u_link.next_random();
    write_register(12, first_value);
    write_register(13, second_value);
    repeat (12) @(posedge ring_clk);

    // A fetch of another address drops the fetched data, so the retry fetches again.
    fetch_pass(12, 2'd3, 'x, "the first pass of a read");
    fetch_pass(13, 2'd3, 'x, "a read of another address after a fetch");
    fetch_pass(12, 2'd3, 'x, "a retry after another address was fetched");
    fetch_pass(12, 2'd2, first_value, "the retry of a read fetched again");
    fetch_pass(13, 2'd3, 'x, "a read whose fetched data was dropped by another fetch");
    fetch_pass(13, 2'd2, second_value, "the retry of the other address");

    // A read of another address while the fetch is busy has no effect.
    packets[0] = u_ring.queue_packet(2'd0, 0, 12, 32'h0, 0);
    packets[1] = u_ring.queue_packet(2'd0, 0, 13, 32'h0, 0);
    u_ring.wait_packet(packets[0]);
    u_ring.wait_packet(packets[1]);
    if (u_ring.packet_answer[packets[0]] != 2'd3 || u_ring.packet_answer[packets[1]] != 2'd3) begin
      error($sformatf("a read and a read of another address three ring cycles behind it were answered %0d and %0d, not both not-ready",
                      u_ring.packet_answer[packets[0]], u_ring.packet_answer[packets[1]]));
    end
    repeat (8) @(posedge ring_clk);
    fetch_pass(12, 2'd2, first_value, "a retry after a read of another address met a busy fetch");
    fetch_pass(12, 2'd3, 'x, "a second retry after the fetched data was used");

    $display("[%0.1f ns] %s: ring commands while the core is in reset", $realtime, test);
    @(negedge clk);
    rst_n = 1'b0;
    fall = $realtime;
    resets_applied++;
    repeat (10) @(posedge ring_clk);
    packets[0] = u_ring.queue_packet(2'd1, 0, 2, 32'h0123_4567, 0);
    packets[1] = u_ring.queue_packet(2'd0, 0, 2, 32'h0, 2);
    packets[2] = u_ring.queue_packet(2'd1, 0, COMMAND, 32'h2, 2);
    u_ring.wait_packet(packets[2]);
    u_ring.wait_packet(packets[0]);
    u_ring.wait_packet(packets[1]);
    for (int index = 0; index < 3; index++) begin
      if (u_ring.packet_answer[packets[index]] != 2'd3) begin
        error($sformatf("ring packet %0d during core reset was answered %0d, not not-ready", index,
                        u_ring.packet_answer[packets[index]]));
      end
    end
    repeat (10) @(posedge ring_clk);
    rst_n = 1'b1;
    check_register(2, CONTROL_RESET, '1, "a write refused during core reset");
    check_register(5, CONTROL_RESET, '1, "blend state after core reset");
    check_register(STATUS, 32'h10, 32'h31f, "status after core reset");
  endtask

  // Scene player

  task automatic load_scene(input string name);
    string path;
    int tokens;
    int quads;
    int line;
    int entry;
    logic [7:0] kind;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < MAX_RECORDS; index++) begin
      records[index] = '0;
    end
    $readmemh(path, records);
    tokens = 0;
    quads = 0;
    record_count = 0;
    for (int index = 0; index < MAX_RECORDS; index++) begin
      kind = records[index][263:256];
      scene_token_base[index] = tokens;
      scene_quad_base[index] = quads;
      case (kind)
        KIND_INIT: begin
          line = records[index][21:0];
          for (int beat = 0; beat < 8; beat++) begin
            u_l2.load_line(line, beat, records[index + 1 + beat][255:0]);
          end
        end
        KIND_FILL: begin
          u_l2.expect_fill(records[index][21:0], records[index][47:32]);
        end
        KIND_VICTIM: begin
          entry = u_l2.expect_victim(records[index][21:0], records[index][47:32]);
          for (int beat = 0; beat < 8; beat++) begin
            u_l2.expect_victim_beat(entry, beat, records[index + 1 + beat][255:0]);
          end
        end
        KIND_TOKEN: begin
          u_link.token_data[tokens] = records[index][31:0];
          u_link.token_gap[tokens] = records[index][47:32];
          u_link.token_after[tokens] = records[index][63:48];
          u_link.token_alias[tokens] = records[index][64];
          u_link.token_accept[tokens] = -1;
          tokens++;
        end
        KIND_QUAD: begin
          u_link.quad_word[quads] = records[index][183:0];
          u_link.quad_token[quads] = records[index][199:184];
          if (records[index][199:184] != 16'hffff) begin
            u_link.token_quad[records[index][199:184]] = quads;
          end
          u_link.quad_delay[quads] = records[index][215:200];
          u_link.quad_exact[quads] = records[index][216];
          u_link.quad_after[quads] = records[index][232:217];
          u_link.quad_after_gap[quads] = records[index][248:233];
          u_link.quad_release[quads] = 1'b1;
          u_link.quad_accept[quads] = -1;
          quads++;
        end
        default: begin
        end
      endcase
      if (kind == KIND_END) begin
        record_count = index + 1;
        break;
      end
    end
    if (record_count == 0) begin
      fail({"scene file ", path, " is missing or has no end record"});
    end
    $display("[%0.1f ns] %s: scene %s, %0d records, %0d tokens, %0d quads", $realtime, test,
             name, record_count, tokens, quads);
  endtask

  function automatic int next_run_after(input int index);
    for (int next = index + 1; next < record_count; next++) begin
      if (records[next][263:256] == KIND_RUN) begin
        return next;
      end
    end
    return -1;
  endfunction

  task automatic play(input string name);
    logic [7:0] kind;
    logic [263:0] entry;
    logic [31:0] value;
    string label;
    int victims_so_far;
    int mismatched_lines;
    load_scene(name);
    victims_so_far = 0;
    for (int index = 0; index < record_count; index++) begin
      entry = records[index];
      kind = entry[263:256];
      case (kind)
        KIND_MARK: begin
          label = "";
          for (int character = 0; character < 28; character++) begin
            if (entry[8 * character +: 8] != 0) begin
              label = $sformatf("%s%c", label, entry[8 * character +: 8]);
            end
          end
          $display("[%0.1f ns] %s: %s", $realtime, test, label);
        end
        KIND_CONFIG: begin
          if (entry[71:64] != LANES) begin
            fail($sformatf("scene %s was written for %0d lanes, the bench has %0d", name,
                           entry[71:64], LANES));
          end
          u_l2.latency = entry[15:0];
          u_l2.request_ready_percent = entry[23:16];
          u_l2.response_valid_percent = entry[31:24];
          scene_advance = entry[47:32];
          u_link.advance = advance_override != 0 ? advance_override : scene_advance * advance_factor;
          u_link.jitter = entry[63:48];
          $display("[%0.1f ns] %s: L2 latency %0d, request ready %0d%%, response valid %0d%%, advance %0d, jitter %0d",
                   $realtime, test, u_l2.latency, u_l2.request_ready_percent,
                   u_l2.response_valid_percent, u_link.advance, u_link.jitter);
        end
        KIND_STATE: begin
          write_register(entry[2:0], entry[63:32]);
          write_register(8 + entry[2:0], entry[95:64]);
          check_register(entry[2:0], entry[127:96], '1, "blend control");
          check_register(8 + entry[2:0], entry[159:128], '1, "blend constant");
        end
        KIND_VICTIM: begin
          victims_so_far++;
          index += 8;
        end
        KIND_INIT, KIND_FINAL: begin
          index += 8;
        end
        KIND_RUN: begin
          run_batch(index, next_run_after(index));
        end
        KIND_FLUSH: begin
          flush(entry[0], victims_so_far);
        end
        KIND_BIST: begin
          bist(entry[31:0], entry[32], entry[33], next_run_after(index));
        end
        KIND_RESET: begin
          armed_reset = entry[7:0];
        end
        KIND_READ: begin
          check_register(entry[7:0], entry[63:32], entry[95:64], "scene read");
        end
        KIND_WRITE: begin
          write_register(entry[7:0], entry[63:32]);
        end
        KIND_SWEEP: begin
          sweep(entry);
        end
        KIND_RACE: begin
          bist_race(entry, next_run_after(index));
        end
        KIND_FLUSH_RACE: begin
          flush_race(entry, next_run_after(index), victims_so_far,
                     victims_through_flush(index, victims_so_far));
        end
        KIND_RING_RESET: begin
          ring_reset_record();
        end
        KIND_LOOSE: begin
          u_l2.loose = entry[0];
          $display("[%0.1f ns] %s: L2 request order and write-back data %s", $realtime, test,
                   entry[0] ? "left free" : "checked again");
        end
        KIND_RESET_AT: begin
          arm_reset_at(entry);
        end
        default: begin
        end
      endcase
    end

    // final L2 image
    mismatched_lines = 0;
    for (int index = 0; index < record_count; index++) begin
      if (records[index][263:256] == KIND_FINAL) begin
        for (int beat = 0; beat < 8; beat++) begin
          mismatched_lines += u_l2.compare_line(records[index][21:0], beat,
                                                records[index + 1 + beat][255:0]);
        end
      end
    end
    u_l2.check_complete();
    $display("[%0.1f ns] %s: final L2 image compared, %0d beats differ", $realtime, test,
             mismatched_lines);
  endtask

  // Scoreboard review runs

  // Core reset whose rst_n is first sampled low a set number of edges after a token or quad
  // was accepted
  bit reset_at_token;
  int reset_at_ordinal;
  int reset_at_offset;

  task automatic arm_reset_at(input logic [263:0] entry);
    armed_reset = RESET_AT;
    reset_at_token = entry[8];
    reset_at_offset = int'(entry[31:16]) - 256;
    reset_at_ordinal = int'(entry[63:32]);
  endtask

  task automatic wait_reset_point();
    longint limit;
    longint accepted;
    string what;
    what = "quad";
    if (reset_at_token) begin
      what = "token";
    end
    limit = u_link.cycle + 20000;
    accepted = -1;
    while (accepted < 0) begin
      @(negedge clk);
      accepted = reset_at_token ? u_link.token_accept[reset_at_ordinal]
                                : u_link.quad_accept[reset_at_ordinal];
      if (u_link.cycle > limit) begin
        fail($sformatf("the %s %0d that the reset waits for was not accepted", what,
                       reset_at_ordinal));
      end
    end
    while (u_link.cycle < accepted + reset_at_offset - 2) begin
      @(negedge clk);
    end
    @(posedge clk);
    $display("[%0.1f ns] %s: rst_n falls before edge %0d, %0d edges after %s %0d was accepted",
             $realtime, test, accepted + reset_at_offset, reset_at_offset, what,
             reset_at_ordinal);
  endtask

  // Fill beats and quad arrivals, printed for the runs that time quads against fills
  bit     fill_monitor;
  int     fill_beats_seen;
  longint last_fill_edge = -1;
  int     quads_seen;

  always @(negedge clk) begin
    if (fill_monitor) begin
      if (!rst_n) begin
        fill_beats_seen = 0;
      end
      else if (l2_rsp_valid && l2_rsp_ready) begin
        fill_beats_seen++;
        if (fill_beats_seen % 8 == 0) begin
          last_fill_edge = u_link.cycle + 1;
          $display("[%0.1f ns] %s: last beat of a fill taken on edge %0d", $realtime, test,
                   last_fill_edge);
        end
      end
      if (u_link.quads_accepted != quads_seen) begin
        quads_seen = u_link.quads_accepted;
        $display("[%0.1f ns] %s: quad accepted on edge %0d", $realtime, test, u_link.cycle);
      end
    end
  end

  // Tokens that surely hold a table entry: accepted, with no quad or a quad taken within the
  // last two edges. An entry is free at the earliest three edges after its quad is taken (a
  // killed quad retires in its decision, and the head passes the entry one edge later).
  bit     live_monitor;
  longint quads_by_edge [8];
  longint live_lower_max;

  always @(negedge clk) begin
    longint live_lower;
    if (live_monitor && rst_n) begin
      quads_by_edge[u_link.cycle % 8] = u_link.quads_accepted;
      live_lower = u_link.tokens_accepted - quads_by_edge[(u_link.cycle + 5) % 8];
      if (live_lower > live_lower_max) begin
        live_lower_max = live_lower;
      end
      if (live_lower > TOKENS) begin
        error($sformatf("%0d tokens hold table entries on edge %0d, more than the %0d entries",
                        live_lower, u_link.cycle, TOKENS));
      end
    end
  end

  task automatic hold_quads(input int first_quad, input int last_quad);
    for (int quad = first_quad; quad < last_quad; quad++) begin
      u_link.quad_release[quad] = 1'b0;
    end
  endtask

  task automatic wait_order_closed(input int first_token, input int last_token);
    longint limit;
    limit = u_link.cycle + 5000;
    while (u_link.order_ready_low_run < 40) begin
      @(posedge clk);
      if (u_link.token_next == last_token) begin
        fail("every token of the batch was accepted, so the credit never closed the order port");
      end
      if (u_link.cycle > limit) begin
        fail("order_ready did not stay low");
      end
    end
  endtask

  task automatic release_quad_at(input int quad, input longint edge_number);
    while (u_link.cycle < edge_number - 2) begin
      @(negedge clk);
    end
    u_link.quad_release[quad] = 1'b1;
  endtask

  // Same-sample spacing. The batch's first two tokens are the blocker and a younger quad at
  // its position, and the rest fill the token table, so that order_ready rises two edges
  // after each retirement of the head (on w + 3 as the bench sees it).
  task automatic spacing_probe(input int first_token, input int last_token,
                               input int first_quad, input int last_quad, input int offset,
                               input bit killed);
    int blocker;
    int younger;
    int retire_delay;
    longint base;
    longint blocker_accept;
    longint younger_accept;
    longint first_rise;
    longint second_rise;
    longint blocker_retire;
    longint younger_retire;
    longint arrival;
    int spacing_least;
    string kind;
    kind = "written";
    if (killed) begin
      kind = "killed";
    end
    blocker = first_quad;
    younger = first_quad + 1;
    hold_quads(first_quad, last_quad);
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);
    wait_order_closed(first_token, last_token);

    // A killed quad retires in its decision on a + 2, a single-slot quad writes on a + 12.
    retire_delay = killed ? 2 : 12;
    @(negedge clk);
    base = u_link.cycle + 8;
    fork
      release_quad_at(blocker, base);
      release_quad_at(younger, base + retire_delay + offset);
    join
    wait_accepted(blocker, blocker_accept);
    wait_accepted(younger, younger_accept);
    wait_rise_after(blocker_accept, first_rise);
    wait_rise_after(first_rise, second_rise);
    blocker_retire = first_rise - RETIRE_TO_READY - 1;
    younger_retire = second_rise - RETIRE_TO_READY - 1;
    arrival = younger_accept - blocker_retire;
    $display("[%0.1f ns] %s: %s blocker accepted on %0d retired on %0d, younger quad accepted on w %s %0d, retired on w + %0d",
             $realtime, test, kind, blocker_accept, blocker_retire,
             arrival < 0 ? "-" : "+", arrival < 0 ? -arrival : arrival,
             younger_retire - blocker_retire);

    // A younger quad accepted on w - 1 or later is released on arrival, an earlier one parks.
    spacing_least = arrival >= -1 ? SPACING_DIRECT : SPACING_PARKED;
    if (!killed && younger_retire - blocker_retire < spacing_least) begin
      error($sformatf("younger quad accepted on w %0d: its slot left %0d cycles after the older quad's slot for a common sample, the interface gives at least %0d",
                      arrival, younger_retire - blocker_retire, spacing_least));
    end

    // a quad that arrives by w + 1 has its slot by w + 7
    if (arrival <= 1 && younger_retire - blocker_retire > 16) begin
      error($sformatf("younger quad accepted on w %0d behind a %s blocker: its slot loaded on w + %0d, later than w + 7",
                      arrival, kind, younger_retire - blocker_retire - 9));
    end
    for (int quad = first_quad; quad < last_quad; quad++) begin
      u_link.quad_release[quad] = 1'b1;
    end
  endtask

  // Credit returned: tokens accepted with every quad held, against the first count of the run
  int credit_baseline [4] = '{-1, -1, -1, -1};

  task automatic credit_check(input int first_token, input int last_token,
                              input int first_quad, input int last_quad, input int kind);
    int count;
    string where;
    where = "at one position";
    if (kind == 1) begin
      where = "at distinct positions";
    end
    hold_quads(first_quad, last_quad);
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);
    wait_order_closed(first_token, last_token);
    count = u_link.token_next - first_token;
    $display("[%0.1f ns] %s: %0d tokens accepted %s before order_ready stayed low",
             $realtime, test, count, where);
    if (credit_baseline[kind] < 0) begin
      credit_baseline[kind] = count;
    end
    else if (count != credit_baseline[kind]) begin
      error($sformatf("%0d tokens %s fit before order_ready stayed low, %0d at the start of the run",
                      count, where, credit_baseline[kind]));
    end
    for (int quad = first_quad; quad < last_quad; quad++) begin
      u_link.quad_release[quad] = 1'b1;
    end
  endtask

  // Core reset with valid held on both links until ready has fallen
  task automatic reset_edge_batch(input int first_token, input int last_token,
                                  input int first_quad, input int last_quad, input int phase);
    longint limit;
    int start_tokens;
    realtime fall;
    bit order_valid_before;
    bit order_ready_before;
    bit quad_valid_before;
    bit quad_ready_before;
    bit order_taken;
    bit quad_taken;
    longint opened;
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);
    start_tokens = u_link.tokens_accepted;
    limit = u_link.cycle + 2000;
    do begin
      @(negedge clk);
      if (u_link.cycle > limit) begin
        fail("both links were never offered at once");
      end
    end while (!(u_link.tokens_accepted - start_tokens >= 8 && order_valid && order_ready
                 && quad_valid && quad_ready));
    @(posedge clk);
    #(clk_period * real'(phase) / 100.0);
    fall = $realtime;
    rst_n = 1'b0;
    resets_applied++;
    $display("[%0.1f ns] %s: rst_n falls %0d%% of a period after a clk edge, with both links offered",
             $realtime, test, phase);
    order_valid_before = order_valid;
    order_ready_before = order_ready;
    quad_valid_before = quad_valid;
    quad_ready_before = quad_ready;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      @(posedge clk);
      order_taken = order_valid_before && order_ready_before;
      quad_taken = quad_valid_before && quad_ready_before;
      @(negedge clk);
      $display("[%0.1f ns] %s: edge %0d after rst_n fell: order transfer %b, quad transfer %b, order_ready %b, quad_ready %b after it",
               $realtime, test, edge_number, order_taken, quad_taken, order_ready, quad_ready);
      if (order_taken && !order_ready) begin
        $display("[%0.1f ns] %s: a token was taken on the edge on which order_ready fell",
                 $realtime, test);
      end
      if (quad_taken && !quad_ready) begin
        $display("[%0.1f ns] %s: a quad was taken on the edge on which quad_ready fell",
                 $realtime, test);
      end
      if ((order_taken || quad_taken) && edge_number >= 4) begin
        error($sformatf("a transfer on edge %0d after rst_n fell (order %b, quad %b), after the third or fourth edge",
                        edge_number, order_taken, quad_taken));
      end
      order_valid_before = order_valid;
      order_ready_before = order_ready;
      quad_valid_before = quad_valid;
      quad_ready_before = quad_ready;
    end
    u_link.abort = 1'b1;
    u_link.clear_positions();
    u_l2.next_epoch();
    #(fall + core_reset_length - $realtime);
    rst_n = 1'b1;
    wait_order_ready(1'b1, 1000, opened);
    $display("[%0.1f ns] %s: rst_n released after %0.3f ns, order_ready open again", $realtime,
             test, $realtime - fall);
  endtask

  // Chain of parked quads at one position and sample, with the token table full. The oldest
  // quad is released on arrival on edge a and retires on a + 12, so the table takes its next
  // token on a + 15, and every later quad of the chain retires SPACING_PARKED cycles after the
  // one before. New quads wait at the head while each re-decision is picked and read, which
  // costs the other quads at most PICK_HOLD_EDGES edges for the one retirement in their span.
  localparam int CHAIN_OTHERS = 16;
  localparam int CHAIN_OTHERS_START = 3;
  localparam int CHAIN_FIRST_TOKEN = SINGLE_SLOT_RETIRE + RETIRE_TO_READY + 1;
  localparam int PICK_HOLD_EDGES = 3;

  task automatic chain_batch(input int first_token, input int last_token, input int first_quad,
                             input int last_quad, input int length);
    longint limit;
    longint oldest;
    longint last_other;
    longint edge_number;
    longint previous;
    int span;
    int misses;
    string spacings;
    hold_quads(first_quad, last_quad);
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);

    // fill the token table with every quad held
    limit = u_link.cycle + 5000;
    while (u_link.token_next - first_token < TOKENS) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("chain of %0d: the token table took only %0d tokens", length,
                       u_link.token_next - first_token));
      end
    end
    cycles(40);
    if (u_link.token_next - first_token != TOKENS) begin
      error($sformatf("chain of %0d: %0d tokens taken with every quad held, the table has %0d",
                      length, u_link.token_next - first_token, TOKENS));
    end
    for (int quad = first_quad; quad < last_quad; quad++) begin
      u_link.quad_release[quad] = 1'b1;
    end

    // chain quads, youngest first
    wait_accepted(first_quad, oldest);
    for (int index = 1; index < length; index++) begin
      if (u_link.quad_accept[first_quad + index] < 0
          || u_link.quad_accept[first_quad + index] >= u_link.quad_accept[first_quad + index - 1]) begin
        error($sformatf("chain of %0d: quad %0d of the chain was not taken before the older one",
                        length, index));
      end
    end
    $display("[%0.1f ns] %s: chain of %0d: quads taken youngest first from edge %0d, the oldest on edge %0d (a)",
             $realtime, test, length, u_link.quad_accept[first_quad + length - 1], oldest);

    // other quads from a + 3
    limit = u_link.cycle + 4000;
    while (u_link.quad_accept[first_quad + length + CHAIN_OTHERS - 1] < 0) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("chain of %0d: the other quads were not taken", length));
      end
    end
    last_other = u_link.quad_accept[first_quad + length + CHAIN_OTHERS - 1];
    span = int'(last_other - (oldest + CHAIN_OTHERS_START)) + 1;
    $display("[%0.1f ns] %s: chain of %0d: %0d other quads taken in %0d edges from a + %0d",
             $realtime, test, length, CHAIN_OTHERS, span, CHAIN_OTHERS_START);
    if (span > CHAIN_OTHERS + PICK_HOLD_EDGES) begin
      error($sformatf("chain of %0d: the %0d other quads took %0d edges from a + %0d, more than %0d",
                      length, CHAIN_OTHERS, span, CHAIN_OTHERS_START,
                      CHAIN_OTHERS + PICK_HOLD_EDGES));
    end

    // waiting tokens, one per retirement of the chain
    limit = u_link.cycle + 200 * length + 2000;
    while (u_link.token_accept[first_token + TOKENS + length - 1] < 0) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("chain of %0d: the waiting tokens were not taken", length));
      end
    end
    edge_number = u_link.token_accept[first_token + TOKENS];
    $display("[%0.1f ns] %s: chain of %0d: first waiting token taken on a + %0d", $realtime,
             test, length, edge_number - oldest);
    if (edge_number - oldest != CHAIN_FIRST_TOKEN) begin
      error($sformatf("chain of %0d: first waiting token taken on a + %0d, expected a + %0d",
                      length, edge_number - oldest, CHAIN_FIRST_TOKEN));
    end
    misses = 0;
    spacings = "";
    previous = edge_number;
    for (int index = 1; index < length; index++) begin
      edge_number = u_link.token_accept[first_token + TOKENS + index];
      spacings = {spacings, $sformatf(" %0d", edge_number - previous)};
      if (edge_number - previous != SPACING_PARKED) begin
        misses++;
      end
      previous = edge_number;
    end
    $display("[%0.1f ns] %s: chain of %0d: later waiting tokens taken apart by%s", $realtime,
             test, length, spacings);
    if (misses != 0) begin
      error($sformatf("chain of %0d: %0d of %0d waiting tokens not taken %0d cycles after the one before, spacings%s",
                      length, misses, length - 1, SPACING_PARKED, spacings));
    end
  endtask

  // Several chains of parked quads, each at one sample of its own line, with the token table
  // full. The chains' tokens lead the table by rank, so the head passes the entries of one rank
  // chain by chain, and each entry that it passes lets one waiting token in, three edges after
  // the retirement at the earliest. The other quads are offered from a + 11.
  localparam int TRAFFIC_OTHERS = 16;
  localparam int TRAFFIC_OTHERS_START = 11;

  // Allow the 16 other quads two edges each. A quad at a position with nothing parked needs no
  // re-decision, so while re-decisions are due the head must still get every other decision.
  localparam int TRAFFIC_OTHERS_EDGES = 2 * TRAFFIC_OTHERS;

  // A quad parked on arrival is woken when its wait entry is written and goes through pick,
  // read, stage 1 and decision, so its slot loads six edges later than on arrival. The credit
  // can delay the tokens behind the head entry by a few edges, which stay below that.
  localparam int PARKED_EXTRA = 6;

  task automatic traffic_batch(input int first_token, input int last_token, input int first_quad,
                               input int last_quad, input int chains, input int depth);
    longint limit;
    longint oldest;
    longint arrival;
    longint taken;
    longint last_other;
    longint redecided;
    int chain_quads;
    int waiting_first;
    int other_first;
    int other_count;
    int span;
    int quad;
    int previous;
    string shape;
    string edges;
    string rates;
    real rate;
    chain_quads = chains * depth;
    other_first = first_quad + chain_quads;
    other_count = TOKENS - chain_quads;
    waiting_first = first_token + TOKENS;
    shape = $sformatf("%0d x %0d", chains, depth);
    hold_quads(first_quad, last_quad);
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);

    // fill the token table with every quad held
    limit = u_link.cycle + 5000;
    while (u_link.token_next - first_token < TOKENS) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("chains %s: the token table took only %0d tokens", shape,
                       u_link.token_next - first_token));
      end
    end
    cycles(40);
    if (u_link.token_next - first_token != TOKENS) begin
      error($sformatf("chains %s: %0d tokens taken with every quad held, the table has %0d",
                      shape, u_link.token_next - first_token, TOKENS));
    end
    for (int index = first_quad; index < last_quad; index++) begin
      u_link.quad_release[index] = 1'b1;
    end

    // chain quads, youngest first and the chains in turn
    wait_accepted(first_quad + chains - 1, oldest);
    previous = -1;
    for (int rank = depth - 1; rank >= 0; rank--) begin
      for (int chain = 0; chain < chains; chain++) begin
        quad = first_quad + rank * chains + chain;
        if (previous >= 0 && u_link.quad_accept[quad] <= u_link.quad_accept[previous]) begin
          error($sformatf("chains %s: quad %0d of chain %0d was not taken after the younger quad before it",
                          shape, rank, chain));
        end
        previous = quad;
      end
    end
    $display("[%0.1f ns] %s: chains %s: quads taken youngest first from edge %0d, the last oldest on edge %0d (a)",
             $realtime, test, shape, u_link.quad_accept[first_quad + chain_quads - 1], oldest);

    // other quads from a + 11
    limit = u_link.cycle + 4000;
    while (u_link.quad_accept[other_first + TRAFFIC_OTHERS - 1] < 0) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("chains %s: the other quads were not taken", shape));
      end
    end
    span = int'(u_link.quad_accept[other_first + TRAFFIC_OTHERS - 1]
                - (oldest + TRAFFIC_OTHERS_START)) + 1;
    $display("[%0.1f ns] %s: chains %s: %0d other quads taken in %0d edges from a + %0d",
             $realtime, test, shape, TRAFFIC_OTHERS, span, TRAFFIC_OTHERS_START);
    if (span > TRAFFIC_OTHERS_EDGES) begin
      error($sformatf("chains %s: the %0d other quads took %0d edges from a + %0d, more than %0d",
                      shape, TRAFFIC_OTHERS, span, TRAFFIC_OTHERS_START, TRAFFIC_OTHERS_EDGES));
    end

    // one waiting token for each entry that the chains free
    limit = u_link.cycle + 200 * chain_quads + 2000;
    while (u_link.token_accept[waiting_first + chain_quads - 1] < 0) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("chains %s: the waiting tokens were not taken, so a chain did not complete",
                       shape));
      end
    end

    // oldest quads released on arrival
    for (int chain = 0; chain < chains; chain++) begin
      arrival = u_link.quad_accept[first_quad + chain];
      taken = u_link.token_accept[waiting_first + chain];
      $display("[%0.1f ns] %s: chains %s: oldest quad of chain %0d taken on a - %0d, the token for its entry on arrival + %0d",
               $realtime, test, shape, chain, oldest - arrival, taken - arrival);
      if (chain == 0 && taken - arrival != CHAIN_FIRST_TOKEN) begin
        error($sformatf("chains %s: the token for the head entry taken on arrival + %0d of its quad, expected + %0d",
                        shape, taken - arrival, CHAIN_FIRST_TOKEN));
      end
      if (taken - arrival >= CHAIN_FIRST_TOKEN + PARKED_EXTRA) begin
        error($sformatf("chains %s: the token for the oldest entry of chain %0d taken on arrival + %0d of its quad, as late as a quad that parked",
                        shape, chain, taken - arrival));
      end
    end

    // Parked quads must still be decided while new quads keep coming, so the head chain's
    // first parked quad must retire before the last of the other quads is taken.
    wait_accepted(other_first + other_count - 1, last_other);
    redecided = u_link.token_accept[waiting_first + chains];
    $display("[%0.1f ns] %s: chains %s: last of the %0d other quads taken on a + %0d, the token for the first parked quad's entry on a + %0d",
             $realtime, test, shape, other_count, last_other - oldest, redecided - oldest);
    if (redecided >= last_other) begin
      error($sformatf("chains %s: no chain quad retired after a re-decision while the %0d other quads were taken (last on a + %0d)",
                      shape, other_count, last_other - oldest));
    end

    // cycles a parked quad of each chain, from the tokens taken for its entries
    rates = "";
    for (int chain = 0; chain < chains; chain++) begin
      edges = "";
      for (int rank = 0; rank < depth; rank++) begin
        taken = u_link.token_accept[waiting_first + rank * chains + chain];
        edges = {edges, $sformatf(" %0d", taken - oldest)};
      end
      taken = u_link.token_accept[waiting_first + (depth - 1) * chains + chain]
            - u_link.token_accept[waiting_first + chains + chain];
      rate = depth > 2 ? real'(taken) / real'(depth - 2) : 0.0;
      rates = {rates, $sformatf(" %0.1f", rate)};
      $display("[%0.1f ns] %s: chains %s: chain %0d, tokens for its entries on a +%s, %0.1f cycles a parked quad",
               $realtime, test, shape, chain, edges, rate);
    end
    $display("[%0.1f ns] %s: chains %s: %0d other quads in %0d edges, cycles a parked quad of each chain%s",
             $realtime, test, shape, TRAFFIC_OTHERS, span, rates);
  endtask

  // Releases and retirements inside the slice, from the probe that the runs outside the
  // sign-off list bind into it, kept while a batch watches them
  typedef struct {
    longint      edge_number;
    logic [23:0] position;
    logic [15:0] coverage;
    logic [5:0]  token;
  } slice_event_t;

  bit           release_probe_bound;
  bit           release_watch;
  slice_event_t release_notes [$];
  slice_event_t retire_notes [$];

  function automatic void release_probe_edge(input logic released, input logic [23:0] position,
                                             input logic [15:0] coverage,
                                             input logic [5:0] token, input logic retired,
                                             input logic [5:0] retired_token);
    release_probe_bound = 1'b1;
    if (!release_watch || !rst_n) begin
      return;
    end
    if (released) begin
      release_notes.push_back('{u_link.cycle + 1, position, coverage, token});
    end
    if (retired) begin
      retire_notes.push_back('{u_link.cycle + 1, '0, '0, retired_token});
    end
  endfunction

  // Find the first release of a quad after an edge, and the retirement of its token after that
  function automatic void find_release(input int quad, input longint after,
                                       output longint released, output longint written);
    logic [5:0] token;
    released = -1;
    written = -1;
    foreach (release_notes[index]) begin
      if (release_notes[index].edge_number > after
          && release_notes[index].position == u_link.quad_word[quad][167:144]
          && release_notes[index].coverage == u_link.quad_word[quad][143:128]) begin
        released = release_notes[index].edge_number;
        token = release_notes[index].token;
        break;
      end
    end
    if (released < 0) begin
      return;
    end
    foreach (retire_notes[index]) begin
      if (retire_notes[index].edge_number > released && retire_notes[index].token == token) begin
        written = retire_notes[index].edge_number;
        break;
      end
    end
  endfunction

  // Refused pick beside new quads. T1 and T2 share position X, T2 one primitive younger, and 16
  // tokens at other resident positions are in the table. T3 at position Y is taken on a - 1 or
  // a, Q2 (one covered sample) on a, Q1 (no covered sample) on a + 1 and Q3 on a + 2 or a + 3,
  // and the other quads are offered one an edge from a + 5. Q2 parks behind T1, which Q1
  // retires in its decision on w = a + 3, so Q2 leaves on the parked path, from w + 5. Its pick
  // cannot load while Q3 waits in stage 2 for T3, so no later edge is checked.
  localparam int REFUSED_OTHERS = 16;
  localparam int REFUSED_OTHERS_START = 5;
  localparam int REFUSED_BLOCKER_RETIRE = 1 + ACCEPT_TO_DECISION;

  // Nothing is parked at the other quads' positions, so each is decided as it reaches the
  // head, one an edge. The re-decision of Q2 is the only one in their span. Q2 is woken again
  // on its own pick edge p and stays a candidate until the update edge p + 4 of that
  // re-decision, and a pick is refused meanwhile while Q3 waits in stage 2 for T3. New quads
  // are held while the pick and read stages are busy and then until one edge after Q2 leaves
  // the candidates, so they cannot enter stage 1 on p + 1 to p + 5, five edges.
  localparam int REFUSED_HOLD_EDGES = 5;
  localparam int REFUSED_OTHERS_EDGES = REFUSED_OTHERS + REFUSED_HOLD_EDGES;

  // The run gives up on the other quads 300 edges after a, so a slice that stops ends the run
  // with a failure instead of at the watchdog.
  localparam int REFUSED_LIMIT = 300;

  task automatic refused_pick_batch(input int first_token, input int last_token,
                                    input int first_quad, input int last_quad,
                                    input int token_edge, input int quad_edge);
    longint limit;
    longint a;
    longint low_from;
    longint last_taken;
    longint released;
    longint written;
    longint third_released;
    longint third_written;
    int killed;
    int parked;
    int third;
    int third_token;
    int other_first;
    int other_last;
    int taken;
    int span;
    string shape;
    killed = first_quad;
    parked = first_quad + 1;
    other_first = first_quad + 2;
    other_last = other_first + REFUSED_OTHERS - 1;
    third = other_last + 1;
    third_token = first_token + 2 + REFUSED_OTHERS;
    shape = $sformatf("T3 on a %s %0d, Q3 on a + %0d", token_edge < 0 ? "-" : "+",
                      token_edge < 0 ? -token_edge : token_edge, quad_edge);
    release_notes.delete();
    retire_notes.delete();
    release_watch = 1'b1;
    hold_quads(first_quad, last_quad);
    u_link.start_batch(first_token, last_token, first_quad, last_quad, 0, 0);

    // take every token ahead of T3
    limit = u_link.cycle + 2000;
    while (u_link.token_accept[third_token - 1] < 0) begin
      @(posedge clk);
      if (u_link.cycle > limit) begin
        fail($sformatf("%s: only %0d of the %0d tokens ahead of T3 were taken", shape,
                       u_link.token_next - first_token, third_token - first_token));
      end
    end

    // place a from the edge on which T3 is due, and offer Q2 on it
    a = u_link.token_accept[third_token - 1] + u_link.token_gap[third_token] + 1 - token_edge;
    for (int quad = first_quad; quad < last_quad; quad++) begin
      if (quad != parked) begin
        u_link.quad_release[quad] = 1'b1;
      end
    end
    release_quad_at(parked, a);
    $display("[%0.1f ns] %s: %s: %0d tokens in the table, Q2 offered for edge %0d (a)", $realtime,
             test, shape, third_token - first_token, a);

    // check that the links carried the case
    while (u_link.cycle < a + quad_edge + 1) begin
      @(posedge clk);
    end
    if (u_link.token_accept[third_token] != a + token_edge || u_link.quad_accept[parked] != a
        || u_link.quad_accept[killed] != a + 1 || u_link.quad_accept[third] != a + quad_edge) begin
      error($sformatf("%s: the links did not carry the case: T3 on a + %0d, Q2 on a + %0d, Q1 on a + %0d, Q3 on a + %0d (-1 - a where not taken)",
                      shape, u_link.token_accept[third_token] - a, u_link.quad_accept[parked] - a,
                      u_link.quad_accept[killed] - a, u_link.quad_accept[third] - a));
    end
    else begin
      $display("[%0.1f ns] %s: %s: T3, Q2, Q1 and Q3 taken as the case needs, the other quads offered from a + %0d",
               $realtime, test, shape, REFUSED_OTHERS_START);
    end

    // other quads, with a time-out for a slice that stops
    low_from = -1;
    while (u_link.quad_accept[other_last] < 0) begin
      @(posedge clk);
      if (quad_ready) begin
        low_from = -1;
      end
      else if (low_from < 0) begin
        low_from = u_link.cycle;
      end
      if (u_link.cycle > a + REFUSED_LIMIT) begin
        taken = 0;
        last_taken = -1;
        for (int quad = other_first; quad <= other_last; quad++) begin
          if (u_link.quad_accept[quad] >= 0) begin
            taken++;
            if (u_link.quad_accept[quad] > last_taken) begin
              last_taken = u_link.quad_accept[quad];
            end
          end
        end
        fail($sformatf("%s: the slice stopped taking quads: %0d of the %0d other quads taken by a + %0d, the last on a + %0d, quad_ready low since a + %0d",
                       shape, taken, REFUSED_OTHERS, REFUSED_LIMIT, last_taken - a,
                       low_from - a));
      end
    end
    span = int'(u_link.quad_accept[other_last] - (a + REFUSED_OTHERS_START)) + 1;
    $display("[%0.1f ns] %s: %s: %0d other quads taken in %0d edges from a + %0d, the first on a + %0d",
             $realtime, test, shape, REFUSED_OTHERS, span, REFUSED_OTHERS_START,
             u_link.quad_accept[other_first] - a);
    if (span > REFUSED_OTHERS_EDGES) begin
      error($sformatf("%s: the %0d other quads took %0d edges from a + %0d, more than %0d",
                      shape, REFUSED_OTHERS, span, REFUSED_OTHERS_START, REFUSED_OTHERS_EDGES));
    end

    // Q2 and Q3 released and written
    if (!release_probe_bound) begin
      error("no release probe is bound into the slice; build the bench with tb/release_probe.sv");
      release_watch = 1'b0;
      return;
    end
    limit = u_link.cycle + REFUSED_LIMIT;
    do begin
      @(posedge clk);
      find_release(parked, a, released, written);
      find_release(third, a, third_released, third_written);
    end while ((written < 0 || third_written < 0) && u_link.cycle < limit);
    $display("[%0.1f ns] %s: %s: Q2 released on a + %0d and written on a + %0d", $realtime, test,
             shape, released - a, written - a);
    if (released < 0 || written < 0) begin
      error($sformatf("%s: Q2 was %s by a + %0d", shape, released < 0 ? "not released"
                      : "released but not written", u_link.cycle - a));
    end
    else begin
      if (released < a + REFUSED_BLOCKER_RETIRE + PARKED_RELEASE) begin
        error($sformatf("%s: Q2 released on a + %0d, before the parked path from the retirement of T1 on a + %0d allows",
                        shape, released - a, REFUSED_BLOCKER_RETIRE));
      end
      note_release_to_write(int'(written - released), "Q2");
    end
    $display("[%0.1f ns] %s: %s: Q3 released on a + %0d and written on a + %0d", $realtime, test,
             shape, third_released - a, third_written - a);
    if (third_released < 0 || third_written < 0) begin
      error($sformatf("%s: Q3 was %s by a + %0d", shape, third_released < 0 ? "not released"
                      : "released but not written", u_link.cycle - a));
    end
    else begin
      note_release_to_write(int'(third_written - third_released), "Q3");
    end
    release_watch = 1'b0;
  endtask

  task automatic review_batch(input int run_record, input int flags, input int first_token,
                              input int last_token, input int first_quad, input int last_quad);
    longint start;
    start = u_link.cycle;
    if ((flags & RUN_RESET_EDGE) != 0) begin
      reset_edge_batch(first_token, last_token, first_quad, last_quad,
                       records[run_record][79:72]);
      return;
    end
    if (records[run_record][159:152] != 0) begin
      refused_pick_batch(first_token, last_token, first_quad, last_quad,
                         int'(records[run_record][159:152]) - 8, records[run_record][167:160]);
    end
    else if (records[run_record][143:136] != 0) begin
      traffic_batch(first_token, last_token, first_quad, last_quad, records[run_record][143:136],
                    records[run_record][151:144]);
    end
    else if (records[run_record][135:128] != 0) begin
      chain_batch(first_token, last_token, first_quad, last_quad, records[run_record][135:128]);
    end
    else if ((flags & RUN_SPACING) != 0) begin
      spacing_probe(first_token, last_token, first_quad, last_quad,
                    int'(records[run_record][79:72]) - 128, records[run_record][80]);
    end
    else begin
      credit_check(first_token, last_token, first_quad, last_quad, records[run_record][95:88]);
    end
    wait_batch();
    if (u_link.abort) begin
      fail("the batch stopped without progress");
    end
    $display("[%0.1f ns] %s: batch of %0d tokens and %0d quads done in %0d cycles", $realtime,
             test, last_token - first_token, last_quad - first_quad, u_link.cycle - start);
    wait_idle(1'b0);
  endtask

  // Figures

  task automatic report_figures();
    real predicted;
    if (release_to_write_count > 0) begin
      $display("FIGURE max_release_to_write_cycles %0d", release_to_write_max);
    end
    if (test == "workload") begin
      $display("FIGURE samples_per_lane_cycle %0.4f", window_throughput);
      $display("FIGURE token_advance_cycles %0.1f", window_advance);
      $display("FIGURE window_start_ns %0.1f", window_start_time);
      $display("FIGURE window_end_ns %0.1f", window_end_time);
      if (window_throughput < 1.0) begin
        error($sformatf("sustained workload gave %0.4f samples per lane per cycle, below 1",
                        window_throughput));
      end
    end
    if (test == "advance") begin
      predicted = real'(TOKENS) / real'(u_link.advance + TOKEN_OVERHEAD);
      if (predicted > 1.0) begin
        predicted = 1.0;
      end
      predicted = predicted * real'(window_pairs) / real'(LANES);
      $display("FIGURE samples_per_lane_cycle_double_advance %0.4f", window_throughput);
      $display("FIGURE token_advance_cycles_double_advance %0.1f", window_advance);
      $display("[%0.1f ns] %s: advance %0d, expected about %0.4f from %0d tokens over the advance plus %0d cycles",
               $realtime, test, u_link.advance, predicted, TOKENS, TOKEN_OVERHEAD);
      if (window_throughput > predicted * 1.1 || window_throughput < predicted * 0.9) begin
        error($sformatf("at an advance of %0d the workload gave %0.4f, not within 10%% of %0.4f",
                        u_link.advance, window_throughput, predicted));
      end
    end
    if (bist_cycles_max >= 0) begin
      $display("FIGURE bist_cycles %0d", bist_cycles_max);
    end
    if (same_sample_loop >= 0) begin
      $display("FIGURE same_sample_loop_cycles %0d", same_sample_loop);
    end
  endtask

  // Main

  realtime watchdog_ns = 2.0e6;

  initial begin
    real period_value;
    int advance_value;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_value)) begin
      clk_period = period_value;
    end
    if ($value$plusargs("advance=%d", advance_value)) begin
      advance_override = advance_value;
    end
    if (test == "advance") begin
      advance_factor = 2;
    end
    random_start = $test$plusargs("random_start");
    void'($value$plusargs("power_up=%s", power_up_order));

    // The slice's assertions would judge the start state before the core reset has acted.
    if (random_start) begin
      $assertoff;
    end
    u_l2.seed(seed);
    u_ring.seed(seed * 3 + 1);
    u_link.seed(seed * 7 + 5);
    ring_phase = ring_period * real'(u_link.next_random() % 1000) / 1000.0;
    ring_reset_length = 4.0 * ring_period;
    core_reset_length = ring_reset_length > 8.0 * clk_period ? ring_reset_length
                                                             : 8.0 * clk_period;
    $display("[%0.1f ns] %s: seed %0d, clk %0.3f ns, ring_clk %0.3f ns, %0d lanes, power-up %s",
             $realtime, test, seed, clk_period, ring_period, LANES, power_up_order);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
      end
    join_none

    power_up();
    wait_ready_after_power_up();
    if (ring_up) begin
      check_reset_registers("after power-up", 32'h30);
    end
    case (test)
      "workload", "advance": play("workload");
      "blend", "order", "msaa", "cache", "hold", "bist", "reset", "handshake", "faults",
      "alias": play(test);
      "control": begin
        ring_checks();
        play("control");
      end
      "alias_order", "alias_early", "alias_slots", "alias_state", "alias_ready", "token_entry",
      "spacing", "pinning", "reuse", "head_pass", "redecision", "stale_quad", "reset_edge",
      "reset_redecision", "parked_chain", "chain_traffic", "refused_pick": play(test);
      "reset_links": begin
        play(test);
        check_links_resets();
      end
      "fill_wake", "fill_lookup": begin
        fill_monitor = 1'b1;
        play(test);
      end
      "credits": begin
        live_monitor = 1'b1;
        play(test);
        $display("[%0.1f ns] %s: at most %0d tokens surely held table entries at once", $realtime,
                 test, live_lower_max);
      end
      default: fail({"unknown test ", test});
    endcase
    if (ready_after_reset >= 0) begin
      $display("[%0.1f ns] %s: %0d resets applied; order_ready first rose %0d edges after rst_n",
               $realtime, test, resets_applied + 1, ready_after_reset);
    end
    $display("[%0.1f ns] %s: ring %0d packets, %0d not-ready answers", $realtime, test,
             u_ring.packet_count, u_ring.not_ready_answers);
    $display("[%0.1f ns] %s: at most %0d accepted tokens waited behind an older token at their position",
             $realtime, test, u_link.excess_max);
    report_figures();
    finish_run();
  end

endmodule
