// Tag RAM wrapper
module sram_64x28_1rw (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_address,
  input  logic        bist_pattern,
  output logic [27:0] read_data
);

  logic        functional_select;
  logic        sram_enable;
  logic        sram_write_enable;
  logic [5:0]  sram_address;
  logic [27:0] sram_write_data;
  logic [27:0] sram_read_data;

  assign functional_select = ~bist_active;

  // collar on every input pin
  collar u_collar_enable (
    .functional        (enable),
    .functional_select (functional_select),
    .bist              (bist_enable),
    .bist_select       (bist_active),
    .to_sram           (sram_enable)
  );

  collar u_collar_write_enable (
    .functional        (write_enable),
    .functional_select (functional_select),
    .bist              (bist_write_enable),
    .bist_select       (bist_active),
    .to_sram           (sram_write_enable)
  );

  for (genvar i = 0; i < 6; i++) begin : g_address
    collar u_collar_address (
      .functional        (address[i]),
      .functional_select (functional_select),
      .bist              (bist_address[i]),
      .bist_select       (bist_active),
      .to_sram           (sram_address[i])
    );
  end

  for (genvar i = 0; i < 28; i++) begin : g_data
    collar u_collar_write_data (
      .functional        (write_data[i]),
      .functional_select (functional_select),
      .bist              (bist_pattern),
      .bist_select       (bist_active),
      .to_sram           (sram_write_data[i])
    );
  end

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write_enable),
    .addr_in (sram_address),
    .wd_in   (sram_write_data),
    .rd_out  (sram_read_data)
  );

  // read capture
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
