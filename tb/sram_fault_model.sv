// Single-port SRAM model with a planted fault

module sram_fault_model #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0]        A_DIN,
  input  logic [WIDTH-1:0]        A_BM,
  output logic [WIDTH-1:0]        A_DOUT,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]        A_BIST_DIN,
  input  logic [WIDTH-1:0]        A_BIST_BM
);

  logic [WIDTH-1:0] memory [0:2**ADDRESS_BITS-1];
  logic [WIDTH-1:0] read_data;

  // Planted fault, selected by plusargs
  bit fault_here = 1'b0;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_value = 0;

  function automatic int locate(input string text, input string part, input int from);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // Match the target's names in order, each followed by a dot. A flattened
  // netlist names an instance by its escaped path (u_u_mem1.u_macro), so a
  // name may carry a prefix there.
  function automatic bit path_matches(input string text, input string target);
    string plain;
    string component;
    int position;
    plain = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") plain = {plain, text.substr(i, i)};
    end
    plain = {plain, "."};
    position = 0;
    component = "";
    for (int i = 0; i <= target.len(); i++) begin
      if (i == target.len() || target[i] == ".") begin
        position = locate(plain, {component, "."}, position);
        if (position < 0) return 1'b0;
        position = position + component.len() + 1;
        component = "";
      end else begin
        component = {component, target.substr(i, i)};
      end
    end
    return 1'b1;
  endfunction

  string target;
  string path;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("fault=%s", target)) begin
      fault_here = path_matches(path, target);
    end
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    fault_address = fault_address % (2 ** ADDRESS_BITS);
    fault_bit = fault_bit % WIDTH;
    if (fault_here) begin
      $display("fault: %s bit %0d stuck at %0d in word %0d", path, fault_bit, fault_value, fault_address);
    end
  end

  // Select the BIST port
  wire                    clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                    enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                    write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                    read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]        data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0]        mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  function automatic logic [WIDTH-1:0] stuck(input logic [WIDTH-1:0] word, input logic [ADDRESS_BITS-1:0] at);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_here && int'(at) == fault_address) result[fault_bit] = fault_value[0];
    return result;
  endfunction

  // Access with a one-cycle read, written through on a write with read.
  // The planted fault sits in the cell, so a write-through returns the data
  // being written, as the kit's model does, and only a plain read shows it.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) read_data <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= stuck(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

  // Check the guard cycles around every change of A_BIST_EN
  // A core reset drops the BIST enable at once, so the check rests for a while after one.
  logic [3:0]  enable_history = '0;
  logic [3:0]  access_history = '0;
  int          quiet_edges = 0;
  int unsigned resets_seen = 0;

  always @(posedge A_CLK) begin
    logic [3:0] enables;
    logic [3:0] accesses;
    enables  = {enable_history[2:0], A_BIST_EN};
    accesses = {access_history[2:0], (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN))};
    enable_history <= enables;
    access_history <= accesses;
    resets_seen <= machias_bf_tb_pkg::core_resets;
    if (machias_bf_tb_pkg::core_in_reset || machias_bf_tb_pkg::core_resets != resets_seen) begin
      quiet_edges <= 0;
    end else if (quiet_edges < 32) begin
      quiet_edges <= quiet_edges + 1;
    end else if (enables[2] != enables[1] && accesses != 4'b0000) begin
      $error("%m: memory access within two cycles of a change of A_BIST_EN (accesses %b, enable %b)", accesses, enables);
    end
  end

endmodule
