// Color data bank
module bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read_low,
  input  logic         read_high,
  input  logic [6:0]   read_word,

  input  logic         lane_write_low,
  input  logic         lane_write_high,
  input  logic [6:0]   lane_write_word,
  input  logic [127:0] lane_write_data,
  input  logic [15:0]  lane_write_byte_mask,

  input  logic         fill_write,
  input  logic [6:0]   fill_write_word,
  input  logic [127:0] fill_write_data,

  input  logic         bist_active,
  input  logic         bist_read_enable,
  input  logic         bist_write_enable,
  input  logic [6:0]   bist_address,
  input  logic         bist_pattern,

  output logic [63:0]  read_data_low,
  output logic [63:0]  read_data_high,

  output logic         write_low,
  output logic         write_high,
  output logic [6:0]   write_word
);

  // bank address register
  logic       read_enable_low;
  logic       read_enable_high;
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_low  <= 1'b0;
      read_enable_high <= 1'b0;
    end
    else begin
      read_enable_low  <= read_low;
      read_enable_high <= read_high;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_word;
  end

  // write register
  logic         write_load;
  logic         write_clk;
  logic [127:0] write_data;
  logic [15:0]  write_byte_mask;
  logic [127:0] write_bit_mask;

  assign write_load = lane_write_low | lane_write_high | fill_write;

  icg u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_low  <= 1'b0;
      write_high <= 1'b0;
    end
    else begin
      write_low  <= lane_write_low | fill_write;
      write_high <= lane_write_high | fill_write;
    end
  end

  // a fill writes the whole word
  always_ff @(posedge write_clk) begin
    if (fill_write) begin
      write_word      <= fill_write_word;
      write_data      <= fill_write_data;
      write_byte_mask <= '1;
    end
    else begin
      write_word      <= lane_write_word;
      write_data      <= lane_write_data;
      write_byte_mask <= lane_write_byte_mask;
    end
  end

  // Each mask flop drives the eight collar inputs of its byte directly, so the SRAM mask
  // pins stay one collar cell away from a functional flop.
  for (genvar i = 0; i < 128; i++) begin : g_bit_mask
    assign write_bit_mask[i] = write_byte_mask[i / 8];
  end

  // BIST register stage
  logic       bist_active_stage;
  logic       bist_read_stage;
  logic       bist_write_stage;
  logic [6:0] bist_address_stage;
  logic       bist_pattern_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active_stage <= 1'b0;
      bist_read_stage   <= 1'b0;
      bist_write_stage  <= 1'b0;
    end
    else begin
      bist_active_stage <= bist_active;
      bist_read_stage   <= bist_read_enable;
      bist_write_stage  <= bist_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_stage <= bist_address;
    bist_pattern_stage <= bist_pattern;
  end

  // samples 0 and 1
  sram_128x64_1r1w u_low (
    .clk               (clk),
    .bist_active       (bist_active_stage),
    .read_enable       (read_enable_low),
    .read_address      (read_address),
    .write_enable      (write_low),
    .write_address     (write_word),
    .write_data        (write_data[63:0]),
    .write_mask        (write_bit_mask[63:0]),
    .bist_read_enable  (bist_read_stage),
    .bist_write_enable (bist_write_stage),
    .bist_address      (bist_address_stage),
    .bist_pattern      (bist_pattern_stage),
    .read_data         (read_data_low)
  );

  // samples 2 and 3
  sram_128x64_1r1w u_high (
    .clk               (clk),
    .bist_active       (bist_active_stage),
    .read_enable       (read_enable_high),
    .read_address      (read_address),
    .write_enable      (write_high),
    .write_address     (write_word),
    .write_data        (write_data[127:64]),
    .write_mask        (write_bit_mask[127:64]),
    .bist_read_enable  (bist_read_stage),
    .bist_write_enable (bist_write_stage),
    .bist_address      (bist_address_stage),
    .bist_pattern      (bist_pattern_stage),
    .read_data         (read_data_high)
  );

  // fill writes only take write edges that no lane has claimed
  fill_lane_exclusive : assert property (@(posedge clk) disable iff (rst)
    !(fill_write && (lane_write_low || lane_write_high)))
    else $error("bank: fill write and lane write for one edge");

endmodule
