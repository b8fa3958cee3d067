// L2 fill and eviction
module fill_evict (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_early,
  input  logic          scan_en,

  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic          l2_req_write,
  output logic [21:0]   l2_req_addr,
  output logic [255:0]  l2_req_data,

  input  logic          l2_rsp_valid,
  output logic          l2_rsp_ready,
  input  logic [255:0]  l2_rsp_data,

  input  logic          alloc_valid,
  output logic          alloc_ready,
  input  logic          alloc_fill,
  input  logic [5:0]    alloc_set,
  input  logic [15:0]   alloc_tag,
  input  logic          alloc_victim,
  input  logic [15:0]   alloc_victim_tag,

  output logic          fill_done_valid,
  output logic [5:0]    fill_done_set,
  output logic          fe_idle,

  output logic          victim_read_valid,
  output logic [2:0]    victim_read_beat,
  output logic [5:0]    victim_read_set,
  output logic          victim_read_urgent,
  input  logic          victim_read_grant,
  input  logic [1023:0] bank_read_data,

  input  logic [7:0]    write_claim,
  output logic [7:0]    fill_write_bank,
  output logic [6:0]    fill_write_word,
  output logic [255:0]  fill_write_data,
  output logic          fill_write_urgent,
  output logic [1:0]    fill_write_pair
);

  // Four victim beats cover the three edges from grant to read data plus the output
  // register, so a victim streams at one beat per cycle when its banks are free.
  localparam int ALLOCATIONS  = 2;
  localparam int VICTIM_BEATS = 4;
  localparam int FILLS        = 4;
  localparam int READ_LATENCY = 3;

  typedef struct packed {
    logic        fill;
    logic [5:0]  set;
    logic [15:0] tag;
    logic        victim;
    logic [15:0] victim_tag;
  } allocation_t;

  function automatic logic [21:0] line_address(input logic [15:0] tag, input logic [5:0] set);
    line_address = {tag[15:8], set[5:3], tag[7:0], set[2:0]};
  endfunction

  // allocation queue
  allocation_t allocation [ALLOCATIONS];
  logic        allocation_write;
  logic        allocation_read;
  logic [1:0]  allocation_count;
  logic [1:0]  allocation_count_next;
  logic        allocation_push;
  logic        allocation_pop;
  allocation_t head;
  logic        head_valid;

  assign allocation_push       = alloc_valid & alloc_ready;
  assign allocation_count_next = allocation_count + 2'(allocation_push) - 2'(allocation_pop);
  assign head                  = allocation[allocation_read];
  assign head_valid            = allocation_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocation_write <= 1'b0;
      allocation_read  <= 1'b0;
      allocation_count <= '0;
      alloc_ready      <= 1'b0;
    end
    else begin
      allocation_write <= allocation_write ^ allocation_push;
      allocation_read  <= allocation_read ^ allocation_pop;
      allocation_count <= allocation_count_next;
      alloc_ready      <= allocation_count_next < 2'(ALLOCATIONS);
    end
  end

  always_ff @(posedge clk) begin
    if (allocation_push) begin
      allocation[allocation_write] <= '{fill       : alloc_fill,
                                        set        : alloc_set,
                                        tag        : alloc_tag,
                                        victim     : alloc_victim,
                                        victim_tag : alloc_victim_tag};
    end
  end

  // victim reads through the issue unit
  logic [3:0] victim_granted;
  logic [3:0] victim_sent;
  logic       fill_sent;
  logic       victim_done;
  logic       read_valid [1:READ_LATENCY];
  logic [1:0] read_pair  [1:READ_LATENCY];
  logic [1:0] in_flight;
  logic [2:0] buffer_count;
  logic       victim_waiting;

  always_comb begin
    in_flight = '0;
    for (int k = 1; k <= READ_LATENCY; k++) begin
      in_flight = in_flight + 2'(read_valid[k]);
    end
  end

  assign victim_done       = !head.victim || (victim_sent == 4'd8);
  assign victim_read_valid = head_valid && head.victim && (victim_granted != 4'd8)
                           && ({1'b0, in_flight} + buffer_count < 3'(VICTIM_BEATS));
  assign victim_read_beat  = victim_granted[2:0];
  assign victim_read_set   = head.set;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= READ_LATENCY; k++) begin
        read_valid[k] <= 1'b0;
      end
      victim_waiting     <= 1'b0;
      victim_read_urgent <= 1'b0;
    end
    else begin
      read_valid[1] <= victim_read_grant;
      for (int k = 2; k <= READ_LATENCY; k++) begin
        read_valid[k] <= read_valid[k-1];
      end
      victim_waiting     <= victim_read_valid & ~victim_read_grant;
      victim_read_urgent <= victim_read_valid & ~victim_read_grant & victim_waiting;
    end
  end

  always_ff @(posedge clk) begin
    read_pair[1] <= victim_read_beat[2:1];
    for (int k = 2; k <= READ_LATENCY; k++) begin
      read_pair[k] <= read_pair[k-1];
    end
  end

  // victim data buffer
  logic [255:0] buffer_data [VICTIM_BEATS];
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic         buffer_push;
  logic         buffer_pop;
  logic [255:0] read_beat;
  logic [1:0]   captured_pair;

  assign captured_pair = read_pair[READ_LATENCY];
  assign buffer_push   = read_valid[READ_LATENCY];
  assign read_beat     = {bank_read_data[256*captured_pair + 128 +: 128],
                          bank_read_data[256*captured_pair +: 128]};

  for (genvar e = 0; e < VICTIM_BEATS; e++) begin : g_buffer
    logic         entry_clk;
    logic [255:0] entry;

    icg u_entry_gate (
      .clk       (clk),
      .enable    (buffer_push && (buffer_write == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_beat;
    end

    assign buffer_data[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end
    else begin
      buffer_write <= buffer_write + 2'(buffer_push);
      buffer_read  <= buffer_read + 2'(buffer_pop);
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // request register
  logic       request_free;
  logic       load_victim;
  logic       load_fill;
  logic       fill_possible;
  logic [2:0] fill_count;
  logic       request_clk;
  logic       request_data_clk;

  assign request_free  = ~l2_req_valid | l2_req_ready;
  assign fill_possible = head_valid && head.fill && !fill_sent && victim_done
                       && (fill_count < 3'(FILLS));
  assign load_victim   = request_free && (buffer_count != '0);
  assign load_fill     = request_free && !load_victim && fill_possible;
  assign buffer_pop    = load_victim;

  icg u_request_gate (
    .clk       (clk),
    .enable    (load_victim | load_fill),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  icg u_request_data_gate (
    .clk       (clk),
    .enable    (load_victim),
    .scan_en   (scan_en),
    .gated_clk (request_data_clk)
  );

  // The request and the response ready clear on the early reset, so that L2 takes nothing
  // on the edge that resets this unit.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      l2_req_valid <= 1'b0;
    end
    else begin
      l2_req_valid <= (l2_req_valid & ~l2_req_ready) | load_victim | load_fill;
    end
  end

  always_ff @(posedge request_clk) begin
    l2_req_write <= load_victim;
    l2_req_addr  <= load_victim ? line_address(head.victim_tag, head.set)
                                : line_address(head.tag, head.set);
  end

  // a fill request carries the address alone and leaves the data as it was
  always_ff @(posedge request_data_clk) begin
    l2_req_data <= buffer_data[buffer_read];
  end

  // allocation progress
  assign allocation_pop = head_valid && victim_done && (!head.fill || fill_sent);

  always_ff @(posedge clk) begin
    if (rst || allocation_pop) begin
      victim_granted <= '0;
      victim_sent    <= '0;
      fill_sent      <= 1'b0;
    end
    else begin
      victim_granted <= victim_granted + 4'(victim_read_grant);
      victim_sent    <= victim_sent + 4'(load_victim);
      fill_sent      <= fill_sent | load_fill;
    end
  end

  // outstanding fills in request order
  logic [5:0] fill_set_queue [FILLS];
  logic [1:0] fill_write_pointer;
  logic [1:0] fill_read_pointer;
  logic       fill_pop;
  logic [2:0] fill_count_next;
  logic [2:0] response_beat;
  logic [2:0] next_beat;
  logic       accept;
  logic       banks_free;
  logic       fill_refused;
  logic       fill_waiting;

  assign accept          = l2_rsp_valid & l2_rsp_ready;
  assign fill_pop        = accept && (response_beat == 3'd7);
  assign fill_count_next = fill_count + 3'(load_fill) - 3'(fill_pop);

  always_ff @(posedge clk) begin
    if (load_fill) begin
      fill_set_queue[fill_write_pointer] <= head.set;
    end
  end

  // The beat taken on the next edge goes to the write registers one edge later, so l2_rsp_ready
  // is raised only when issue has claimed neither bank of that beat for that edge.
  assign next_beat    = response_beat + 3'(accept);
  assign banks_free   = !write_claim[2*next_beat[2:1]] && !write_claim[2*next_beat[2:1]+1];
  assign fill_refused = l2_rsp_valid & ~l2_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write_pointer <= '0;
      fill_read_pointer  <= '0;
      fill_count         <= '0;
      response_beat      <= '0;
      fill_waiting       <= 1'b0;
      fill_write_urgent  <= 1'b0;
    end
    else begin
      fill_write_pointer <= fill_write_pointer + 2'(load_fill);
      fill_read_pointer  <= fill_read_pointer + 2'(fill_pop);
      fill_count         <= fill_count_next;
      response_beat      <= next_beat;
      fill_waiting       <= fill_refused;
      fill_write_urgent  <= fill_refused & fill_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      l2_rsp_ready <= 1'b0;
    end
    else begin
      l2_rsp_ready <= (fill_count_next != '0) && banks_free;
    end
  end

  always_ff @(posedge clk) begin
    fill_write_pair <= response_beat[2:1];
  end

  // fill register, written into the banks on the next edge
  logic       fill_valid;
  logic [5:0] fill_set;
  logic [2:0] fill_beat;
  logic       fill_clk;

  icg u_fill_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end
    else begin
      fill_valid <= accept;
    end
  end

  always_ff @(posedge fill_clk) begin
    fill_write_data <= l2_rsp_data;
    fill_set        <= fill_set_queue[fill_read_pointer];
    fill_beat       <= response_beat;
  end

  for (genvar b = 0; b < 8; b++) begin : g_fill_bank
    assign fill_write_bank[b] = fill_valid && (fill_beat[2:1] == 2'(b / 2));
  end

  assign fill_write_word = {fill_set, fill_beat[0]};

  // line resident once its last beat is in the macros
  logic       done_pending;
  logic [5:0] done_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending    <= 1'b0;
      fill_done_valid <= 1'b0;
    end
    else begin
      done_pending    <= fill_valid && (fill_beat == 3'd7);
      fill_done_valid <= done_pending;
    end
  end

  always_ff @(posedge clk) begin
    done_set      <= fill_set;
    fill_done_set <= done_set;
  end

  // idle flag
  logic idle_next;

  assign idle_next = !allocation_push && (allocation_count == '0) && (in_flight == '0)
                   && (buffer_count == '0) && !l2_req_valid && (fill_count == '0)
                   && !fill_valid && !done_pending && !fill_done_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_idle <= 1'b1;
    end
    else begin
      fe_idle <= idle_next;
    end
  end

  // beats arrive only for requested fills
  response_expected : assert property (@(posedge clk) disable iff (rst)
    !accept || (fill_count != '0))
    else $error("fill_evict: response beat without an outstanding fill");

endmodule
