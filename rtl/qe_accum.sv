module qe_accum
  import qe_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  input  logic                      flush,

  input  logic [LANES-1:0]          lane_valid,
  input  logic [LANES*12-1:0]       lane_doc,
  input  logic [LANES*16-1:0]       lane_score,
  output logic                      hold,
  output logic                      window_start_ok,

  input  logic                      win_end_valid,
  input  logic [19:0]               win_end_window,
  input  logic [15:0]               win_end_postings,

  output logic                      scan_valid,
  output logic [6:0]                scan_word,
  output logic [19:0]               scan_window,
  output logic                      scan_last,
  output logic [32*16-1:0]          scan_scores,
  output logic [BANKS-1:0]          scan_hit,
  input  logic                      scan_ready,

  output logic                      idle
);

  // a window's first postings leave the lanes LANE_LATENCY cycles after its
  // first issue and reach the banks one cycle later, right after the last scan step
  localparam int START_LEAD = LANE_LATENCY + 1;
  localparam logic [6:0] START_WORD = 7'(WORDS - START_LEAD);

  logic update_clk;
  logic update_enable;
  logic scan_clk;
  logic scan_enable;

  // The gates open from a flop copy of core_rst, one cycle after it, so that their
  // enables see one flop rather than the reset tree.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= core_rst;
  end

  // scatter and skid
  logic                      deliver;
  logic                      row_valid;
  logic [BANKS-1:0]          row_bank_valid;
  logic [BANKS*7-1:0]        row_word;
  logic [BANKS*2-1:0]        row_slot;
  logic [BANKS*SCORE_W-1:0]  row_score;
  logic                      apply;

  qe_scatter #(
    .LANES(LANES)
  ) u_scatter (
    .clk(update_clk),
    .core_rst(core_rst),
    .flush(flush),
    .lane_valid(lane_valid),
    .lane_doc(lane_doc),
    .lane_score(lane_score),
    .hold(hold),
    .deliver(deliver),
    .row_valid(row_valid),
    .row_bank_valid(row_bank_valid),
    .row_word(row_word),
    .row_slot(row_slot),
    .row_score(row_score),
    .row_pop(apply)
  );

  // scan control
  logic                 stepping;
  logic [6:0]           step_word;
  logic                 scan_step;
  logic                 scan_start;
  logic                 pending_valid;
  logic [WINDOW_W-1:0]  pending_window;
  logic [15:0]          pending_postings;
  logic [15:0]          applied;

  // a row waits while the scan owns the read ports and the touched maps
  assign apply = row_valid && !stepping && !(scan_valid && !scan_ready);
  assign scan_step = stepping && (!scan_valid || scan_ready);
  assign scan_start = pending_valid && (applied == pending_postings);

  // banks
  logic [BANKS-1:0]  bank_busy;
  logic [63:0]       bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qe_bank u_bank (
      .clk(update_clk),
      .core_rst(core_rst),
      .gate_reset(gate_reset),
      .scan_en(scan_en),
      .flush(flush),
      .update_offered(row_valid && row_bank_valid[b] && !stepping),
      .update_valid(apply && row_bank_valid[b]),
      .update_word(row_word[b*7 +: 7]),
      .update_slot(row_slot[b*2 +: 2]),
      .update_score(row_score[b*SCORE_W +: SCORE_W]),
      .scan_active(stepping),
      .scan_step(scan_step),
      .step_word(step_word),
      .scan_data(bank_data[b]),
      .scan_hit(scan_hit[b]),
      .busy(bank_busy[b])
    );
  end

  // applied postings of the window that ends next
  logic [3:0] row_postings;

  always_comb begin
    row_postings = '0;
    for (int b = 0; b < BANKS; b++) begin
      row_postings = row_postings + 4'(row_bank_valid[b]);
    end
  end

  // The clear sits inside an enable of flops, so that synthesis gates the counter
  // without scan_ready or the postings compare in the gate's enable.
  always_ff @(posedge update_clk) begin
    if (core_rst || flush || row_valid || pending_valid) begin
      if (core_rst || flush || scan_start) begin
        applied <= '0;
      end else begin
        applied <= applied + (apply ? 16'(row_postings) : 16'd0);
      end
    end
  end

  // waiting window and scan
  logic        pending_next;
  logic        stepping_next;
  logic [6:0]  step_word_next;

  assign pending_next = win_end_valid || (pending_valid && !scan_start);
  assign stepping_next = scan_start || (stepping && !(scan_step && (&step_word)));
  assign step_word_next = step_word + 7'(scan_step);

  always_ff @(posedge scan_clk) begin
    if (core_rst || flush) begin
      pending_valid <= 1'b0;
      stepping <= 1'b0;
      step_word <= '0;
      scan_valid <= 1'b0;
      window_start_ok <= 1'b1;
    end else begin
      pending_valid <= pending_next;
      stepping <= stepping_next;
      step_word <= step_word_next;
      scan_valid <= scan_step || (scan_valid && !scan_ready);
      window_start_ok <= !pending_next && (!stepping_next || (step_word_next >= START_WORD));
    end
  end

  always_ff @(posedge scan_clk) begin
    if (win_end_valid) begin
      pending_window <= win_end_window;
      pending_postings <= win_end_postings;
    end
    if (scan_start) begin
      scan_window <= pending_window;
    end
    if (scan_step) begin
      scan_word <= step_word;
    end
  end

  assign scan_last = &scan_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_beat
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign scan_scores[(s*BANKS + b)*SCORE_W +: SCORE_W] = bank_data[b][s*SCORE_W +: SCORE_W];
    end
  end

  assign idle = !row_valid && !pending_valid && !stepping && !scan_valid && !(|bank_busy);

  // clock gates
  // The enables name the registers that start each operation rather than the operations
  // themselves, because scan_ready and the postings compare come too late for a gate.
  assign update_enable = gate_reset || flush || deliver || row_valid || (|bank_busy) || stepping || pending_valid;
  assign scan_enable = gate_reset || flush || win_end_valid || pending_valid || stepping || scan_valid;

  qe_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_enable),
    .scan_en(scan_en),
    .gclk(update_clk)
  );

  qe_clock_gate u_scan_gate (
    .clk(clk),
    .enable(scan_enable),
    .scan_en(scan_en),
    .gclk(scan_clk)
  );

  // protocol checks
  // Only one window can wait for its scan, because the next window starts no
  // earlier than near the end of that scan.
  end_in_hold: assert property (@(posedge clk) disable iff (core_rst) !(win_end_valid && hold));
  single_pending: assert property (@(posedge clk) disable iff (core_rst) !(win_end_valid && pending_valid));
  nonempty_window: assert property (@(posedge clk) disable iff (core_rst) !(win_end_valid && (win_end_postings == '0)));
  applied_bound: assert property (@(posedge clk) disable iff (core_rst) !pending_valid || (applied <= pending_postings));
  start_idle: assert property (@(posedge clk) disable iff (core_rst) !(scan_start && (apply || stepping || scan_valid)));

endmodule
