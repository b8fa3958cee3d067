// Four-state reset testbench of the gate-level netlist
`timescale 1ns/1ps

module reset_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         quad_valid = 1'b0;
  logic [183:0] quad_data = 'x;
  logic         order_valid = 1'b0;
  logic [31:0]  order_data = 'x;
  logic         l2_req_ready = 1'b1;
  logic         l2_rsp_valid = 1'b0;
  logic [255:0] l2_rsp_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 'x;
  logic [15:0]  scan_in = '0;

  wire          quad_ready;
  wire          order_ready;
  wire          l2_req_valid;
  wire          l2_req_write;
  wire  [21:0]  l2_req_addr;
  wire  [255:0] l2_req_data;
  wire          l2_rsp_ready;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [15:0]  scan_out;

  rop_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .order_valid    (order_valid),
    .order_ready    (order_ready),
    .order_data     (order_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_data    (l2_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Settings
  real    reset_ns = 20.0;
  real    ring_reset_ns = 20.0;
  real    ring_phase_ns = 1.3;
  int     cycles = 400;
  int     data_zero = 0;

  // Clocks: core 1 GHz, ring 200 MHz at an unrelated phase
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      #2.5;
    end
  end

  // Check results
  localparam int QUAD_READY = 0;
  localparam int ORDER_READY = 1;
  localparam int L2_RSP_READY = 2;
  localparam int L2_REQ_VALID = 3;
  localparam int L2_REQ_WRITE = 4;
  localparam int RING_OUT_VALID = 5;
  string names[6] = '{"quad_ready", "order_ready", "l2_rsp_ready", "l2_req_valid", "l2_req_write", "ring_out_valid"};
  int    failed[6] = '{0, 0, 0, 0, 0, 0};
  int errors = 0;
  int released = 0;
  int cycle = 0;
  int core_edges = 0;
  int quad_ready_cycle = -1;
  int order_ready_cycle = -1;

  // report the first failure of each output
  task automatic flag(input int signal, input string text);
    if (failed[signal] == 0) begin
      if (released) begin
        $display("reset-sim: FAIL %s %s at %0.3f ns (cycle %0d after release)", names[signal], text, $realtime, cycle);
      end
      else begin
        $display("reset-sim: FAIL %s %s at %0.3f ns (clk edge %0d of the reset)", names[signal], text, $realtime, core_edges);
      end
    end
    failed[signal]++;
    errors++;
  endtask

  function automatic string cycle_text(input int value);
    string text;
    text = "none";
    if (value >= 0) begin
      text = $sformatf("%0d", value);
    end
    return text;
  endfunction

  function automatic bit unknown(input logic value);
    return $isunknown(value);
  endfunction

  // Count the edges of each clock in reset; the readies must be low from the fourth core edge
  int ring_edges = 0;

  always @(posedge clk) begin
    if (!released) begin
      core_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (!released) begin
      ring_edges++;
    end
  end

  always @(negedge clk) begin
    if (!released && core_edges >= 4) begin
      if (quad_ready !== 1'b0) flag(QUAD_READY, $sformatf("is %b in reset", quad_ready));
      if (order_ready !== 1'b0) flag(ORDER_READY, $sformatf("is %b in reset", order_ready));
      if (l2_rsp_ready !== 1'b0) flag(L2_RSP_READY, $sformatf("is %b in reset", l2_rsp_ready));
      if (l2_req_valid !== 1'b0) flag(L2_REQ_VALID, $sformatf("is %b in reset", l2_req_valid));
    end
    if (released) begin
      cycle++;
      if (cycle % 100 == 0) begin
        $display("reset-sim: cycle %0d after release, %0d failed checks", cycle, errors);
      end
      if (unknown(quad_ready)) flag(QUAD_READY, $sformatf("is %b", quad_ready));
      if (unknown(order_ready)) flag(ORDER_READY, $sformatf("is %b", order_ready));
      if (unknown(l2_rsp_ready)) flag(L2_RSP_READY, $sformatf("is %b", l2_rsp_ready));
      if (unknown(l2_req_valid)) flag(L2_REQ_VALID, $sformatf("is %b", l2_req_valid));
      if (l2_req_valid === 1'b1 && unknown(l2_req_write)) flag(L2_REQ_WRITE, $sformatf("is %b with l2_req_valid high", l2_req_write));
      if (quad_ready === 1'b1 && quad_ready_cycle < 0) quad_ready_cycle = cycle;
      if (order_ready === 1'b1 && order_ready_cycle < 0) order_ready_cycle = cycle;
    end
  end

  always @(negedge ring_clk) begin
    if (released && unknown(ring_out_valid)) flag(RING_OUT_VALID, $sformatf("is %b", ring_out_valid));
  end

  // Reset both domains from an unknown start, then run idle
  initial begin
    real started;
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("data_zero=%d", data_zero));
    if (data_zero) begin
      quad_data = '0;
      order_data = '0;
      l2_rsp_data = '0;
      ring_in_data = '0;
    end
    $display("reset-sim: rst_n low for %0.1f ns, ring_rst_n low for %0.1f ns, %0d cycles checked after release, idle data %s",
             reset_ns, ring_reset_ns, cycles, data_zero ? "0" : "x");
    fork
      #(ring_reset_ns) ring_rst_n = 1'b1;
      #(reset_ns) rst_n = 1'b1;
    join
    released = 1;
    $display("reset-sim: both resets released at %0.3f ns, after %0d clk and %0d ring_clk edges", $realtime, core_edges, ring_edges);
    wait (cycle == cycles);
    @(posedge clk);
    if (quad_ready_cycle < 0) flag(QUAD_READY, "did not rise after the reset");
    if (order_ready_cycle < 0) flag(ORDER_READY, "did not rise after the reset");
    $display("reset-sim: quad_ready rose in cycle %s and order_ready in cycle %s after release",
             cycle_text(quad_ready_cycle), cycle_text(order_ready_cycle));
    for (int signal = 0; signal < 6; signal++) begin
      if (failed[signal] != 0) begin
        $display("reset-sim: %s failed in %0d checks", names[signal], failed[signal]);
      end
    end
    if (errors == 0) begin
      $display("reset-sim: PASS %0d cycles after release without an unknown control output", cycles);
    end
    else begin
      $display("reset-sim: FAIL %0d failed checks", errors);
    end
    $finish;
  end

endmodule
