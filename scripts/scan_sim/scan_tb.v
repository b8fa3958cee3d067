// Scan shift testbench
`timescale 1ns/10ps

module scan_tb;

  localparam integer CYCLES = @CYCLES@;
  localparam integer CHAINS = @CHAINS@;
  localparam real PERIOD = 10.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  integer cycle;
  integer trace;

  rop_slice dut (
@PORTS@
  );

  // Shift one pattern word per tester cycle. Both clocks rise on the same tester edge; scan_in
  // changes in the low phase and scan_out is sampled just before each rising edge.
  initial begin
    $readmemb("@PATTERN@", pattern);
    trace = $fopen("@TRACE@", "w");
    if (trace == 0) begin
      $display("scan_tb: cannot open the trace file");
      $finish;
    end
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      #(0.2 * PERIOD);
      if (cycle < CYCLES) begin
        scan_in = pattern[cycle];
      end
      #(0.2 * PERIOD);
      $fwrite(trace, "%b\n", scan_out);
      if (cycle % 100 == 0) begin
        $display("scan_tb: cycle %0d of %0d", cycle, CYCLES);
      end
      if (cycle < CYCLES) begin
        #(0.1 * PERIOD);
        clk = 1'b1;
        ring_clk = 1'b1;
        #(0.5 * PERIOD);
        clk = 1'b0;
        ring_clk = 1'b0;
      end
    end
    $fclose(trace);
    $display("scan_tb: done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
