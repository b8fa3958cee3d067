// L2 memory model for the slice testbench
`timescale 1ns/1ps

module l2_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic         l2_req_write,
  input  logic [21:0]  l2_req_addr,
  input  logic [255:0] l2_req_data,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [255:0] l2_rsp_data
);

  localparam int MAX_FILLS = 8192;
  localparam int MAX_VICTIMS = 4096;

  // Line image, keyed by line * 8 + beat
  logic [255:0] memory [int];
  bit           known [int];

  // Settings from the scene
  int latency = 20;
  int request_ready_percent = 100;
  int response_valid_percent = 100;
  bit loose;

  // Fills in flight, in request order
  int           fill_line [$];
  longint       fill_due [$];
  logic [255:0] fill_beats [$];
  int           response_beat;

  // Expected fills, in token order, checked per set
  int fill_expect_count;
  int fill_expect_line [MAX_FILLS];
  int fill_expect_epoch [MAX_FILLS];
  bit fill_expect_used [MAX_FILLS];
  int fill_cursor [64];

  // Expected write-backs, checked per line in order
  int           victim_expect_count;
  int           victim_expect_line [MAX_VICTIMS];
  int           victim_expect_epoch [MAX_VICTIMS];
  bit           victim_expect_used [MAX_VICTIMS];
  logic [255:0] victim_expect_data [MAX_VICTIMS * 8];

  // Write-back in progress
  bit writing;
  int write_line;
  int write_beat;
  int write_entry;

  // Counters
  int     epoch;
  longint cycle;
  int     fills_requested;
  int     beats_returned;
  int     victims_complete;
  longint last_victim_cycle;
  int     errors;
  string  first_error;
  realtime first_error_time;

  // The L2 end shares rst_n, so it answers nothing before its first reset. It may see rst_n
  // through a synchronizer of its own, reset_lag edges late, and keeps serving meanwhile.
  bit           reset_seen;
  int           reset_lag;
  logic [7:0]   rst_n_history = '1;
  bit           own_rst_n;
  bit           epoch_pending;

  // Request hold check
  bit           request_waiting;
  logic [279:0] request_held;

  logic [31:0] random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h9e37_79b9;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic void error(input string message);
    $display("ERROR l2 at %0.1f ns: %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
      first_error_time = $realtime;
    end
    errors++;
  endfunction

  function automatic int set_of(input int line);
    return (((line >> 11) & 7) << 3) | (line & 7);
  endfunction

  // Scene loading

  function automatic void load_line(input int line, input int beat, input logic [255:0] data);
    memory[line * 8 + beat] = data;
    known[line] = 1'b1;
  endfunction

  function automatic void expect_fill(input int line, input int fill_epoch);
    fill_expect_line[fill_expect_count] = line;
    fill_expect_epoch[fill_expect_count] = fill_epoch;
    fill_expect_used[fill_expect_count] = 1'b0;
    fill_expect_count++;
  endfunction

  function automatic int expect_victim(input int line, input int victim_epoch);
    victim_expect_line[victim_expect_count] = line;
    victim_expect_epoch[victim_expect_count] = victim_epoch;
    victim_expect_used[victim_expect_count] = 1'b0;
    victim_expect_count++;
    return victim_expect_count - 1;
  endfunction

  function automatic void expect_victim_beat(input int entry, input int beat,
                                             input logic [255:0] data);
    victim_expect_data[entry * 8 + beat] = data;
  endfunction

  // A core reset ends every transfer. Expectations of the old epoch are dropped once this end
  // is in reset, because requests taken before that still belong to the old epoch.
  function automatic void next_epoch();
    epoch_pending = 1'b1;
  endfunction

  // Request checks

  function automatic void check_fill(input int line);
    int set_index;
    int index;
    if (!known.exists(line)) begin
      error($sformatf("fill of line %06h, which is outside the scene image", line));
      return;
    end
    if (loose) begin
      return;
    end
    set_index = set_of(line);
    index = fill_cursor[set_index];
    while (index < fill_expect_count
           && (fill_expect_used[index] || set_of(fill_expect_line[index]) != set_index
               || fill_expect_epoch[index] < epoch)) begin
      index++;
    end
    if (index >= fill_expect_count || fill_expect_epoch[index] != epoch) begin
      error($sformatf("fill of line %06h (set %0d) that the model does not predict", line,
                      set_index));
      return;
    end
    if (fill_expect_line[index] != line) begin
      error($sformatf("fill order in set %0d: expected line %06h, got %06h", set_index,
                      fill_expect_line[index], line));
    end
    fill_expect_used[index] = 1'b1;
    fill_cursor[set_index] = index + 1;
  endfunction

  function automatic void accept_write(input int line, input logic [255:0] data);
    logic [255:0] expected;
    if (!known.exists(line)) begin
      error($sformatf("write-back of line %06h, which is outside the scene image", line));
    end
    if (!writing) begin
      write_entry = -1;
      for (int index = 0; index < victim_expect_count && !loose; index++) begin
        if (!victim_expect_used[index] && victim_expect_line[index] == line
            && victim_expect_epoch[index] == epoch) begin
          write_entry = index;
          break;
        end
      end
      if (!loose && write_entry < 0) begin
        error($sformatf("write-back of line %06h that the model does not predict", line));
      end
      if (write_entry >= 0) begin
        victim_expect_used[write_entry] = 1'b1;
      end
      writing = 1'b1;
      write_line = line;
      write_beat = 0;
    end
    else if (line != write_line) begin
      error($sformatf("write-back beat %0d of line %06h carries address %06h", write_beat,
                      write_line, line));
    end
    if (write_entry >= 0) begin
      expected = victim_expect_data[write_entry * 8 + write_beat];
      if (data !== expected) begin
        error($sformatf("write-back of line %06h beat %0d: expected %h, got %h", write_line,
                        write_beat, expected, data));
      end
    end
    memory[write_line * 8 + write_beat] = data;
    write_beat++;
    if (write_beat == 8) begin
      writing = 1'b0;
      victims_complete++;
      last_victim_cycle = cycle;
    end
  endfunction

  function automatic void accept_fill(input int line);
    fills_requested++;
    check_fill(line);
    fill_line.push_back(line);
    fill_due.push_back(cycle + latency);
    for (int beat = 0; beat < 8; beat++) begin
      if (memory.exists(line * 8 + beat)) begin
        fill_beats.push_back(memory[line * 8 + beat]);
      end
      else begin
        fill_beats.push_back('0);
      end
    end
  endfunction

  // Channels

  always @(posedge clk) begin
    cycle++;
    own_rst_n = reset_lag == 0 ? rst_n : rst_n_history[reset_lag - 1];
    rst_n_history = {rst_n_history[6:0], rst_n};
    if (!own_rst_n || !reset_seen) begin
      reset_seen = reset_seen || !own_rst_n;
      if (!own_rst_n && epoch_pending) begin
        epoch++;
        epoch_pending = 1'b0;
      end
      fill_line.delete();
      fill_due.delete();
      fill_beats.delete();
      response_beat = 0;
      writing = 1'b0;
      request_waiting = 1'b0;
      l2_req_ready <= 1'b0;
      l2_rsp_valid <= 1'b0;
      l2_rsp_data <= '0;
    end
    else begin
      // request channel, which the slice's reset may withdraw
      if (request_waiting && rst_n && (!l2_req_valid
                                       || request_held != {l2_req_write, l2_req_addr, l2_req_data})) begin
        error("a request changed or was withdrawn before it was accepted");
      end
      request_waiting = l2_req_valid && !l2_req_ready;
      request_held = {l2_req_write, l2_req_addr, l2_req_data};
      if (l2_req_valid && l2_req_ready) begin
        if (l2_req_write) begin
          accept_write(int'(l2_req_addr), l2_req_data);
        end
        else begin
          accept_fill(int'(l2_req_addr));
        end
      end
      l2_req_ready <= (next_random() % 100) < request_ready_percent;

      // response channel
      if (l2_rsp_valid && l2_rsp_ready) begin
        beats_returned++;
        response_beat++;
        if (response_beat == 8) begin
          response_beat = 0;
          void'(fill_line.pop_front());
          void'(fill_due.pop_front());
          repeat (8) void'(fill_beats.pop_front());
        end
      end
      if (l2_rsp_valid && !l2_rsp_ready) begin
        l2_rsp_valid <= 1'b1;
      end
      else if (fill_line.size() > 0 && fill_due[0] <= cycle
               && (next_random() % 100) < response_valid_percent) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_data <= fill_beats[response_beat];
      end
      else begin
        // data is scrambled while not valid, so that a capture without valid shows
        l2_rsp_valid <= 1'b0;
        l2_rsp_data <= {8{next_random()}};
      end
    end
  end

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
  end

  function automatic int victims_missing(input int entry_limit);
    int count;
    count = 0;
    for (int index = 0; index < entry_limit && index < victim_expect_count; index++) begin
      if (!victim_expect_used[index] && victim_expect_epoch[index] == epoch) begin
        count++;
      end
    end
    return count;
  endfunction

  // Final checks

  function automatic int compare_line(input int line, input int beat, input logic [255:0] data);
    logic [255:0] actual;
    actual = memory.exists(line * 8 + beat) ? memory[line * 8 + beat] : 'x;
    if (actual !== data) begin
      for (int byte_index = 0; byte_index < 32; byte_index += 4) begin
        if (actual[8 * byte_index +: 32] !== data[8 * byte_index +: 32]) begin
          error($sformatf("L2 line %06h beat %0d %s bytes %0d-%0d: expected %h, got %h", line,
                          beat, byte_index < 16 ? "low" : "high", byte_index, byte_index + 3,
                          data[8 * byte_index +: 32], actual[8 * byte_index +: 32]));
          break;
        end
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_complete();
    int missing_fills;
    int missing_victims;
    missing_fills = 0;
    missing_victims = 0;
    for (int index = 0; index < fill_expect_count; index++) begin
      if (!fill_expect_used[index] && fill_expect_epoch[index] == epoch) begin
        if (missing_fills == 0) begin
          error($sformatf("predicted fill of line %06h never requested",
                          fill_expect_line[index]));
        end
        missing_fills++;
      end
    end
    for (int index = 0; index < victim_expect_count; index++) begin
      if (!victim_expect_used[index] && victim_expect_epoch[index] == epoch) begin
        if (missing_victims == 0) begin
          error($sformatf("predicted write-back of line %06h never made",
                          victim_expect_line[index]));
        end
        missing_victims++;
      end
    end
    if (fill_line.size() != 0 || writing) begin
      error("L2 transfers still open at the end");
    end
    $display("[%0.1f ns] l2: %0d fills, %0d write-backs, %0d beats returned; %0d fills and %0d write-backs missing",
             $realtime, fills_requested, victims_complete, beats_returned, missing_fills,
             missing_victims);
  endfunction

endmodule
