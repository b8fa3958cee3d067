// Color data register file wrapper
module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_address,
  input  logic        bist_pattern,
  output logic [63:0] read_data
);

  logic        functional_select;
  logic        sram_read_enable;
  logic [6:0]  sram_read_address;
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_read_data;

  assign functional_select = ~bist_active;

  // collar on every input pin
  collar u_collar_read_enable (
    .functional        (read_enable),
    .functional_select (functional_select),
    .bist              (bist_read_enable),
    .bist_select       (bist_active),
    .to_sram           (sram_read_enable)
  );

  collar u_collar_write_enable (
    .functional        (write_enable),
    .functional_select (functional_select),
    .bist              (bist_write_enable),
    .bist_select       (bist_active),
    .to_sram           (sram_write_enable)
  );

  for (genvar i = 0; i < 7; i++) begin : g_address
    collar u_collar_read_address (
      .functional        (read_address[i]),
      .functional_select (functional_select),
      .bist              (bist_address[i]),
      .bist_select       (bist_active),
      .to_sram           (sram_read_address[i])
    );

    collar u_collar_write_address (
      .functional        (write_address[i]),
      .functional_select (functional_select),
      .bist              (bist_address[i]),
      .bist_select       (bist_active),
      .to_sram           (sram_write_address[i])
    );
  end

  // BIST writes whole words
  for (genvar i = 0; i < 64; i++) begin : g_data
    collar u_collar_write_data (
      .functional        (write_data[i]),
      .functional_select (functional_select),
      .bist              (bist_pattern),
      .bist_select       (bist_active),
      .to_sram           (sram_write_data[i])
    );

    collar u_collar_write_mask (
      .functional        (write_mask[i]),
      .functional_select (functional_select),
      .bist              (1'b1),
      .bist_select       (bist_active),
      .to_sram           (sram_write_mask[i])
    );
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (sram_read_enable),
    .raddr_in  (sram_read_address),
    .rdata_out (sram_read_data),
    .wclk      (clk),
    .wen_in    (sram_write_enable),
    .waddr_in  (sram_write_address),
    .wdata_in  (sram_write_data),
    .wmask_in  (sram_write_mask)
  );

  // read capture
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
