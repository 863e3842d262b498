// Langres-LRC bench AXI4-Lite master

`timescale 1ns/1ps

module lrc_bench_axil
  import lrc_bench_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  real         input_delay,
  input  logic        in_reset,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready
);

  localparam int TIMEOUT_CYCLES = 4000;

  // Controls set by the runs
  logic random_timing;
  logic present_now;
  logic [31:0] random_state;

  // Records
  int ctrl_cycle;
  realtime edge_time;
  int write_accept_cycle;
  int read_accept_cycle;
  realtime write_accept_time;
  realtime read_accept_time;
  int writes;
  int reads;
  realtime bvalid_rise_time;
  realtime rvalid_rise_time;

  function automatic void seed_random(input logic [31:0] seed);
    random_state = next_random(seed ^ 32'h5EED_0005);
  endfunction

  function automatic int pause(input int limit);
    if (!random_timing) return 0;
    random_state = next_random(random_state);
    return int'(random_state % 32'(limit + 1));
  endfunction

  // Step to the next drive point of the control clock
  task automatic step();
    @(posedge clk_ctrl);
    #(input_delay);
  endtask

  function automatic logic aligned();
    real offset;
    offset = $realtime - edge_time - input_delay;
    return offset < 0.0001 && offset > -0.0001;
  endfunction

  // Carry out one write, with AW and W offered together unless timing is random
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic now, output logic [1:0] response, output logic aborted);
    int aw_wait;
    int w_wait;
    int waited;
    logic aw_done;
    logic w_done;
    if (!aligned() && !now) step();
    aborted = 1'b0;
    response = 2'bxx;
    aw_wait = pause(2);
    w_wait = pause(2);
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;

    // Offer address and data
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_wait == 0) s_axil_awvalid = 1'b1;
      if (!w_done && w_wait == 0) s_axil_wvalid = 1'b1;
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      @(posedge clk_ctrl);
      if (s_axil_awvalid && s_axil_awready) aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1'b1;
      if (aw_done && w_done) begin
        write_accept_cycle = ctrl_cycle;
        write_accept_time = $realtime;
      end
      #(input_delay);
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
      if (!rst_ctrl_n) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        lrc_bench.report_error($sformatf("axil: write to %03h not accepted", address));
        abandon();
        aborted = 1'b1;
        return;
      end
    end

    // Take the response
    repeat (pause(3)) step();
    s_axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_ctrl);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        #(input_delay);
        s_axil_bready = 1'b0;
        break;
      end
      #(input_delay);
      if (!rst_ctrl_n) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        lrc_bench.report_error($sformatf("axil: no write response from %03h", address));
        abandon();
        aborted = 1'b1;
        return;
      end
    end
    writes++;
  endtask

  // Carry out one read
  task automatic serve_read(input logic [11:0] address, input logic now, output logic [31:0] data,
                            output logic [1:0] response, output logic aborted);
    int waited;
    aborted = 1'b0;
    response = 2'bxx;
    data = 'x;
    waited = 0;
    if (!aligned() && !now) step();
    if (!now) repeat (pause(2)) step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;

    // Offer the address
    forever begin
      @(posedge clk_ctrl);
      if (s_axil_arvalid && s_axil_arready) begin
        read_accept_cycle = ctrl_cycle;
        read_accept_time = $realtime;
        #(input_delay);
        s_axil_arvalid = 1'b0;
        break;
      end
      #(input_delay);
      if (!rst_ctrl_n) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        lrc_bench.report_error($sformatf("axil: read of %03h not accepted", address));
        abandon();
        aborted = 1'b1;
        return;
      end
    end

    // Take the data
    repeat (pause(3)) step();
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_ctrl);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        #(input_delay);
        s_axil_rready = 1'b0;
        break;
      end
      #(input_delay);
      if (!rst_ctrl_n) begin
        abandon();
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        lrc_bench.report_error($sformatf("axil: no read data from %03h", address));
        abandon();
        aborted = 1'b1;
        return;
      end
    end
    reads++;
  endtask

  // Accesses wait in one queue per direction and a server process carries each out, so the
  // access code exists once however many places in the bench ask for one
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic now;
  } request_t;

  logic [$bits(request_t)-1:0] write_requests [$];
  logic [$bits(request_t)-1:0] read_requests [$];
  int write_issued;
  int write_served;
  int read_issued;
  int read_served;
  logic [34:0] write_results [0:63];
  logic [34:0] read_results [0:63];
  event write_posted;
  event read_posted;
  event write_done;
  event read_done;

  // Ask for one write and wait for its response
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output logic aborted);
    request_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.now = present_now;
    present_now = 1'b0;
    ticket = write_issued;
    write_issued++;
    write_requests.push_back(request);
    -> write_posted;
    while (write_served <= ticket) @(write_done);
    response = write_results[ticket % 64][1:0];
    aborted = write_results[ticket % 64][2];
  endtask

  // Ask for one read and wait for its data
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output logic aborted);
    request_t request;
    int ticket;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.now = present_now;
    present_now = 1'b0;
    ticket = read_issued;
    read_issued++;
    read_requests.push_back(request);
    -> read_posted;
    while (read_served <= ticket) @(read_done);
    data = read_results[ticket % 64][34:3];
    response = read_results[ticket % 64][1:0];
    aborted = read_results[ticket % 64][2];
  endtask

  initial begin
    request_t request;
    logic [1:0] response;
    logic aborted;
    write_issued = 0;
    write_served = 0;
    forever begin
      if (write_requests.size() == 0) @(write_posted);
      request = write_requests.pop_front();
      serve_write(request.address, request.data, request.strobe, request.now, response, aborted);
      write_results[write_served % 64] = {32'h0, aborted, response};
      write_served++;
      -> write_done;
    end
  end

  initial begin
    request_t request;
    logic [31:0] data;
    logic [1:0] response;
    logic aborted;
    read_issued = 0;
    read_served = 0;
    forever begin
      if (read_requests.size() == 0) @(read_posted);
      request = read_requests.pop_front();
      serve_read(request.address, request.now, data, response, aborted);
      read_results[read_served % 64] = {data, aborted, response};
      read_served++;
      -> read_done;
    end
  end

  // Drop every valid and ready, as a master does in reset
  function automatic void abandon();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endfunction

  // Note the edge that raises each response
  always @(posedge s_axil_bvalid) bvalid_rise_time = $realtime;

  always @(posedge s_axil_rvalid) rvalid_rise_time = $realtime;

  // Previous edge, for the stability rule
  logic b_held;
  logic [1:0] b_held_resp;
  logic r_held;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  initial begin
    random_timing = 1'b0;
    present_now = 1'b0;
    random_state = 32'h3C4B_5A69;
    ctrl_cycle = 0;
    edge_time = 0.0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    write_accept_time = 0.0;
    read_accept_time = 0.0;
    writes = 0;
    reads = 0;
    bvalid_rise_time = 0.0;
    rvalid_rise_time = 0.0;
    b_held = 1'b0;
    b_held_resp = '0;
    r_held = 1'b0;
    r_held_resp = '0;
    r_held_data = '0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    abandon();

    // Check that stalled responses stay put
    forever begin
      @(posedge clk_ctrl);
      ctrl_cycle++;
      edge_time = $realtime;
      if (b_held && !in_reset && (!s_axil_bvalid || s_axil_bresp != b_held_resp)) begin
        lrc_bench.report_error("axil: a stalled write response changed or fell before it was taken");
      end
      if (r_held && !in_reset && (!s_axil_rvalid || s_axil_rresp != r_held_resp || s_axil_rdata != r_held_data)) begin
        lrc_bench.report_error("axil: stalled read data changed or fell before it was taken");
      end
      b_held = s_axil_bvalid && !s_axil_bready && !in_reset;
      b_held_resp = s_axil_bresp;
      r_held = s_axil_rvalid && !s_axil_rready && !in_reset;
      r_held_resp = s_axil_rresp;
      r_held_data = s_axil_rdata;
    end
  end

endmodule
