module qe_control (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        start_req,
  input  logic        abort_req,

  input  logic        fetch_done,
  input  logic        fetch_error,
  input  logic        win_survive,
  input  logic        win_skip,
  input  logic [3:0]  postings_issued,
  input  logic        pipeline_idle,

  output logic        query_start,
  output logic        query_stop,
  output logic        flush,
  output logic        stream_start,
  output logic [2:0]  stream_code,
  output logic        stream_abort,
  input  logic        stream_last_accepted,
  input  logic [2:0]  stream_end_code,
  output logic        eng_enable,

  output logic        busy,
  output logic        done,
  output logic [2:0]  end_code,
  output logic [31:0] windows_scored,
  output logic [31:0] windows_skipped,
  output logic [31:0] postings
);

  import qe_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    STARTING,
    RUNNING,
    STOPPING,
    FLUSHING,
    STREAMING
  } state_t;

  // query_stop and flush are flops beside the state, since they fan out to clock
  // gate enables and stop logic in every unit
  state_t state;
  state_t state_next;

  // fetch_done still shows the previous query for two cycles after query_start
  logic start_settling;
  logic fetch_finished;

  assign fetch_finished = fetch_done & ~query_start & ~start_settling;

  // query sequence
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (start_req) begin
          state_next = STARTING;
        end
      end
      // the register port takes far longer than this cycle to deliver the
      // next write, so no abort can arrive here
      STARTING: begin
        state_next = RUNNING;
      end
      RUNNING: begin
        if (fetch_error | abort_req) begin
          state_next = STOPPING;
        end else if (fetch_finished & pipeline_idle) begin
          state_next = STREAMING;
        end
      end
      STOPPING: begin
        if (fetch_finished) begin
          state_next = FLUSHING;
        end
      end
      FLUSHING: begin
        state_next = STREAMING;
      end
      STREAMING: begin
        if (stream_last_accepted) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      query_start <= 1'b0;
      start_settling <= 1'b0;
      stream_start <= 1'b0;
      stream_abort <= 1'b0;
      query_stop <= 1'b0;
      flush <= 1'b0;
    end else begin
      state <= state_next;
      query_start <= (state == STARTING);
      start_settling <= query_start;
      stream_start <= (state != STREAMING) & (state_next == STREAMING);
      stream_abort <= (state == STREAMING) & abort_req & ~stream_last_accepted;
      query_stop <= state_next == STOPPING;
      flush <= state_next == FLUSHING;
    end
  end

  assign busy = (state != IDLE);
  assign eng_enable = busy;

  // end cause, frozen once the query leaves RUNNING, so the first cause wins
  always_ff @(posedge clk) begin
    if (state == RUNNING) begin
      if (fetch_error) begin
        stream_code <= END_AXI_ERROR;
      end else if (abort_req) begin
        stream_code <= END_ABORT;
      end else begin
        stream_code <= END_OK;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      done <= 1'b0;
      end_code <= END_OK;
    end else if (start_req) begin
      done <= 1'b0;
    end else if (stream_last_accepted) begin
      done <= 1'b1;
      end_code <= stream_end_code;
    end
  end

  // counters, cleared while the engine gate opens
  // The gate opens from a flop copy of core_rst, one cycle after it, so that its
  // enable sees one flop rather than the reset tree.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= core_rst;
  end

  logic        counter_clk;
  logic        counter_clear;
  logic [32:0] postings_sum;

  qe_clock_gate u_counter_gate (
    .clk(clk),
    .enable(busy | gate_reset),
    .scan_en(scan_en),
    .gclk(counter_clk)
  );

  assign postings_sum = {1'b0, postings} + {29'd0, postings_issued};
  assign counter_clear = core_rst | (state == STARTING);

  // each clear sits inside its counter's enable, so that synthesis gates the counter
  always_ff @(posedge counter_clk) begin
    if (counter_clear | win_survive) begin
      if (counter_clear) begin
        windows_scored <= '0;
      end else if (~&windows_scored) begin
        windows_scored <= windows_scored + 32'd1;
      end
    end
  end

  always_ff @(posedge counter_clk) begin
    if (counter_clear | win_skip) begin
      if (counter_clear) begin
        windows_skipped <= '0;
      end else if (~&windows_skipped) begin
        windows_skipped <= windows_skipped + 32'd1;
      end
    end
  end

  always_ff @(posedge counter_clk) begin
    if (counter_clear | (|postings_issued)) begin
      if (counter_clear) begin
        postings <= '0;
      end else if (postings_sum[32]) begin
        postings <= '1;
      end else begin
        postings <= postings_sum[31:0];
      end
    end
  end

endmodule
