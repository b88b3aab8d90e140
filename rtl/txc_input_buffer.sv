// Two-entry skid buffer on the request channel.
module txc_input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data
);

  // STATE
  logic         head_valid;
  logic [511:0] head_data;
  logic         spare_valid;
  logic [511:0] spare_data;

  logic accept;
  logic take;
  logic spare_valid_next;

  assign out_valid = head_valid;
  assign out_data = head_data;

  assign accept = req_valid & req_ready;
  assign take = head_valid & out_ready;

  // Spare fills while the head is held
  assign spare_valid_next = head_valid & ~take & (spare_valid | accept);

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= spare_valid | accept | (head_valid & ~take);
      spare_valid <= spare_valid_next;
      req_ready <= accept_enable & ~spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!head_valid || take) begin
      head_data <= spare_valid ? spare_data : req_data;
    end
  end

  // SPARE DATA
  // The spare is read only after a cycle in which the head was held, so it
  // loads only in such a cycle and its clock stops while requests flow.
  logic spare_load;
  logic spare_clk;

  assign spare_load = ~spare_valid & head_valid & ~take;

  txc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= req_data;
  end

endmodule
