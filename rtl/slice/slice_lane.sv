// One expander lane. It builds container FIRST of a header, or container
// SECOND when a header with more containers than lanes sends its second beat.
// Each 16-bit granule of the container takes a block granule, one uSID or
// zero, chosen by the packing and the block length. The uSIDs arrive already
// masked to the header's count.
module slice_lane #(
  parameter int FIRST = 0,
  parameter int SECOND = 0
) (
  input  logic         second,
  input  logic [2:0]   total,
  input  logic         replace,
  input  logic         length,
  input  logic [47:0]  block,
  input  logic [255:0] usids,
  output logic [127:0] container
);

  localparam int SOURCE_BLOCK = 16;
  localparam int SOURCE_NONE = 17;

  logic        active;
  logic [47:0] block_active;

  // Source of one granule: a uSID index, the block or nothing
  function automatic int granule_source(
    input int index,
    input int granule,
    input bit replace_packing,
    input bit long_block
  );
    int block_granules;
    int usid;
    block_granules = long_block ? 3 : 2;
    if (replace_packing && index > 0) begin
      // An SRH container is read from its low end, so its first C-SID is in
      // granule 7 and its unused slots are at the top (Compressed SRv6
      // Segment List Encoding, section 4.2.1).
      usid = 8 * index - granule;
    end
    else if (granule < block_granules) begin
      return SOURCE_BLOCK;
    end
    else if (replace_packing) begin
      usid = granule == block_granules ? 0 : SOURCE_NONE;
    end
    else begin
      usid = index * (8 - block_granules) + granule - block_granules;
    end
    if (usid > 15) begin
      return SOURCE_NONE;
    end
    return usid;
  endfunction

  function automatic logic [15:0] granule_value(
    input int           source,
    input logic [255:0] usid_words,
    input logic [15:0]  block_granule
  );
    if (source == SOURCE_BLOCK) begin
      return block_granule;
    end
    if (source == SOURCE_NONE) begin
      return 16'd0;
    end
    return usid_words[16*source +: 16];
  endfunction

  // Containers past the count carry no block
  assign active = second ? (total > 3'(SECOND)) : (total > 3'(FIRST));
  assign block_active = active ? block : 48'd0;

  // Granule sources of both beats
  for (genvar granule = 0; granule < 8; granule++) begin : build
    localparam int FIRST_NEXT_SHORT = granule_source(FIRST, granule, 1'b0, 1'b0);
    localparam int FIRST_NEXT_LONG = granule_source(FIRST, granule, 1'b0, 1'b1);
    localparam int FIRST_REPLACE_SHORT = granule_source(FIRST, granule, 1'b1, 1'b0);
    localparam int FIRST_REPLACE_LONG = granule_source(FIRST, granule, 1'b1, 1'b1);
    localparam int SECOND_NEXT_SHORT = granule_source(SECOND, granule, 1'b0, 1'b0);
    localparam int SECOND_NEXT_LONG = granule_source(SECOND, granule, 1'b0, 1'b1);
    localparam int SECOND_REPLACE_SHORT = granule_source(SECOND, granule, 1'b1, 1'b0);
    localparam int SECOND_REPLACE_LONG = granule_source(SECOND, granule, 1'b1, 1'b1);

    logic [15:0] block_granule;
    logic [15:0] next_short;
    logic [15:0] next_long;
    logic [15:0] replace_short;
    logic [15:0] replace_long;

    if (granule < 3) begin : block_part
      assign block_granule = block_active[47-16*granule -: 16];
    end
    else begin : no_block_part
      assign block_granule = 16'd0;
    end

    assign next_short = second
      ? granule_value(SECOND_NEXT_SHORT, usids, block_granule)
      : granule_value(FIRST_NEXT_SHORT, usids, block_granule);
    assign next_long = second
      ? granule_value(SECOND_NEXT_LONG, usids, block_granule)
      : granule_value(FIRST_NEXT_LONG, usids, block_granule);
    assign replace_short = second
      ? granule_value(SECOND_REPLACE_SHORT, usids, block_granule)
      : granule_value(FIRST_REPLACE_SHORT, usids, block_granule);
    assign replace_long = second
      ? granule_value(SECOND_REPLACE_LONG, usids, block_granule)
      : granule_value(FIRST_REPLACE_LONG, usids, block_granule);

    // Packing and block length
    assign container[127-16*granule -: 16] = replace
      ? (length ? replace_long : replace_short)
      : (length ? next_long : next_short);
  end

endmodule
