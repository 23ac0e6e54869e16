`timescale 1ns / 1ps

// Self-checking testbench of one slice, driven at its ports. Inputs change and
// outputs are sampled at the falling clock edge, so the cycle that ends at the
// next rising edge is judged free of races in RTL and netlist simulation.
module encap_slice_tb;

  import encap_pkg::*;

  localparam int LATENCY = 6;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = TABLE_CLEAR_CYCLES;
  localparam int READY_SLACK = 16;
  localparam int ACK_SLACK = 16;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int HISTORY = 4096;
  localparam int RING = 16;
  localparam int PENDING_IDS = 64;
  localparam int MAX_ERRORS = 10;
  localparam int POOL_SIZE = 128;
  localparam int BURST_REQUESTS = 1100;
  localparam int BURST_WINDOW = 1000;

  localparam int SLOT_NONE = 0;
  localparam int SLOT_REQUIRED = 1;
  localparam int SLOT_OPTIONAL = 2;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_SATURATE = 2;

  localparam int READY_QUIET = 0;
  localparam int READY_UP = 1;

  localparam int NEVER = 32'h7FFF_FFFF;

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

  encap_slice dut (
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

  // Clock
  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 0.83333;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.5f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Bench state
  int cycle;
  int errors;
  logic [63:0] random_state;
  string test_name;

  // Reference tables
  logic [31:0] ref_header [512];
  logic [255:0] ref_row [64];
  logic [255:0] ref_slab [512];
  logic ref_slab_known [512];
  logic [31:0] staged_header;
  logic staged_header_known;
  logic [63:0] staged_slab [4];
  logic staged_slab_known [4];

  // Model vector expectations per list
  logic vector_known [512];
  logic [2:0] vector_count [512];
  logic [511:0] vector_data [512];

  // Scoreboard, indexed by the cycle of the beat
  int sb_kind [RING];
  int sb_due [RING];
  int sb_accept [RING];
  logic [15:0] sb_tag [RING];
  logic [8:0] sb_list [RING];
  logic [2:0] sb_count_old [RING];
  logic [511:0] sb_data_old [RING];
  logic sb_has_new [RING];
  logic [2:0] sb_count_new [RING];
  logic [511:0] sb_data_new [RING];
  int sb_pending [RING];
  logic sb_vector [RING];
  logic [2:0] sb_vector_count [RING];
  logic [511:0] sb_vector_data [RING];
  logic idle_at [HISTORY];

  // Reset and ready
  logic rst_n_drive;
  logic rst_n_last;
  int reset_fall;
  int reset_rise;
  logic rise_seen;
  logic open_at_fall;
  int ready_state;
  int ready_cycle;
  logic ready_late_reported;
  logic judging;

  // Outstanding install command
  logic cmd_drive;
  logic [2:0] cmd_drive_op;
  logic [8:0] cmd_drive_index;
  logic [1:0] cmd_drive_way;
  logic [63:0] cmd_drive_data;
  logic outstanding;
  int cmd_cycle;
  logic [2:0] cmd_op;
  logic [8:0] cmd_index;
  logic [1:0] cmd_way;
  logic [63:0] cmd_data;
  int cmd_slot_from;
  int cmd_need_slots;
  int cmd_wait_slots;
  int cmd_idle_slots;
  int cmd_deadline;
  logic cmd_deadline_reported;
  logic cmd_expect_probe;
  logic [3:0] cmd_expected_probe;
  int last_ack_cycle;

  // Pending table write of the outstanding command
  logic pend_active;
  int pend_id;
  int pend_cycle;
  logic [2:0] pend_op;
  logic [8:0] pend_list;
  logic [31:0] pend_header;
  logic [255:0] pend_slab;
  logic [5:0] pend_bucket;
  logic [1:0] pend_way;
  logic [63:0] pend_entry;
  int pend_last_old [PENDING_IDS];
  int pend_first_new [PENDING_IDS];
  int pend_start [PENDING_IDS];
  int pend_slots [PENDING_IDS];

  // Probe results held since the last PROBE
  logic probe_known;
  logic held_hit;
  logic [1:0] held_way;
  logic held_free;
  logic [1:0] held_free_way;

  // Previous beat, for the event outputs
  logic prev_valid;
  logic prev_last;
  logic [2:0] prev_count;

  // Traffic
  int traffic_mode;
  int traffic_load;
  int idle_a;
  int idle_b;
  int idle_c;
  logic [8:0] pool [POOL_SIZE];
  int pool_size;
  logic burst_order;
  int burst_index;
  logic req_force;
  logic [8:0] req_force_list;
  logic ready_request;
  logic [8:0] ready_request_list;
  logic ready_command;
  logic [2:0] ready_command_op;
  logic [8:0] ready_command_index;
  logic [63:0] ready_command_data;
  logic [15:0] tag_counter;
  int last_accept;

  // Port trace for debugging, from +trace_from=N to +trace_to=M
  int trace_from;
  int trace_to;

  // Throughput window
  int window_start;
  int window_headers;

  // Counts
  int count_beats;
  int count_beats_data;
  int count_beats_alternative;
  int count_beats_vector;
  int count_beats_reset;
  int count_idle_cycles;
  int count_stat;
  int count_acks;
  int count_probes;
  int count_ignored;
  int count_resets;
  int count_vector_lines;

  // Random numbers

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[31:0] % limit[31:0]);
  endfunction

  // Reference expander

  function automatic logic [15:0] usid_of(logic [255:0] slab, int index, int count);
    if (index >= count || index >= MAX_USIDS) begin
      return 16'h0;
    end
    return slab[16 * index +: 16];
  endfunction

  function automatic void expand(input logic [31:0] header, input logic [63:0] entry,
                                 input logic [255:0] slab, output logic [2:0] count,
                                 output logic [511:0] data);
    int usids;
    int bits;
    int per_container;
    int containers;
    logic [127:0] block;
    logic [127:0] container;
    count = 3'd0;
    data = '0;
    usids = int'(header[HEADER_COUNT_HIGH:HEADER_COUNT_LOW]);
    if (!header[HEADER_VALID] || usids > MAX_USIDS || header[HEADER_FLAVOR_HIGH:HEADER_FLAVOR_LOW] > 2'd1) begin
      return;
    end
    bits = entry[ENTRY_LENGTH] ? 48 : 32;
    block = '0;
    if (entry[ENTRY_LENGTH]) begin
      block[127:80] = entry[47:0];
    end else begin
      block[127:96] = entry[47:16];
    end
    if (header[HEADER_FLAVOR_HIGH:HEADER_FLAVOR_LOW] == FLAVOR_NEXT) begin
      per_container = (128 - bits) / 16;
      containers = (usids + per_container - 1) / per_container;
      if (containers < 1) begin
        containers = 1;
      end
      for (int k = 0; k < containers; k++) begin
        container = block;
        for (int s = 0; s < per_container; s++) begin
          container[127 - bits - 16 * s -: 16] = usid_of(slab, k * per_container + s, usids);
        end
        data[128 * k +: 128] = container;
      end
    end else begin
      containers = usids <= 1 ? 1 : 1 + (usids - 1 + 7) / 8;
      container = block;
      container[127 - bits -: 16] = usid_of(slab, 0, usids);
      data[127:0] = container;
      for (int k = 1; k < containers; k++) begin
        container = '0;
        // An SRH container is read from its low end (RFC 9800)
        for (int s = 0; s < 8; s++) begin
          container[16 * s +: 16] = usid_of(slab, 8 * k - 7 + s, usids);
        end
        data[128 * k +: 128] = container;
      end
    end
    count = 3'(containers);
  endfunction

  function automatic logic header_usable(logic [31:0] header);
    return header[HEADER_VALID] && header[HEADER_COUNT_HIGH:HEADER_COUNT_LOW] <= 5'd16
           && header[HEADER_FLAVOR_HIGH:HEADER_FLAVOR_LOW] <= 2'd1;
  endfunction

  function automatic logic [31:0] make_header(logic valid, logic [5:0] bucket, logic [1:0] way,
                                              logic [4:0] count, logic [1:0] flavor);
    return {valid, bucket, way, count, flavor, 16'h0};
  endfunction

  function automatic logic [63:0] make_entry(logic valid, logic length, logic [47:0] block);
    return {valid, length, 14'h0, block};
  endfunction

  function automatic logic [63:0] row_entry(logic [255:0] row, logic [1:0] way);
    return row[64 * way +: 64];
  endfunction

  // Reference probe: hit, lowest matching way or 3 with no hit, free
  function automatic logic [3:0] probe_reference(logic [5:0] bucket, logic [63:0] key);
    logic hit;
    logic [1:0] way;
    logic free;
    logic [63:0] entry;
    hit = 1'b0;
    way = 2'd3;
    free = 1'b0;
    for (int w = 3; w >= 0; w--) begin
      entry = row_entry(ref_row[bucket], 2'(w));
      if (entry[ENTRY_VALID] && entry == key) begin
        hit = 1'b1;
        way = 2'(w);
      end
      if (!entry[ENTRY_VALID]) begin
        free = 1'b1;
      end
    end
    return {hit, way, free};
  endfunction

  // Messages

  task automatic finish_bench();
    $display("%s: %0d cycles, %0d beats checked (%0d with data, %0d old-or-new, %0d against model vectors, %0d cut by reset), %0d idle cycles",
             test_name, cycle, count_beats, count_beats_data, count_beats_alternative, count_beats_vector,
             count_beats_reset, count_idle_cycles);
    $display("%s: %0d event cycles, %0d commands acknowledged, %0d probe results, %0d commands ignored, %0d resets, %0d vector lines",
             test_name, count_stat, count_acks, count_probes, count_ignored, count_resets, count_vector_lines);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endtask

  // Reference state

  task automatic clear_reference();
    for (int i = 0; i < 512; i++) begin
      ref_header[i] = 32'h0;
      ref_slab[i] = '0;
      ref_slab_known[i] = 1'b0;
      vector_known[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      ref_row[i] = '0;
    end
  endtask

  // Staged words are kept through a reset, so only the start leaves them unknown
  task automatic forget_staged();
    staged_header = 32'h0;
    staged_header_known = 1'b0;
    for (int j = 0; j < 4; j++) begin
      staged_slab[j] = 64'h0;
      staged_slab_known[j] = 1'b0;
    end
  endtask

  task automatic reference_beat(input logic [31:0] header, input logic [255:0] row,
                                input logic [255:0] slab, input logic slab_known,
                                output logic [2:0] count, output logic [511:0] data);
    if (header_usable(header) && header[HEADER_COUNT_HIGH:HEADER_COUNT_LOW] != 5'd0 && !slab_known) begin
      fail("bench: lookup of a usable list whose slab words were never staged");
    end
    expand(header, row_entry(row, header[HEADER_WAY_HIGH:HEADER_WAY_LOW]), slab, count, data);
  endtask

  // Lookups: record the expected beat of a request accepted in cycle t
  task automatic expect_lookup(int t, logic [8:0] list, logic [15:0] tag);
    int index;
    int due;
    logic [31:0] header;
    logic [2:0] count_old;
    logic [511:0] data_old;
    due = t + LATENCY;
    index = due % RING;
    header = ref_header[list];
    reference_beat(header, ref_row[header[HEADER_BUCKET_HIGH:HEADER_BUCKET_LOW]], ref_slab[list],
                   ref_slab_known[list], count_old, data_old);
    sb_kind[index] = SLOT_REQUIRED;
    if (reset_fall >= 0 && due >= reset_fall + 1 && due < reset_fall + RESET_CYCLES) begin
      sb_kind[index] = SLOT_OPTIONAL;
    end
    if (reset_fall >= 0 && due >= reset_fall + RESET_CYCLES && ready_state == READY_QUIET) begin
      sb_kind[index] = SLOT_NONE;
    end
    sb_due[index] = due;
    sb_accept[index] = t;
    sb_tag[index] = tag;
    sb_list[index] = list;
    sb_count_old[index] = count_old;
    sb_data_old[index] = data_old;
    sb_has_new[index] = 1'b0;
    sb_count_new[index] = count_old;
    sb_data_new[index] = data_old;
    sb_pending[index] = pend_id % PENDING_IDS;
    sb_vector[index] = vector_known[list];
    sb_vector_count[index] = vector_count[list];
    sb_vector_data[index] = vector_data[list];
    if (pend_active && t > pend_cycle) begin
      add_alternative(index);
    end
  endtask

  // The beat that a lookup gives once the outstanding write has taken effect
  task automatic add_alternative(int index);
    logic [8:0] list;
    logic [31:0] header;
    logic [255:0] row;
    logic [2:0] count_new;
    logic [511:0] data_new;
    list = sb_list[index];
    header = ref_header[list];
    count_new = sb_count_old[index];
    data_new = sb_data_old[index];
    if (pend_op == OP_COMMIT && pend_list == list) begin
      reference_beat(pend_header, ref_row[pend_header[HEADER_BUCKET_HIGH:HEADER_BUCKET_LOW]], pend_slab, 1'b1,
                     count_new, data_new);
    end
    if (pend_op == OP_DICT_WRITE && header[HEADER_BUCKET_HIGH:HEADER_BUCKET_LOW] == pend_bucket) begin
      row = ref_row[pend_bucket];
      row[64 * pend_way +: 64] = pend_entry;
      reference_beat(header, row, ref_slab[list], ref_slab_known[list], count_new, data_new);
    end
    sb_has_new[index] = count_new != sb_count_old[index] || data_new != sb_data_old[index];
    sb_count_new[index] = count_new;
    sb_data_new[index] = data_new;
    sb_pending[index] = pend_id % PENDING_IDS;
  endtask

  function automatic int idle_slots_between(int first, int last);
    int slots;
    slots = 0;
    for (int s = first; s <= last; s++) begin
      if (s >= 0 && s > cycle - HISTORY && idle_at[s % HISTORY]) begin
        slots++;
      end
    end
    return slots;
  endfunction

  // A lookup that saw the old or the new data of the outstanding write
  task automatic order_check(int id, int t, logic saw_new);
    if (saw_new) begin
      if (pend_first_new[id] < 0 || t < pend_first_new[id]) begin
        pend_first_new[id] = t;
      end
      if (pend_last_old[id] > t) begin
        fail($sformatf("lookup at %0d saw the new data, one at %0d later saw the old", t, pend_last_old[id]));
      end
      if (idle_slots_between(pend_start[id], t - 1) < pend_slots[id]) begin
        fail($sformatf("lookup at %0d saw the new data with fewer than %0d idle slots since the command at %0d",
                       t, pend_slots[id], pend_start[id]));
      end
    end else begin
      if (t > pend_last_old[id]) begin
        pend_last_old[id] = t;
      end
      if (pend_first_new[id] >= 0 && t > pend_first_new[id]) begin
        fail($sformatf("lookup at %0d saw the old data after one at %0d saw the new", t, pend_first_new[id]));
      end
    end
    if (pend_first_new[id] >= 0 && pend_last_old[id] >= 0
        && idle_slots_between(pend_last_old[id] + 1, pend_first_new[id] - 1) == 0) begin
      fail($sformatf("old data at %0d and new data at %0d with no idle slot between", pend_last_old[id],
                     pend_first_new[id]));
    end
  endtask

  // Monitor: judge the outputs of the current cycle

  // The slice registers rst_n at its pin and may pipeline it, so in the first
  // seven cycles of a reset an output may still show its work from before the
  // reset. From the eighth cycle, the minimum reset length, it must be at rest.
  function automatic logic in_reset_window(int c);
    return reset_fall >= 0 && c >= reset_fall + 1 && c < reset_fall + RESET_CYCLES;
  endfunction

  function automatic logic in_reset_quiet(int c);
    return reset_fall >= 0 && c >= reset_fall + RESET_CYCLES && ready_state == READY_QUIET;
  endfunction

  task automatic check_ready();
    if (in_reset_window(cycle)) begin
      return;
    end
    if (ready_state == READY_QUIET) begin
      if (req_ready || probe_ready) begin
        if (rise_seen && cycle > reset_rise + CLEAR_CYCLES && req_ready && probe_ready) begin
          ready_state = READY_UP;
          ready_cycle = cycle;
          $display("%s: req_ready and probe_ready rose %0d cycles after rst_n was released", test_name,
                   cycle - reset_rise);
        end else begin
          fail($sformatf("req_ready %0d probe_ready %0d during reset or table clearing (rst_n released at %0d)",
                         req_ready, probe_ready, reset_rise));
        end
      end else if (rise_seen && cycle > reset_rise + CLEAR_CYCLES + READY_SLACK && !ready_late_reported) begin
        ready_late_reported = 1'b1;
        fail("req_ready and probe_ready still low after table clearing");
      end
    end else if (!req_ready || !probe_ready) begin
      fail($sformatf("req_ready %0d probe_ready %0d outside reset", req_ready, probe_ready));
    end
  endtask

  task automatic check_beat();
    int index;
    logic idle;
    logic match_old;
    logic match_new;
    logic saw_new;
    index = cycle % RING;
    idle = !hdr_valid && !hdr_last && hdr_count == 3'd0 && hdr_tag == 16'h0 && hdr_data == '0;
    if (sb_kind[index] == SLOT_NONE || sb_due[index] != cycle) begin
      if (!idle) begin
        fail($sformatf("beat or nonzero header outputs with no request %0d cycles before: valid %0d last %0d count %0d tag %h",
                       LATENCY, hdr_valid, hdr_last, hdr_count, hdr_tag));
      end else begin
        count_idle_cycles++;
      end
    end else begin
      match_old = hdr_valid && hdr_last && hdr_tag == sb_tag[index] && hdr_count == sb_count_old[index]
                  && hdr_data == sb_data_old[index];
      match_new = sb_has_new[index] && hdr_valid && hdr_last && hdr_tag == sb_tag[index]
                  && hdr_count == sb_count_new[index] && hdr_data == sb_data_new[index];
      if (sb_kind[index] == SLOT_OPTIONAL && idle) begin
        count_beats_reset++;
      end else if (!match_old && !match_new) begin
        if (!hdr_valid) begin
          fail($sformatf("no beat %0d cycles after the request of list %0d at %0d", LATENCY, sb_list[index],
                         sb_accept[index]));
        end else begin
          fail($sformatf("list %0d requested at %0d: got valid %0d last %0d count %0d tag %h data %h",
                         sb_list[index], sb_accept[index], hdr_valid, hdr_last, hdr_count, hdr_tag, hdr_data));
          $display("  expected count %0d tag %h data %h", sb_count_old[index], sb_tag[index], sb_data_old[index]);
          if (sb_has_new[index]) begin
            $display("  or count %0d data %h", sb_count_new[index], sb_data_new[index]);
          end
        end
      end else begin
        count_beats++;
        if (hdr_count != 3'd0) begin
          count_beats_data++;
        end
        if (sb_vector[index]) begin
          count_beats_vector++;
          if (hdr_count != sb_vector_count[index] || hdr_data != sb_vector_data[index]) begin
            fail($sformatf("list %0d: beat differs from the model vectors: count %0d, expected %0d", sb_list[index],
                           hdr_count, sb_vector_count[index]));
          end
        end
        if (sb_has_new[index]) begin
          count_beats_alternative++;
          saw_new = match_new && !match_old;
          order_check(sb_pending[index], sb_accept[index], saw_new);
        end
      end
    end
    sb_kind[index] = SLOT_NONE;
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + BURST_WINDOW && hdr_valid && hdr_last) begin
      window_headers++;
    end
  endtask

  task automatic check_stat();
    logic [4:0] expected;
    logic [4:0] seen;
    expected = {prev_valid && prev_last, prev_valid && prev_last && prev_count == 3'd0,
                prev_valid ? prev_count : 3'd0};
    seen = {stat_header, stat_miss, stat_containers};
    if (in_reset_window(cycle)) begin
      if (seen != expected && seen != 5'd0) begin
        fail($sformatf("stat outputs %b in reset, expected %b or zero", seen, expected));
      end
    end else if (in_reset_quiet(cycle)) begin
      if (seen != 5'd0) begin
        fail($sformatf("stat outputs %b during reset or clearing", seen));
      end
    end else if (seen != expected) begin
      fail($sformatf("stat outputs header %0d miss %0d containers %0d, expected %b", stat_header, stat_miss,
                     stat_containers, expected));
    end else begin
      count_stat++;
    end
  endtask

  task automatic complete_command();
    logic [3:0] expected;
    logic [255:0] row;
    int slots;
    slots = idle_slots_between(cmd_slot_from, cycle - 1);
    if (slots < cmd_need_slots) begin
      fail($sformatf("command %0d sent at %0d acknowledged with %0d usable idle request slots, needs %0d", cmd_op,
                     cmd_cycle, slots, cmd_need_slots));
    end
    case (cmd_op)
      OP_PROBE: begin
        expected = probe_reference(cmd_index[5:0], cmd_data);
        count_probes++;
        if (probe_hit != expected[3] || probe_free != expected[0] || probe_way != expected[2:1]
            || probe_len != 1'b0) begin
          fail($sformatf("probe of bucket %0d key %h: hit %0d way %0d free %0d len %0d, expected hit %0d way %0d free %0d",
                         cmd_index[5:0], cmd_data, probe_hit, probe_way, probe_free, probe_len, expected[3],
                         expected[2:1], expected[0]));
        end
        if (probe_free_way != free_way_reference(cmd_index[5:0])) begin
          fail($sformatf("probe of bucket %0d: free way %0d, expected %0d", cmd_index[5:0], probe_free_way,
                         free_way_reference(cmd_index[5:0])));
        end
        if (cmd_expect_probe && (cmd_expected_probe[3] != expected[3] || cmd_expected_probe[0] != expected[0]
            || (expected[3] && cmd_expected_probe[2:1] != expected[2:1]))) begin
          fail("bench reference and model vectors disagree on a probe");
        end
        probe_known = 1'b1;
        held_hit = probe_hit;
        held_way = probe_way;
        held_free = probe_free;
        held_free_way = probe_free_way;
      end
      OP_DICT_WRITE: begin
        row = ref_row[cmd_index[5:0]];
        row[64 * cmd_way +: 64] = cmd_data;
        ref_row[cmd_index[5:0]] = row;
      end
      OP_STAGE_HEADER: begin
        staged_header = cmd_data[31:0];
        staged_header_known = 1'b1;
      end
      OP_STAGE_SLAB: begin
        staged_slab[cmd_way] = cmd_data;
        staged_slab_known[cmd_way] = 1'b1;
      end
      OP_COMMIT: begin
        ref_header[cmd_index] = pend_header;
        ref_slab[cmd_index] = pend_slab;
        ref_slab_known[cmd_index] = staged_slab_known[0] && staged_slab_known[1] && staged_slab_known[2]
                                    && staged_slab_known[3];
      end
      default: begin
      end
    endcase
    outstanding = 1'b0;
    pend_active = 1'b0;
    cmd_expect_probe = 1'b0;
    last_ack_cycle = cycle;
    count_acks++;
  endtask

  function automatic logic [1:0] free_way_reference(logic [5:0] bucket);
    for (int w = 0; w < 4; w++) begin
      if (!ref_row[bucket][64 * w + 63]) begin
        return 2'(w);
      end
    end
    return 2'd3;
  endfunction

  task automatic check_probe();
    if (in_reset_window(cycle)) begin
      return;
    end
    if (in_reset_quiet(cycle)) begin
      if (probe_ack) begin
        fail("probe_ack during reset or clearing");
      end
      return;
    end
    if (probe_ack) begin
      if (!outstanding) begin
        fail("probe_ack with no command outstanding");
      end else begin
        complete_command();
      end
    end else if (probe_known) begin
      if (probe_hit != held_hit || probe_free != held_free || probe_way != held_way
          || probe_free_way != held_free_way || probe_len != 1'b0) begin
        fail("probe results changed before the next PROBE completed");
      end
    end
    if (outstanding && !cmd_deadline_reported && cycle > cmd_deadline) begin
      cmd_deadline_reported = 1'b1;
      fail($sformatf("command %0d sent at %0d not acknowledged within %0d cycles of its %0d idle slots", cmd_op,
                     cmd_cycle, ACK_SLACK, cmd_wait_slots));
    end
  endtask

  task automatic monitor();
    if (!judging) begin
      if (reset_fall >= 0 && cycle >= reset_fall + RESET_CYCLES) begin
        judging = 1'b1;
      end else begin
        sb_kind[cycle % RING] = SLOT_NONE;
        return;
      end
    end
    check_ready();
    check_beat();
    check_stat();
    check_probe();
    prev_valid = hdr_valid;
    prev_last = hdr_last;
    prev_count = hdr_count;
  endtask

  // Drive the inputs sampled at the coming edge

  task automatic drive_reset();
    rst_n = rst_n_drive;
    if (!rst_n_drive && rst_n_last) begin
      open_at_fall = probe_ready && ready_state == READY_UP && !outstanding;
      reset_fall = cycle;
      rise_seen = 1'b0;
      ready_state = READY_QUIET;
      ready_late_reported = 1'b0;

      // A staging command completes at once, so one taken before the reset
      // has staged its word although its probe_ack is lost
      if (outstanding && cmd_op == OP_STAGE_HEADER) begin
        staged_header = cmd_data[31:0];
        staged_header_known = 1'b1;
      end
      if (outstanding && cmd_op == OP_STAGE_SLAB) begin
        staged_slab[cmd_way] = cmd_data;
        staged_slab_known[cmd_way] = 1'b1;
      end
      outstanding = 1'b0;
      pend_active = 1'b0;
      probe_known = 1'b0;
      count_resets++;
      for (int i = 0; i < RING; i++) begin
        if (sb_kind[i] != SLOT_NONE && sb_due[i] > cycle) begin
          sb_kind[i] = sb_due[i] < cycle + RESET_CYCLES ? SLOT_OPTIONAL : SLOT_NONE;
        end
      end
    end
    if (rst_n_drive && !rst_n_last) begin
      reset_rise = cycle;
      rise_seen = 1'b1;
      clear_reference();
    end
    rst_n_last = rst_n_drive;
  endtask

  task automatic drive_request();
    logic valid;
    logic [8:0] list;
    logic [63:0] value;
    value = random64();
    valid = 1'b0;
    list = value[8:0];
    case (traffic_mode)
      TRAFFIC_RANDOM: valid = random_below(100) < traffic_load;
      TRAFFIC_SATURATE: valid = cycle != idle_a && cycle != idle_b && cycle != idle_c;
      default: valid = 1'b0;
    endcase
    if (valid && pool_size > 0) begin
      if (burst_order) begin
        list = pool[burst_index % pool_size];
      end else if (random_below(100) < 85) begin
        list = pool[random_below(pool_size)];
      end
    end
    if (req_force) begin
      valid = 1'b1;
      list = req_force_list;
    end
    if (ready_request && ready_state == READY_UP && ready_cycle == cycle) begin
      valid = 1'b1;
      list = ready_request_list;
      ready_request = 1'b0;
    end
    req_valid = valid;
    req_list = list;
    req_tag = valid ? tag_counter : value[31:16];
    idle_at[cycle % HISTORY] = 1'b1;
    if (valid && req_ready) begin
      idle_at[cycle % HISTORY] = 1'b0;
      expect_lookup(cycle, list, tag_counter);
      tag_counter = tag_counter + 16'h9E37;
      last_accept = cycle;
      if (req_force && list == req_force_list) begin
        req_force = 1'b0;
      end
      if (burst_order) begin
        burst_index++;
      end
    end
    if (outstanding && idle_at[cycle % HISTORY] && cycle > cmd_cycle) begin
      cmd_idle_slots++;
      if (cmd_idle_slots == cmd_wait_slots) begin
        cmd_deadline = cycle + ACK_SLACK;
      end
    end
  endtask

  task automatic drive_command();
    logic [63:0] value;
    value = random64();
    if (ready_command && ready_state == READY_UP && ready_cycle == cycle) begin
      cmd_drive = 1'b1;
      cmd_drive_op = ready_command_op;
      cmd_drive_index = ready_command_index;
      cmd_drive_way = 2'd0;
      cmd_drive_data = ready_command_data;
      ready_command = 1'b0;
    end
    inst_valid = cmd_drive;
    inst_op = cmd_drive ? cmd_drive_op : value[2:0];
    inst_index = cmd_drive ? cmd_drive_index : value[11:3];
    inst_way = cmd_drive ? cmd_drive_way : value[13:12];
    inst_data = cmd_drive ? cmd_drive_data : random64();
    if (!cmd_drive) begin
      return;
    end
    cmd_drive = 1'b0;

    // A command sampled with the first low rst_n is taken as if there were
    // no reset, so a staging command stages its word, but it gets no
    // probe_ack. From the next edge on, where the reset takes hold, a
    // command is ignored.
    if (cycle == reset_fall && open_at_fall) begin
      if (cmd_drive_op == OP_STAGE_HEADER) begin
        staged_header = cmd_drive_data[31:0];
        staged_header_known = 1'b1;
      end
      if (cmd_drive_op == OP_STAGE_SLAB) begin
        staged_slab[cmd_drive_way] = cmd_drive_data;
        staged_slab_known[cmd_drive_way] = 1'b1;
      end
      return;
    end
    if (!probe_ready || ready_state != READY_UP || outstanding) begin
      count_ignored++;
      return;
    end
    outstanding = 1'b1;
    cmd_cycle = cycle;
    cmd_op = cmd_drive_op;
    cmd_index = cmd_drive_index;
    cmd_way = cmd_drive_way;
    cmd_data = cmd_drive_data;
    cmd_deadline_reported = 1'b0;

    // A dictionary command can use an idle slot up to two cycles old, since
    // only the slot's dictionary cycle must follow the command
    cmd_slot_from = cmd_op == OP_COMMIT ? cycle : cycle - 2;
    case (cmd_op)
      OP_PROBE: cmd_need_slots = 1;
      OP_COMMIT: cmd_need_slots = 1;
      OP_DICT_WRITE: cmd_need_slots = 2;
      default: cmd_need_slots = 0;
    endcase

    // The bound on the acknowledgement counts only idle slots after the
    // command, and lets a DICT_WRITE skip the freed cycle right after its read
    cmd_wait_slots = cmd_op == OP_DICT_WRITE ? 3 : cmd_need_slots;
    cmd_idle_slots = 0;
    cmd_deadline = cmd_wait_slots == 0 ? cycle + ACK_SLACK : NEVER;
    if (cmd_op == OP_COMMIT || cmd_op == OP_DICT_WRITE) begin
      pend_active = 1'b1;
      pend_id++;
      pend_cycle = cmd_slot_from;
      pend_op = cmd_op;
      pend_list = cmd_index;
      pend_header = staged_header;
      pend_slab = {staged_slab[3], staged_slab[2], staged_slab[1], staged_slab[0]};
      pend_bucket = cmd_index[5:0];
      pend_way = cmd_way;
      pend_entry = cmd_data;
      pend_last_old[pend_id % PENDING_IDS] = -1;
      pend_first_new[pend_id % PENDING_IDS] = -1;
      pend_start[pend_id % PENDING_IDS] = cmd_slot_from;
      pend_slots[pend_id % PENDING_IDS] = cmd_need_slots;
      for (int i = 0; i < RING; i++) begin
        if (sb_kind[i] != SLOT_NONE && sb_due[i] > cycle && sb_accept[i] > pend_cycle) begin
          add_alternative(i);
        end
      end
      if (cmd_op == OP_COMMIT && !staged_header_known) begin
        fail("bench: commit with no staged header word");
      end
      for (int i = 0; i < 512; i++) begin
        if ((cmd_op == OP_COMMIT && 9'(i) == cmd_index)
            || (cmd_op == OP_DICT_WRITE && ref_header[i][HEADER_BUCKET_HIGH:HEADER_BUCKET_LOW] == cmd_index[5:0])) begin
          vector_known[i] = 1'b0;
        end
      end
    end
  endtask

  // One process judges and drives every cycle; the test sequence waits for it
  event stepped;

  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_bench();
    end
    monitor();
    drive_reset();
    drive_request();
    drive_command();
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rst_n %0d request %0d list %0d | inst %0d op %0d index %0d way %0d | ack %0d hit %0d way %0d free %0d %0d | beat %0d count %0d",
               cycle, rst_n, req_valid && req_ready, req_list, inst_valid, inst_op, inst_index, inst_way, probe_ack,
               probe_hit, probe_way, probe_free, probe_free_way, hdr_valid, hdr_count);
    end
    ->stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  // Commands

  task automatic send_command(logic [2:0] op, logic [8:0] index, logic [1:0] way, logic [63:0] data);
    cmd_drive = 1'b1;
    cmd_drive_op = op;
    cmd_drive_index = index;
    cmd_drive_way = way;
    cmd_drive_data = data;
    step();
  endtask

  task automatic wait_ack();
    int limit;
    limit = cycle + 20000;
    while (outstanding) begin
      step();
      if (cycle > limit) begin
        fail("command never acknowledged");
        finish_bench();
      end
    end
  endtask

  // Operands that a command does not use are driven with random bits
  task automatic run_command(logic [2:0] op, logic [8:0] index, logic [1:0] way, logic [63:0] data);
    logic [63:0] value;
    value = random64();
    case (op)
      OP_PROBE: send_command(op, {value[8:6], index[5:0]}, value[10:9], data);
      OP_DICT_WRITE: send_command(op, {value[8:6], index[5:0]}, way, data);
      OP_STAGE_HEADER: send_command(op, value[8:0], value[10:9], {value[63:32], data[31:0]});
      OP_STAGE_SLAB: send_command(op, value[8:0], way, data);
      OP_COMMIT: send_command(op, index, value[10:9], random64());
      default: send_command(op, index, way, data);
    endcase
    wait_ack();
  endtask

  task automatic run_probe(logic [5:0] bucket, logic [63:0] key);
    run_command(OP_PROBE, {3'b0, bucket}, 2'd0, key);
  endtask

  task automatic stage_list(logic [31:0] header, logic [255:0] slab);
    run_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'h0, header});
    for (int j = 0; j < 4; j++) begin
      run_command(OP_STAGE_SLAB, 9'd0, 2'(j), slab[64 * j +: 64]);
    end
  endtask

  task automatic commit_list(logic [8:0] list, logic [31:0] header, logic [255:0] slab);
    stage_list(header, slab);
    run_command(OP_COMMIT, list, 2'd0, 64'h0);
  endtask

  task automatic write_entry(logic [5:0] bucket, logic [1:0] way, logic [63:0] entry);
    run_command(OP_DICT_WRITE, {3'b0, bucket}, way, entry);
  endtask

  // Install as the engine does: probe, allocate on a miss, stage and commit
  task automatic engine_install(logic [8:0] list, logic [5:0] bucket, logic [63:0] entry, logic [4:0] count,
                                logic [1:0] flavor, logic [255:0] slab, output logic installed);
    logic [3:0] result;
    logic [1:0] way;
    result = probe_reference(bucket, entry);
    run_probe(bucket, entry);
    installed = 1'b1;
    if (result[3]) begin
      way = result[2:1];
    end else if (result[0]) begin
      way = free_way_reference(bucket);
      write_entry(bucket, way, entry);
    end else begin
      installed = 1'b0;
      return;
    end
    commit_list(list, make_header(1'b1, bucket, way, count, flavor), slab);
  endtask

  function automatic logic [255:0] random_slab();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic logic [63:0] random_entry();
    logic [63:0] value;
    value = random64();
    return make_entry(1'b1, value[62], value[47:0]);
  endfunction

  // A lookup of one list in the next cycle that accepts it
  task automatic lookup_now(logic [8:0] list);
    req_force = 1'b1;
    req_force_list = list;
    while (req_force) begin
      step();
    end
  endtask

  task automatic pool_add(logic [8:0] list);
    if (pool_size < POOL_SIZE) begin
      pool[pool_size] = list;
      pool_size++;
    end else begin
      pool[random_below(POOL_SIZE)] = list;
    end
  endtask

  task automatic set_traffic(int mode, int load);
    traffic_mode = mode;
    traffic_load = load;
    idle_a = NEVER;
    idle_b = NEVER;
    idle_c = NEVER;
  endtask

  task automatic drain();
    set_traffic(TRAFFIC_IDLE, 0);
    wait_ack();
    cycles(LATENCY + 4);
  endtask

  // Reset

  task automatic apply_reset(int length);
    rst_n_drive = 1'b0;
    cycles(length);
    rst_n_drive = 1'b1;
  endtask

  task automatic wait_ready();
    int limit;
    limit = cycle + CLEAR_CYCLES + READY_SLACK + 2 * RESET_CYCLES + 4;
    while (ready_state != READY_UP) begin
      step();
      if (cycle > limit) begin
        fail("slice never became ready");
        finish_bench();
      end
    end
  endtask

  task automatic reset_slice();
    apply_reset(RESET_CYCLES);
    wait_ready();
  endtask

  // Model vectors

  task automatic play(string path);
    int file;
    int fields;
    string kind;
    string line;
    int bucket;
    int way;
    int list;
    int count;
    int hit;
    int free;
    int free_way;
    logic [63:0] word;
    logic [511:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
    end
    fields = $fgets(line, file);
    if (fields == 0 || line.substr(0, 0) != "#") begin
      fail($sformatf("%s does not begin with its comment line", path));
    end
    forever begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) begin
        fail($sformatf("%s ends with no end line", path));
        break;
      end
      count_vector_lines++;
      if (kind == "end") begin
        break;
      end else if (kind == "probe") begin
        fields = $fscanf(file, "%d %h %d %d %d %d", bucket, word, hit, way, free, free_way);
        if (fields != 6) begin
          fail($sformatf("%s: unparsed probe line", path));
          break;
        end
        cmd_expect_probe = 1'b1;
        cmd_expected_probe = {hit[0], way[1:0], free[0]};
        run_probe(6'(bucket), word);
      end else if (kind == "write") begin
        fields = $fscanf(file, "%d %d %h", bucket, way, word);
        if (fields != 3) begin
          fail($sformatf("%s: unparsed write line", path));
          break;
        end
        write_entry(6'(bucket), 2'(way), word);
      end else if (kind == "header") begin
        fields = $fscanf(file, "%h", word);
        if (fields != 1) begin
          fail($sformatf("%s: unparsed header line", path));
          break;
        end
        run_command(OP_STAGE_HEADER, 9'd0, 2'd0, word);
      end else if (kind == "slab") begin
        fields = $fscanf(file, "%d %h", way, word);
        if (fields != 2) begin
          fail($sformatf("%s: unparsed slab line", path));
          break;
        end
        run_command(OP_STAGE_SLAB, 9'd0, 2'(way), word);
      end else if (kind == "commit") begin
        fields = $fscanf(file, "%d", list);
        if (fields != 1) begin
          fail($sformatf("%s: unparsed commit line", path));
          break;
        end
        run_command(OP_COMMIT, 9'(list), 2'd0, 64'h0);
      end else if (kind == "lookup") begin
        fields = $fscanf(file, "%d %d %h", list, count, data);
        if (fields != 3) begin
          fail($sformatf("%s: unparsed lookup line", path));
          break;
        end
        vector_known[list] = 1'b1;
        vector_count[list] = 3'(count);
        vector_data[list] = data;
        lookup_now(9'(list));
      end else begin
        fail($sformatf("%s: unknown line kind %s", path, kind));
        break;
      end
    end
    $fclose(file);
    drain();
  endtask

  // Tests

  task automatic test_workload();
    int first;
    set_traffic(TRAFFIC_RANDOM, 50);
    play("tests/cases/slice_workload.txt");
    pool_size = 0;
    for (int i = 0; i < 512; i++) begin
      if (vector_known[i]) begin
        pool_add(9'(i));
      end
    end
    $display("workload: %0d lists installed from the model vectors", pool_size);

    // Back-to-back burst
    burst_order = 1'b1;
    burst_index = 0;
    set_traffic(TRAFFIC_SATURATE, 100);
    step();
    first = last_accept;
    window_start = first + LATENCY;
    window_headers = 0;
    while (burst_index < BURST_REQUESTS) begin
      step();
    end
    burst_order = 1'b0;
    drain();
    $display("workload: %0d back-to-back requests from cycle %0d, headers counted from cycle %0d", BURST_REQUESTS,
             first, window_start);
    $display("FIGURE headers_per_kcycle %0d", window_headers);
  endtask

  task automatic test_install();
    logic [63:0] entries [4];
    logic [255:0] slab;
    logic [8:0] lists [4];
    set_traffic(TRAFFIC_RANDOM, 30);
    play("tests/cases/slice_install.txt");

    // Dictionary read-modify-write keeps the other ways
    set_traffic(TRAFFIC_RANDOM, 40);
    for (int w = 0; w < 4; w++) begin
      entries[w] = make_entry(1'b1, 1'(w), {16'hFD00 + 16'(w), 32'h0001_0000 * (w + 1) + 32'(w)});
      lists[w] = 9'(400 + 3 * w);
      write_entry(6'd17, 2'(w), entries[w]);
      commit_list(lists[w], make_header(1'b1, 6'd17, 2'(w), 5'(3 + 4 * w), 2'(w % 2)), random_slab());
      pool_add(lists[w]);
      for (int v = 0; v <= w; v++) begin
        run_probe(6'd17, entries[v]);
        if (!probe_hit || probe_way != 2'(v)) begin
          fail($sformatf("dictionary write of way %0d disturbed way %0d", w, v));
        end
        lookup_now(lists[v]);
      end
    end
    entries[1] = make_entry(1'b1, 1'b0, 48'h2001_0DB8_0000);
    write_entry(6'd17, 2'd1, entries[1]);
    for (int v = 0; v < 4; v++) begin
      run_probe(6'd17, entries[v]);
      lookup_now(lists[v]);
    end

    // Keys that differ from an entry only above its block field miss
    for (int v = 0; v < 4; v++) begin
      run_probe(6'd17, entries[v] ^ (64'h1 << ENTRY_LENGTH));
      run_probe(6'd17, entries[v] ^ (64'h1 << (48 + 4 * v)));
      run_probe(6'd17, entries[v] ^ (64'h1 << ENTRY_VALID));
    end
    write_entry(6'd18, 2'd0, entries[0] | (64'h1 << 55));
    run_probe(6'd18, entries[0] | (64'h1 << 55));
    run_probe(6'd18, entries[0]);

    // Free a way and reuse it
    write_entry(6'd17, 2'd2, 64'h0);
    run_probe(6'd17, entries[0]);
    if (!probe_free || probe_free_way != 2'd2) begin
      fail("freed way not offered");
    end
    entries[2] = make_entry(1'b1, 1'b1, 48'hFC00_1234_5678);
    write_entry(6'd17, 2'd2, entries[2]);
    run_probe(6'd17, entries[2]);
    run_probe(6'd17, entries[3] ^ 64'h1);

    // Remove, then look up
    commit_list(lists[3], 32'h0, random_slab());
    lookup_now(lists[3]);

    // A bare header stage commits the slab words again
    slab = random_slab();
    commit_list(9'd90, make_header(1'b1, 6'd17, 2'd0, 5'd16, 2'd0), slab);
    run_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'h0, make_header(1'b1, 6'd17, 2'd2, 5'd16, 2'd1)});
    run_command(OP_COMMIT, 9'd91, 2'd0, 64'h0);
    lookup_now(9'd90);
    lookup_now(9'd91);

    // Re-install with changed uSIDs
    for (int i = 0; i < 3; i++) begin
      slab = i == 0 ? {16{16'h0001}} : i == 1 ? {16{16'h0002}} : {16{16'h5555}};
      commit_list(9'd92, make_header(1'b1, 6'd17, 2'd0, 5'd16, 2'd0), slab);
      lookup_now(9'd92);
    end
    drain();
  endtask

  task automatic test_collide();
    logic [31:0] headers [2];
    logic [255:0] slabs [2];
    logic [63:0] entry;
    logic [8:0] list;
    int version;
    int sent;
    logic installed;
    set_traffic(TRAFFIC_IDLE, 0);
    list = 9'd77;
    write_entry(6'd9, 2'd1, make_entry(1'b1, 1'b0, 48'h2001_0DB8_ABCD));
    write_entry(6'd33, 2'd2, make_entry(1'b1, 1'b1, 48'hFC00_0102_0304));
    headers[0] = make_header(1'b1, 6'd9, 2'd1, 5'd10, FLAVOR_NEXT);
    headers[1] = make_header(1'b1, 6'd33, 2'd2, 5'd13, FLAVOR_REPLACE);
    slabs[0] = random_slab();
    slabs[1] = random_slab();
    commit_list(list, headers[0], slabs[0]);
    commit_list(9'd78, headers[1], slabs[1]);
    pool_size = 0;
    pool_add(list);
    pool_add(list);
    pool_add(list);
    pool_add(9'd78);
    version = 1;

    // Commit against lookups of the same list, idle slot k after the command
    set_traffic(TRAFFIC_SATURATE, 100);
    burst_order = 1'b1;
    for (int k = 0; k < 12; k++) begin
      stage_list(headers[version], slabs[version]);
      sent = cycle + 1;
      idle_a = sent + k;
      idle_b = sent + k + 40;
      send_command(OP_COMMIT, list, 2'd0, 64'h0);
      wait_ack();
      cycles(LATENCY + 2);
      if (k >= 1 && (pend_first_new[pend_id % PENDING_IDS] < 0 || pend_first_new[pend_id % PENDING_IDS] > idle_b
          || pend_last_old[pend_id % PENDING_IDS] > idle_a)) begin
        fail($sformatf("commit sent at %0d did not take the idle slot at %0d (old up to %0d, new from %0d)", sent,
                       idle_a, pend_last_old[pend_id % PENDING_IDS], pend_first_new[pend_id % PENDING_IDS]));
      end
      $display("collide: commit sent at %0d, idle slot at +%0d, old up to +%0d, new from +%0d, ack at +%0d", sent, k,
               pend_last_old[pend_id % PENDING_IDS] - sent, pend_first_new[pend_id % PENDING_IDS] - sent,
               last_ack_cycle - sent);
      version = 1 - version;
      idle_a = NEVER;
      idle_b = NEVER;
    end
    burst_order = 1'b0;

    // Dictionary write against lookups of the same bucket
    set_traffic(TRAFFIC_IDLE, 0);
    pool_size = 0;
    for (int w = 0; w < 4; w++) begin
      entry = make_entry(1'b1, 1'(w / 2), {16'hFC10 + 16'(w), 32'h1234_0000 + 32'(w)});
      write_entry(6'd21, 2'(w), entry);
      commit_list(9'(200 + w), make_header(1'b1, 6'd21, 2'(w), 5'(4 * w + 1), 2'(w % 2)), random_slab());
      pool_add(9'(200 + w));
    end
    set_traffic(TRAFFIC_SATURATE, 100);
    for (int k = 0; k < 6; k++) begin
      for (int gap = 1; gap <= 3; gap += 2) begin
        entry = make_entry(1'b1, 1'(k % 2), {16'hFC20 + 16'(k), 32'h5678_0000 + 32'(gap)});
        sent = cycle + 1;
        idle_a = sent + k + 1;
        idle_b = sent + k + 1 + gap;
        idle_c = sent + 40;
        send_command(OP_DICT_WRITE, 9'd21, 2'd2, entry);
        wait_ack();
        cycles(LATENCY + 2);
        $display("collide: dictionary write sent at %0d, idle slots at +%0d and +%0d, old up to +%0d, new from +%0d",
                 sent, k + 1, k + 1 + gap, pend_last_old[pend_id % PENDING_IDS] - sent,
                 pend_first_new[pend_id % PENDING_IDS] - sent);
        idle_a = NEVER;
        idle_b = NEVER;
        idle_c = NEVER;
      end
    end

    // Installs interleaved with random traffic
    pool_size = 0;
    for (int i = 0; i < 8; i++) begin
      pool_add(9'(300 + 29 * i));
    end
    set_traffic(TRAFFIC_RANDOM, 75);
    for (int i = 0; i < 24; i++) begin
      entry = random_entry();
      engine_install(pool[random_below(pool_size)], 6'(random_below(4) + 40), entry, 5'(random_below(17)),
                     2'(random_below(2)), random_slab(), installed);
      if (random_below(4) == 0) begin
        commit_list(pool[random_below(pool_size)], 32'h0, random_slab());
      end
    end
    drain();
  endtask

  task automatic test_reset();
    logic [255:0] slab;
    logic installed;

    // Empty tables from a random start
    for (int i = 0; i < 512; i++) begin
      lookup_now(9'(i));
    end
    run_probe(6'd5, 64'hC000_FC00_0000_0001);
    if (probe_hit || !probe_free || probe_free_way != 2'd0) begin
      fail("probe of a cleared bucket did not offer way 0");
    end

    // Reset in mid-traffic
    for (int i = 0; i < 16; i++) begin
      engine_install(9'(i * 31), 6'(i % 4), random_entry(), 5'(i), 2'(i % 2), random_slab(), installed);
      pool_add(9'(i * 31));
    end
    set_traffic(TRAFFIC_RANDOM, 80);
    cycles(50);
    ready_request = 1'b1;
    ready_request_list = 9'd31;
    ready_command = 1'b1;
    ready_command_op = OP_PROBE;
    ready_command_index = 9'd1;
    ready_command_data = 64'hC000_0000_0000_0077;
    apply_reset(RESET_CYCLES);
    wait_ready();
    wait_ack();
    for (int i = 0; i < 16; i++) begin
      lookup_now(9'(i * 31));
    end

    // Reset with a commit waiting for an idle slot
    set_traffic(TRAFFIC_IDLE, 0);
    slab = random_slab();
    write_entry(6'd3, 2'd0, make_entry(1'b1, 1'b1, 48'hFC00_0000_0042));
    stage_list(make_header(1'b1, 6'd3, 2'd0, 5'd16, 2'd0), slab);
    set_traffic(TRAFFIC_SATURATE, 100);
    send_command(OP_COMMIT, 9'd62, 2'd0, 64'h0);
    cycles(20);
    ready_request = 1'b1;
    ready_request_list = 9'd62;
    ready_command = 1'b1;
    ready_command_op = OP_STAGE_HEADER;
    ready_command_index = 9'd0;
    ready_command_data = {32'h0, make_header(1'b1, 6'd3, 2'd0, 5'd3, 2'd1)};
    apply_reset(RESET_CYCLES);
    wait_ready();
    wait_ack();
    set_traffic(TRAFFIC_IDLE, 0);
    lookup_now(9'd62);
    for (int j = 0; j < 4; j++) begin
      run_command(OP_STAGE_SLAB, 9'd0, 2'(j), slab[64 * j +: 64]);
    end
    run_command(OP_COMMIT, 9'd63, 2'd0, 64'h0);
    lookup_now(9'd62);
    lookup_now(9'd63);
    run_probe(6'd3, make_entry(1'b1, 1'b1, 48'hFC00_0000_0042));

    // Reset between the read and the write of a dictionary write
    set_traffic(TRAFFIC_SATURATE, 100);
    send_command(OP_DICT_WRITE, 9'd3, 2'd1, make_entry(1'b1, 1'b0, 48'h2001_0DB8_0000));
    idle_a = cycle + 4;
    cycles(12);
    apply_reset(RESET_CYCLES);
    wait_ready();
    set_traffic(TRAFFIC_RANDOM, 50);
    run_probe(6'd3, make_entry(1'b1, 1'b0, 48'h2001_0DB8_0000));

    // Commands and requests while the tables clear
    apply_reset(RESET_CYCLES);
    cycles(40);
    send_command(OP_STAGE_HEADER, 9'd0, 2'd0, 64'h8000_0000);
    cycles(20);
    send_command(OP_COMMIT, 9'd100, 2'd0, 64'h0);
    wait_ready();
    cycles(20);
    lookup_now(9'd100);

    // Staging at the edge where the reset takes hold
    // The slice's logic enters reset one edge after rst_n is first sampled
    // low at the pin, when probe_ready still reads 1. A staging command
    // sampled at that edge must be ignored, and a later commit writes the
    // words staged before the reset.
    slab = random_slab();
    stage_list(make_header(1'b1, 6'd7, 2'd1, 5'd16, FLAVOR_NEXT), slab);
    for (int j = 0; j < 2; j++) begin
      rst_n_drive = 1'b0;
      step();
      if (j == 0) begin
        send_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'h0, make_header(1'b1, 6'd7, 2'd1, 5'd2, FLAVOR_REPLACE)});
      end else begin
        send_command(OP_STAGE_SLAB, 9'd0, 2'd3, ~slab[255:192]);
      end
      cycles(RESET_CYCLES - 2);
      rst_n_drive = 1'b1;
      wait_ready();
      write_entry(6'd7, 2'd1, make_entry(1'b1, 1'b0, 48'h2001_0DB8_7777));
      run_command(OP_COMMIT, 9'(110 + j), 2'd0, 64'h0);
      lookup_now(9'(110 + j));
      cycles(LATENCY + 2);
    end

    // Commands on the edge of the first low rst_n
    // The command is taken before the reset acts and gets no probe_ack. A
    // staged word is kept, and the commit after the reset must write it. A
    // commit or dictionary write is abandoned and the tables stay empty.
    slab = random_slab();
    stage_list(make_header(1'b1, 6'd9, 2'd2, 5'd16, FLAVOR_NEXT), slab);
    for (int j = 0; j < 4; j++) begin
      rst_n_drive = 1'b0;
      case (j)
        0: send_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'h0, make_header(1'b1, 6'd9, 2'd2, 5'd16, FLAVOR_REPLACE)});
        1: send_command(OP_STAGE_SLAB, 9'd0, 2'd1, ~slab[127:64]);
        2: send_command(OP_COMMIT, 9'd114, 2'd0, 64'h0);
        default: send_command(OP_DICT_WRITE, 9'd9, 2'd0, make_entry(1'b1, 1'b0, 48'h2001_0DB8_0909));
      endcase
      for (int k = 1; k < RESET_CYCLES; k++) begin
        step();
        if (probe_ack) begin
          fail($sformatf("probe_ack %0d cycles after a command sampled with the first low rst_n", k));
        end
      end
      rst_n_drive = 1'b1;
      wait_ready();
      if (j < 2) begin
        write_entry(6'd9, 2'd2, make_entry(1'b1, 1'b1, 48'hFC00_0000_0909));
        run_command(OP_COMMIT, 9'(112 + j), 2'd0, 64'h0);
        lookup_now(9'(112 + j));
      end else begin
        lookup_now(9'd114);
        run_probe(6'd9, make_entry(1'b1, 1'b0, 48'h2001_0DB8_0909));
      end
      cycles(LATENCY + 2);
    end
    drain();
  endtask

  task automatic test_invalid();
    logic [255:0] slab;
    logic [31:0] header;
    int latency;
    set_traffic(TRAFFIC_RANDOM, 50);
    play("tests/cases/slice_expander.txt");

    // Counts above 16 over the install bus
    write_entry(6'd12, 2'd3, make_entry(1'b1, 1'b1, 48'hFC00_0000_0001));
    for (int count = 17; count < 32; count++) begin
      commit_list(9'(count), make_header(1'b1, 6'd12, 2'd3, 5'(count), 2'(count % 2)), random_slab());
      lookup_now(9'(count));
    end

    // Flavors 2 and 3, valid 0
    commit_list(9'd40, make_header(1'b1, 6'd12, 2'd3, 5'd4, 2'd2), random_slab());
    commit_list(9'd41, make_header(1'b1, 6'd12, 2'd3, 5'd4, 2'd3), random_slab());
    commit_list(9'd42, make_header(1'b0, 6'd12, 2'd3, 5'd4, 2'd0), random_slab());
    lookup_now(9'd40);
    lookup_now(9'd41);
    lookup_now(9'd42);

    // A header that points at an invalid entry
    write_entry(6'd13, 2'd1, {2'b01, 14'h0, 48'hABCD_EF01_2345});
    commit_list(9'd43, make_header(1'b1, 6'd13, 2'd1, 5'd9, 2'd0), random_slab());
    lookup_now(9'd43);

    // Codes 0, 6 and 7 change nothing
    slab = random_slab();
    header = make_header(1'b1, 6'd12, 2'd3, 5'd12, 2'd1);
    stage_list(header, slab);
    run_probe(6'd12, make_entry(1'b1, 1'b1, 48'hFC00_0000_0001));
    for (int code = 0; code < 8; code++) begin
      if (code == 0 || code == 6 || code == 7) begin
        run_command(3'(code), 9'd43, 2'(code), {32'hFFFF_FFFF, make_header(1'b1, 6'd13, 2'd1, 5'd1, 2'd0)});
      end
    end
    run_command(OP_COMMIT, 9'd44, 2'd0, 64'h0);
    lookup_now(9'd43);
    lookup_now(9'd44);

    // A command while one is outstanding
    pool_size = 0;
    pool_add(9'd44);
    pool_add(9'd45);
    set_traffic(TRAFFIC_SATURATE, 100);
    send_command(OP_PROBE, 9'd13, 2'd0, make_entry(1'b1, 1'b1, 48'h0));
    cycles(5);
    send_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'h0, make_header(1'b1, 6'd13, 2'd1, 5'd2, 2'd1)});
    cycles(3);
    send_command(OP_COMMIT, 9'd44, 2'd0, 64'h0);
    cycles(3);
    send_command(OP_DICT_WRITE, 9'd12, 2'd3, 64'h0);
    cycles(30);
    idle_a = cycle + 2;
    wait_ack();
    cycles(30);
    set_traffic(TRAFFIC_RANDOM, 50);
    run_command(OP_COMMIT, 9'd45, 2'd0, 64'h0);
    lookup_now(9'd44);
    lookup_now(9'd45);
    run_probe(6'd12, make_entry(1'b1, 1'b1, 48'hFC00_0000_0001));

    // A command in the last cycle before probe_ack, measured on idle slots
    set_traffic(TRAFFIC_IDLE, 0);
    cycles(4);
    send_command(OP_PROBE, 9'd12, 2'd0, 64'h0);
    latency = cycle;
    wait_ack();
    latency = cycle - latency;
    cycles(4);
    send_command(OP_PROBE, 9'd13, 2'd0, 64'h0);
    cycles(latency - 2);
    send_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'h0, make_header(1'b1, 6'd12, 2'd3, 5'd1, 2'd0)});
    $display("invalid: header stage sent %0d cycles after a probe whose acknowledgement takes %0d", latency - 1,
             latency);
    wait_ack();
    cycles(4);
    run_command(OP_COMMIT, 9'd46, 2'd0, 64'h0);
    lookup_now(9'd46);
    drain();
  endtask

  task automatic test_saturate();
    logic [31:0] headers [2];
    logic [255:0] slabs [2];
    int held;
    set_traffic(TRAFFIC_IDLE, 0);
    write_entry(6'd50, 2'd0, make_entry(1'b1, 1'b0, 48'h2001_0DB8_0000));
    headers[0] = make_header(1'b1, 6'd50, 2'd0, 5'd7, FLAVOR_NEXT);
    headers[1] = make_header(1'b1, 6'd50, 2'd0, 5'd16, FLAVOR_REPLACE);
    slabs[0] = random_slab();
    slabs[1] = random_slab();
    commit_list(9'd300, headers[0], slabs[0]);
    pool_size = 0;
    pool_add(9'd300);
    pool_add(9'd300);
    pool_add(9'd301);
    set_traffic(TRAFFIC_SATURATE, 100);

    // Staging completes at once, the commit waits for a slot
    stage_list(headers[1], slabs[1]);
    send_command(OP_COMMIT, 9'd300, 2'd0, 64'h0);
    held = cycle;
    cycles(400);
    if (!outstanding) begin
      fail("commit completed with no idle slot");
    end
    idle_a = cycle + 3;
    wait_ack();
    $display("saturate: commit held %0d cycles under back-to-back requests, acknowledged %0d cycles after its idle slot",
             idle_a - held, last_ack_cycle - idle_a);
    cycles(LATENCY + 2);

    // Probe waits for a slot
    send_command(OP_PROBE, 9'd50, 2'd0, make_entry(1'b1, 1'b0, 48'h2001_0DB8_0000));
    held = cycle;
    cycles(300);
    if (!outstanding) begin
      fail("probe completed with no idle slot");
    end
    idle_a = cycle + 1;
    wait_ack();
    if (!probe_hit || probe_way != 2'd0) begin
      fail("probe after saturation missed");
    end

    // Dictionary write needs two slots
    send_command(OP_DICT_WRITE, 9'd50, 2'd1, make_entry(1'b1, 1'b1, 48'hFC00_0000_0050));
    cycles(200);
    idle_a = cycle + 2;
    cycles(150);
    if (!outstanding) begin
      fail("dictionary write completed with one idle slot");
    end
    idle_b = cycle + 2;
    wait_ack();
    cycles(LATENCY + 2);

    // Dictionary write with two adjacent idle slots, then a third
    send_command(OP_DICT_WRITE, 9'd50, 2'd2, make_entry(1'b1, 1'b1, 48'hFC00_0000_0051));
    cycles(100);
    idle_a = cycle + 2;
    idle_b = cycle + 3;
    cycles(100);
    $display("saturate: dictionary write with two adjacent idle slots is %s", outstanding ? "still waiting" : "done");
    idle_c = cycle + 2;
    wait_ack();
    cycles(LATENCY + 2);
    set_traffic(TRAFFIC_RANDOM, 50);
    run_probe(6'd50, make_entry(1'b1, 1'b1, 48'hFC00_0000_0050));
    run_probe(6'd50, make_entry(1'b1, 1'b1, 48'hFC00_0000_0051));
    drain();
  endtask

  task automatic test_random();
    int operations;
    int reset_at;
    int choice;
    logic installed;
    logic [63:0] entry;
    logic [8:0] list;
    logic [5:0] bucket;
    operations = 160;
    reset_at = 40 + random_below(80);
    stage_list(32'h0, random_slab());
    pool_size = 0;
    for (int i = 0; i < 24; i++) begin
      pool_add(9'(random_below(512)));
    end
    for (int operation = 0; operation < operations; operation++) begin
      if (random_below(8) == 0) begin
        set_traffic(TRAFFIC_RANDOM, random_below(4) == 0 ? 90 + random_below(9) : random_below(90));
      end
      if (operation == reset_at) begin
        if (random_below(2) == 0) begin
          send_command(OP_DICT_WRITE, 9'(random_below(64)), 2'(random_below(4)), random_entry());
        end
        cycles(random_below(6));
        ready_request = 1'b1;
        ready_request_list = pool[random_below(pool_size)];
        apply_reset(RESET_CYCLES);
        wait_ready();
        set_traffic(TRAFFIC_RANDOM, 60);
        stage_list(32'h0, random_slab());
      end
      choice = random_below(100);
      list = pool[random_below(pool_size)];
      if (choice < 40) begin
        entry = random_entry();
        engine_install(list, 6'(random_below(8)), entry, 5'(random_below(17)), 2'(random_below(2)), random_slab(),
                       installed);
      end else if (choice < 50) begin
        commit_list(list, 32'h0, random_slab());
      end else if (choice < 58) begin
        write_entry(6'(random_below(8)), 2'(random_below(4)), random_below(2) == 0 ? 64'h0 : random64());
      end else if (choice < 70) begin
        bucket = 6'(random_below(8));
        entry = row_entry(ref_row[bucket], 2'(random_below(4)));
        if (random_below(2) == 0) begin
          entry = entry ^ (64'h1 << (48 + random_below(16)));
        end
        run_probe(bucket, random_below(3) == 0 ? random_entry() : entry);
      end else if (choice < 78) begin
        entry = random64();
        commit_list(list, entry[31:0], random_slab());
      end else if (choice < 84) begin
        run_command(OP_STAGE_HEADER, 9'd0, 2'd0, {32'h0, make_header(1'b1, 6'(random_below(8)), 2'(random_below(4)),
                    5'(random_below(17)), 2'(random_below(2)))});
        run_command(OP_COMMIT, list, 2'd0, 64'h0);
      end else if (choice < 90) begin
        send_command(OP_PROBE, 9'(random_below(8)), 2'd0, random_entry());
        cycles(random_below(3));
        send_command(3'(random_below(8)), 9'(random_below(512)), 2'(random_below(4)), random64());
        wait_ack();
      end else if (choice < 94) begin
        run_command(random_below(3) == 0 ? 3'd0 : 3'(6 + random_below(2)), 9'(random_below(512)),
                    2'(random_below(4)), random64());
      end else begin
        choice = traffic_load;
        set_traffic(TRAFFIC_SATURATE, 100);
        cycles(random_below(60));
        set_traffic(TRAFFIC_RANDOM, choice);
      end
    end
    drain();
  endtask

  // Main

  initial begin
    logic [63:0] seed;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    req_valid = 1'b0;
    req_list = 9'h0;
    req_tag = 16'h0;
    inst_valid = 1'b0;
    inst_op = 3'h0;
    inst_index = 9'h0;
    inst_way = 2'h0;
    inst_data = 64'h0;
    cycle = 0;
    errors = 0;
    rst_n_drive = 1'b0;
    rst_n_last = 1'b1;
    reset_fall = -1;
    reset_rise = -1;
    rise_seen = 1'b0;
    open_at_fall = 1'b0;
    ready_state = READY_QUIET;
    ready_cycle = -1;
    ready_late_reported = 1'b0;
    judging = 1'b0;
    cmd_drive = 1'b0;
    cmd_drive_op = 3'h0;
    cmd_drive_index = 9'h0;
    cmd_drive_way = 2'h0;
    cmd_drive_data = 64'h0;
    outstanding = 1'b0;
    cmd_cycle = 0;
    cmd_op = 3'h0;
    cmd_index = 9'h0;
    cmd_way = 2'h0;
    cmd_data = 64'h0;
    cmd_need_slots = 0;
    cmd_idle_slots = 0;
    cmd_deadline = NEVER;
    cmd_deadline_reported = 1'b0;
    cmd_expect_probe = 1'b0;
    cmd_expected_probe = 4'h0;
    last_ack_cycle = 0;
    pend_active = 1'b0;
    pend_id = 0;
    pend_cycle = 0;
    pend_op = 3'h0;
    pend_list = 9'h0;
    pend_header = 32'h0;
    pend_slab = '0;
    pend_bucket = 6'h0;
    pend_way = 2'h0;
    pend_entry = 64'h0;
    probe_known = 1'b0;
    held_hit = 1'b0;
    held_way = 2'h0;
    held_free = 1'b0;
    held_free_way = 2'h0;
    prev_valid = 1'b0;
    prev_last = 1'b0;
    prev_count = 3'h0;
    traffic_mode = TRAFFIC_IDLE;
    traffic_load = 0;
    idle_a = NEVER;
    idle_b = NEVER;
    idle_c = NEVER;
    cmd_slot_from = 0;
    cmd_wait_slots = 0;
    pool_size = 0;
    burst_order = 1'b0;
    burst_index = 0;
    req_force = 1'b0;
    req_force_list = 9'h0;
    ready_request = 1'b0;
    ready_request_list = 9'h0;
    ready_command = 1'b0;
    ready_command_op = 3'h0;
    ready_command_index = 9'h0;
    ready_command_data = 64'h0;
    tag_counter = 16'h1;
    last_accept = 0;
    window_start = -1;
    window_headers = 0;
    count_beats = 0;
    count_beats_data = 0;
    count_beats_alternative = 0;
    count_beats_vector = 0;
    count_beats_reset = 0;
    count_idle_cycles = 0;
    count_stat = 0;
    count_acks = 0;
    count_probes = 0;
    count_ignored = 0;
    count_resets = 0;
    count_vector_lines = 0;
    for (int i = 0; i < RING; i++) begin
      sb_kind[i] = SLOT_NONE;
      sb_due[i] = -1;
      sb_accept[i] = 0;
      sb_tag[i] = 16'h0;
      sb_list[i] = 9'h0;
      sb_count_old[i] = 3'h0;
      sb_data_old[i] = '0;
      sb_has_new[i] = 1'b0;
      sb_count_new[i] = 3'h0;
      sb_data_new[i] = '0;
      sb_pending[i] = 0;
      sb_vector[i] = 1'b0;
      sb_vector_count[i] = 3'h0;
      sb_vector_data[i] = '0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      idle_at[i] = 1'b0;
    end
    for (int i = 0; i < PENDING_IDS; i++) begin
      pend_last_old[i] = -1;
      pend_first_new[i] = -1;
      pend_start[i] = 0;
      pend_slots[i] = 0;
    end
    for (int i = 0; i < POOL_SIZE; i++) begin
      pool[i] = 9'h0;
    end
    for (int i = 0; i < 512; i++) begin
      vector_count[i] = 3'h0;
      vector_data[i] = '0;
    end
    clear_reference();
    forget_staged();
    trace_from = NEVER;
    trace_to = 0;
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace_to = trace_from + 100;
    end
    if ($value$plusargs("trace_to=%d", trace_to)) begin
    end

    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 64'd0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd0;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9) ^ {32'h0, test_name.len()};
    if (random_state == 64'h0) begin
      random_state = 64'h1;
    end
    $display("test %s seed %0d", test_name, seed);

    reset_slice();
    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "install") begin
      test_install();
    end else if (test_name == "collide") begin
      test_collide();
    end else if (test_name == "reset") begin
      test_reset();
    end else if (test_name == "invalid") begin
      test_invalid();
    end else if (test_name == "saturate") begin
      test_saturate();
    end else if (test_name == "random") begin
      test_random();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_bench();
  end

endmodule
