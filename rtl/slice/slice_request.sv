// West port register of the slice. A request is accepted when req_valid is
// high at an edge at which req_ready is high.
module slice_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,

  input  logic        req_valid,
  input  logic [8:0]  req_list,
  input  logic [15:0] req_tag,
  output logic        req_ready,

  input  logic        tables_cleared,
  output logic        valid_1,
  output logic [8:0]  list_1,
  output logic [15:0] tag_1
);

  // Accepted request
  // req_ready also falls on the pin's own low sample, so that no request is
  // accepted at the edge at which the logic behind it enters reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      valid_1 <= 1'b0;
    end
    else begin
      req_ready <= rst_n & (req_ready | tables_cleared);
      valid_1 <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    list_1 <= req_list;
    tag_1 <= req_tag;
  end

endmodule
