// Reference functions of the top-level testbench, written from the interface specification
package encap_tb_pkg;

  // Register map
  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_TARGET = 12'h010;
  localparam logic [11:0] REG_BLOCK_LOW = 12'h014;
  localparam logic [11:0] REG_BLOCK_HIGH = 12'h018;
  localparam logic [11:0] REG_LIST = 12'h01C;
  localparam logic [11:0] REG_FREE = 12'h020;
  localparam logic [11:0] REG_USID = 12'h040;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  localparam logic [31:0] INFO_VALUE = 32'h5EC6_0804;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Engine commands
  localparam logic [1:0] CMD_INSTALL = 2'd0;
  localparam logic [1:0] CMD_REMOVE = 2'd1;
  localparam logic [1:0] CMD_FREE = 2'd2;
  localparam logic [1:0] CMD_NONE = 2'd3;

  // STATUS bits
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_HIT = 2;
  localparam int ST_FULL = 3;
  localparam int ST_ERROR = 4;
  localparam int ST_EMPTIED = 5;
  localparam logic [31:0] STATUS_RESULT_MASK = 32'h1FFF_FFCE;

  // Counter kinds at +0x00, +0x08 and +0x10
  localparam int COUNT_HEADERS = 0;
  localparam int COUNT_MISSES = 1;
  localparam int COUNT_CONTAINERS = 2;

  // Writable field masks of the install registers
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      REG_TARGET: return 32'h01FF_0007;
      REG_BLOCK_LOW: return 32'hFFFF_FFFF;
      REG_BLOCK_HIGH: return 32'h0001_FFFF;
      REG_LIST: return 32'h0000_031F;
      REG_FREE: return 32'h0000_033F;
      default: begin
        if (word >= REG_USID && word <= REG_USID + 12'h01C) begin
          return 32'hFFFF_FFFF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  // Whether an address is in the register map
  function automatic bit address_mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= REG_FREE) begin
      return 1'b1;
    end
    if (word >= REG_USID && word <= REG_USID + 12'h01C) begin
      return 1'b1;
    end
    if (word >= REG_COUNTERS && word <= 12'h1FC) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Bucket hash: XOR of the eight 6-bit fields, bits beyond the length taken as zero
  function automatic logic [5:0] bucket_of(input logic [47:0] block, input logic length);
    logic [47:0] key;
    logic [5:0] bucket;
    key = length ? block : {block[47:16], 16'h0000};
    bucket = 6'd0;
    for (int i = 0; i < 8; i++) begin
      bucket = bucket ^ key[6 * i +: 6];
    end
    return bucket;
  endfunction

  function automatic logic [63:0] make_entry(input logic [47:0] block, input logic length);
    return {1'b1, length, 14'd0, block};
  endfunction

  // Way match of the base revision: valid and all 64 bits equal
  function automatic bit entries_match(input logic [63:0] stored, input logic [63:0] key);
    return stored[63] && (stored == key);
  endfunction

  function automatic logic [31:0] make_header(input logic [5:0] bucket, input logic [1:0] way,
                                              input logic [4:0] count, input logic [1:0] flavor);
    return {1'b1, bucket, way, count, flavor, 16'h0000};
  endfunction

  function automatic int containers_of(input int count, input int flavor, input int block_bits);
    int per_container;
    if (flavor == 0) begin
      per_container = (128 - block_bits) / 16;
      if (count == 0) begin
        return 1;
      end
      return (count + per_container - 1) / per_container;
    end
    if (count <= 1) begin
      return 1;
    end
    return 1 + (count - 1 + 7) / 8;
  endfunction

  // Expected beat {count, data} from a header word, its dictionary entry and the list's sixteen uSIDs
  function automatic logic [514:0] build_beat(input logic [31:0] header, input logic [63:0] entry,
                                              input logic [255:0] usids);
    /*verilator no_inline_task*/
    logic [511:0] data;
    logic [127:0] block_part;
    logic [127:0] container;
    int count;
    int flavor;
    int block_bits;
    int per_container;
    int containers;
    int index;

    count = int'(header[22:18]);
    flavor = int'(header[17:16]);
    if (!header[31] || count > 16 || flavor > 1) begin
      return 515'd0;
    end

    block_bits = entry[62] ? 48 : 32;
    if (entry[62]) begin
      block_part = {entry[47:0], 80'd0};
    end else begin
      block_part = {entry[47:16], 96'd0};
    end
    containers = containers_of(count, flavor, block_bits);
    data = 512'd0;

    // NEXT-C-SID
    if (flavor == 0) begin
      per_container = (128 - block_bits) / 16;
      for (int k = 0; k < containers; k++) begin
        container = block_part;
        for (int slot = 0; slot < per_container; slot++) begin
          index = k * per_container + slot;
          if (index < count) begin
            container[127 - block_bits - 16 * slot -: 16] = usids[16 * index +: 16];
          end
        end
        data[128 * k +: 128] = container;
      end
    end

    // REPLACE-C-SID
    if (flavor == 1) begin
      container = block_part;
      if (count >= 1) begin
        container[127 - block_bits -: 16] = usids[15:0];
      end
      data[127:0] = container;
      for (int k = 1; k < containers; k++) begin
        container = 128'd0;
        // An SRH container is read from its low end (RFC 9800)
        for (int slot = 0; slot < 8; slot++) begin
          index = 8 * k - 7 + slot;
          if (index < count) begin
            container[16 * slot +: 16] = usids[16 * index +: 16];
          end
        end
        data[128 * k +: 128] = container;
      end
    end

    return {containers[2:0], data};
  endfunction

  function automatic logic [31:0] make_status(input bit busy, input bit done, input bit hit, input bit full,
                                              input bit error, input bit emptied, input logic [1:0] command,
                                              input logic [5:0] bucket, input logic [1:0] way,
                                              input logic [2:0] port, input logic [8:0] list);
    return {3'b000, 1'b0, list, port, way, bucket, command, emptied, error, full, hit, done, busy};
  endfunction

endpackage
