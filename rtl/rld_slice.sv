// Ourinhos-RLD slice: dispatcher, four engines, crossbar, eight banks, merger

module rld_slice
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // run input, west edge
  input  logic run_valid,
  input  logic [63:0] run_data,
  output logic run_ready,

  // results, east edge
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready,

  // test, south edge
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_SLICE-1:0] scan_in,
  output logic [SCAN_SLICE-1:0] scan_out
);

endmodule
