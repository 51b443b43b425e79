// Pixel slot read scheduler

module read_scheduler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pixel,
  input  logic              line_start,
  input  logic [23:0]       tx_delay,
  input  logic [15:0][31:0] delay,
  input  logic [15:0][6:0]  aperture,
  output logic [3:0]        slot,
  output logic              load,
  output logic [3:0]        read_request,
  output logic [3:0][8:0]   read_address,
  output logic [3:0]        lane_valid,
  output logic [3:0]        lane_select
);

  logic [6:0]       pixel_pipe;
  logic [25:0]      tx_rounded;
  logic [6:0]       pixel_index;
  logic [3:0]       request_d1;
  logic [3:0]       request_d2;
  logic [3:0]       request_d3;
  logic [3:0][25:0] position;
  logic [3:0]       in_range;
  logic [3:0]       in_aperture;

  // Track the pixel through its slot and its reads
  // The slot flops are kept apart from each memory's copy below, which would
  // otherwise merge with them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_pipe <= '0;
    end else begin
      pixel_pipe <= {pixel_pipe[5:0], pixel};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_d1 <= '0;
      request_d2 <= '0;
      request_d3 <= '0;
    end else begin
      request_d1 <= read_request;
      request_d2 <= request_d1;
      request_d3 <= request_d2;
    end
  end

  assign slot        = pixel_pipe[3:0];
  assign lane_select = pixel_pipe[6:3];
  assign lane_valid  = request_d3;
  assign load        = pixel & line_start;

  // Add the rounding half sample to the transmit delay once per pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_rounded  <= '0;
      pixel_index <= '0;
    end else if (pixel) begin
      tx_rounded  <= {{2{tx_delay[23]}}, tx_delay} + 26'd2048;
      pixel_index <= line_start ? 7'd0 : pixel_index + 7'd1;
    end
  end

  // Address each memory for its channel of this slot cycle
  for (genvar m = 0; m < 4; m++) begin : gen_memory
    logic [3:0]  memory_slot;
    logic [23:0] selected_delay;
    logic [6:0]  selected_aperture;

    // Copy the slot for this memory's selects
    // A copy of its own keeps the wide delay select off the slot flops, which
    // also step every delay generator.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_slot <= '0;
      end else begin
        memory_slot <= {pixel_pipe[2:0], pixel};
      end
    end

    always_comb begin
      selected_delay    = '0;
      selected_aperture = '0;
      for (int k = 0; k < 4; k++) begin
        selected_delay    = selected_delay | ({24{memory_slot[k]}} & 24'(delay[4 * m + k] >> 8));
        selected_aperture = selected_aperture | ({7{memory_slot[k]}} & aperture[4 * m + k]);
      end
    end

    assign position[m]     = {{2{selected_delay[23]}}, selected_delay} + tx_rounded;
    assign in_range[m]     = (position[m][25:21] == 5'd0);
    assign in_aperture[m]  = (pixel_index >= selected_aperture);
    assign read_request[m] = (|memory_slot) & in_range[m] & in_aperture[m];
    assign read_address[m] = position[m][20:12];
  end

endmodule
