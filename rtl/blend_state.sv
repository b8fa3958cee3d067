// Blend state entries
module blend_state (
  input  logic           clk,
  input  logic           rst,

  input  logic           write_enable,
  input  logic [3:0]     write_address,
  input  logic [31:0]    write_data,
  input  logic [3:0]     read_address,
  output logic [31:0]    read_data,

  output logic [8*32-1:0] state_control,
  output logic [8*32-1:0] state_constant
);

  localparam int          ENTRIES       = 8;
  localparam int          CONTROL_BITS  = 27;
  localparam logic [26:0] CONTROL_RESET = 27'h780_0801;

  logic [CONTROL_BITS-1:0] control  [ENTRIES];
  logic [31:0]             constant [ENTRIES];

  // write entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rst) begin
        control[entry]  <= CONTROL_RESET;
        constant[entry] <= 32'd0;
      end
      else if (write_enable && (write_address[2:0] == entry[2:0])) begin
        if (write_address[3]) begin
          constant[entry] <= write_data;
        end
        else begin
          control[entry] <= write_data[CONTROL_BITS-1:0];
        end
      end
    end
  end

  // flatten outputs, control bits 31:27 zero
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      state_control[32*entry +: 32]  = {{(32-CONTROL_BITS){1'b0}}, control[entry]};
      state_constant[32*entry +: 32] = constant[entry];
    end
  end

  // read back one register
  always_comb begin
    if (read_address[3]) begin
      read_data = constant[read_address[2:0]];
    end
    else begin
      read_data = {{(32-CONTROL_BITS){1'b0}}, control[read_address[2:0]]};
    end
  end

endmodule
