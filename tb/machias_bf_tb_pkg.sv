// Testbench state seen by the memory models

package machias_bf_tb_pkg;

  // Core reset pin, mirrored by the bench
  bit core_in_reset = 1'b1;
  int unsigned core_resets = 0;

endpackage
