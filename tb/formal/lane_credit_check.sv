// Lane FIFO credit check

module lane_credit_check (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic [511:0] s_axis_tdata,
  input logic [4:0]   s_axis_tuser,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic [127:0] desc_data,
  input logic         desc_valid,
  input logic         m_axis_tready,
  input logic         cpl_ready
);

  localparam logic [4:0] MINIMUM_RESET = 5'd16;

  lrc_engine dut (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (1'b1),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (m_axis_tready),
    .cpl_data       (),
    .cpl_valid      (),
    .cpl_ready      (cpl_ready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  // Start in reset and hold every core reset for its minimum length
  logic       start = 1'b1;
  logic       armed = 1'b0;
  logic [4:0] low_edges = 5'd0;

  always_ff @(posedge clk_core) begin
    start <= 1'b0;
    armed <= armed || low_edges == MINIMUM_RESET;
    if (rst_core_n) begin
      low_edges <= 5'd0;
    end else if (low_edges != MINIMUM_RESET) begin
      low_edges <= low_edges + 5'd1;
    end
  end

  always_comb begin
    if (start) assume (!rst_core_n);
    if (rst_core_n && low_edges != 5'd0) assume (low_edges == MINIMUM_RESET);
  end

  // Count each partition's credits: the counter, beats on their way, beats queued, credits on their way back
  logic [5:0] credits [4];
  logic       settled [4];

  assign credits[0] = 6'(dut.u_scheduler.credit_q) + 6'(dut.u_ingress.fill_valid) + 6'(dut.u_fill_edge0.slice_fill_valid)
                      + 6'(dut.u_slice0.fill_valid_q) + 6'(dut.u_slice0.u_fifo.count) + 6'(dut.u_slice0.fill_credit)
                      + 6'(dut.u_fill_edge0.credit);
  assign credits[1] = 6'(dut.u_scheduler.credit_q) + 6'(dut.u_ingress.fill_valid) + 6'(dut.u_fill_channel1.slice_fill_valid)
                      + 6'(dut.u_slice1.fill_valid_q) + 6'(dut.u_slice1.u_fifo.count) + 6'(dut.u_slice1.fill_credit)
                      + 6'(dut.u_fill_channel1.credit);
  assign credits[2] = 6'(dut.u_scheduler.credit_q) + 6'(dut.u_ingress.fill_valid) + 6'(dut.u_fill_edge2.slice_fill_valid)
                      + 6'(dut.u_slice2.fill_valid_q) + 6'(dut.u_slice2.u_fifo.count) + 6'(dut.u_slice2.fill_credit)
                      + 6'(dut.u_fill_edge2.credit);
  assign credits[3] = 6'(dut.u_scheduler.credit_q) + 6'(dut.u_ingress.fill_valid) + 6'(dut.u_fill_channel3.slice_fill_valid)
                      + 6'(dut.u_slice3.fill_valid_q) + 6'(dut.u_slice3.u_fifo.count) + 6'(dut.u_slice3.fill_credit)
                      + 6'(dut.u_fill_channel3.credit);

  assign settled[0] = dut.core_rst_n && dut.slice_rst_n[0] && dut.u_slice0.rst_n_q;
  assign settled[1] = dut.core_rst_n && dut.slice_rst_n[1] && dut.u_slice1.rst_n_q;
  assign settled[2] = dut.core_rst_n && dut.slice_rst_n[2] && dut.u_slice2.rst_n_q;
  assign settled[3] = dut.core_rst_n && dut.slice_rst_n[3] && dut.u_slice3.rst_n_q;

  // Check that no beat reaches a full lane FIFO once the first reset has cleared the engine
  always_comb begin
    assert (low_edges <= MINIMUM_RESET);
    if (armed) begin
      assert (!(dut.u_slice0.u_fifo.push && dut.u_slice0.u_fifo.full));
      assert (!(dut.u_slice1.u_fifo.push && dut.u_slice1.u_fifo.full));
      assert (!(dut.u_slice2.u_fifo.push && dut.u_slice2.u_fifo.full));
      assert (!(dut.u_slice3.u_fifo.push && dut.u_slice3.u_fifo.full));
      for (int s = 0; s < 4; s++) begin
        if (settled[s]) assert (credits[s] <= 6'd8);
      end
    end
  end

endmodule
