// Ourinhos-RLD slice: dispatcher, four engines, crossbar, eight banks, merger

// Each level of the 2K-window derivative has a name of its own, so that the
// hand-off views of both designs can share one library.
`ifdef RLD_2K
`define RLD_ENGINE rld_engine_2k
module rld_slice_2k
`else
`define RLD_ENGINE rld_engine
module rld_slice
`endif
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

  logic port_rst_n;
  logic rst_sync_n;

  rld_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // dispatcher
  logic [ENGINES-1:0] disp_valid;
  logic [63:0] disp_data;
  logic [ENGINES-1:0] disp_credit;
  logic [BASE_W-1:0] cfg_base;
  logic [TAG_W-1:0] cfg_tag;
  logic cfg_prior_valid;
  logic [3:0] cfg_classes;
  logic close_req;
  logic [ENGINES-1:0] close_done;
  logic [ENGINES-1:0] idle;
  logic close_report;
  logic [15:0] close_dropped;
  logic [15:0] close_errors;
  logic close_busy;

  rld_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .run_valid(run_valid),
    .run_data(run_data),
    .run_ready(run_ready),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_credit(disp_credit),
    .cfg_base(cfg_base),
    .cfg_tag(cfg_tag),
    .cfg_prior_valid(cfg_prior_valid),
    .cfg_classes(cfg_classes),
    .close_req(close_req),
    .close_done(close_done),
    .idle(idle),
    .close_report(close_report),
    .close_dropped(close_dropped),
    .close_errors(close_errors),
    .close_busy(close_busy)
  );

  // engines
  logic [ENGINES-1:0] req_valid;
  logic [ENGINES-1:0] req_write;
  logic [ENGINES-1:0][2:0] req_bank;
  logic [ENGINES-1:0][BANK_AW-1:0] req_addr;
  logic [ENGINES-1:0][63:0] req_wdata;
  logic [ENGINES-1:0] req_ready;
  logic [ENGINES-1:0] rsp_valid;
  logic [ENGINES-1:0][63:0] rsp_data;
  logic [ENGINES-1:0] out_valid;
  logic [ENGINES-1:0][63:0] out_data;
  logic [ENGINES-1:0] out_credit;

  `RLD_ENGINE u_engine0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .engine_id(2'd0),
    .cfg_base(cfg_base),
    .cfg_tag(cfg_tag),
    .cfg_prior_valid(cfg_prior_valid),
    .cfg_classes(cfg_classes),
    .close_req(close_req),
    .close_done(close_done[0]),
    .idle(idle[0]),
    .disp_valid(disp_valid[0]),
    .disp_data(disp_data),
    .disp_credit(disp_credit[0]),
    .req_valid(req_valid[0]),
    .req_write(req_write[0]),
    .req_bank(req_bank[0]),
    .req_addr(req_addr[0]),
    .req_wdata(req_wdata[0]),
    .req_ready(req_ready[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_data(rsp_data[0]),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_credit(out_credit[0])
  );

  `RLD_ENGINE u_engine1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .engine_id(2'd1),
    .cfg_base(cfg_base),
    .cfg_tag(cfg_tag),
    .cfg_prior_valid(cfg_prior_valid),
    .cfg_classes(cfg_classes),
    .close_req(close_req),
    .close_done(close_done[1]),
    .idle(idle[1]),
    .disp_valid(disp_valid[1]),
    .disp_data(disp_data),
    .disp_credit(disp_credit[1]),
    .req_valid(req_valid[1]),
    .req_write(req_write[1]),
    .req_bank(req_bank[1]),
    .req_addr(req_addr[1]),
    .req_wdata(req_wdata[1]),
    .req_ready(req_ready[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_data(rsp_data[1]),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_credit(out_credit[1])
  );

  `RLD_ENGINE u_engine2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .engine_id(2'd2),
    .cfg_base(cfg_base),
    .cfg_tag(cfg_tag),
    .cfg_prior_valid(cfg_prior_valid),
    .cfg_classes(cfg_classes),
    .close_req(close_req),
    .close_done(close_done[2]),
    .idle(idle[2]),
    .disp_valid(disp_valid[2]),
    .disp_data(disp_data),
    .disp_credit(disp_credit[2]),
    .req_valid(req_valid[2]),
    .req_write(req_write[2]),
    .req_bank(req_bank[2]),
    .req_addr(req_addr[2]),
    .req_wdata(req_wdata[2]),
    .req_ready(req_ready[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_data(rsp_data[2]),
    .out_valid(out_valid[2]),
    .out_data(out_data[2]),
    .out_credit(out_credit[2])
  );

  `RLD_ENGINE u_engine3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .engine_id(2'd3),
    .cfg_base(cfg_base),
    .cfg_tag(cfg_tag),
    .cfg_prior_valid(cfg_prior_valid),
    .cfg_classes(cfg_classes),
    .close_req(close_req),
    .close_done(close_done[3]),
    .idle(idle[3]),
    .disp_valid(disp_valid[3]),
    .disp_data(disp_data),
    .disp_credit(disp_credit[3]),
    .req_valid(req_valid[3]),
    .req_write(req_write[3]),
    .req_bank(req_bank[3]),
    .req_addr(req_addr[3]),
    .req_wdata(req_wdata[3]),
    .req_ready(req_ready[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_data(rsp_data[3]),
    .out_valid(out_valid[3]),
    .out_data(out_data[3]),
    .out_credit(out_credit[3])
  );

  // top chains are stitched in layout
  assign scan_out[SCAN_SLICE-1:ENGINES*SCAN_ENGINE] = '0;

  // crossbar
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][BANK_AW-1:0] bank_addr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;

  rld_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .eng_req_valid(req_valid),
    .eng_req_write(req_write),
    .eng_req_bank(req_bank),
    .eng_req_addr(req_addr),
    .eng_req_wdata(req_wdata),
    .eng_req_ready(req_ready),
    .eng_rsp_valid(rsp_valid),
    .eng_rsp_data(rsp_data),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  // segment banks
  rld_bank_sram u_bank0 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  rld_bank_sram u_bank1 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  rld_bank_sram u_bank2 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[2]),
    .write(bank_write[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  rld_bank_sram u_bank3 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[3]),
    .write(bank_write[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  rld_bank_sram u_bank4 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[4]),
    .write(bank_write[4]),
    .addr(bank_addr[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  rld_bank_sram u_bank5 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[5]),
    .write(bank_write[5]),
    .addr(bank_addr[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  rld_bank_sram u_bank6 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[6]),
    .write(bank_write[6]),
    .addr(bank_addr[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  rld_bank_sram u_bank7 (
    .clk(clk),
    .test_mode(test_mode),
    .read(bank_read[7]),
    .write(bank_write[7]),
    .addr(bank_addr[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // merger
  rld_merge u_merge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .eng_out_valid(out_valid),
    .eng_out_data(out_data),
    .eng_out_credit(out_credit),
    .close_req(close_req),
    .close_report(close_report),
    .close_tag(cfg_tag),
    .close_dropped(close_dropped),
    .close_errors(close_errors),
    .close_prior_valid(cfg_prior_valid),
    .close_busy(close_busy),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

endmodule

`undef RLD_ENGINE
