// Slice partition of the encapsulation table. It turns each policy request
// into a header beat six cycles later: header macro read in cycle 1,
// dictionary and slab reads in cycle 3, way and group select in cycle 4 and
// the expander in cycle 5. Install commands use only the macro cycles that
// idle request slots leave free, so an install never delays a lookup.
module encap_slice #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [8:0]   req_list,
  input  logic [15:0]  req_tag,
  output logic         req_ready,

  output logic         hdr_valid,
  output logic         hdr_last,
  output logic [2:0]   hdr_count,
  output logic [15:0]  hdr_tag,
  output logic [511:0] hdr_data,

  input  logic         inst_valid,
  input  logic [2:0]   inst_op,
  input  logic [8:0]   inst_index,
  input  logic [1:0]   inst_way,
  input  logic [63:0]  inst_data,

  output logic         probe_ack,
  output logic         probe_hit,
  output logic [1:0]   probe_way,
  output logic         probe_free,
  output logic [1:0]   probe_free_way,
  output logic         probe_len,
  output logic         probe_ready,

  output logic         stat_header,
  output logic         stat_miss,
  output logic [2:0]   stat_containers
);

  logic reset_n;

  // Pipeline signals carry the number of the cycle in which they are used,
  // so the register at the end of cycle 4 drives the _5 signals.
  logic         valid_1;
  logic [8:0]   list_1;
  logic [15:0]  tag_1;
  logic         valid_3;
  logic [8:0]   list_3;
  logic [5:0]   bucket_3;
  logic         valid_4;
  logic         group_4;
  logic [1:0]   way_4;
  logic         usable_4;
  logic [4:0]   count_4;
  logic         replace_4;
  logic [15:0]  tag_4;
  logic         capture;
  logic         length_5;
  logic [47:0]  block_5;
  logic [255:0] usids_5;

  logic         beat_valid;
  logic         beat_last;
  logic [2:0]   beat_count;
  logic [15:0]  beat_tag;
  logic [511:0] beat_data;
  logic         dropped;

  logic             tables_cleared;
  logic [7:0]       install_address;
  logic [1:0]       install_header_write;
  logic [31:0]      install_header_data;
  logic             install_dictionary_access;
  logic             install_dictionary_write;
  logic [255:0]     install_dictionary_data;
  logic             compare;
  logic [63:0]      key;
  logic [1:0]       install_slab_write;
  logic [3:0][63:0] install_slab_words;

  logic [1:0]       header_enable;
  logic [1:0]       header_write;
  logic [7:0]       header_address;
  logic [31:0]      header_write_data;
  logic [31:0]      header_read_0;
  logic [31:0]      header_read_1;
  logic             dictionary_enable;
  logic             dictionary_write;
  logic [5:0]       dictionary_address;
  logic [255:0]     dictionary_write_data;
  logic [255:0]     dictionary_read;
  logic [7:0]       slab_enable;
  logic [7:0]       slab_write;
  logic [7:0]       slab_address;
  logic [3:0][63:0] slab_write_data;
  logic [7:0][63:0] slab_read;
  logic             usable_3;
  logic [4:0]       count_3;
  logic [7:0]       slab_clock_enable;
  logic [1:0]       header_clock;
  logic             dictionary_clock;
  logic [7:0]       slab_clock;

  // Reset port register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Request
  slice_request u_request (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .req_valid      (req_valid),
    .req_list       (req_list),
    .req_tag        (req_tag),
    .req_ready      (req_ready),
    .tables_cleared (tables_cleared),
    .valid_1        (valid_1),
    .list_1         (list_1),
    .tag_1          (tag_1)
  );

  // List header
  slice_header u_header_stage (
    .clk               (clk),
    .reset_n           (reset_n),
    .valid_1           (valid_1),
    .list_1            (list_1),
    .tag_1             (tag_1),
    .install_write     (install_header_write),
    .install_address   (install_address),
    .install_data      (install_header_data),
    .header_enable     (header_enable),
    .header_write      (header_write),
    .header_address    (header_address),
    .header_write_data (header_write_data),
    .header_read_0     (header_read_0),
    .header_read_1     (header_read_1),
    .valid_3           (valid_3),
    .list_3            (list_3),
    .bucket_3          (bucket_3),
    .usable_3          (usable_3),
    .count_3           (count_3),
    .valid_4           (valid_4),
    .group_4           (group_4),
    .way_4             (way_4),
    .usable_4          (usable_4),
    .count_4           (count_4),
    .replace_4         (replace_4),
    .tag_4             (tag_4)
  );

  sram_clock_gate u_header_0_gate (
    .clock       (clk),
    .enable      (header_enable[0]),
    .test_enable (test_mode),
    .gated_clock (header_clock[0])
  );

  sram_256x32 u_header_0 (
    .clock      (header_clock[0]),
    .enable     (header_enable[0]),
    .write      (header_write[0]),
    .address    (header_address),
    .write_data (header_write_data),
    .read_data  (header_read_0)
  );

  sram_clock_gate u_header_1_gate (
    .clock       (clk),
    .enable      (header_enable[1]),
    .test_enable (test_mode),
    .gated_clock (header_clock[1])
  );

  sram_256x32 u_header_1 (
    .clock      (header_clock[1]),
    .enable     (header_enable[1]),
    .write      (header_write[1]),
    .address    (header_address),
    .write_data (header_write_data),
    .read_data  (header_read_1)
  );

  // Dictionary
  slice_dictionary u_dictionary_stage (
    .clk                   (clk),
    .reset_n               (reset_n),
    .test_mode             (test_mode),
    .valid_3               (valid_3),
    .bucket_3              (bucket_3),
    .way_4                 (way_4),
    .capture               (capture),
    .install_access        (install_dictionary_access),
    .install_write         (install_dictionary_write),
    .install_address       (install_address[5:0]),
    .install_data          (install_dictionary_data),
    .compare               (compare),
    .key                   (key),
    .dictionary_enable     (dictionary_enable),
    .dictionary_write      (dictionary_write),
    .dictionary_address    (dictionary_address),
    .dictionary_write_data (dictionary_write_data),
    .dictionary_read       (dictionary_read),
    .length_5              (length_5),
    .block_5               (block_5),
    .probe_hit             (probe_hit),
    .probe_way             (probe_way),
    .probe_free            (probe_free),
    .probe_free_way        (probe_free_way),
    .probe_len             (probe_len)
  );

  sram_clock_gate u_dictionary_gate (
    .clock       (clk),
    .enable      (dictionary_enable),
    .test_enable (test_mode),
    .gated_clock (dictionary_clock)
  );

  sram_64x256 u_dictionary (
    .clock      (dictionary_clock),
    .enable     (dictionary_enable),
    .write      (dictionary_write),
    .address    (dictionary_address),
    .write_data (dictionary_write_data),
    .read_data  (dictionary_read)
  );

  // Slab banks
  slice_slab u_slab_stage (
    .clk               (clk),
    .test_mode         (test_mode),
    .valid_3           (valid_3),
    .list_3            (list_3),
    .usable_3          (usable_3),
    .count_3           (count_3),
    .group_4           (group_4),
    .capture           (capture),
    .install_write     (install_slab_write),
    .install_address   (install_address),
    .install_words     (install_slab_words),
    .slab_enable       (slab_enable),
    .slab_clock_enable (slab_clock_enable),
    .slab_write        (slab_write),
    .slab_address      (slab_address),
    .slab_write_data   (slab_write_data),
    .slab_read         (slab_read),
    .usids_5           (usids_5)
  );

  sram_clock_gate u_slab_0_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[0]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[0])
  );

  sram_256x64 u_slab_0 (
    .clock      (slab_clock[0]),
    .enable     (slab_enable[0]),
    .write      (slab_write[0]),
    .address    (slab_address),
    .write_data (slab_write_data[0]),
    .read_data  (slab_read[0])
  );

  sram_clock_gate u_slab_1_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[1]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[1])
  );

  sram_256x64 u_slab_1 (
    .clock      (slab_clock[1]),
    .enable     (slab_enable[1]),
    .write      (slab_write[1]),
    .address    (slab_address),
    .write_data (slab_write_data[1]),
    .read_data  (slab_read[1])
  );

  sram_clock_gate u_slab_2_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[2]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[2])
  );

  sram_256x64 u_slab_2 (
    .clock      (slab_clock[2]),
    .enable     (slab_enable[2]),
    .write      (slab_write[2]),
    .address    (slab_address),
    .write_data (slab_write_data[2]),
    .read_data  (slab_read[2])
  );

  sram_clock_gate u_slab_3_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[3]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[3])
  );

  sram_256x64 u_slab_3 (
    .clock      (slab_clock[3]),
    .enable     (slab_enable[3]),
    .write      (slab_write[3]),
    .address    (slab_address),
    .write_data (slab_write_data[3]),
    .read_data  (slab_read[3])
  );

  sram_clock_gate u_slab_4_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[4]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[4])
  );

  sram_256x64 u_slab_4 (
    .clock      (slab_clock[4]),
    .enable     (slab_enable[4]),
    .write      (slab_write[4]),
    .address    (slab_address),
    .write_data (slab_write_data[0]),
    .read_data  (slab_read[4])
  );

  sram_clock_gate u_slab_5_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[5]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[5])
  );

  sram_256x64 u_slab_5 (
    .clock      (slab_clock[5]),
    .enable     (slab_enable[5]),
    .write      (slab_write[5]),
    .address    (slab_address),
    .write_data (slab_write_data[1]),
    .read_data  (slab_read[5])
  );

  sram_clock_gate u_slab_6_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[6]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[6])
  );

  sram_256x64 u_slab_6 (
    .clock      (slab_clock[6]),
    .enable     (slab_enable[6]),
    .write      (slab_write[6]),
    .address    (slab_address),
    .write_data (slab_write_data[2]),
    .read_data  (slab_read[6])
  );

  sram_clock_gate u_slab_7_gate (
    .clock       (clk),
    .enable      (slab_clock_enable[7]),
    .test_enable (test_mode),
    .gated_clock (slab_clock[7])
  );

  sram_256x64 u_slab_7 (
    .clock      (slab_clock[7]),
    .enable     (slab_enable[7]),
    .write      (slab_write[7]),
    .address    (slab_address),
    .write_data (slab_write_data[3]),
    .read_data  (slab_read[7])
  );

  // Expander and beat
  slice_expander #(
    .LANES (LANES)
  ) u_expander (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .valid_4    (valid_4),
    .usable_4   (usable_4),
    .count_4    (count_4),
    .replace_4  (replace_4),
    .tag_4      (tag_4),
    .capture    (capture),
    .length_5   (length_5),
    .block_5    (block_5),
    .usids_5    (usids_5),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_count (beat_count),
    .beat_tag   (beat_tag),
    .beat_data  (beat_data),
    .dropped    (dropped)
  );

  slice_beat u_beat (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_count (beat_count),
    .beat_tag   (beat_tag),
    .beat_data  (beat_data),
    .hdr_valid  (hdr_valid),
    .hdr_last   (hdr_last),
    .hdr_count  (hdr_count),
    .hdr_tag    (hdr_tag),
    .hdr_data   (hdr_data)
  );

  // Events
  slice_events u_events (
    .clk             (clk),
    .reset_n         (reset_n),
    .hdr_valid       (hdr_valid),
    .hdr_last        (hdr_last),
    .hdr_count       (hdr_count),
    .dropped         (dropped),
    .stat_header     (stat_header),
    .stat_miss       (stat_miss),
    .stat_containers (stat_containers)
  );

  // Install
  slice_install u_install (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .inst_valid        (inst_valid),
    .inst_op           (inst_op),
    .inst_index        (inst_index),
    .inst_way          (inst_way),
    .inst_data         (inst_data),
    .probe_ack         (probe_ack),
    .probe_ready       (probe_ready),
    .valid_1           (valid_1),
    .valid_3           (valid_3),
    .dictionary_read   (dictionary_read),
    .tables_cleared    (tables_cleared),
    .install_address   (install_address),
    .header_write      (install_header_write),
    .header_data       (install_header_data),
    .dictionary_access (install_dictionary_access),
    .dictionary_write  (install_dictionary_write),
    .dictionary_data   (install_dictionary_data),
    .compare           (compare),
    .key               (key),
    .slab_write        (install_slab_write),
    .slab_words        (install_slab_words)
  );

endmodule
