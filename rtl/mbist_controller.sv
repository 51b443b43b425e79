// MBIST controller, March C-

module mbist_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             bist_enable,
  output logic [8:0]       bist_address,
  output logic             bist_write,
  output logic             bist_read,
  output logic             bist_background,
  output logic             bist_compare,
  input  logic [15:0]      group_fail,
  input  logic [1:0]       bank_fail,
  output logic             seed_bist_enable,
  output logic [5:0]       seed_bist_address,
  output logic             seed_bist_write,
  output logic             seed_bist_read,
  output logic [63:0]      seed_bist_data,
  input  logic [63:0]      seed_read_data,
  output logic [15:0]      cycles,
  output logic [18:0]      failed,
  output logic             passed,
  output logic [18:0][8:0] fail_address
);

  // Raise the enable 16 cycles after the start, so that a partition read
  // still in the 13-cycle pipeline from broadcast to partial sum reaches its
  // memory at least two cycles before the change.
  localparam int SETTLE_CYCLES = 16;
  localparam int GUARD_CYCLES = 2;
  localparam int DRAIN_CYCLES = 6;

  // Fail bits of the 512-word memories return 5 cycles after the command and
  // are registered once more, the seed memory's word returns after 2.
  localparam int FAIL_DELAY = 6;
  localparam int SEED_FAIL_DELAY = 3;
  localparam int MAIN_MEMORIES = 18;
  localparam int SEED_MEMORY = 18;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETTLE,
    PHASE_LEAD_GUARD,
    PHASE_MARCH,
    PHASE_TAIL_GUARD,
    PHASE_DRAIN
  } phase_t;

  phase_t     phase;
  logic [4:0] wait_count;
  logic       phase_end;
  logic [2:0] element;
  logic [8:0] march_address;
  logic       second_operation;
  logic       single_operation;
  logic       descending;
  logic       address_done;
  logic       address_at_end;
  logic       operation_write;
  logic       operation_background;
  logic       seed_in_range;
  logic       seed_background;
  logic       seed_mismatch;
  logic       seed_fail;
  logic [17:0] fail_capture;

  logic [FAIL_DELAY:1][8:0]      address_pipe;
  logic [FAIL_DELAY:1]           compare_pipe;
  logic [SEED_FAIL_DELAY-1:1]    background_pipe;
  logic [SEED_FAIL_DELAY-1:1]    seed_compare_pipe;

  // Find the last cycle of each phase
  always_comb begin
    unique case (phase)
      PHASE_SETTLE:     phase_end = wait_count == 5'(SETTLE_CYCLES - 1);
      PHASE_LEAD_GUARD: phase_end = wait_count == 5'(GUARD_CYCLES - 1);
      PHASE_TAIL_GUARD: phase_end = wait_count == 5'(GUARD_CYCLES - 1);
      PHASE_DRAIN:      phase_end = wait_count == 5'(DRAIN_CYCLES - 1);
      default:          phase_end = 1'b0;
    endcase
  end

  // Decode the March C- element
  assign single_operation = element == 3'd0 || element == 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_done = single_operation || second_operation;
  assign address_at_end = descending ? march_address == 9'd0 : march_address == 9'd511;
  assign operation_write = element == 3'd0 || second_operation;

  always_comb begin
    unique case (element)
      3'd1,
      3'd3:    operation_background = second_operation;
      3'd2,
      3'd4:    operation_background = !second_operation;
      default: operation_background = 1'b0;
    endcase
  end

  // Step through the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      wait_count <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end
      unique case (phase)
        PHASE_IDLE: begin
          if (start && !busy) begin
            phase      <= PHASE_SETTLE;
            wait_count <= '0;
            busy       <= 1'b1;
          end
        end
        PHASE_MARCH: begin
          if (element == 3'd5 && address_at_end) begin
            phase      <= PHASE_TAIL_GUARD;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 5'd1;
          if (phase_end) begin
            wait_count <= '0;
            unique case (phase)
              PHASE_SETTLE:     phase <= PHASE_LEAD_GUARD;
              PHASE_LEAD_GUARD: phase <= PHASE_MARCH;
              PHASE_TAIL_GUARD: phase <= PHASE_DRAIN;
              default:          phase <= PHASE_IDLE;
            endcase
            if (phase == PHASE_DRAIN) begin
              done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Walk the addresses of each element
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element          <= '0;
      march_address    <= '0;
      second_operation <= 1'b0;
    end else if (phase == PHASE_IDLE) begin
      element          <= '0;
      march_address    <= '0;
      second_operation <= 1'b0;
    end else if (phase == PHASE_MARCH) begin
      if (!address_done) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (!address_at_end) begin
          march_address <= descending ? march_address - 9'd1 : march_address + 9'd1;
        end else begin
          element       <= element + 3'd1;
          march_address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
        end
      end
    end
  end

  // Register the broadcast command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable     <= 1'b0;
      bist_address    <= '0;
      bist_write      <= 1'b0;
      bist_read       <= 1'b0;
      bist_background <= 1'b0;
    end else begin
      bist_enable     <= phase == PHASE_LEAD_GUARD || phase == PHASE_MARCH || phase == PHASE_TAIL_GUARD;
      bist_address    <= march_address;
      bist_write      <= phase == PHASE_MARCH && operation_write;
      bist_read       <= phase == PHASE_MARCH && !operation_write;
      bist_background <= phase == PHASE_MARCH && operation_background;
    end
  end

  // Compare every read
  assign bist_compare = bist_read;

  // Run the seed memory on the first 64 addresses of each element
  assign seed_in_range = march_address[8:6] == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_bist_enable  <= 1'b0;
      seed_bist_address <= '0;
      seed_bist_write   <= 1'b0;
      seed_bist_read    <= 1'b0;
      seed_background   <= 1'b0;
    end else begin
      seed_bist_enable  <= phase == PHASE_LEAD_GUARD || phase == PHASE_MARCH || phase == PHASE_TAIL_GUARD;
      seed_bist_address <= march_address[5:0];
      seed_bist_write   <= phase == PHASE_MARCH && seed_in_range && operation_write;
      seed_bist_read    <= phase == PHASE_MARCH && seed_in_range && !operation_write;
      seed_background   <= phase == PHASE_MARCH && operation_background;
    end
  end

  assign seed_bist_data = {64{seed_background}};

  // Delay address and compare flags to the returning fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_pipe      <= '0;
      compare_pipe      <= '0;
      background_pipe   <= '0;
      seed_compare_pipe <= '0;
    end else begin
      address_pipe      <= {address_pipe[FAIL_DELAY-1:1], bist_address};
      compare_pipe      <= {compare_pipe[FAIL_DELAY-1:1], bist_compare};
      background_pipe   <= {background_pipe[SEED_FAIL_DELAY-2:1], seed_background};
      seed_compare_pipe <= {seed_compare_pipe[SEED_FAIL_DELAY-2:1], seed_bist_read};
    end
  end

  // Compare the seed memory's captured word
  assign seed_mismatch = |(seed_read_data ^ {64{background_pipe[SEED_FAIL_DELAY-1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_capture <= '0;
      seed_fail    <= 1'b0;
    end else begin
      fail_capture <= {bank_fail, group_fail} & {18{compare_pipe[FAIL_DELAY-1]}};
      seed_fail    <= seed_mismatch && seed_compare_pipe[SEED_FAIL_DELAY-1];
    end
  end

  // Record the first failing address of each memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed       <= '0;
      fail_address <= '0;
      passed       <= 1'b0;
    end else if (phase == PHASE_IDLE && start && !busy) begin
      failed       <= '0;
      fail_address <= '0;
      passed       <= 1'b0;
    end else begin
      for (int memory = 0; memory < MAIN_MEMORIES; memory++) begin
        if (fail_capture[memory] && !failed[memory]) begin
          failed[memory]       <= 1'b1;
          fail_address[memory] <= address_pipe[FAIL_DELAY];
        end
      end
      if (seed_fail && !failed[SEED_MEMORY]) begin
        failed[SEED_MEMORY]       <= 1'b1;
        fail_address[SEED_MEMORY] <= {3'd0, address_pipe[SEED_FAIL_DELAY][5:0]};
      end
      if (phase == PHASE_DRAIN && phase_end) begin
        passed <= !(|failed);
      end
    end
  end

  // Count the cycles of the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (phase == PHASE_IDLE && start && !busy) begin
      cycles <= '0;
    end else if (busy) begin
      cycles <= cycles + 16'd1;
    end
  end

endmodule
