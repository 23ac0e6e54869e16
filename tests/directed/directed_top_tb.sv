`timescale 1ns / 1ps

// Directed cases of the top, chosen with +case=NAME. Inputs change and outputs
// are recorded at the falling clock edge, so the value recorded for edge n is
// the one that edge n samples.
module directed_top_tb;

  import encap_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CONTROL_RESET_EDGE = 20;
  localparam int SLICE_PIN_DELAY = 3;
  localparam int READY_DELAY = TABLE_CLEAR_CYCLES + 1;
  localparam int EDGES = 2048;
  localparam int WAIT_LIMIT = 600;

  // Design ports
  logic clk;
  logic rst_n;
  logic axi_aresetn;
  logic ctrl_phase;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  logic [7:0] req_valid;
  logic [71:0] req_list;
  logic [127:0] req_tag;
  wire [7:0] req_ready;
  wire [7:0] hdr_valid;
  wire [7:0] hdr_last;
  wire [23:0] hdr_count;
  wire [127:0] hdr_tag;
  wire [4095:0] hdr_data;
  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  srv6_encap dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .ctrl_phase(ctrl_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_list(req_list),
    .req_tag(req_tag),
    .req_ready(req_ready),
    .hdr_valid(hdr_valid),
    .hdr_last(hdr_last),
    .hdr_count(hdr_count),
    .hdr_tag(hdr_tag),
    .hdr_data(hdr_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // Clock and edge count
  int edge_number;

  initial begin
    clk = 1'b0;
    edge_number = 0;
  end

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  function automatic int upcoming();
    return edge_number + 1;
  endfunction

  task automatic step();
    @(negedge clk);
  endtask

  // Divider and resets
  // ctrl_phase is 1 for the core cycles that end at odd edges, so clk_ctrl
  // rises on the even core edges. axi_aresetn changes after a control edge
  // and is held low for 10 control cycles from power-up.
  logic reset_plan [0:EDGES];

  initial begin
    for (int index = 0; index <= EDGES; index++) begin
      reset_plan[index] = 1'b1;
    end
    for (int index = 1; index <= RESET_CYCLES; index++) begin
      reset_plan[index] = 1'b0;
    end
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    ctrl_phase = 1'b1;
  end

  always @(negedge clk) begin
    if (upcoming() <= EDGES) begin
      rst_n = reset_plan[upcoming()];
    end
    ctrl_phase = upcoming() % 2 == 1;
    if (upcoming() > CONTROL_RESET_EDGE + 1) begin
      axi_aresetn = 1'b1;
    end
  end

  // Requests on every port in every cycle
  always @(negedge clk) begin
    req_valid = 8'hFF;
    for (int port = 0; port < 8; port++) begin
      req_list[9*port +: 9] = 9'(port);
      req_tag[16*port +: 16] = 16'(upcoming());
    end
  end

  // req_ready as sampled at each edge
  logic [7:0] seen_ready [0:EDGES];

  always @(negedge clk) begin
    if (upcoming() <= EDGES) begin
      seen_ready[upcoming()] = req_ready;
    end
  end

  // Result of the case
  string case_name;
  string problems;
  string summary;

  task automatic problem(input string text);
    if (problems.len() > 0) begin
      problems = {problems, "; "};
    end
    problems = {problems, text};
  endtask

  task automatic finish_case();
    if (problems.len() == 0) begin
      $display("PASS %s: %s", case_name, summary);
    end
    else begin
      $display("FAIL %s: %s", case_name, problems);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (edge_number >= EDGES) begin
      problem($sformatf("bench ran past edge %0d", EDGES));
      finish_case();
    end
  end

  task automatic check_ready(
    input logic [7:0] value,
    input int first,
    input int last,
    input string base_name,
    input int base
  );
    for (int at = first; at <= last; at++) begin
      if (seen_ready[at] !== value) begin
        problem($sformatf("req_ready %b at %s+%0d (edge %0d), expected %b from %s+%0d to %s+%0d",
          seen_ready[at], base_name, at - base, at, value, base_name, first - base,
          base_name, last - base));
        return;
      end
    end
  endtask

  task automatic run_until(input int at);
    while (upcoming() <= at) begin
      step();
    end
  endtask

  // The top's core reset reaches the slices' pins through three registers,
  // so a low first sampled at the top's pin at edge E is first sampled at the
  // slices' pins at E+3, and their logic is in reset from E+4.
  task automatic case_ready_at_top_reset();
    int waited;
    int first_low;
    int release_edge;
    int pin_release;

    waited = 0;
    while (req_ready !== 8'hFF) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        problem($sformatf("req_ready is %b after the power-up reset, expected 11111111", req_ready));
        finish_case();
      end
    end

    first_low = upcoming() + 20;
    for (int at = first_low; at < first_low + RESET_CYCLES; at++) begin
      reset_plan[at] = 1'b0;
    end
    release_edge = first_low + RESET_CYCLES;
    pin_release = release_edge + SLICE_PIN_DELAY;
    run_until(pin_release + READY_DELAY + 8);

    check_ready(8'hFF, first_low - 10, first_low + SLICE_PIN_DELAY, "E", first_low);
    check_ready(8'h00, first_low + SLICE_PIN_DELAY + 1, pin_release + READY_DELAY - 1, "E", first_low);
    check_ready(8'hFF, pin_release + READY_DELAY, pin_release + READY_DELAY + 8, "F", release_edge);
    summary = $sformatf("all eight req_ready 1 at E+%0d, 0 from E+%0d to F+%0d, 1 again at F+%0d (F = E+%0d), as expected",
      SLICE_PIN_DELAY, SLICE_PIN_DELAY + 1, SLICE_PIN_DELAY + READY_DELAY - 1,
      SLICE_PIN_DELAY + READY_DELAY, RESET_CYCLES);
  endtask

  // Start
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 36'd0;
    req_valid = 8'h00;
    req_list = 72'd0;
    req_tag = 128'd0;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_awprot = 3'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_arprot = 3'd0;
    axi_rready = 1'b1;
    problems = "";
    summary = "";

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      problem("no +case given");
      finish_case();
    end

    step();
    if (case_name == "ready_at_top_reset") begin
      case_ready_at_top_reset();
    end
    else begin
      problem("unknown case");
    end
    finish_case();
  end

endmodule
