// Core reset during a merge of end-of-frame records

module reset_merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import assabet_tb_pkg::*;

  localparam int FRAMES = 3;
  localparam int BEAT_WORDS = 1025;
  localparam int CFG_WORDS = 16;
  localparam int RECORD_WORDS = 512;
  localparam int PEAK_ENTRIES = 15;
  localparam int FIFO_ENTRIES = 16;
  localparam real RESET_NS = 200.0;
  localparam string CASE_PATH = "tests/cases/overflow";

  logic        core_clk;
  logic        core_rst_n;
  logic [31:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tready;
  logic        pix_tuser;
  logic        pix_tlast;
  logic [63:0] peak_tdata;
  logic        peak_tvalid;
  logic        peak_tready;
  logic        peak_tlast;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  assabet_ncc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .peak_tdata     (peak_tdata),
    .peak_tvalid    (peak_tvalid),
    .peak_tready    (peak_tready),
    .peak_tlast     (peak_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // run state
  real core_period;
  real ring_period;
  int failures;
  bit finished;
  longint edges;

  // case files of the model
  logic [35:0] beat_store [0:FRAMES*BEAT_WORDS-1];
  logic [39:0] cfg_store [0:CFG_WORDS-1];
  logic [67:0] expect_store [0:RECORD_WORDS-1];
  logic [64:0] model_records [$];
  int model_first [FRAMES];
  int model_count [FRAMES];

  // peak port
  bit ready_next;
  bit held_valid;
  logic [64:0] held_record;
  logic [64:0] expect_queue [$];
  int records_taken;
  longint end_seen_edge;
  bit quiet_after_reset;
  bit reset_checks;

  // frame streaming
  bit streaming;
  longint last_beat_edge;
  longint first_beat_edge;

  function automatic void note(input string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed", failures);
        $error("reset_merge: %0d checks failed", failures);
      end
      $finish(0);
    end
  endtask

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL [%10.1f ns, edge %0d] %s", $realtime, edges, text);
    if (failures >= 20) begin
      finish_run();
    end
  endtask

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  // read the overflow case and split its records by frame
  task automatic load_case();
    int records;
    int frame;
    for (int k = 0; k < FRAMES; k++) begin
      beat_store[k * BEAT_WORDS] = '1;
      $readmemh($sformatf("%s/beats%0d.hex", CASE_PATH, k), beat_store, k * BEAT_WORDS);
      if (beat_store[k * BEAT_WORDS] != 36'd1024) begin
        fail($sformatf("%s/beats%0d.hex does not hold 1024 beats", CASE_PATH, k));
      end
    end
    cfg_store[0] = '1;
    $readmemh({CASE_PATH, "/cfg0.hex"}, cfg_store);
    expect_store[0] = '1;
    $readmemh({CASE_PATH, "/expect.hex"}, expect_store);
    records = int'(expect_store[0]);
    if (records >= RECORD_WORDS || cfg_store[0] >= 40'(CFG_WORDS)) begin
      fail($sformatf("cannot read the case files in %s", CASE_PATH));
      finish_run();
    end
    frame = 0;
    model_first[0] = 0;
    for (int k = 0; k < FRAMES; k++) begin
      model_count[k] = 0;
    end
    for (int r = 1; r <= records && frame < FRAMES; r++) begin
      model_records.push_back(expect_store[r][64:0]);
      model_count[frame]++;
      if (expect_store[r][64]) begin
        frame++;
        if (frame < FRAMES) begin
          model_first[frame] = model_records.size();
        end
      end
    end
    for (int k = 0; k < FRAMES; k++) begin
      note($sformatf("overflow frame %0d: %0d peaks in the model", k, model_count[k] - 1));
    end
  endtask

  function automatic logic [64:0] model_record(input int slot, input int index);
    return model_records[model_first[slot] + index];
  endfunction

  // model records of one frame under a frame number, taken as they come
  task automatic expect_free(input int slot, input int number);
    logic [64:0] record;
    for (int i = 0; i < model_count[slot]; i++) begin
      record = model_record(slot, i);
      record[63:48] = 16'(number);
      expect_queue.push_back(record);
    end
  endtask

  // What the FIFO holds after frames that arrive while peak_tready stays low
  // (interface, section "Records"): a peak enters below 15 entries in use, an
  // end-of-frame record below 16, and otherwise merges into the newest entry.
  task automatic expect_held(input int first_slot, input int count, input int first_number);
    logic [64:0] held [$];
    logic [64:0] newest;
    logic [64:0] record;
    int slot;
    int used;
    int entered;
    int dropped;
    int sum;
    int frames;
    used = 0;
    for (int f = 0; f < count; f++) begin
      slot = (first_slot + f) % FRAMES;
      entered = 0;
      dropped = 0;
      for (int i = 0; i < model_count[slot] - 1; i++) begin
        if (used < PEAK_ENTRIES) begin
          record = model_record(slot, i);
          record[63:48] = 16'(first_number + f);
          held.push_back(record);
          used++;
          entered++;
        end else begin
          dropped++;
        end
      end
      record = model_record(slot, model_count[slot] - 1);
      if (used < FIFO_ENTRIES) begin
        held.push_back({1'b1, 16'(first_number + f), 16'(entered), 16'(dropped), 8'd1, 5'd0,
                        loss_of(16'(dropped), 8'd1), record[1:0]});
        used++;
      end else begin
        newest = held[held.size() - 1];
        sum = int'(newest[47:32]) + entered;
        newest[47:32] = (sum > 65535) ? 16'hFFFF : 16'(sum);
        sum = int'(newest[31:16]) + dropped;
        newest[31:16] = (sum > 65535) ? 16'hFFFF : 16'(sum);
        frames = int'(newest[15:8]) + 1;
        newest[15:8] = (frames > 255) ? 8'hFF : 8'(frames);
        newest[63:48] = 16'(first_number + f);
        newest[2] = 1'b1;
        newest[1:0] = newest[1:0] | record[1:0];
        held[held.size() - 1] = newest;
      end
    end
    foreach (held[i]) begin
      expect_queue.push_back(held[i]);
    end
  endtask

  // peak port and reset checks, on the falling edge
  always @(negedge core_clk) begin
    logic [64:0] expected;
    peak_tready = ready_next;
    if (core_rst_n === 1'b0) begin
      if (reset_checks && (pix_tready !== 1'b0 || peak_tvalid !== 1'b0 || peak_tlast !== 1'b0)) begin
        fail($sformatf("in core reset pix_tready=%b peak_tvalid=%b peak_tlast=%b", pix_tready,
                       peak_tvalid, peak_tlast));
      end
      held_valid = 0;
    end else if (!finished && edges > 0) begin
      if (quiet_after_reset && peak_tvalid !== 1'b0) begin
        fail($sformatf("peak_tvalid is high after the core reset before a new frame started: %s",
                       record_text({peak_tlast, peak_tdata})));
        quiet_after_reset = 0;
      end
      if (held_valid && (peak_tvalid !== 1'b1 || {peak_tlast, peak_tdata} !== held_record)) begin
        fail($sformatf("record changed while peak_tready was low: %s became %s", record_text(held_record),
                       record_text({peak_tlast, peak_tdata})));
      end
      if (peak_tvalid === 1'b1 && peak_tready) begin
        records_taken++;
        if (peak_tlast === 1'b1 && end_seen_edge < 0) begin
          end_seen_edge = edges;
        end
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected record %s", record_text({peak_tlast, peak_tdata})));
        end else begin
          expected = expect_queue.pop_front();
          if ({peak_tlast, peak_tdata} !== expected) begin
            fail($sformatf("expected %s, got %s", record_text(expected),
                           record_text({peak_tlast, peak_tdata})));
          end
        end
      end
      held_valid = (peak_tvalid === 1'b1) && !peak_tready;
      held_record = {peak_tlast, peak_tdata};
    end
  end

  // drive the ring on the falling edge and read back what the node forwards
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] reply);
    logic [7:0] bytes [6];
    logic [7:0] seen [6];
    bytes = '{header, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int i = 0; i <= 6; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        seen[i - 1] = ring_out_data;
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring byte %0d of a packet to 0x%02h was not forwarded", i - 1, address));
        end
      end
      ring_in_valid = (i < 6);
      ring_in_data = (i < 6) ? bytes[i] : 8'h00;
    end
    reply = {seen[5], seen[4], seen[3], seen[2]};
  endtask

  task automatic commit_case();
    logic [39:0] word;
    logic [31:0] reply;
    logic [31:0] status;
    int tries;
    for (int i = 1; i <= int'(cfg_store[0]); i++) begin
      word = cfg_store[i];
      ring_packet(HEADER_WRITE, word[39:32], word[31:0], reply);
    end
    tries = 0;
    ring_packet(HEADER_READ, REG_STATUS, 32'h0, status);
    while (status[COMMIT_READY] !== 1'b1 && tries < 100) begin
      ring_packet(HEADER_READ, REG_STATUS, 32'h0, status);
      tries++;
    end
    ring_packet(HEADER_WRITE, REG_CONTROL, CONTROL_COMMIT, reply);

    // The transfer lands within 4 ring_clk and 4 core_clk cycles.
    repeat (5) @(negedge ring_clk);
    repeat (5) @(negedge core_clk);
    ring_packet(HEADER_READ, REG_STATUS, 32'h0, status);
    if (status[COMMIT_REFUSED] !== 1'b0) begin
      fail($sformatf("COMMIT of the overflow settings was refused (STATUS 0x%03h)", status));
    end
    note("overflow settings committed");
  endtask

  // Stream one frame of the case at full rate. With stop_after > 0 the
  // stream ends after that many beats, for a reset in the middle of a frame.
  task automatic stream_frame(input int slot, input int stop_after);
    logic [35:0] word;
    int count;
    int index;
    count = int'(beat_store[slot * BEAT_WORDS]);
    if (stop_after > 0) begin
      count = stop_after;
    end
    index = 0;
    streaming = 1;
    while (index < count && core_rst_n) begin
      @(negedge core_clk);
      word = beat_store[slot * BEAT_WORDS + 1 + index];
      pix_tvalid = 1'b1;
      pix_tdata = word[31:0];
      pix_tuser = word[32];
      pix_tlast = word[33];
      if (pix_tready === 1'b1) begin
        if (index == 0) begin
          first_beat_edge = edges + 1;
          quiet_after_reset = 0;
        end
        last_beat_edge = edges + 1;
        index++;
      end
    end
    @(negedge core_clk);
    pix_tvalid = 1'b0;
    streaming = 0;
  endtask

  task automatic wait_edge(input longint edge_number);
    while (edges < edge_number) begin
      @(negedge core_clk);
    end
  endtask

  // assert core_rst_n 1 ns after the falling edge that follows edge_number
  task automatic core_reset(input longint edge_number);
    real released;
    real bound;
    wait_edge(edge_number);
    #1;
    core_rst_n = 1'b0;
    quiet_after_reset = 1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    released = $realtime;
    bound = 12.0 * core_period + 6.0 * ring_period;
    while (pix_tready !== 1'b1 && $realtime - released < 4.0 * bound) begin
      @(negedge core_clk);
    end
    if (pix_tready !== 1'b1) begin
      fail("pix_tready did not rise after the core reset");
    end
  endtask

  task automatic collect(input int quiet, input string what);
    int still;
    int size;
    still = 0;
    size = expect_queue.size();
    while (still < quiet) begin
      @(negedge core_clk);
      if (expect_queue.size() != size) begin
        size = expect_queue.size();
        still = 0;
      end else begin
        still++;
      end
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("%s: %0d records missing, the next is %s", what, expect_queue.size(),
                     record_text(expect_queue[0])));
      expect_queue.delete();
    end
  endtask

  // One trial: three frames under a low peak_tready, so that the FIFO fills
  // with the first frame and the next two end-of-frame records merge, then a
  // core reset at an offset from the last beat, two held frames and a drain.
  task automatic trial(input int offset, input int settle, input string what);
    int taken;
    ready_next = 0;
    stream_frame(0, 0);
    stream_frame(1, 0);
    if (offset < 0) begin
      stream_frame(2, 1024 + offset);
      core_reset(last_beat_edge);
    end else begin
      stream_frame(2, 0);
      core_reset(last_beat_edge + longint'(offset));
    end

    // nothing may come out of the FIFO that the reset emptied
    repeat (64) @(negedge core_clk);
    taken = records_taken;
    expect_held(0, 2, 0);
    stream_frame(0, 0);
    stream_frame(1, 0);
    wait_edge(last_beat_edge + longint'(settle));
    ready_next = 1;
    collect(100, what);
    note($sformatf("%s: %0d records after the reset, as the model and the FIFO rules give", what,
                   records_taken - taken));
  endtask

  initial begin
    string text;
    int latency;
    int settle;
    core_period = 6.25;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period = text.atoreal();
    end
    ring_period = 50.0;
    failures = 0;
    finished = 0;
    edges = 0;
    ready_next = 1;
    held_valid = 0;
    held_record = '0;
    records_taken = 0;
    end_seen_edge = -1;
    quiet_after_reset = 0;
    reset_checks = 0;
    streaming = 0;
    last_beat_edge = 0;
    first_beat_edge = 0;

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    pix_tdata = 32'h0;
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    peak_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    note($sformatf("reset_merge: core_clk %0.3f ns", core_period));
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #11.7;
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end

      // the limit of two lanes, scaled by the cycles a beat takes
      begin
        #(1_500_000.0 * real'(BEAT_CYCLES));
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    join_none

    load_case();

    // Let the reset synchronizers fill with ones before both resets, because
    // the back end's gated clock clears its flops only on a falling reset.
    // The design's own assertions see unknown state until then in a
    // four-state simulator, so they are switched off until the resets end.
    $assertoff;
    #(RESET_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(2.0 * RESET_NS);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
    $asserton;
    while (pix_tready !== 1'b1) begin
      @(negedge core_clk);
    end
    repeat (4) @(negedge ring_clk);
    note("bring-up done");
    reset_checks = 1;
    commit_case();

    // Time an end-of-frame record from the last beat to the port, so that
    // the resets land around its merge whatever the back end's latency.
    expect_free(0, 0);
    stream_frame(0, 0);
    collect(200, "first frame");
    if (end_seen_edge < 0) begin
      fail("first frame: no end-of-frame record, so the resets cannot be placed");
      finish_run();
    end
    latency = int'(end_seen_edge - last_beat_edge);
    note($sformatf("first frame: end-of-frame record taken %0d edges after the last beat", latency));
    settle = 2 * latency + 200;

    // a reset in the middle of the third frame, after the first merge
    trial(-512, settle, "reset 512 beats before the end of the third frame");

    // resets on each edge around the second merge
    for (int offset = latency - 8; offset <= latency + 1; offset++) begin
      trial(offset, settle, $sformatf("reset %0d edges after the last beat", offset));
    end

    // a last frame with peak_tready high
    expect_free(2, 2);
    stream_frame(2, 0);
    collect(200, "last frame");
    note($sformatf("last frame: %0d records taken in all", records_taken));
    finish_run();
  end

endmodule
