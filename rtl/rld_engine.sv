// Engine partition: classifies the rows of one quarter of the window

module rld_engine
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_ENGINE-1:0] scan_in,
  output logic [SCAN_ENGINE-1:0] scan_out,

  // insertion control
  input  logic [1:0] engine_id,
  input  logic [BASE_W-1:0] cfg_base,
  input  logic [TAG_W-1:0] cfg_tag,
  input  logic cfg_prior_valid,
  input  logic [3:0] cfg_classes,
  input  logic close_req,
  output logic close_done,
  output logic idle,

  // runs from the dispatcher
  input  logic disp_valid,
  input  logic [63:0] disp_data,
  output logic disp_credit,

  // bank requests and returns
  output logic req_valid,
  output logic req_write,
  output logic [2:0] req_bank,
  output logic [BANK_AW-1:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic req_ready,
  input  logic rsp_valid,
  input  logic [63:0] rsp_data,

  // results
  output logic out_valid,
  output logic [63:0] out_data,
  input  logic out_credit
);

endmodule
