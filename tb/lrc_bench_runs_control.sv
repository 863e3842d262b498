// Langres-LRC bench register and reset runs

`timescale 1ns/1ps

module lrc_bench_runs_control;
  import lrc_bench_pkg::*;

  // Profile 7 serves the reset runs as scratch table space
  localparam int SCRATCH = 32 * 7;
  localparam int SCRATCH_WORDS = 24;

  int scan_seen_running;

  task automatic control_step(input int cycles);
    repeat (cycles) begin
      @(posedge lrc_bench.clk_core);
      #(lrc_bench.period_ns * 0.25);
    end
  endtask

  // Read both halves of a table word
  task automatic read_word(input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    lrc_bench.register_read(table_address(word, 0), low, RESP_OKAY);
    lrc_bench.register_read(table_address(word, 1), high, RESP_OKAY);
    value = {high, low};
  endtask

  task automatic expect_word(input int word, input logic [63:0] expected, input string what);
    logic [63:0] value;
    read_word(word, value);
    if (value != expected) begin
      lrc_bench.report_error($sformatf("%s: table word %0d reads %016h, expected %016h", what, word, value, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response,
                                 input string what);
    logic [31:0] value;
    lrc_bench.register_read(address, value, response);
    if (value != expected) begin
      lrc_bench.report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  function automatic logic [63:0] model_word(input int word);
    return lrc_bench.table_model[word / 32][64 * (word % 32) +: 64];
  endfunction

  function automatic void set_model_word(input int word, input logic [63:0] value);
    lrc_bench.table_model[word / 32][64 * (word % 32) +: 64] = value;
    lrc_bench.valid_model[word / 32] = 1'b0;
  endfunction

  function automatic logic [63:0] random_word();
    return {lrc_bench.host_draw(), lrc_bench.host_draw()};
  endfunction

  // Commit, and count how often the first poll finds the scan running
  task automatic commit_watched(input int profile, input logic expected);
    logic [31:0] value;
    lrc_bench.register_write(REG_COMMIT, 32'(profile), 4'h1, RESP_OKAY);
    lrc_bench.register_read(REG_COMMIT, value, RESP_OKAY);
    if (value[8]) scan_seen_running++;
    lrc_bench.commit_wait(profile, expected);
  endtask

  // Queue an encode that must fail on an invalid profile, with a one-beat stripe
  function automatic int queue_invalid_encode(input int profile);
    lrc_bench_pkg::job_t job;
    job = lrc_bench.make_job(make_descriptor(ENCODE_SOURCES, ENCODE_TARGETS, profile, 1'b0, 16'(lrc_bench.host_draw())),
                             lrc_bench.host_draw());
    job.allowed = 8'h01 << STATUS_PROFILE;
    lrc_bench.queue_short_job(job);
    return int'(job.job);
  endfunction

  // Queue an encode on a profile with a full stripe
  function automatic void queue_encode(input int profile);
    lrc_bench.queue_job(lrc_bench.make_job(make_descriptor(ENCODE_SOURCES, ENCODE_TARGETS, profile, 1'b0,
                                                           16'(lrc_bench.host_draw())), lrc_bench.host_draw()), 1'b1);
  endfunction

  // Lower and upper halves of table words, staging and strobes
  task automatic table_halves();
    int word;
    logic [63:0] old;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] e;
    word = 32 * 5 + 30;
    old = model_word(word);
    a = lrc_bench.host_draw();
    b = lrc_bench.host_draw();
    c = lrc_bench.host_draw();
    e = lrc_bench.host_draw();

    // Stage the lower half, which a read never shows
    lrc_bench.register_write(table_address(word, 0), a, 4'hF, RESP_OKAY);
    expect_word(word, old, "lower half staged only");

    // Write the word with the upper half, then reuse the staging register
    lrc_bench.register_write(table_address(word, 1), b, 4'hF, RESP_OKAY);
    set_model_word(word, {b, a});
    expect_word(word, {b, a}, "both halves written");
    lrc_bench.register_write(table_address(word + 1, 1), c, 4'hF, RESP_OKAY);
    set_model_word(word + 1, {c, a});
    expect_word(word + 1, {c, a}, "upper half after a reused staging register");

    // Refuse partial strobes without effect
    lrc_bench.register_write(table_address(word, 0), ~a, 4'h7, RESP_SLVERR);
    lrc_bench.register_write(table_address(word, 1), ~b, 4'h0, RESP_SLVERR);
    lrc_bench.register_write(table_address(word, 1), ~b, 4'hE, RESP_SLVERR);
    expect_word(word, {b, a}, "after writes with partial strobes");
    lrc_bench.register_write(table_address(word, 1), e, 4'hF, RESP_OKAY);
    set_model_word(word, {e, a});
    expect_word(word, {e, a}, "staging register kept through refused writes");

    // Check that address bits 1:0 are ignored
    expect_register(table_address(word, 1) + 12'h3, e, RESP_OKAY, "table read with address bits 1:0 set");

    // Read back the ignored upper bits that profile 1 carries
    expect_word(32 * 1 + 1, model_word(32 * 1 + 1), "odd word with bits 63:32 filled");
    lrc_bench.note("table halves, staging and strobes checked");
  endtask

  // Register map rules and SLVERR cases
  task automatic register_map();
    logic [31:0] valid;
    expect_register(REG_ID, ID_VALUE, RESP_OKAY, "ID");
    lrc_bench.register_write(REG_ID, 32'h0, 4'hF, RESP_OKAY);
    expect_register(REG_ID, ID_VALUE, RESP_OKAY, "ID after a write");
    expect_register(REG_ID + 12'h2, ID_VALUE, RESP_OKAY, "ID with address bits 1:0 set");
    expect_register(REG_STATUS, 32'h0, RESP_OKAY, "STATUS");
    lrc_bench.register_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    expect_register(REG_STATUS, 32'h0, RESP_OKAY, "STATUS after a write");
    valid = {24'h0, lrc_bench.valid_model};
    expect_register(REG_PROFILE_VALID, valid, RESP_OKAY, "PROFILE_VALID");
    lrc_bench.register_write(REG_PROFILE_VALID, ~valid, 4'hF, RESP_OKAY);
    expect_register(REG_PROFILE_VALID, valid, RESP_OKAY, "PROFILE_VALID after a write");

    // Unmapped addresses
    for (int i = 0; i < 5; i++) begin
      expect_register(unmapped(i), 32'h0, RESP_SLVERR, "unmapped address");
      lrc_bench.register_write(unmapped(i), 32'h1234_5678, 4'hF, RESP_SLVERR);
    end
    expect_register(REG_PROFILE_VALID, valid, RESP_OKAY, "PROFILE_VALID after unmapped writes");
    lrc_bench.note("register map and SLVERR cases checked");
  endtask

  function automatic logic [11:0] unmapped(input int index);
    case (index)
      0: return 12'h010;
      1: return 12'h014;
      2: return 12'h400;
      3: return 12'h7FC;
      default: return 12'h7FF;
    endcase
  endfunction

  // A refused write keeps a valid profile valid, a served one clears it
  task automatic valid_bit_rules();
    logic [63:0] value;
    logic [31:0] commit_value;
    value = model_word(32 * 0 + 4);
    lrc_bench.register_write(table_address(4, 1), value[63:32], 4'h3, RESP_SLVERR);
    expect_register(REG_PROFILE_VALID, {24'h0, lrc_bench.valid_model}, RESP_OKAY, "valid bits after a refused table write");
    lrc_bench.table_write(4, value);
    expect_register(REG_PROFILE_VALID, {24'h0, lrc_bench.valid_model}, RESP_OKAY, "valid bits after a table write");
    if (lrc_bench.valid_model[0]) lrc_bench.report_error("bench model kept profile 0 valid after a write");

    // A COMMIT write without strobe bit 0 is refused and starts nothing
    lrc_bench.register_read(REG_COMMIT, commit_value, RESP_OKAY);
    lrc_bench.register_write(REG_COMMIT, 32'h0, 4'hE, RESP_SLVERR);
    control_step(100);
    expect_register(REG_PROFILE_VALID, {24'h0, lrc_bench.valid_model}, RESP_OKAY, "valid bits after a refused COMMIT");
    expect_register(REG_COMMIT, commit_value, RESP_OKAY, "COMMIT after a refused COMMIT");
    commit_watched(0, 1'b1);

    // Two commits back to back run in order
    lrc_bench.table_write(32 * 2 + 31, model_word(32 * 2 + 31));
    lrc_bench.table_write(32 * 0 + 31, model_word(32 * 0 + 31));
    lrc_bench.register_write(REG_COMMIT, 32'd2, 4'h1, RESP_OKAY);
    lrc_bench.register_write(REG_COMMIT, 32'd0, 4'h1, RESP_OKAY);
    lrc_bench.commit_wait(0, 1'b1);
    lrc_bench.valid_model[2] = 1'b1;
    expect_register(REG_PROFILE_VALID, {24'h0, lrc_bench.valid_model}, RESP_OKAY, "valid bits after two commits in a row");
    lrc_bench.note("valid bit rules checked");
  endtask

  // A table write during a commit scan leaves the profile invalid
  task automatic write_during_scan(input int profile, input int row, input int delay);
    logic [63:0] value;
    int word;
    word = 32 * profile + 2 * row;
    value = model_word(word);
    lrc_bench.register_write(table_address(word, 0), value[31:0], 4'hF, RESP_OKAY);
    lrc_bench.register_write(REG_COMMIT, 32'(profile), 4'h1, RESP_OKAY);
    lrc_bench.ctrl_step(delay);
    lrc_bench.register_write(table_address(word, 1), value[63:32], 4'hF, RESP_OKAY);
    lrc_bench.valid_model[profile] = 1'b0;
    lrc_bench.commit_wait(profile, 1'b0);
    lrc_bench.note($sformatf("write to row %0d of profile %0d during its commit scan left it invalid", row, profile));
  endtask

  task automatic scan_collisions();
    // Replace the malformed profile 3 with a good one
    lrc_bench.load_profile(3, matrix_to_words(make_matrix(12'h0FC, 8'h03, 8'h05)));

    // Check a write to another profile during a scan changes nothing
    lrc_bench.register_write(REG_COMMIT, 32'd3, 4'h1, RESP_OKAY);
    lrc_bench.table_write(SCRATCH, random_word());
    lrc_bench.commit_wait(3, 1'b1);

    for (int delay = 0; delay < 3; delay++) begin
      write_during_scan(3, (delay == 0) ? 14 : 2 * delay, delay);
      commit_watched(3, 1'b1);
    end

    // Cancel a commit that waits behind another profile's scan
    lrc_bench.table_write(32 * 1 + 28, model_word(32 * 1 + 28));
    lrc_bench.table_write(32 * 3 + 28, model_word(32 * 3 + 28));
    lrc_bench.register_write(REG_COMMIT, 32'd1, 4'h1, RESP_OKAY);
    lrc_bench.register_write(REG_COMMIT, 32'd3, 4'h1, RESP_OKAY);
    lrc_bench.table_write(32 * 3 + 28, model_word(32 * 3 + 28));
    lrc_bench.commit_wait(3, 1'b0);
    lrc_bench.valid_model[1] = 1'b1;
    expect_register(REG_PROFILE_VALID, {24'h0, lrc_bench.valid_model}, RESP_OKAY, "valid bits after a queued commit was cancelled");
    commit_watched(3, 1'b1);
    lrc_bench.note("write to a profile with its commit queued left it invalid");
  endtask

  // Rewrite a profile while its descriptors wait in the queue
  task automatic rewrite_queued();
    lrc_bench_pkg::job_t job;
    int held [0:1];
    lrc_bench.wait_idle(20000);
    lrc_bench.source.beat_budget = 0;
    queue_encode(1);
    queue_encode(0);
    for (int i = 0; i < 2; i++) begin
      job = lrc_bench.make_job(make_descriptor(ENCODE_SOURCES, ENCODE_TARGETS, 1, 1'b0, 16'(lrc_bench.host_draw())),
                               lrc_bench.host_draw());
      job.allowed = 8'h01 << STATUS_PROFILE;
      lrc_bench.queue_job(job, 1'b1);
    end

    // The first two descriptors hold both coefficient sets, the others wait
    control_step(800);
    lrc_bench.table_write(32 * 1 + 30, model_word(32 * 1 + 30) ^ 64'h0000_0000_0000_0100);
    lrc_bench.source.beat_budget = -1;
    lrc_bench.wait_idle(20000);
    commit_watched(1, 1'b1);
    queue_encode(1);
    lrc_bench.wait_idle(20000);
    lrc_bench.note("rewrite of a profile with queued descriptors checked");
  endtask

  // Rewrite a profile while one of its stripes streams
  task automatic rewrite_in_flight();
    lrc_bench_pkg::job_t job;
    int first;
    lrc_bench.wait_idle(20000);
    first = lrc_bench.job_count;
    queue_encode(1);
    queue_encode(0);
    job = lrc_bench.make_job(make_descriptor(ENCODE_SOURCES, ENCODE_TARGETS, 1, 1'b0, 16'(lrc_bench.host_draw())),
                             lrc_bench.host_draw());
    job.allowed = 8'h01 << STATUS_PROFILE;
    lrc_bench.queue_job(job, 1'b1);
    while (lrc_bench.source.job_beats[first % MAX_JOBS] < 300) control_step(1);
    lrc_bench.table_write(32 * 1 + 30, model_word(32 * 1 + 30) ^ 64'h0000_0000_0000_0100);
    if (lrc_bench.source.job_beats[first % MAX_JOBS] >= STRIPE_BEATS) begin
      lrc_bench.report_error("stripe ended before the rewrite of its profile");
    end
    lrc_bench.wait_idle(20000);
    commit_watched(1, 1'b1);
    queue_encode(1);
    lrc_bench.wait_idle(20000);
    lrc_bench.note("rewrite of a profile under a streaming stripe checked");
  endtask

  // Profiles that must fail their commit or were never committed
  task automatic own_profiles();
    matrix_t matrix;
    profile_t words;

    // Load a profile without committing it
    words = matrix_to_words(make_matrix(12'h5A5, 8'h03, 8'h05));
    lrc_bench.load_profile(7, words);
    void'(queue_invalid_encode(7));
    queue_encode(0);
    lrc_bench.wait_idle(20000);
    commit_watched(7, 1'b1);
    queue_encode(7);
    lrc_bench.queue_job(lrc_bench.random_job(7, 100, 3), 1'b1);
    lrc_bench.wait_idle(20000);

    // Row 12 with seven ones, row 13 with five
    matrix = make_matrix(12'h03F, 8'h02, 8'h04);
    matrix[8 * (12 * 12 + 6) +: 8] = 8'h01;
    matrix[8 * (12 * 13 + 6) +: 8] = 8'h00;
    lrc_bench.load_profile(6, matrix_to_words(matrix));
    commit_watched(6, 1'b0);

    // A 2 on the diagonal
    matrix = make_matrix(12'h03F, 8'h02, 8'h04);
    matrix[8 * (12 * 3 + 3) +: 8] = 8'h02;
    lrc_bench.load_profile(6, matrix_to_words(matrix));
    commit_watched(6, 1'b0);
    void'(queue_invalid_encode(6));
    queue_encode(0);
    lrc_bench.wait_idle(20000);
    lrc_bench.note("uncommitted and malformed profiles checked");
  endtask

  task automatic run_profiles();
    lrc_bench.watchdog_cycles = 400000;
    scan_seen_running = 0;
    lrc_bench.run_case_file("tests/cases/profiles.mem", 1'b1, 0);
    table_halves();
    register_map();
    valid_bit_rules();
    scan_collisions();
    rewrite_queued();
    rewrite_in_flight();
    own_profiles();
    lrc_bench.note($sformatf("COMMIT bit 8 seen set on %0d first polls", scan_seen_running));
    if (scan_seen_running == 0) lrc_bench.report_error("COMMIT bit 8 never read as set right after a commit started");
  endtask

  // Resets

  function automatic string reset_name(input logic core, input logic ctrl);
    string name;
    name = "control";
    if (core) name = ctrl ? "core and control" : "core";
    return name;
  endfunction

  function automatic string access_name(input int access);
    string name;
    name = "read";
    if (access == 1) name = "write";
    return name;
  endfunction

  // Check a table access that a reset met, and that nothing is replayed after it
  task automatic check_access(input logic write, input int word, input logic [63:0] previous, input logic [63:0] fresh,
                              input logic [1:0] response, input logic aborted, input logic [31:0] data, input string what);
    logic [63:0] after;
    logic [63:0] other_value;
    read_word(word, after);
    if (write) begin
      if (!aborted && response == RESP_OKAY && after != fresh) begin
        lrc_bench.report_error($sformatf("%s: write answered OKAY but word %0d reads %016h, written %016h", what, word, after, fresh));
      end
      if (after != previous && after != fresh) begin
        lrc_bench.report_error($sformatf("%s: word %0d reads %016h, neither %016h before nor %016h written", what, word, after,
                                         previous, fresh));
      end
    end else begin
      if (!aborted && response == RESP_OKAY && data != previous[63:32]) begin
        lrc_bench.report_error($sformatf("%s: read answered %08h, word holds %08h", what, data, previous[63:32]));
      end
      if (!aborted && response == RESP_SLVERR && data != 32'h0) begin
        lrc_bench.report_error($sformatf("%s: SLVERR read returned %08h, not 0", what, data));
      end
      if (after != previous) lrc_bench.report_error($sformatf("%s: a read changed word %0d", what, word));
    end
    if (!aborted && response != RESP_OKAY && response != RESP_SLVERR) begin
      lrc_bench.report_error($sformatf("%s: response %0d", what, response));
    end
    set_model_word(word, after);

    // Check that the next write lands once and the met access is not replayed
    other_value = random_word();
    lrc_bench.table_write(SCRATCH + SCRATCH_WORDS - 1, other_value);
    expect_word(SCRATCH + SCRATCH_WORDS - 1, other_value, {what, ", next write"});
    expect_word(word, after, {what, ", word read again"});
  endtask

  // One reset episode: optional traffic, optional table access, reset, first-cycle accesses, checks
  task automatic reset_episode(input logic core, input logic ctrl, input int length, input real phase,
                               input int access, input int lead, input int jobs, input int settle, input logic recover);
    string what;
    int word;
    int first;
    int edges;
    logic [63:0] previous;
    logic [63:0] fresh;
    logic [1:0] response;
    logic aborted;
    logic access_done;
    logic [31:0] data;
    logic [1:0] id_response;
    logic id_aborted;
    logic [31:0] id_data;
    what = $sformatf("%s reset of %0d cycles, access %0d at lead %0d", reset_name(core, ctrl), length, access, lead);
    word = SCRATCH + (lead % 16);
    previous = model_word(word);
    fresh = random_word();
    response = 2'b00;
    aborted = 1'b0;
    data = '0;

    // Run traffic up to the reset
    if (jobs > 0) begin
      if (!lrc_bench.valid_model[0]) lrc_bench.commit(0, 1'b1);
      for (int i = 0; i < jobs; i++) lrc_bench.queue_job(lrc_bench.random_job(0, 60, 3), 1'b1);
      control_step(settle);
    end
    if (access == 1) lrc_bench.register_write(table_address(word, 0), fresh[31:0], 4'hF, RESP_OKAY);

    // Start the access, then assert the reset a number of core cycles into it
    lrc_bench.ctrl_step(1);
    access_done = 1'b1;
    if (access != 0) begin
      access_done = 1'b0;
      fork
        begin
          if (access == 1) lrc_bench.axil.write(table_address(word, 1), fresh[63:32], 4'hF, response, aborted);
          else lrc_bench.axil.read(table_address(word, 1), data, response, aborted);
          access_done = 1'b1;
        end
      join_none
    end
    #(lrc_bench.period_ns * (real'(lead) + phase));
    lrc_bench.assert_resets(core, ctrl);

    // Offer a descriptor and its stripe all through the core reset
    first = -1;
    if (core) first = queue_invalid_encode(0);
    if (core && !ctrl && access == 0 && length >= 24) begin
      #(lrc_bench.period_ns * 6.0);
      expect_register(REG_STATUS, 32'h1, RESP_OKAY, "STATUS during a core reset");
      expect_register(REG_PROFILE_VALID, 32'h0, RESP_SLVERR, "PROFILE_VALID during a core reset");
      lrc_bench.register_write(REG_PROFILE_VALID, 32'h0, 4'hF, RESP_SLVERR);
      while ($realtime < lrc_bench.core_fall_time + lrc_bench.period_ns * real'(length)) #(lrc_bench.period_ns * 0.25);
    end else begin
      #(lrc_bench.period_ns * real'(length));
    end
    lrc_bench.release_resets();

    // Access the control port in its first cycle after the reset
    if (ctrl) begin
      if (!access_done) lrc_bench.report_error({what, ": access not abandoned by the control reset"});
      lrc_bench.axil.present_now = 1'b1;
      lrc_bench.axil.read(REG_ID, id_data, id_response, id_aborted);
      edges = lrc_bench.ctrl_edges_since_release(lrc_bench.axil.read_accept_time);
      if (id_aborted || id_response != RESP_OKAY || id_data != ID_VALUE) begin
        lrc_bench.report_error($sformatf("%s: first ID read answered %0d with %08h", what, id_response, id_data));
      end
      if (edges > 5) lrc_bench.report_error($sformatf("%s: arready rose only at control edge %0d after release", what, edges - 1));
    end else if (core && access == 0) begin
      lrc_bench.axil.read(REG_PROFILE_VALID, id_data, id_response, id_aborted);
      if (id_data != 32'h0) lrc_bench.report_error($sformatf("%s: PROFILE_VALID reads %08h after a core reset", what, id_data));
    end
    while (!access_done) control_step(1);
    lrc_bench.wait_reset_done();
    if (access != 0) check_access(access == 1, word, previous, fresh, response, aborted, data, what);

    // Check the core ports took the transfers offered from the first cycle
    if (core) begin
      while (lrc_bench.descriptor.entries.size() != 0 || lrc_bench.desc_valid) control_step(1);
      edges = int'(lrc_bench.descriptor.accept_cycle[first % MAX_JOBS] - lrc_bench.release_cycle) + 1;
      if (edges > 5) lrc_bench.report_error($sformatf("%s: first descriptor taken at core edge %0d after release", what, edges));
      lrc_bench.ctrl_step(5);
      expect_register(REG_STATUS, 32'h0, RESP_OKAY, {what, ", STATUS after"});
      expect_register(REG_COMMIT, 32'h0, RESP_OKAY, {what, ", COMMIT after"});
      expect_register(REG_PROFILE_VALID, 32'h0, RESP_OKAY, {what, ", PROFILE_VALID after"});
    end

    // Run good traffic again, committing the profile after a core reset
    if (recover) begin
      if (!lrc_bench.valid_model[0]) begin
        control_step(50);
        lrc_bench.commit(0, 1'b1);
      end
      for (int i = 0; i < 2; i++) lrc_bench.queue_job(lrc_bench.random_job(0, 60, 3), 1'b1);
      lrc_bench.wait_idle(30000);
    end
  endtask

  // A commit scan continues through a control reset and stops at a core reset
  task automatic commit_across_resets();
    logic [31:0] value;
    int polls;
    lrc_bench.load_profile(2, matrix_to_words(make_matrix(12'h1C7, 8'h03, 8'h09)));
    lrc_bench.register_write(REG_COMMIT, 32'd2, 4'h1, RESP_OKAY);
    lrc_bench.pulse_resets(1'b0, 1'b1, 16);
    lrc_bench.wait_reset_done();
    lrc_bench.valid_model[2] = 1'b1;
    lrc_bench.commit_wait(2, 1'b1);

    lrc_bench.table_write(32 * 2, model_word(32 * 2));
    lrc_bench.register_write(REG_COMMIT, 32'd2, 4'h1, RESP_OKAY);
    lrc_bench.pulse_resets(1'b1, 1'b0, 16);
    lrc_bench.wait_reset_done();
    control_step(20);
    expect_register(REG_COMMIT, 32'h0, RESP_OKAY, "COMMIT after a core reset stopped a scan");
    expect_register(REG_PROFILE_VALID, 32'h0, RESP_OKAY, "PROFILE_VALID after a core reset stopped a scan");
    lrc_bench.note("commit scans across resets checked");
  endtask

  // The staging register keeps its value through a core reset and is cleared by a control reset
  task automatic staging_across_resets();
    logic [31:0] low;
    logic [31:0] high;
    low = lrc_bench.host_draw();
    high = lrc_bench.host_draw();
    lrc_bench.register_write(table_address(SCRATCH + 20, 0), low, 4'hF, RESP_OKAY);
    lrc_bench.pulse_resets(1'b1, 1'b0, 16);
    lrc_bench.wait_reset_done();
    lrc_bench.register_write(table_address(SCRATCH + 20, 1), high, 4'hF, RESP_OKAY);
    set_model_word(SCRATCH + 20, {high, low});
    expect_word(SCRATCH + 20, {high, low}, "staging kept through a core reset");

    lrc_bench.register_write(table_address(SCRATCH + 21, 0), ~low, 4'hF, RESP_OKAY);
    lrc_bench.pulse_resets(1'b0, 1'b1, 16);
    lrc_bench.wait_reset_done();
    lrc_bench.register_write(table_address(SCRATCH + 21, 1), ~high, 4'hF, RESP_OKAY);
    set_model_word(SCRATCH + 21, {~high, 32'h0});
    expect_word(SCRATCH + 21, {~high, 32'h0}, "staging cleared by a control reset");
    lrc_bench.note("staging register across resets checked");
  endtask

  // Acknowledge against a core reset
  //
  // An access waiting on the handshake answers OKAY when the core's
  // acknowledge reaches the control domain in the same control cycle as the
  // core reset. Every output comes from a flip-flop, so the cycle that decides
  // the response is the control cycle before the edge that raises the response
  // valid, at time E in an access without a reset, and the acknowledge is
  // registered at the edge that opens that cycle, E - 2 core periods. The core
  // reset is asserted asynchronously at the pin. The control domain registers
  // it at the first control edge after the fall, and the core clears its end
  // of the handshake, the acknowledge with it, at the first core edge after
  // the fall. A fall at E - (k + 0.5) core periods is therefore seen after the
  // decision for k = 0 and 1, at the same edge as the acknowledge for k = 2,
  // and from k = 3 the core drops the acknowledge before the control domain
  // registers it. The access answers OKAY for k up to 2 and SLVERR from 3.
  localparam int ACK_WORD = SCRATCH + 22;
  localparam int ACK_LAST_OKAY = 2;

  function automatic realtime response_rise(input logic write);
    return write ? lrc_bench.axil.bvalid_rise_time : lrc_bench.axil.rvalid_rise_time;
  endfunction

  // Trial -1 has no reset and times the response, trial k drops the core reset at E - (k + 0.5) periods
  task automatic ack_reset_sweep(input logic write);
    realtime start;
    realtime latency;
    realtime rise;
    logic [1:0] response;
    logic [1:0] expected;
    logic [31:0] data;
    logic aborted;
    logic done;
    logic [63:0] previous;
    logic [63:0] fresh;
    logic [63:0] after;
    string outcomes;
    string what;
    int trials;
    latency = 0.0;
    trials = 0;
    outcomes = "";
    for (int k = -1; k < trials; k++) begin
      what = (k < 0) ? $sformatf("table %s without a reset", access_name(write))
                     : $sformatf("core reset %0d.5 cycles before a table %s's response", k, access_name(write));
      previous = model_word(ACK_WORD);
      fresh = random_word();

      // Stage the lower half, then start the access on the upper half
      if (write) lrc_bench.register_write(table_address(ACK_WORD, 0), fresh[31:0], 4'hF, RESP_OKAY);
      lrc_bench.ctrl_step(1);
      start = $realtime;
      done = 1'b0;
      fork
        begin
          if (write) lrc_bench.axil.write(table_address(ACK_WORD, 1), fresh[63:32], 4'hF, response, aborted);
          else lrc_bench.axil.read(table_address(ACK_WORD, 1), data, response, aborted);
          if (aborted) lrc_bench.report_error({what, ": access abandoned"});
          done = 1'b1;
        end
      join_none

      // Drop the core reset for the minimum length
      if (k >= 0) begin
        #(start + latency - (real'(k) + 0.5) * lrc_bench.period_ns - $realtime);
        lrc_bench.assert_resets(1'b1, 1'b0);
        #(lrc_bench.period_ns * 16.0);
        lrc_bench.release_resets();
      end
      while (!done) control_step(1);
      if (k >= 0) begin
        lrc_bench.wait_reset_done();
        lrc_bench.ctrl_step(4);
      end
      rise = response_rise(write);

      // Time the access without a reset
      if (k < 0) begin
        latency = rise - start;
        trials = int'($floor(latency / lrc_bench.period_ns - 0.5)) + 1;
        if (trials > 16) trials = 16;
        if (trials <= ACK_LAST_OKAY + 2) lrc_bench.report_error($sformatf("%s: response after only %0.1f ns", what, latency));
        lrc_bench.note($sformatf("%s: response valid rises %0.1f ns after the access starts", what, latency));
      end

      // Check the response, its edge and the word
      expected = (k <= ACK_LAST_OKAY) ? RESP_OKAY : RESP_SLVERR;
      if (k >= 0) outcomes = {outcomes, (response == RESP_OKAY) ? "O" : (response == RESP_SLVERR) ? "S" : "?"};
      if (response != expected) begin
        lrc_bench.report_error($sformatf("%s: answered %0d, expected %0d", what, response, expected));
      end
      if (response == RESP_OKAY && (rise - start - latency > 0.001 || start + latency - rise > 0.001)) begin
        lrc_bench.report_error($sformatf("%s: OKAY rose %0.1f ns after the start, %0.1f ns without a reset", what,
                                         rise - start, latency));
      end
      read_word(ACK_WORD, after);
      if (write) begin
        if (response == RESP_OKAY && after != fresh) begin
          lrc_bench.report_error($sformatf("%s: OKAY but the word reads %016h, written %016h", what, after, fresh));
        end
        if (after != previous && after != fresh) begin
          lrc_bench.report_error($sformatf("%s: word reads %016h, neither %016h nor %016h", what, after, previous, fresh));
        end
      end else begin
        if (response == RESP_OKAY && data != previous[63:32]) begin
          lrc_bench.report_error($sformatf("%s: OKAY with %08h, the word holds %08h", what, data, previous[63:32]));
        end
        if (response == RESP_SLVERR && data != 32'h0) begin
          lrc_bench.report_error($sformatf("%s: SLVERR with %08h, not 0", what, data));
        end
        if (after != previous) lrc_bench.report_error($sformatf("%s: a read changed the word", what));
      end
      set_model_word(ACK_WORD, after);
    end
    lrc_bench.note($sformatf("core reset swept over a table %s's acknowledge, responses from the latest fall: %s",
                             access_name(write), outcomes));
  endtask

  task automatic run_resets();
    logic core;
    logic ctrl;
    int kind;
    lrc_bench.watchdog_cycles = 600000;
    lrc_bench.owed_check = 1'b0;

    // Load the profiles and the scratch words
    lrc_bench.load_profile(0, matrix_to_words(make_matrix(12'h03F, 8'h02, 8'h04)));
    lrc_bench.commit(0, 1'b1);
    for (int word = SCRATCH; word < SCRATCH + SCRATCH_WORDS; word++) lrc_bench.table_write(word, random_word());

    // Reset in each cycle of a table write and a table read, at the minimum length
    for (int access = 1; access <= 2; access++) begin
      for (kind = 0; kind < 3; kind++) begin
        core = (kind != 1);
        ctrl = (kind != 0);
        for (int lead = 0; lead < 16; lead++) reset_episode(core, ctrl, 16, 0.0, access, lead, 0, 0, lead == 15);
        lrc_bench.note($sformatf("%s reset swept over a table %s", reset_name(core, ctrl), access_name(access)));
      end
    end

    // Sweep the core reset across the cycle in which the control side sees the acknowledge
    ack_reset_sweep(1'b1);
    ack_reset_sweep(1'b0);

    // Reset in mid-traffic, each alone and both together
    for (kind = 0; kind < 3; kind++) begin
      lrc_bench.source.valid_percent = 80;
      lrc_bench.scoreboard.sink.ready_percent = 70;
      lrc_bench.scoreboard.completion.ready_percent = 70;
      reset_episode(kind != 1, kind != 0, (kind == 0) ? 24 : 16, 0.3, 0, 0, 4, 1500, 1'b1);
      lrc_bench.note($sformatf("mid-traffic %s reset checked", reset_name(kind != 1, kind != 0)));
    end

    commit_across_resets();
    staging_across_resets();

    // Reset from random start states
    for (int i = 0; i < 6; i++) begin
      kind = int'(lrc_bench.host_draw() % 3);
      lrc_bench.source.valid_percent = 50 + int'(lrc_bench.host_draw() % 50);
      lrc_bench.scoreboard.sink.ready_percent = 40 + int'(lrc_bench.host_draw() % 60);
      reset_episode(kind != 1, kind != 0, 16 + int'(lrc_bench.host_draw() % 25), real'(lrc_bench.host_draw() % 90) / 100.0 + 0.05,
                    int'(lrc_bench.host_draw() % 3), int'(lrc_bench.host_draw() % 16), 3,
                    200 + int'(lrc_bench.host_draw() % 2500), 1'b1);
      lrc_bench.note($sformatf("random start %0d checked", i));
    end
    lrc_bench.source.valid_percent = 100;
    lrc_bench.scoreboard.sink.ready_percent = 100;
    lrc_bench.scoreboard.completion.ready_percent = 100;
  endtask

  // Second-review cases
  task automatic run_review();
    int first;
    int statuses [0:63];
    int offsets [0:63];
    int count;
    int successes;
    int failures;
    logic [63:0] row15 [0:1];
    lrc_bench_pkg::job_t job;
    lrc_bench.watchdog_cycles = 400000;
    lrc_bench.owed_check = 1'b0;
    lrc_bench.load_profile(0, matrix_to_words(make_matrix(12'h03F, 8'h02, 8'h04)));
    lrc_bench.commit(0, 1'b1);

    // Case 1: pairing after an extra, a duplicated first and an early broken shard
    lrc_bench.streams.queue_faulty(EXTRA_REPEATED);
    lrc_bench.streams.queue_good(2);
    lrc_bench.streams.queue_faulty(DUPLICATED_FIRST);
    lrc_bench.streams.queue_good(2);
    lrc_bench.streams.queue_faulty(FIRST_SHARD_CHANGE);
    lrc_bench.streams.queue_good(2);
    lrc_bench.wait_idle(30000);
    lrc_bench.note("case 1: stripes after broken shards paired with their descriptors");

    // Case 2: fifteen sources, stripe consumed
    lrc_bench.queue_job(lrc_bench.make_job(make_descriptor(16'hFFFE, 16'h0001, 0, 1'b1, 16'hC0DE), lrc_bench.host_draw()), 1'b1);
    lrc_bench.streams.queue_good(2);
    lrc_bench.wait_idle(30000);
    lrc_bench.note("case 2: a 15-source descriptor consumed its stripe");

    // Case 3: a write to row 14 during a commit scan, then writes during a solve's load
    write_during_scan(0, 14, 0);
    lrc_bench.commit(0, 1'b1);
    row15[0] = model_word(30);
    row15[1] = row15[0] ^ 64'h0000_0000_0000_0700;
    count = 0;
    for (int offset = -8; offset <= 56; offset += 2) begin
      job = lrc_bench.make_job(make_descriptor(ENCODE_SOURCES, ENCODE_TARGETS, 0, 1'b0, 16'(offset + 100)), lrc_bench.host_draw());
      job.allowed = (8'h01 << STATUS_SUCCESS) | (8'h01 << STATUS_PROFILE);
      lrc_bench.register_write(table_address(30, 0), row15[(count + 1) % 2][31:0], 4'hF, RESP_OKAY);
      lrc_bench.ctrl_step(1);
      first = int'(lrc_bench.core_cycle) + 8;
      lrc_bench.queue_descriptor(job, 32'(first));
      lrc_bench.queue_shards(job, lrc_bench.next_stripe_bit(), 1'b1, '0);
      while (int'(lrc_bench.core_cycle) < first + offset) #(lrc_bench.period_ns * 0.5);
      lrc_bench.register_write(table_address(30, 1), row15[(count + 1) % 2][63:32], 4'hF, RESP_OKAY);
      set_model_word(30, row15[(count + 1) % 2]);
      lrc_bench.wait_idle(20000);
      statuses[count] = int'(lrc_bench.scoreboard.status_of[job.job % MAX_JOBS]);
      offsets[count] = offset;
      count++;
      lrc_bench.commit(0, 1'b1);
    end

    // Check the outcome changes once, from failure to success, as the write moves later
    successes = 0;
    failures = 0;
    for (int i = 0; i < count; i++) begin
      if (statuses[i] == 0) successes++;
      else failures++;
      if (i > 0 && statuses[i - 1] == 0 && statuses[i] != 0) begin
        lrc_bench.report_error($sformatf("case 3: write at offset %0d failed the solve after one at offset %0d did not",
                                         offsets[i], offsets[i - 1]));
      end
    end
    lrc_bench.note($sformatf("case 3: %0d solves failed by the write, %0d ran on the old rows", failures, successes));
    if (successes == 0 || failures == 0) lrc_bench.report_error("case 3: the write sweep missed the solve's load");

    // Case 4: every input is driven at its budget after the edge and outputs move only on edges
    lrc_bench.note($sformatf("case 4: inputs driven %0.2f ns (core) and %0.2f ns (control) after the edge, outputs checked on edges",
                             lrc_bench.core_delay, lrc_bench.ctrl_delay));
  endtask

  // Start the selected run
  initial begin
    @(lrc_bench.run_start);
    if (lrc_bench.test_name == "profiles") begin
      run_profiles();
      lrc_bench.run_finished = 1'b1;
    end
  end

  initial begin
    @(lrc_bench.run_start);
    if (lrc_bench.test_name == "resets") begin
      run_resets();
      lrc_bench.run_finished = 1'b1;
    end
  end

  initial begin
    @(lrc_bench.run_start);
    if (lrc_bench.test_name == "review") begin
      run_review();
      lrc_bench.run_finished = 1'b1;
    end
  end

endmodule
