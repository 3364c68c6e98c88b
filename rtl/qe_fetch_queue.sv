module qe_fetch_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             clear,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             retract,
  input  logic             pop,

  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             full,
  output logic [INDEX_W:0] level
);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0]   count;

  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      // retract takes back the newest entry, never in a cycle with a push
      if (push) begin
        write_index <= write_index + 1'b1;
      end else if (retract) begin
        write_index <= write_index - 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{INDEX_W{1'b0}}, push} - {{INDEX_W{1'b0}}, pop} - {{INDEX_W{1'b0}}, retract};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  assign valid = count != '0;
  assign full = count[INDEX_W];
  assign level = count;
  assign head = entries[read_index];

endmodule
