// Quad link skid buffer and decode
module quad_in (
  input  logic         clk,
  input  logic         rst,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [183:0] quad_data,

  input  logic         port_open,

  output logic         head_valid,
  output logic [183:0] head_data,
  output logic [11:0]  head_qx,
  output logic [11:0]  head_qy,
  output logic [7:0]   head_sequence,
  output logic [15:0]  head_coverage,
  output logic         head_killed,
  input  logic         head_pop
);

  logic         skid_valid;
  logic [183:0] skid_data;
  logic         push;
  logic         head_load;
  logic         skid_valid_next;

  assign push      = quad_valid && quad_ready;
  assign head_load = !head_valid || head_pop;

  // A push goes to the skid register only while the head is held.
  assign skid_valid_next = head_load ? (skid_valid && push) : (skid_valid || push);

  // head and skid registers
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_data <= skid_data;
      end
      else if (push) begin
        head_data <= quad_data;
      end
    end

    if (push && (skid_valid || !head_load)) begin
      skid_data <= quad_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      quad_ready <= 1'b0;
    end
    else begin
      if (head_load) begin
        head_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
      quad_ready <= port_open && !skid_valid_next;
    end
  end

  // field decode
  assign head_coverage = head_data[143:128];
  assign head_qx       = head_data[155:144];
  assign head_qy       = head_data[167:156];
  assign head_sequence = head_data[175:168];
  assign head_killed   = (head_coverage == 16'd0);

endmodule
