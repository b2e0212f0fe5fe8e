// Crossbar between the four engines and the eight segment banks
//
// Each engine's requests wait in its own queue, in order. Every bank has a
// round-robin arbiter over the queue heads that target it and a request
// register that drives the SRAM. Read data is registered at the bank pins and
// steered back to the engine that asked for it, so an uncontended read leaves
// the engine port in cycle t and returns on eng_rsp in cycle t+5.

module rld_xbar
  import rld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // engine side
  input  logic [ENGINES-1:0] eng_req_valid,
  input  logic [ENGINES-1:0] eng_req_write,
  input  logic [ENGINES-1:0][2:0] eng_req_bank,
  input  logic [ENGINES-1:0][BANK_AW-1:0] eng_req_addr,
  input  logic [ENGINES-1:0][63:0] eng_req_wdata,
  output logic [ENGINES-1:0] eng_req_ready,
  output logic [ENGINES-1:0] eng_rsp_valid,
  output logic [ENGINES-1:0][63:0] eng_rsp_data,

  // bank side
  output logic [BANKS-1:0] bank_read,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][BANK_AW-1:0] bank_addr,
  output logic [BANKS-1:0][63:0] bank_wdata,
  input  logic [BANKS-1:0][63:0] bank_rdata
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;
  localparam int STORE = DEPTH - 1;
  localparam int STORE_PTR_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic write;
    logic [2:0] bank;
    logic [BANK_AW-1:0] addr;
    logic [63:0] wdata;
  } request_t;

  // the head carries its bank decoded, to keep decode out of arbitration
  typedef struct packed {
    logic write;
    logic [BANKS-1:0] bank_select;
    logic [BANK_AW-1:0] addr;
    logic [63:0] wdata;
  } head_t;

  head_t [ENGINES-1:0] head;
  logic [ENGINES-1:0] head_valid;
  logic [ENGINES-1:0] pop;
  logic [BANKS-1:0][ENGINES-1:0] grant;

  // stage 1: request queues, a head register and STORE entries behind it
  // Every request is written at the write pointer, also when it goes straight
  // to the head, which keeps the grant out of the store's write enables.
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    request_t store [STORE];
    logic [STORE_PTR_W-1:0] write_ptr;
    logic [STORE_PTR_W-1:0] read_ptr;
    logic [LEVEL_W-1:0] stored;
    logic [LEVEL_W-1:0] level;
    logic [LEVEL_W-1:0] level_next;
    request_t incoming;
    request_t oldest;
    request_t next_head;
    logic head_free;
    logic store_push;
    logic store_pop;

    assign incoming = {eng_req_write[e], eng_req_bank[e], eng_req_addr[e], eng_req_wdata[e]};
    assign head_free = !head_valid[e] || pop[e];
    assign store_pop = head_free && stored != '0;
    assign store_push = eng_req_valid[e] && !(head_free && stored == '0);
    // a decoded select, since the pointer has codes past the last entry
    always_comb begin
      oldest = '0;
      for (int i = 0; i < STORE; i++) begin
        if (int'(read_ptr) == i) begin
          oldest = store[i];
        end
      end
    end

    assign next_head = stored != '0 ? oldest : incoming;
    assign level = stored + LEVEL_W'(head_valid[e]);
    assign level_next = level + LEVEL_W'(eng_req_valid[e]) - LEVEL_W'(pop[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        stored <= '0;
        head_valid[e] <= 1'b0;
        head[e] <= '0;
        eng_req_ready[e] <= 1'b0;
      end else begin
        if (store_push) begin
          write_ptr <= (int'(write_ptr) == STORE - 1) ? '0 : write_ptr + 1'b1;
        end
        if (store_pop) begin
          read_ptr <= (int'(read_ptr) == STORE - 1) ? '0 : read_ptr + 1'b1;
        end
        stored <= stored + LEVEL_W'(store_push) - LEVEL_W'(store_pop);
        if (head_free) begin
          head_valid[e] <= stored != '0 || eng_req_valid[e];
          head[e] <= {next_head.write, BANKS'(1) << next_head.bank, next_head.addr, next_head.wdata};
        end
        eng_req_ready[e] <= int'(level_next) <= DEPTH - REQ_RESERVE;
      end
    end

    // store entries, one clock gate each
    for (genvar i = 0; i < STORE; i++) begin : g_entry
      logic load;
      logic entry_clk;

      assign load = eng_req_valid[e] && int'(write_ptr) == i;

      rld_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          store[i] <= '0;
        end else begin
          store[i] <= incoming;
        end
      end
    end

    // an engine may send at most two requests after req_ready falls
    assert property (@(posedge clk) disable iff (!rst_n)
        eng_req_valid[e] && !pop[e] |-> int'(level) < DEPTH)
      else $error("bank request queue %0d overflows", e);

    // A read granted in the cycle after it entered an empty queue returns five
    // cycles after the request. An attempt whose five edges of history hold a
    // reset is not judged, since the reset lost that read.
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
        && $past(eng_req_valid[e] && !eng_req_write[e] && level == '0, 5) && $past(pop[e], 4) |-> eng_rsp_valid[e])
      else $error("read of engine %0d missed the six-cycle bound", e);
  end

  // each queue head targets one bank, so at most one arbiter grants it
  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop = pop | grant[b];
    end
  end

  // stage 2: bank arbitration and request registers
  logic [BANKS-1:0][1:0] bank_owner;

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [ENGINES-1:0] request;
    head_t selected;
    logic [1:0] owner;
    logic bank_load;
    logic bank_clk;

    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      assign request[e] = head_valid[e] && head[e].bank_select[b];
    end

    rld_rr_arbiter #(
      .N(ENGINES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .taken(1'b1),
      .grant(grant[b])
    );

    always_comb begin
      selected = '0;
      owner = '0;
      for (int e = 0; e < ENGINES; e++) begin
        selected = selected | (head[e] & {$bits(head_t){grant[b][e]}});
        owner = owner | (2'(e) & {2{grant[b][e]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_read[b] <= grant[b] != '0 && !selected.write;
        bank_write[b] <= grant[b] != '0 && selected.write;
      end
    end

    // request register, held while the bank is idle
    // The arbiter grants whenever a head asks for the bank, so the requests
    // give the load two gates from the head registers, ahead of the grant.
    assign bank_load = request != '0;

    rld_clock_gate u_request_gate (
      .clk(clk),
      .enable(bank_load),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_addr[b] <= '0;
        bank_wdata[b] <= '0;
        bank_owner[b] <= '0;
      end else begin
        bank_addr[b] <= selected.addr;
        bank_wdata[b] <= selected.wdata;
        bank_owner[b] <= owner;
      end
    end
  end

  // stages 3 and 4: SRAM capture, then read data registered at the bank pins
  logic [BANKS-1:0] read_pending;
  logic [BANKS-1:0][1:0] read_owner;
  logic [BANKS-1:0][63:0] read_data;
  logic [ENGINES-1:0][BANKS-1:0] return_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_owner <= '0;
      read_data <= '0;
      return_select <= '0;
    end else begin
      read_pending <= bank_read;
      read_owner <= bank_owner;
      read_data <= bank_rdata;
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          return_select[e][b] <= read_pending[b] && int'(read_owner[b]) == e;
        end
      end
    end
  end

  // stage 5: return select into the return registers; stage 6 is the wire to the engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic [63:0] returned;
    logic return_load;
    logic return_clk;

    always_comb begin
      returned = '0;
      for (int b = 0; b < BANKS; b++) begin
        returned = returned | (read_data[b] & {64{return_select[e][b]}});
      end
    end

    assign return_load = return_select[e] != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eng_rsp_valid[e] <= 1'b0;
      end else begin
        eng_rsp_valid[e] <= return_load;
      end
    end

    rld_clock_gate u_return_gate (
      .clk(clk),
      .enable(return_load),
      .test_enable(scan_en),
      .gated_clk(return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
      if (!rst_n) begin
        eng_rsp_data[e] <= '0;
      end else begin
        eng_rsp_data[e] <= returned;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(return_select[e]))
      else $error("two banks return to engine %0d at once", e);
  end

endmodule
