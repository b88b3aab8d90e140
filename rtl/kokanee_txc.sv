// Compressed-block texel cache of one texture unit.
module kokanee_txc
  import txc_pkg::*;
#(
  parameter int DECODERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [511:0] tex_data,
  output logic [7:0]   tex_quad,
  output logic         miss_valid,
  output logic [31:0]  miss_addr,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // FRONT END
  logic         accept_enable;
  logic         buffer_ready;
  logic         quad_valid;
  logic         quad_ready;
  logic [511:0] quad_data;
  logic         pass_valid;
  logic         pass_ready;
  pass_t        pass;

  txc_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .req_valid     (req_valid),
    .req_ready     (buffer_ready),
    .req_data      (req_data),
    .out_valid     (quad_valid),
    .out_ready     (quad_ready),
    .out_data      (quad_data)
  );

  assign req_ready = buffer_ready & rst_n;

  txc_merge #(
    .DECODERS (DECODERS)
  ) u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (quad_valid),
    .in_ready   (quad_ready),
    .in_data    (quad_data),
    .pass_valid (pass_valid),
    .pass_ready (pass_ready),
    .pass       (pass)
  );

  // TAG STAGE
  logic [BANKS-1:0]                 tag_enable;
  logic [BANKS-1:0]                 tag_write;
  logic [BANKS-1:0][SET_BITS-1:0]   tag_address;
  logic [BANKS-1:0][63:0]           tag_write_data;
  logic [BANKS-1:0][63:0]           tag_read_data;
  logic                             miss_push;
  logic                             miss_format;
  logic [BANKS-1:0]                 miss_banks;
  logic [BANKS-1:0][SET_BITS-1:0]   miss_set;
  logic [BANKS-1:0][TAG_BITS-1:0]   miss_tag;
  logic                             miss_room;
  logic                             fill_owed;
  logic                             fifo_offer;
  logic                             fifo_push;
  entry_t                           fifo_entry;
  logic                             fifo_room;
  logic                             fifo_empty;
  logic                             bypass_valid;
  texel_pass_t                      bypass_pass;
  logic [BANKS-1:0]                 bypass_enable;
  logic [BANKS-1:0][SET_BITS:0]     bypass_address;
  logic                             stage4_free;

  txc_tag_ctrl u_tag_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept_enable  (accept_enable),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass           (pass),
    .tag_enable     (tag_enable),
    .tag_write      (tag_write),
    .tag_address    (tag_address),
    .tag_write_data (tag_write_data),
    .tag_read_data  (tag_read_data),
    .miss_push      (miss_push),
    .miss_format    (miss_format),
    .miss_banks     (miss_banks),
    .miss_set       (miss_set),
    .miss_tag       (miss_tag),
    .miss_room      (miss_room),
    .fill_owed      (fill_owed),
    .fifo_offer     (fifo_offer),
    .fifo_push      (fifo_push),
    .fifo_entry     (fifo_entry),
    .fifo_room      (fifo_room),
    .fifo_empty     (fifo_empty),
    .bypass_valid   (bypass_valid),
    .bypass_pass    (bypass_pass),
    .bypass_enable  (bypass_enable),
    .bypass_address (bypass_address),
    .stage4_free    (stage4_free)
  );

  // TAG BANKS
  txc_tag_bank u_tag_bank_0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data[0]),
    .read_data  (tag_read_data[0])
  );

  txc_tag_bank u_tag_bank_1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data[1]),
    .read_data  (tag_read_data[1])
  );

  txc_tag_bank u_tag_bank_2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address[2]),
    .write_data (tag_write_data[2]),
    .read_data  (tag_read_data[2])
  );

  txc_tag_bank u_tag_bank_3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address[3]),
    .write_data (tag_write_data[3]),
    .read_data  (tag_read_data[3])
  );

  // MISSES AND FILLS
  logic         credit_free;
  logic         miss_busy;
  logic         fill_pending;
  logic         miss_issue;
  logic         miss_register_valid;
  logic         fill_read;
  logic         fill_ready;
  logic [127:0] fill_block;

  txc_miss_queue u_miss_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (miss_push),
    .push_format (miss_format),
    .push_banks  (miss_banks),
    .push_set    (miss_set),
    .push_tag    (miss_tag),
    .room        (miss_room),
    .busy        (miss_busy),
    .credit_free (credit_free),
    .issue       (miss_issue),
    .miss_valid  (miss_register_valid),
    .miss_addr   (miss_addr)
  );

  assign miss_valid = miss_register_valid & rst_n;
  assign fill_owed = miss_busy | fill_pending;

  txc_fill_buffer u_fill_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .miss_issue   (miss_issue),
    .credit_free  (credit_free),
    .fill_pending (fill_pending),
    .read         (fill_read),
    .read_valid   (fill_ready),
    .read_data    (fill_block)
  );

  // LATENCY FIFO
  logic   head_valid;
  entry_t head_entry;
  logic   head_pop;

  txc_latency_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .offer      (fifo_offer),
    .push       (fifo_push),
    .push_entry (fifo_entry),
    .room       (fifo_room),
    .path_empty (fifo_empty),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop)
  );

  // HEAD CONTROL
  logic [BANKS-1:0]             data_enable;
  logic [BANKS-1:0]             data_write;
  logic [BANKS-1:0][SET_BITS:0] data_address;
  logic [BANKS-1:0][127:0]      data_read_data;
  logic                         stage4_valid;
  texel_pass_t                  stage4_pass;
  logic [BANKS-1:0][127:0]      stage4_data;
  logic                         back_end_ready;

  txc_head_ctrl u_head_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fifo_empty     (fifo_empty),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_pop       (head_pop),
    .fill_ready     (fill_ready),
    .fill_read      (fill_read),
    .bypass_valid   (bypass_valid),
    .bypass_pass    (bypass_pass),
    .bypass_enable  (bypass_enable),
    .bypass_address (bypass_address),
    .stage4_free    (stage4_free),
    .data_enable    (data_enable),
    .data_write     (data_write),
    .data_address   (data_address),
    .data_read_data (data_read_data),
    .pass_valid     (stage4_valid),
    .pass_info      (stage4_pass),
    .bank_data      (stage4_data),
    .pass_ready     (back_end_ready)
  );

  // DATA BANKS
  txc_data_bank u_data_bank_0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (fill_block),
    .read_data  (data_read_data[0])
  );

  txc_data_bank u_data_bank_1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (fill_block),
    .read_data  (data_read_data[1])
  );

  txc_data_bank u_data_bank_2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (data_write[2]),
    .address    (data_address[2]),
    .write_data (fill_block),
    .read_data  (data_read_data[2])
  );

  txc_data_bank u_data_bank_3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (data_write[3]),
    .address    (data_address[3]),
    .write_data (fill_block),
    .read_data  (data_read_data[3])
  );

  // BACK END
  logic back_end_valid;

  txc_back_end #(
    .DECODERS (DECODERS)
  ) u_back_end (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pass_valid (stage4_valid),
    .pass_info  (stage4_pass),
    .bank_data  (stage4_data),
    .pass_ready (back_end_ready),
    .tex_valid  (back_end_valid),
    .tex_ready  (tex_ready),
    .tex_data   (tex_data),
    .tex_quad   (tex_quad)
  );

  assign tex_valid = back_end_valid & rst_n;

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
