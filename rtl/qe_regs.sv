module qe_regs
  import qe_pkg::*;
(
  input  logic                       clk_reg,
  input  logic                       reg_rst,
  input  logic                       reg_rst_async,
  input  logic                       core_rst_seen,
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       scan_en,

  output logic [2:0]                 term_count_m1,
  output logic [TERMS*ADDR_W-1:0]    list_addr,
  output logic [TERMS*16-1:0]        weight,
  output logic [TERMS*NORMS*16-1:0]  norm_k,

  output logic                       start_req,
  output logic                       abort_req,

  input  logic                       busy,
  input  logic                       done,
  input  logic [2:0]                 end_code,
  input  logic [31:0]                windows_scored,
  input  logic [31:0]                windows_skipped,
  input  logic [31:0]                postings
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_TERMS = 8'h02;
  localparam logic [7:0] ADDR_WINDOWS_SCORED = 8'h04;
  localparam logic [7:0] ADDR_WINDOWS_SKIPPED = 8'h05;
  localparam logic [7:0] ADDR_POSTINGS = 8'h06;
  localparam logic [7:0] ADDR_LIST_LOW = 8'h20;
  localparam logic [7:0] ADDR_LIST_HIGH = 8'h21;
  localparam logic [7:0] ADDR_WEIGHT = 8'h22;
  localparam logic [7:0] ADDR_NORM = 8'h80;

  // clk_reg side handshake
  logic        request_level;
  logic        ack_level;
  logic        ack_seen;
  logic        armed;
  logic        accept;
  logic        complete;
  logic        resend;
  logic        ack_pulse;
  logic        ack_cut;

  // a transfer cut by rst_reg_n may still be performed by the core, so its
  // fields must stay put until the reset has ended
  assign accept = reg_req & armed & ~request_level & ~ack_seen & ~reg_rst;

  // an acknowledge seen during a core reset may be from before it, so the
  // request level stays up until the core acknowledges again after the reset
  assign complete = request_level & ack_seen & ~core_rst_seen;

  // a pulse masked by the core reset is sent again when the reset copy is
  // released, and dropped if reg_req falls first, because the requester then
  // sampled it just ahead of the reset
  assign resend = ack_cut & ~core_rst_seen;

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
      ack_cut <= 1'b0;
    end else begin
      request_level <= accept | (request_level & ~complete);
      ack_pulse <= complete | resend;
      ack_cut <= reg_req & core_rst_seen & (ack_pulse | ack_cut);
    end
  end

  // a requester that keeps reg_req high gets no second transfer, not even
  // across rst_reg_n, so armed has no reset and is set by reg_req low
  always_ff @(posedge clk_reg) begin
    if (!reg_req) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  assign reg_ack = ack_pulse & ~reg_rst_async & ~core_rst_seen;

  // request fields, held for the core until the next transfer
  logic        capture_clk;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_stale;

  qe_clock_gate u_capture_gate (
    .clk(clk_reg),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // a request that was open while the core was in reset is acknowledged
  // by the core without being performed, and returns 0
  always_ff @(posedge clk_reg) begin
    request_stale <= core_rst_seen | (request_stale & ~accept);
  end

  // the acknowledge synchronizer keeps running through rst_reg_n, so that an
  // acknowledge still in flight from a cut transfer blocks the next one
  qe_sync u_ack_sync (
    .clk(clk_reg),
    .rst(1'b0),
    .d(ack_level),
    .q(ack_seen)
  );

  // read data to the port
  logic        return_clk;
  logic [31:0] read_hold;

  qe_clock_gate u_return_gate (
    .clk(clk_reg),
    .enable(complete | resend),
    .scan_en(scan_en),
    .gclk(return_clk)
  );

  // the core may have read the register before its reset reached it
  always_ff @(posedge return_clk) begin
    if (request_stale) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // core side handshake; the address and flags are copied into the core
  // domain as the request arrives and the access is performed in the next
  // cycle, so that the decode and read mux start from core flops
  logic request_seen;
  logic arrived;
  logic arrive;
  logic perform;
  logic write;

  qe_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request_level),
    .q(request_seen)
  );

  assign arrive = request_seen & ~arrived;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      arrived <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      arrived <= request_seen;
      ack_level <= request_seen & arrived;
    end
  end

  // a request seen during core_rst is always stale, so perform needs no reset
  always_ff @(posedge clk) begin
    perform <= arrive;
  end

  logic       arrive_clk;
  logic       access_we;
  logic       access_stale;
  logic [7:0] access_addr;

  qe_clock_gate u_arrive_gate (
    .clk(clk),
    .enable(arrive),
    .scan_en(scan_en),
    .gclk(arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    access_we <= request_we;
    access_stale <= request_stale;
    access_addr <= request_addr;
  end

  assign write = perform & access_we & ~access_stale;

  // address decode
  logic is_control;
  logic is_status;
  logic is_terms;
  logic is_term_register;
  logic is_norm;
  logic is_query_register;
  logic query_write;

  assign is_control = (access_addr == ADDR_CONTROL);
  assign is_status = (access_addr == ADDR_STATUS);
  assign is_terms = (access_addr == ADDR_TERMS);
  assign is_term_register = (access_addr[7:5] == ADDR_LIST_LOW[7:5]) & (access_addr[1:0] != 2'd3);
  assign is_norm = access_addr[7];
  assign is_query_register = is_terms | is_term_register | is_norm;
  assign query_write = write & ~busy;

  // start and abort
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_req <= 1'b0;
      abort_req <= 1'b0;
    end else begin
      start_req <= write & is_control & request_wdata[0] & ~busy;
      abort_req <= write & is_control & request_wdata[1] & busy;
    end
  end

  // refused writes
  logic refused;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      refused <= 1'b0;
    end else if (write & busy & (is_query_register | (is_control & request_wdata[0]))) begin
      refused <= 1'b1;
    end else if (write & is_status & request_wdata[2]) begin
      refused <= 1'b0;
    end
  end

  // query registers, each on a gate opened only by its own write so that a
  // write lands while the engine clock is stopped
  logic terms_clk;

  qe_clock_gate u_terms_gate (
    .clk(clk),
    .enable((query_write & is_terms) | core_rst),
    .scan_en(scan_en),
    .gclk(terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    if (core_rst) begin
      term_count_m1 <= '0;
    end else begin
      term_count_m1 <= request_wdata[2:0];
    end
  end

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    localparam logic [7:0] LOW_ADDR = ADDR_LIST_LOW + 8'(4 * t);
    localparam logic [7:0] HIGH_ADDR = ADDR_LIST_HIGH + 8'(4 * t);
    localparam logic [7:0] WEIGHT_ADDR = ADDR_WEIGHT + 8'(4 * t);

    logic        low_clk;
    logic        high_clk;
    logic        weight_clk;
    logic [31:0] list_low;
    logic [7:0]  list_high;
    logic [15:0] term_weight;

    qe_clock_gate u_low_gate (
      .clk(clk),
      .enable((query_write & (access_addr == LOW_ADDR)) | core_rst),
      .scan_en(scan_en),
      .gclk(low_clk)
    );

    qe_clock_gate u_high_gate (
      .clk(clk),
      .enable((query_write & (access_addr == HIGH_ADDR)) | core_rst),
      .scan_en(scan_en),
      .gclk(high_clk)
    );

    qe_clock_gate u_weight_gate (
      .clk(clk),
      .enable((query_write & (access_addr == WEIGHT_ADDR)) | core_rst),
      .scan_en(scan_en),
      .gclk(weight_clk)
    );

    always_ff @(posedge low_clk) begin
      if (core_rst) begin
        list_low <= '0;
      end else begin
        list_low <= request_wdata;
      end
    end

    always_ff @(posedge high_clk) begin
      if (core_rst) begin
        list_high <= '0;
      end else begin
        list_high <= request_wdata[7:0];
      end
    end

    always_ff @(posedge weight_clk) begin
      if (core_rst) begin
        term_weight <= '0;
      end else begin
        term_weight <= request_wdata[15:0];
      end
    end

    assign list_addr[t*ADDR_W +: ADDR_W] = {list_high, list_low};
    assign weight[t*16 +: 16] = term_weight;

    for (genvar n = 0; n < NORMS; n++) begin : g_norm
      localparam logic [7:0] NORM_ADDR = ADDR_NORM + 8'(NORMS * t + n);

      logic        norm_clk;
      logic [15:0] norm_value;

      qe_clock_gate u_norm_gate (
        .clk(clk),
        .enable((query_write & (access_addr == NORM_ADDR)) | core_rst),
        .scan_en(scan_en),
        .gclk(norm_clk)
      );

      always_ff @(posedge norm_clk) begin
        if (core_rst) begin
          norm_value <= '0;
        end else begin
          norm_value <= request_wdata[15:0];
        end
      end

      assign norm_k[(NORMS*t+n)*16 +: 16] = norm_value;
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [2:0]  read_term;

  assign read_term = access_addr[4:2];

  always_comb begin
    read_value = '0;
    if (is_norm) begin
      read_value[15:0] = norm_k[access_addr[6:0]*16 +: 16];
    end else if (is_term_register & (access_addr[1:0] == 2'd0)) begin
      read_value = list_addr[read_term*ADDR_W +: 32];
    end else if (is_term_register & (access_addr[1:0] == 2'd1)) begin
      read_value[7:0] = list_addr[read_term*ADDR_W+32 +: 8];
    end else if (is_term_register) begin
      read_value[15:0] = weight[read_term*16 +: 16];
    end else begin
      case (access_addr)
        ADDR_STATUS: read_value[6:0] = {end_code, 1'b0, refused, done, busy};
        ADDR_TERMS: read_value[2:0] = term_count_m1;
        ADDR_WINDOWS_SCORED: read_value = windows_scored;
        ADDR_WINDOWS_SKIPPED: read_value = windows_skipped;
        ADDR_POSTINGS: read_value = postings;
        default: read_value = '0;
      endcase
    end
  end

  // read data held for the clk_reg side while acknowledging, 0 for a write
  logic hold_clk;

  qe_clock_gate u_hold_gate (
    .clk(clk),
    .enable(perform),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (access_we) begin
      read_hold <= '0;
    end else begin
      read_hold <= read_value;
    end
  end

endmodule
