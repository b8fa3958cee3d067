// March C- memory BIST engine
module bist (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             start,
  input  logic             idle,
  input  logic             cache_empty,
  output logic             refused,
  output logic             busy,
  output logic             done,
  output logic [20:0]      result,
  output logic             bist_active,

  output logic             bist_data_read_enable,
  output logic             bist_data_write_enable,
  output logic [6:0]       bist_data_address,
  output logic             bist_data_pattern,
  input  logic [16*64-1:0] data_read_data,

  output logic             bist_hold_read_enable,
  output logic             bist_hold_write_enable,
  output logic [4:0]       bist_hold_address,
  output logic             bist_hold_pattern,
  input  logic [4*46-1:0]  hold_read_data,

  output logic             bist_tag_enable,
  output logic             bist_tag_write_enable,
  output logic [5:0]       bist_tag_address,
  output logic             bist_tag_pattern,
  input  logic [27:0]      tag_read_data
);

  localparam int DATA_MACROS = 16;
  localparam int HOLD_MACROS = 4;
  localparam int MACROS      = DATA_MACROS + HOLD_MACROS + 1;
  localparam int DATA_WIDTH  = 64;
  localparam int HOLD_WIDTH  = 46;
  localparam int TAG_WIDTH   = 28;

  // Cycles from an engine output to the wrapper's capture flop: the register stage
  // beside the macro, the SRAM read edge and the capture edge.
  localparam int READ_LATENCY = 3;

  // Wait after start before the collars are taken, so that a token accepted while the
  // order port was closing has made the slice busy, or the cache dirty, before the check
  // is made again.
  localparam logic [3:0] QUIESCE_CYCLES = 4'd8;
  localparam logic [3:0] DRAIN_CYCLES   = 4'(READ_LATENCY + 2);

  localparam logic [1:0] GROUP_DATA = 2'd0;
  localparam logic [1:0] GROUP_HOLD = 2'd1;
  localparam logic [1:0] GROUP_TAG  = 2'd2;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_QUIESCE,
    ENGINE_MARCH,
    ENGINE_DRAIN
  } engine_state_t;

  logic                    engine_clk;
  logic                    clock_enable;

  engine_state_t           engine_state;
  logic [3:0]              wait_count;

  logic [1:0]              group;
  logic [2:0]              element;
  logic                    step;
  logic [6:0]              address;

  logic [6:0]              top_address;
  logic                    descending;
  logic                    single_operation;
  logic                    operation_read;
  logic                    operation_pattern;
  logic                    last_step;
  logic                    last_address;
  logic                    march;
  logic                    start_accept;
  logic                    quiesce_end;
  logic                    ready_to_run;

  logic [2:0]              compare_valid   [1:READ_LATENCY];
  logic                    compare_pattern [1:READ_LATENCY];
  logic                    launch_pattern;

  logic [MACROS-1:0]       mismatch;
  logic [MACROS-1:0]       pass;

  // gate the engine clock
  // The enable includes rst so that a reset reaches the engine while its clock is off.
  assign clock_enable = start || busy || rst;

  icg u_engine_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // check a start
  assign ready_to_run = idle && cache_empty;
  assign start_accept = start && !busy && ready_to_run;
  assign quiesce_end  = (engine_state == ENGINE_QUIESCE) && (wait_count == 4'd0);
  assign refused      = (start && (busy || !ready_to_run)) || (quiesce_end && !ready_to_run);
  assign march        = (engine_state == ENGINE_MARCH);

  // decode the current March C- operation
  always_comb begin
    case (group)
      GROUP_DATA: top_address = 7'd127;
      GROUP_HOLD: top_address = 7'd31;
      default:    top_address = 7'd63;
    endcase

    descending       = (element == 3'd3) || (element == 3'd4);
    single_operation = (element == 3'd0) || (element == 3'd5);
    operation_read   = (element == 3'd5) || ((element != 3'd0) && !step);

    case (element)
      3'd1, 3'd3: operation_pattern = step;
      3'd2, 3'd4: operation_pattern = !step;
      default:    operation_pattern = 1'b0;
    endcase

    last_step    = single_operation || step;
    last_address = descending ? (address == 7'd0) : (address == top_address);
  end

  // step the sequencer
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      wait_count   <= 4'd0;
      busy         <= 1'b0;
      done         <= 1'b0;
      bist_active  <= 1'b0;
      group        <= GROUP_DATA;
      element      <= 3'd0;
      step         <= 1'b0;
      address      <= 7'd0;
    end
    else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (start_accept) begin
            engine_state <= ENGINE_QUIESCE;
            wait_count   <= QUIESCE_CYCLES - 4'd1;
            busy         <= 1'b1;
          end
        end

        ENGINE_QUIESCE: begin
          if (!quiesce_end) begin
            wait_count <= wait_count - 4'd1;
          end
          else if (ready_to_run) begin
            engine_state <= ENGINE_MARCH;
            done         <= 1'b0;
            bist_active  <= 1'b1;
            group        <= GROUP_DATA;
            element      <= 3'd0;
            step         <= 1'b0;
            address      <= 7'd0;
          end
          else begin
            engine_state <= ENGINE_IDLE;
            busy         <= 1'b0;
          end
        end

        ENGINE_MARCH: begin
          if (!last_step) begin
            step <= 1'b1;
          end
          else begin
            step <= 1'b0;

            if (!last_address) begin
              address <= descending ? address - 7'd1 : address + 7'd1;
            end
            else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? top_address : 7'd0;
            end
            else if (group != GROUP_TAG) begin
              group   <= group + 2'd1;
              element <= 3'd0;
              address <= 7'd0;
            end
            else begin
              engine_state <= ENGINE_DRAIN;
              wait_count   <= DRAIN_CYCLES - 4'd1;
            end
          end
        end

        ENGINE_DRAIN: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end
          else begin
            engine_state <= ENGINE_IDLE;
            busy         <= 1'b0;
            done         <= 1'b1;
            bist_active  <= 1'b0;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
          busy         <= 1'b0;
          bist_active  <= 1'b0;
        end
      endcase
    end
  end

  // drive the group outputs
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      bist_data_read_enable  <= 1'b0;
      bist_data_write_enable <= 1'b0;
      bist_data_address      <= 7'd0;
      bist_data_pattern      <= 1'b0;
      bist_hold_read_enable  <= 1'b0;
      bist_hold_write_enable <= 1'b0;
      bist_hold_address      <= 5'd0;
      bist_hold_pattern      <= 1'b0;
      bist_tag_enable        <= 1'b0;
      bist_tag_write_enable  <= 1'b0;
      bist_tag_address       <= 6'd0;
      bist_tag_pattern       <= 1'b0;
    end
    else begin
      bist_data_read_enable  <= march && (group == GROUP_DATA) && operation_read;
      bist_data_write_enable <= march && (group == GROUP_DATA) && !operation_read;
      bist_hold_read_enable  <= march && (group == GROUP_HOLD) && operation_read;
      bist_hold_write_enable <= march && (group == GROUP_HOLD) && !operation_read;
      bist_tag_enable        <= march && (group == GROUP_TAG);
      bist_tag_write_enable  <= march && (group == GROUP_TAG) && !operation_read;

      if (march && (group == GROUP_DATA)) begin
        bist_data_address <= address;
        bist_data_pattern <= operation_pattern;
      end

      if (march && (group == GROUP_HOLD)) begin
        bist_hold_address <= address[4:0];
        bist_hold_pattern <= operation_pattern;
      end

      if (march && (group == GROUP_TAG)) begin
        bist_tag_address <= address[5:0];
        bist_tag_pattern <= operation_pattern;
      end
    end
  end

  // delay the expected data to the capture flops
  always_comb begin
    if (bist_data_read_enable) begin
      launch_pattern = bist_data_pattern;
    end
    else if (bist_hold_read_enable) begin
      launch_pattern = bist_hold_pattern;
    end
    else begin
      launch_pattern = bist_tag_pattern;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        compare_valid[stage]   <= 3'd0;
        compare_pattern[stage] <= 1'b0;
      end
    end
    else begin
      compare_valid[1]   <= {bist_tag_enable && !bist_tag_write_enable, bist_hold_read_enable,
                             bist_data_read_enable};
      compare_pattern[1] <= launch_pattern;

      for (int stage = 2; stage <= READ_LATENCY; stage++) begin
        compare_valid[stage]   <= compare_valid[stage-1];
        compare_pattern[stage] <= compare_pattern[stage-1];
      end
    end
  end

  // compare each macro's capture flops
  always_ff @(posedge engine_clk) begin
    if (rst || (!march && (engine_state != ENGINE_DRAIN))) begin
      mismatch <= '0;
    end
    else begin
      for (int macro = 0; macro < DATA_MACROS; macro++) begin
        mismatch[macro] <= compare_valid[READ_LATENCY][0]
                           && (data_read_data[DATA_WIDTH*macro +: DATA_WIDTH]
                               != {DATA_WIDTH{compare_pattern[READ_LATENCY]}});
      end

      for (int macro = 0; macro < HOLD_MACROS; macro++) begin
        mismatch[DATA_MACROS+macro] <= compare_valid[READ_LATENCY][1]
                                       && (hold_read_data[HOLD_WIDTH*macro +: HOLD_WIDTH]
                                           != {HOLD_WIDTH{compare_pattern[READ_LATENCY]}});
      end

      mismatch[MACROS-1] <= compare_valid[READ_LATENCY][2]
                            && (tag_read_data != {TAG_WIDTH{compare_pattern[READ_LATENCY]}});
    end
  end

  // accumulate pass bits
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      pass <= '0;
    end
    else if (quiesce_end && ready_to_run) begin
      pass <= '1;
    end
    else begin
      pass <= pass & ~mismatch;
    end
  end

  assign result = pass;

endmodule
