`timescale 1ns / 1ps

// Directed cases of one slice, chosen with +case=NAME. Inputs change and
// outputs are recorded at the falling clock edge, so the value recorded for
// edge n is the one that edge n samples.
module directed_slice_tb;

  import encap_pkg::*;

  parameter int LANES = 4;

  localparam int LATENCY = 6;
  localparam int RESET_CYCLES = 8;
  localparam int READY_DELAY = TABLE_CLEAR_CYCLES + 1;
  localparam int EDGES = 2048;
  localparam int WAIT_LIMIT = 400;

  localparam logic [8:0] LIST = 9'd7;
  localparam logic [5:0] BUCKET = 6'd5;
  localparam logic [15:0] TAG = 16'hA5C3;

  // Design ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic req_valid;
  logic [8:0] req_list;
  logic [15:0] req_tag;
  logic req_ready;
  logic hdr_valid;
  logic hdr_last;
  logic [2:0] hdr_count;
  logic [15:0] hdr_tag;
  logic [511:0] hdr_data;
  logic inst_valid;
  logic [2:0] inst_op;
  logic [8:0] inst_index;
  logic [1:0] inst_way;
  logic [63:0] inst_data;
  logic probe_ack;
  logic probe_hit;
  logic [1:0] probe_way;
  logic probe_free;
  logic [1:0] probe_free_way;
  logic probe_len;
  logic probe_ready;
  logic stat_header;
  logic stat_miss;
  logic [2:0] stat_containers;

  encap_slice #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .inst_valid(inst_valid),
    .inst_op(inst_op),
    .inst_index(inst_index),
    .inst_way(inst_way),
    .inst_data(inst_data),
    .probe_ack(probe_ack),
    .probe_hit(probe_hit),
    .probe_way(probe_way),
    .probe_free(probe_free),
    .probe_free_way(probe_free_way),
    .probe_len(probe_len),
    .probe_ready(probe_ready),
    .stat_header(stat_header),
    .stat_miss(stat_miss),
    .stat_containers(stat_containers)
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

  // Reset plan, the value of rst_n sampled at each edge
  logic reset_plan [0:EDGES];
  logic flood;

  initial begin
    for (int index = 0; index <= EDGES; index++) begin
      reset_plan[index] = 1'b1;
    end
    for (int index = 1; index <= RESET_CYCLES; index++) begin
      reset_plan[index] = 1'b0;
    end
    rst_n = 1'b0;
    flood = 1'b0;
  end

  always @(negedge clk) begin
    if (upcoming() <= EDGES) begin
      rst_n = reset_plan[upcoming()];
    end
  end

  // Requests in every cycle, each tagged with the edge that samples it
  always @(negedge clk) begin
    if (flood) begin
      req_valid = 1'b1;
      req_list = LIST;
      req_tag = upcoming();
    end
  end

  // Outputs as sampled at each edge
  logic         seen_ready [0:EDGES];
  logic         seen_valid [0:EDGES];
  logic         seen_last [0:EDGES];
  logic [2:0]   seen_count [0:EDGES];
  logic [15:0]  seen_tag [0:EDGES];
  logic [511:0] seen_data [0:EDGES];

  always @(negedge clk) begin
    if (upcoming() <= EDGES) begin
      seen_ready[upcoming()] = req_ready;
      seen_valid[upcoming()] = hdr_valid;
      seen_last[upcoming()] = hdr_last;
      seen_count[upcoming()] = hdr_count;
      seen_tag[upcoming()] = hdr_tag;
      seen_data[upcoming()] = hdr_data;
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

  // IPv6 text of a container, with the longest run of zero groups as ::
  function automatic string address_text(input logic [127:0] address);
    string text;
    int run_start;
    int run_length;
    int best_start;
    int best_length;
    int group;

    if ($isunknown(address)) begin
      return $sformatf("%h", address);
    end

    best_start = -1;
    best_length = 1;
    run_length = 0;
    run_start = 0;
    for (group = 0; group < 8; group++) begin
      if (address[127-16*group -: 16] == 16'd0) begin
        if (run_length == 0) begin
          run_start = group;
        end
        run_length++;
        if (run_length > best_length) begin
          best_start = run_start;
          best_length = run_length;
        end
      end
      else begin
        run_length = 0;
      end
    end

    text = "";
    group = 0;
    while (group < 8) begin
      if (group == best_start) begin
        text = {text, "::"};
        group = group + best_length;
      end
      else begin
        if (group > 0 && group != best_start + best_length) begin
          text = {text, ":"};
        end
        text = {text, $sformatf("%0h", address[127-16*group -: 16])};
        group++;
      end
    end
    return text;
  endfunction

  function automatic string beat_text(
    input logic valid,
    input logic last,
    input logic [2:0] count,
    input logic [15:0] tag,
    input logic [511:0] data
  );
    return $sformatf("valid %0b last %0b count %0d tag %h containers %s | %s | %s | %s",
      valid, last, count, tag, address_text(data[127:0]), address_text(data[255:128]),
      address_text(data[383:256]), address_text(data[511:384]));
  endfunction

  function automatic string seen_text(input int at);
    return beat_text(seen_valid[at], seen_last[at], seen_count[at], seen_tag[at], seen_data[at]);
  endfunction

  // Beat checks
  task automatic check_beat(
    input string label,
    input int at,
    input logic last,
    input logic [2:0] count,
    input logic [15:0] tag,
    input logic [511:0] data
  );
    string expected;
    expected = beat_text(1'b1, last, count, tag, data);
    if (seen_valid[at] !== 1'b1 || seen_last[at] !== last || seen_count[at] !== count
        || seen_tag[at] !== tag || seen_data[at] !== data) begin
      problem($sformatf("%s: saw %s, expected %s", label, seen_text(at), expected));
    end
  endtask

  task automatic check_no_beat(input string label, input int first, input int last);
    for (int at = first; at <= last; at++) begin
      if (seen_valid[at] !== 1'b0 || seen_last[at] !== 1'b0 || seen_count[at] !== 3'd0
          || seen_tag[at] !== 16'd0 || seen_data[at] !== 512'd0) begin
        problem($sformatf("%s (edge %0d): saw %s, expected no beat with zero fields",
          label, at, seen_text(at)));
        return;
      end
    end
  endtask

  // req_ready over a range of edges, with edges named from a base
  task automatic check_ready(
    input logic value,
    input int first,
    input int last,
    input string base_name,
    input int base
  );
    for (int at = first; at <= last; at++) begin
      if (seen_ready[at] !== value) begin
        problem($sformatf("req_ready %b at %s+%0d (edge %0d), expected %0b from %s+%0d to %s+%0d",
          seen_ready[at], base_name, at - base, at, value, base_name, first - base,
          base_name, last - base));
        return;
      end
    end
  endtask

  function automatic int first_ready(input int first, input int last);
    for (int at = first; at <= last; at++) begin
      if (seen_ready[at] === 1'b1) begin
        return at;
      end
    end
    return -1;
  endfunction

  // Install commands, one at a time, each waiting for its probe_ack
  task automatic send_command(
    input logic [2:0] op,
    input logic [8:0] index,
    input logic [1:0] way,
    input logic [63:0] data
  );
    int waited;

    waited = 0;
    while (probe_ready !== 1'b1) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        problem($sformatf("probe_ready did not rise for command %0d", op));
        finish_case();
      end
    end

    inst_valid = 1'b1;
    inst_op = op;
    inst_index = index;
    inst_way = way;
    inst_data = data;
    step();
    inst_valid = 1'b0;
    inst_op = 3'd0;
    inst_index = 9'd0;
    inst_way = 2'd0;
    inst_data = 64'd0;

    waited = 0;
    while (probe_ack !== 1'b1) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        problem($sformatf("no probe_ack for command %0d", op));
        finish_case();
      end
    end
  endtask

  task automatic install_list(
    input logic [63:0] entry,
    input logic [4:0] count,
    input logic [1:0] flavor,
    input logic [3:0][63:0] words
  );
    send_command(OP_DICT_WRITE, {3'd0, BUCKET}, 2'd0, entry);
    send_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'd0, 1'b1, BUCKET, 2'd0, count, flavor, 16'd0});
    for (int word = 0; word < 4; word++) begin
      send_command(OP_STAGE_SLAB, 9'd0, 2'(word), words[word]);
    end
    send_command(OP_COMMIT, LIST, 2'd0, 64'd0);
  endtask

  // One request, returning the edge that accepts it
  task automatic request(input logic [8:0] list, input logic [15:0] tag, output int accepted);
    int waited;

    waited = 0;
    while (req_ready !== 1'b1) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        problem("req_ready did not rise for the request");
        finish_case();
      end
    end
    req_valid = 1'b1;
    req_list = list;
    req_tag = tag;
    accepted = upcoming();
    step();
    req_valid = 1'b0;
    req_list = 9'd0;
    req_tag = 16'd0;
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (req_ready !== 1'b1 || probe_ready !== 1'b1) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        problem("req_ready and probe_ready did not rise after the power-up reset");
        finish_case();
      end
    end
  endtask

  task automatic run_until(input int at);
    while (upcoming() <= at) begin
      step();
    end
  endtask

  // Lists of the cases
  // uSID i is 0x0100 + i, four to a slab word with the lowest uSID in bits 15:0.
  function automatic logic [3:0][63:0] counting_words(input int count);
    logic [255:0] words;
    words = '0;
    for (int usid = 0; usid < count; usid++) begin
      words[16*usid +: 16] = 16'h0100 + 16'(usid);
    end
    return words;
  endfunction

  localparam logic [63:0] ENTRY_SHORT = {1'b1, 1'b0, 14'd0, 48'h2001_0DB8_0000};
  localparam logic [63:0] ENTRY_LONG = {1'b1, 1'b1, 14'd0, 48'h2001_0DB8_00AB};

  // Compressed SRv6 Segment List Encoding, section 4.2.1: an SRH container of
  // REPLACE-C-SID carries its first C-SID in bits 15:0.
  task automatic case_replace_short_block();
    logic [3:0][63:0] words;
    logic [511:0] data;
    int t;

    words = '0;
    words[0] = 64'h0000_0000_0101_0100;
    install_list(ENTRY_SHORT, 5'd2, FLAVOR_REPLACE, words);
    request(LIST, TAG, t);
    run_until(t + LATENCY + 1);

    data = '0;
    data[127:0] = 128'h2001_0DB8_0100_0000_0000_0000_0000_0000;
    data[255:128] = 128'h0000_0000_0000_0000_0000_0000_0000_0101;
    check_beat("t+6", t + LATENCY, 1'b1, 3'd2, TAG, data);
    summary = {"t+6 ", seen_text(t + LATENCY), ", as expected"};
  endtask

  task automatic case_replace_sixteen_usids();
    logic [511:0] data;
    int t;

    install_list(ENTRY_LONG, 5'd16, FLAVOR_REPLACE, counting_words(16));
    request(LIST, TAG, t);
    run_until(t + LATENCY + 1);

    data = '0;
    data[127:0] = 128'h2001_0DB8_00AB_0100_0000_0000_0000_0000;
    data[255:128] = 128'h0108_0107_0106_0105_0104_0103_0102_0101;
    data[383:256] = 128'h0000_010F_010E_010D_010C_010B_010A_0109;
    check_beat("t+6", t + LATENCY, 1'b1, 3'd3, TAG, data);
    summary = {"t+6 ", seen_text(t + LATENCY), ", as expected"};
  endtask

  // A NEXT-C-SID list of 16 uSIDs behind a 48-bit block fills four
  // containers, so with two lanes it leaves in two beats.
  function automatic logic [511:0] next_sixteen_containers();
    logic [511:0] data;
    data[127:0] = 128'h2001_0DB8_00AB_0100_0101_0102_0103_0104;
    data[255:128] = 128'h2001_0DB8_00AB_0105_0106_0107_0108_0109;
    data[383:256] = 128'h2001_0DB8_00AB_010A_010B_010C_010D_010E;
    data[511:384] = 128'h2001_0DB8_00AB_010F_0000_0000_0000_0000;
    return data;
  endfunction

  // rst_n is first sampled at 0 at edge t + low_offset and held for the
  // minimum length
  task automatic reset_after_request(input int low_offset, output int t, output int release_edge);
    install_list(ENTRY_LONG, 5'd16, FLAVOR_NEXT, counting_words(16));
    request(LIST, TAG, t);
    for (int at = t + low_offset; at < t + low_offset + RESET_CYCLES; at++) begin
      reset_plan[at] = 1'b0;
    end
    release_edge = t + low_offset + RESET_CYCLES;
    run_until(release_edge + READY_DELAY + 8);
  endtask

  task automatic case_two_lanes_reset_first_beat();
    int t;
    int f;

    reset_after_request(5, t, f);
    check_no_beat("t+1 to t+5", t + 1, t + 5);
    check_no_beat("t+6 on", t + LATENCY, f + READY_DELAY + 8);
    summary = $sformatf("no beat from t+6 to t+%0d (t+6 %s), as expected",
      f + READY_DELAY + 8 - t, seen_text(t + LATENCY));
  endtask

  task automatic case_two_lanes_reset_second_beat();
    logic [511:0] data;
    logic [511:0] first;
    logic [511:0] second;
    int t;
    int f;

    reset_after_request(6, t, f);
    data = next_sixteen_containers();
    first = {256'd0, data[255:0]};
    second = {256'd0, data[511:256]};
    check_no_beat("t+1 to t+5", t + 1, t + 5);
    check_beat("t+6", t + LATENCY, 1'b0, 3'd2, TAG, first);
    check_beat("t+7", t + LATENCY + 1, 1'b1, 3'd2, TAG, second);
    check_no_beat("t+8 on", t + LATENCY + 2, f + READY_DELAY + 8);
    summary = {"t+6 ", seen_text(t + LATENCY), "; t+7 ", seen_text(t + LATENCY + 1),
      "; no beat after, as expected"};
  endtask

  task automatic case_four_lanes_reset_at_beat();
    int t;
    int f;

    reset_after_request(5, t, f);
    check_no_beat("t+1 to t+5", t + 1, t + 5);
    check_beat("t+6", t + LATENCY, 1'b1, 3'd4, TAG, next_sixteen_containers());
    check_no_beat("t+7 on", t + LATENCY + 1, f + READY_DELAY + 8);
    summary = {"t+6 ", seen_text(t + LATENCY), "; no beat after, as expected"};
  endtask

  // A NEXT-C-SID list of 11 uSIDs behind a 48-bit block fills three
  // containers. With two lanes its second beat carries container 2 in lane 0,
  // and lane 1, which carries no container, is zero.
  task automatic case_two_lanes_three_containers();
    logic [511:0] first;
    logic [511:0] second;
    int t;

    install_list(ENTRY_LONG, 5'd11, FLAVOR_NEXT, counting_words(11));
    request(LIST, TAG, t);
    run_until(t + LATENCY + 2);

    first = '0;
    first[127:0] = 128'h2001_0DB8_00AB_0100_0101_0102_0103_0104;
    first[255:128] = 128'h2001_0DB8_00AB_0105_0106_0107_0108_0109;
    second = '0;
    second[127:0] = 128'h2001_0DB8_00AB_010A_0000_0000_0000_0000;
    check_no_beat("t+1 to t+5", t + 1, t + 5);
    check_beat("t+6", t + LATENCY, 1'b0, 3'd2, TAG, first);
    check_beat("t+7", t + LATENCY + 1, 1'b1, 3'd1, TAG, second);
    check_no_beat("t+8", t + LATENCY + 2, t + LATENCY + 2);
    summary = {"t+6 ", seen_text(t + LATENCY), "; t+7 ", seen_text(t + LATENCY + 1), ", as expected"};
  endtask

  // No request is accepted at the edge at which the slice's logic enters reset
  task automatic case_ready_at_reset();
    int e0;
    int f;
    int rise;

    wait_ready();
    e0 = upcoming() + 20;
    for (int at = e0; at < e0 + RESET_CYCLES; at++) begin
      reset_plan[at] = 1'b0;
    end
    f = e0 + RESET_CYCLES;
    run_until(f + READY_DELAY + 8);

    check_ready(1'b1, e0 - 10, e0, "e0", e0);
    check_ready(1'b0, e0 + 1, f + READY_DELAY - 1, "e0", e0);
    check_ready(1'b1, f + READY_DELAY, f + READY_DELAY + 8, "f", f);
    rise = first_ready(e0 + 1, f + READY_DELAY + 8);
    summary = $sformatf("req_ready 1 at e0, 0 from e0+1 to f+%0d, 1 again at f+%0d (f = e0+%0d), as expected",
      READY_DELAY - 1, rise - f, RESET_CYCLES);
  endtask

  // A reset that arrives at f+256, while the clearing after the power-up
  // reset ends
  task automatic case_ready_reset_in_clearing();
    int f;
    int e0;
    int f2;
    int rise;

    f = RESET_CYCLES + 1;
    e0 = f + TABLE_CLEAR_CYCLES;
    for (int at = e0; at < e0 + RESET_CYCLES; at++) begin
      reset_plan[at] = 1'b0;
    end
    f2 = e0 + RESET_CYCLES;
    run_until(f2 + READY_DELAY + 8);

    check_ready(1'b0, f + 1, f2 + READY_DELAY - 1, "f", f);
    check_ready(1'b1, f2 + READY_DELAY, f2 + READY_DELAY + 8, "f2", f2);
    rise = first_ready(f + 1, f2 + READY_DELAY + 8);
    summary = $sformatf("req_ready 0 from f+1 to f2+%0d with e0 = f+%0d and f2 = e0+%0d, first 1 at f2+%0d, as expected",
      READY_DELAY - 1, TABLE_CLEAR_CYCLES, RESET_CYCLES, rise - f2);
  endtask

  // Start
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    req_valid = 1'b0;
    req_list = 9'd0;
    req_tag = 16'd0;
    inst_valid = 1'b0;
    inst_op = 3'd0;
    inst_index = 9'd0;
    inst_way = 2'd0;
    inst_data = 64'd0;
    problems = "";
    summary = "";

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      problem("no +case given");
      finish_case();
    end

    if (case_name == "ready_at_reset" || case_name == "ready_reset_in_clearing") begin
      flood = 1'b1;
    end

    step();
    if (case_name != "ready_reset_in_clearing") begin
      wait_ready();
    end

    if (case_name.substr(0, 8) == "two_lanes" && LANES != 2) begin
      problem($sformatf("case needs LANES = 2, bench has %0d", LANES));
      finish_case();
    end
    if (case_name.substr(0, 8) != "two_lanes" && LANES != 4) begin
      problem($sformatf("case needs LANES = 4, bench has %0d", LANES));
      finish_case();
    end

    // Icarus compares strings in a case statement wrongly, so an if chain
    if (case_name == "replace_short_block") begin
      case_replace_short_block();
    end
    else if (case_name == "replace_sixteen_usids") begin
      case_replace_sixteen_usids();
    end
    else if (case_name == "two_lanes_reset_first_beat") begin
      case_two_lanes_reset_first_beat();
    end
    else if (case_name == "two_lanes_reset_second_beat") begin
      case_two_lanes_reset_second_beat();
    end
    else if (case_name == "two_lanes_three_containers") begin
      case_two_lanes_three_containers();
    end
    else if (case_name == "four_lanes_reset_at_beat") begin
      case_four_lanes_reset_at_beat();
    end
    else if (case_name == "ready_at_reset") begin
      case_ready_at_reset();
    end
    else if (case_name == "ready_reset_in_clearing") begin
      case_ready_reset_in_clearing();
    end
    else begin
      problem("unknown case");
    end
    finish_case();
  end

endmodule
