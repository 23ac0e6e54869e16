// Expander. The cycle 4 register holds a lookup's header fields, block and
// uSIDs, and LANES lanes build one container each from it in cycle 5. With
// fewer than four lanes, a header of more than LANES containers leaves in two
// beats: the cycle 4 register then holds the header for a second cycle, and
// a request in the slot right after it is dropped and counted as a miss.
module slice_expander #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,

  input  logic         valid_4,
  input  logic         usable_4,
  input  logic [4:0]   count_4,
  input  logic         replace_4,
  input  logic [15:0]  tag_4,
  output logic         capture,

  input  logic         length_5,
  input  logic [47:0]  block_5,
  input  logic [255:0] usids_5,

  output logic         beat_valid,
  output logic         beat_last,
  output logic [2:0]   beat_count,
  output logic [15:0]  beat_tag,
  output logic [511:0] beat_data,
  output logic         dropped
);

  logic        valid_5;
  logic        usable_5;
  logic [4:0]  count_5;
  logic        replace_5;
  logic [15:0] tag_5;

  logic         live;
  logic         valid_beat;
  logic [15:0]  tag_beat;
  logic [511:0] data_beat;
  logic         hold;
  logic         second;
  logic [2:0]   total;
  logic [255:0] usids_masked;

  // Cycle 4 register, header fields
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_5 <= 1'b0;
    end
    else begin
      valid_5 <= hold | valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      usable_5 <= usable_4;
      count_5 <= count_4;
      replace_5 <= replace_4;
      tag_5 <= tag_4;
    end
  end

  assign capture = valid_4 & ~hold;

  // Container count
  // A beat is zero while the slice is in reset, so that the beat register
  // clears in the first cycle of reset.
  assign live = valid_5 & usable_5 & reset_n;

  always_comb begin
    if (!live) begin
      total = 3'd0;
    end
    else if (replace_5) begin
      if (count_5 <= 5'd1) begin
        total = 3'd1;
      end
      else if (count_5 <= 5'd9) begin
        total = 3'd2;
      end
      else begin
        total = 3'd3;
      end
    end
    else if (length_5) begin
      if (count_5 <= 5'd5) begin
        total = 3'd1;
      end
      else if (count_5 <= 5'd10) begin
        total = 3'd2;
      end
      else if (count_5 <= 5'd15) begin
        total = 3'd3;
      end
      else begin
        total = 3'd4;
      end
    end
    else begin
      if (count_5 <= 5'd6) begin
        total = 3'd1;
      end
      else if (count_5 <= 5'd12) begin
        total = 3'd2;
      end
      else begin
        total = 3'd3;
      end
    end
  end

  // uSIDs beyond the count
  for (genvar usid = 0; usid < 16; usid++) begin : mask
    assign usids_masked[16*usid +: 16] = (live && count_5 > 5'(usid)) ? usids_5[16*usid +: 16] : 16'd0;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    slice_lane #(
      .FIRST  (lane),
      .SECOND (LANES < 4 ? LANES + lane : lane)
    ) u_lane (
      .second    (second),
      .total     (total),
      .replace   (replace_5),
      .length    (length_5),
      .block     (block_5),
      .usids     (usids_masked),
      .container (data_beat[128*lane +: 128])
    );
  end

  if (LANES < 4) begin : unused_lanes
    assign data_beat[511:128*LANES] = '0;
  end

  // Beat
  assign valid_beat = valid_5 & reset_n;
  assign tag_beat = valid_beat ? tag_5 : 16'd0;

  if (LANES < 4) begin : two_beats
    // The first beat of a long header keeps the cycle 4 register for the
    // second beat, so the request behind it is dropped.
    logic cut;

    assign hold = valid_5 & ~second & (total > 3'(LANES));

    // A first beat due at the edge at which the pin first samples rst_n at 0
    // is cut with its count, tag and data, since the reset clears its second
    // beat.
    assign cut = hold & ~rst_n;
    assign beat_valid = valid_beat & ~cut;
    assign beat_last = beat_valid & ~hold;
    assign beat_tag = cut ? 16'd0 : tag_beat;
    assign beat_data = cut ? 512'd0 : data_beat;

    always_comb begin
      if (cut) begin
        beat_count = 3'd0;
      end
      else if (second) begin
        beat_count = total - 3'(LANES);
      end
      else if (hold) begin
        beat_count = 3'(LANES);
      end
      else begin
        beat_count = total;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        second <= 1'b0;
        dropped <= 1'b0;
      end
      else begin
        second <= hold;
        dropped <= hold & valid_4;
      end
    end
  end
  else begin : one_beat
    assign hold = 1'b0;
    assign second = 1'b0;
    assign dropped = 1'b0;
    assign beat_valid = valid_beat;
    assign beat_last = beat_valid;
    assign beat_tag = tag_beat;
    assign beat_data = data_beat;
    assign beat_count = total;
  end

endmodule
