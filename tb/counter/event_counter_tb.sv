`timescale 1ns/1ps

// Counts of 2^24 and more take too long to reach through the top's ports, so
// this bench deposits a count just below each carry into the counter's own
// registers and checks every cycle after it against a plain 64-bit sum. Each
// deposit sets a segment's all-ones flag to match the segment, as counting does.
module event_counter_tb;

  localparam int SEGMENTS = 6;
  localparam int WIDTH = 10;
  localparam int LOW_WIDTH = 4;
  localparam int CLIMB_EVENTS = (1 << 24) + (1 << 14);
  localparam longint WATCHDOG_CYCLES = 64'd4_000_000;
  // The first mismatch of each case is printed
  localparam int REPORTED_CASES = 60;

  logic clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic [2:0] increment = 3'd0;
  wire [63:0] count;

  event_counter dut (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .increment    (increment),
    .count        (count)
  );

  real half_period_ns = 0.416665;
  string test_name = "all";
  int seed = 1;
  int errors = 0;
  int checks = 0;
  longint cycles = 0;
  logic [63:0] expected = 64'd0;
  logic wrapped = 1'b0;
  string context_text = "";
  string reported_context = "";
  int reported = 0;

  always begin
    #(half_period_ns * 1ns);
    clk = ~clk;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("COUNTER FAIL watchdog: no end after %0d cycles", cycles);
      $fatal(1, "watchdog");
    end
  end

  function automatic int segment_low_bit(input int k);
    return LOW_WIDTH + WIDTH * k;
  endfunction

  // Comparison with the 64-bit sum
  task automatic check(input string what);
    checks++;
    if (count !== expected) begin
      errors++;
      if (context_text != reported_context && reported < REPORTED_CASES) begin
        $display("COUNTER FAIL %s, %s: count 0x%016h, expected 0x%016h", context_text, what, count, expected);
        reported_context = context_text;
        reported++;
      end
    end
  endtask

  // One core cycle, with the increment taken at the rising edge and checked
  // at the falling one
  task automatic cycle(input logic [2:0] amount);
    increment = amount;
    @(posedge clk);
    if (core_reset_n) begin
      {wrapped, expected} = {1'b0, expected} + 65'(amount);
    end else begin
      expected = 64'd0;
    end
    @(negedge clk);
    check($sformatf("after +%0d", amount));
  endtask

  // Deposit of the low part and the segments below 'below', which leaves the
  // segments above as counted
  task automatic deposit_below(input int below, input logic [63:0] value);
    logic [SEGMENTS-1:0][WIDTH-1:0] segments;
    logic [SEGMENTS-1:0] flags;

    segments = dut.segment_q;
    flags = dut.ones_q;
    for (int k = 0; k < below; k++) begin
      segments[k] = value[segment_low_bit(k) +: WIDTH];
      flags[k] = &segments[k];
    end
    dut.low_q = value[LOW_WIDTH-1:0];
    dut.segment_q = segments;
    dut.ones_q = flags;
    for (int bit_index = 0; bit_index < segment_low_bit(below); bit_index++) begin
      expected[bit_index] = value[bit_index];
    end
    #10ps;
    check("deposit");
  endtask

  task automatic preset(input logic [63:0] value);
    expected = value;
    deposit_below(SEGMENTS, value);
  endtask

  function automatic logic [2:0] random_amount();
    return 3'($urandom_range(7, 1));
  endfunction

  // Cycles of random increments until the bits from first_bit up change, or
  // the count wraps for bit 64, then a few small steps that stay clear of the
  // next carry
  task automatic run_across(input int first_bit);
    logic [63:0] start;
    logic crossed;
    int guard;

    start = (first_bit < 64) ? (expected >> first_bit) : '0;
    crossed = 1'b0;
    guard = 0;
    while (!crossed && guard < 64) begin
      cycle(random_amount());
      crossed = (first_bit < 64) ? ((expected >> first_bit) != start) : wrapped;
      guard++;
    end
    if (!crossed) begin
      errors++;
      $display("COUNTER FAIL %s: the bench did not reach the carry into bit %0d", context_text, first_bit);
    end
    repeat (3) cycle(3'($urandom_range(2, 0)));
  endtask

  // A random count whose bits below 'ones_below' are all ones less a few events
  function automatic logic [63:0] just_below(input int ones_below, input logic [63:0] upper);
    logic [63:0] below_mask;
    logic [63:0] short_by;

    below_mask = (ones_below >= 64) ? '1 : ((64'd1 << ones_below) - 64'd1);
    short_by = 64'($urandom_range(12, 0)) & (below_mask >> 1);
    return (upper & ~below_mask) | (below_mask - short_by);
  endfunction

  function automatic logic [63:0] random_count();
    return {$urandom(), $urandom()};
  endfunction

  // Upper part: random, all ones (so a carry runs on through every segment
  // above, up to the wrap) or zero
  function automatic logic [63:0] random_upper(input int pick);
    case (pick % 3)
      0: return random_count();
      1: return '1;
      default: return '0;
    endcase
  endfunction

  // Each segment boundary: the segment steps to all ones, then carries out,
  // then steps once from zero without carrying out
  task automatic test_carries();
    logic [63:0] value;
    int low_bit;

    for (int k = 0; k < SEGMENTS; k++) begin
      low_bit = segment_low_bit(k);
      for (int pick = 0; pick < 6; pick++) begin
        context_text = $sformatf("segment %0d, pick %0d", k, pick);

        value = just_below(low_bit, random_upper(pick));
        value[low_bit +: WIDTH] = {{(WIDTH-1){1'b1}}, 1'b0};
        preset(value);
        run_across(low_bit);
        if (expected[low_bit +: WIDTH] !== '1) begin
          errors++;
          $display("COUNTER FAIL %s: the bench expected segment %0d at all ones", context_text, k);
        end

        deposit_below(k, just_below(low_bit, expected));
        run_across(low_bit + WIDTH);

        deposit_below(k, just_below(low_bit, expected));
        run_across(low_bit);
      end
    end
  endtask

  // Every bit rises and falls from a deposit just below it
  task automatic test_bits();
    logic [63:0] value;

    for (int bit_index = 1; bit_index < 64; bit_index++) begin
      for (int level = 0; level < 2; level++) begin
        context_text = $sformatf("bit %0d from %0d", bit_index, level);
        value = just_below(bit_index, random_count());
        value[bit_index] = level[0];
        preset(value);
        run_across(bit_index);
      end
    end
  endtask

  // All ones holds without events and wraps to the remainder
  task automatic test_wrap();
    context_text = "all ones held";
    preset('1);
    repeat (4) cycle(3'd0);

    for (int amount = 1; amount < 8; amount++) begin
      context_text = $sformatf("wrap by %0d", amount);
      preset('1);
      cycle(3'(amount));
      repeat (3) cycle(3'd0);
    end

    for (int pick = 0; pick < 16; pick++) begin
      context_text = $sformatf("wrap, pick %0d", pick);
      preset(just_below(64, '1));
      run_across(64);
    end
  endtask

  // A core reset clears a full count, and counting starts again from zero
  task automatic test_reset();
    context_text = "reset from all ones";
    preset('1);
    core_reset_n = 1'b0;
    repeat (3) cycle(3'd7);
    core_reset_n = 1'b1;
    repeat (20) cycle(random_amount());

    context_text = "reset from a random count";
    preset(random_count());
    core_reset_n = 1'b0;
    cycle(3'd5);
    core_reset_n = 1'b1;
    repeat (20) cycle(random_amount());
  endtask

  // Counting from reset through the carries into segments 0, 1 and 2 with no
  // deposit, seven events a cycle
  task automatic test_climb();
    context_text = "climb from reset";
    while (expected < 64'(CLIMB_EVENTS)) begin
      cycle(3'd7);
    end
    repeat (64) cycle(3'($urandom_range(7, 0)));
  endtask

  // Random counts with each segment random, zero, all ones less one or all ones
  task automatic test_random();
    logic [63:0] value;
    int choice;

    for (int pick = 0; pick < 2000; pick++) begin
      context_text = $sformatf("random, pick %0d", pick);
      value = random_count();
      for (int k = 0; k < SEGMENTS; k++) begin
        choice = $urandom_range(3, 0);
        case (choice)
          0: value[segment_low_bit(k) +: WIDTH] = '0;
          1: value[segment_low_bit(k) +: WIDTH] = {{(WIDTH-1){1'b1}}, 1'b0};
          2: value[segment_low_bit(k) +: WIDTH] = '1;
          default: ;
        endcase
      end
      preset(value);
      repeat (12) cycle(3'($urandom_range(7, 0)));
    end
  endtask

  initial begin
    real period_ns;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset
    core_reset_n = 1'b0;
    repeat (4) @(negedge clk);
    core_reset_n = 1'b1;
    expected = 64'd0;
    context_text = "after reset";
    check("reset");

    case (test_name)
      "carries": test_carries();
      "bits": test_bits();
      "wrap": test_wrap();
      "reset": test_reset();
      "climb": test_climb();
      "random": test_random();
      "all": begin
        test_carries();
        test_bits();
        test_wrap();
        test_reset();
        test_random();
      end
      default: begin
        errors++;
        $display("COUNTER FAIL unknown test %s", test_name);
      end
    endcase

    $display("counter bench: test %s, seed %0d, %0d checks in %0d cycles, %0d errors", test_name, seed, checks, cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d counter errors", errors);
    end
  end

endmodule
