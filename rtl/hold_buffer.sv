// Hold buffer for parked quads
module hold_buffer (
  input  logic         clk,
  input  logic         rst,

  // park: write the quad in the caller's stage register at the free slot
  input  logic         park_valid,
  output logic [4:0]   park_slot,
  output logic         park_slot_available,
  input  logic [183:0] write_data,

  // read of a parked quad
  input  logic         read_valid,
  input  logic [4:0]   read_slot,
  output logic [183:0] read_data,

  // slot returned after the release of its quad
  input  logic         free_valid,
  input  logic [4:0]   free_slot,

  // BIST side, common to the four macros
  input  logic         bist_active,
  input  logic         bist_read_enable,
  input  logic         bist_write_enable,
  input  logic [4:0]   bist_address,
  input  logic         bist_pattern
);

  localparam int SLOTS  = 32;
  localparam int MACROS = 4;
  localparam int WIDTH  = 46;

  // free list
  logic [4:0] free_entry [SLOTS];
  logic [4:0] free_head;
  logic [4:0] free_tail;
  logic [5:0] free_count;
  logic       pop;
  logic       push;
  logic [4:0] push_slot;

  // macro port registers
  logic       write_enable;
  logic [4:0] write_address;
  logic       read_enable;
  logic [4:0] read_address;

  assign pop = park_valid;

  // A returned slot joins the free list one edge late, to keep the release decision off the
  // list. The scoreboard drops the slot's reservation from its count on that same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end
    else begin
      push <= free_valid;
    end
    push_slot <= free_slot;
  end

  assign park_slot           = free_entry[free_head];
  assign park_slot_available = (free_count != 6'd0);

  // Every slot starts on the free list, so the list is a FIFO with one entry per slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        free_entry[slot] <= 5'(slot);
      end
      free_head  <= 5'd0;
      free_tail  <= 5'd0;
      free_count <= 6'(SLOTS);
    end
    else begin
      if (push) begin
        free_entry[free_tail] <= push_slot;
        free_tail             <= free_tail + 5'd1;
      end
      if (pop) begin
        free_head <= free_head + 5'd1;
      end
      free_count <= free_count + 6'(push) - 6'(pop);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
    end
    else begin
      write_enable <= park_valid;
      read_enable  <= read_valid;
    end
    // The addresses load every cycle, because the macros act only on the enables.
    write_address <= park_slot;
    read_address  <= read_slot;
  end

  // four macros side by side, 46 bits each
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    sram_32x46_1r1w u_hold_ram (
      .clk               (clk),
      .bist_active       (bist_active),
      .read_enable       (read_enable),
      .read_address      (read_address),
      .write_enable      (write_enable),
      .write_address     (write_address),
      .write_data        (write_data[WIDTH*macro +: WIDTH]),
      .write_mask        ({WIDTH{1'b1}}),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_pattern      (bist_pattern),
      .read_data         (read_data[WIDTH*macro +: WIDTH])
    );
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && (free_count == 6'd0)))
        else $error("hold_buffer: park with an empty free list");
      assert (!(push && !pop && (free_count == 6'(SLOTS))))
        else $error("hold_buffer: slot freed twice");
    end
  end
`endif

endmodule
