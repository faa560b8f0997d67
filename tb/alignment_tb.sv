// Column alignment latencies

`ifdef ALIGNMENT_NETLIST
// In a flat netlist every register bit is a net of its own, named after the
// RTL register with the hierarchy flattened into an escaped identifier.
`define FRONT_BIT(NAME) dut.\u_front.``NAME``
`define PREFIX_BIT(PATH, ENTRY, BIT) dut.\u_front.``PATH``.u_row_chord.prefix[``ENTRY``][``BIT``]
`define PREFIX_WORD(PATH, ENTRY) { \
  `PREFIX_BIT(PATH, ENTRY, 15) , `PREFIX_BIT(PATH, ENTRY, 14) , `PREFIX_BIT(PATH, ENTRY, 13) , \
  `PREFIX_BIT(PATH, ENTRY, 12) , `PREFIX_BIT(PATH, ENTRY, 11) , `PREFIX_BIT(PATH, ENTRY, 10) , \
  `PREFIX_BIT(PATH, ENTRY, 9) , `PREFIX_BIT(PATH, ENTRY, 8) , `PREFIX_BIT(PATH, ENTRY, 7) , \
  `PREFIX_BIT(PATH, ENTRY, 6) , `PREFIX_BIT(PATH, ENTRY, 5) , `PREFIX_BIT(PATH, ENTRY, 4) , \
  `PREFIX_BIT(PATH, ENTRY, 3) , `PREFIX_BIT(PATH, ENTRY, 2) , `PREFIX_BIT(PATH, ENTRY, 1) , \
  `PREFIX_BIT(PATH, ENTRY, 0) }
`define ADDRESS_VALID `FRONT_BIT(u_pix_in.beat_valid)
`define ADDRESS_PAIR { \
  `FRONT_BIT(u_pix_in.beat_pair[7]) , `FRONT_BIT(u_pix_in.beat_pair[6]) , \
  `FRONT_BIT(u_pix_in.beat_pair[5]) , `FRONT_BIT(u_pix_in.beat_pair[4]) , \
  `FRONT_BIT(u_pix_in.beat_pair[3]) , `FRONT_BIT(u_pix_in.beat_pair[2]) , \
  `FRONT_BIT(u_pix_in.beat_pair[1]) , `FRONT_BIT(u_pix_in.beat_pair[0]) }
`else
`define PREFIX_WORD(PATH, ENTRY) dut.u_front.PATH.u_row_chord.prefix[ENTRY]
`define ADDRESS_VALID dut.u_front.u_pix_in.beat_valid
`define ADDRESS_PAIR dut.u_front.u_pix_in.beat_pair
`endif

// prefix[15] and prefix[16] hold the row's sums through the left and the right
// pixel of the latest pair
`define WATCH_ROW(ROW, PATH) \
  assign prefix_left[ROW] = `PREFIX_WORD(PATH, 15); \
  assign prefix_right[ROW] = `PREFIX_WORD(PATH, 16);

module alignment_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import assabet_tb_pkg::*;

  localparam int ROWS = 15;
  localparam int HISTORY = ROWS - 1;
  localparam int ARRIVING_LIMIT = 3;
  localparam int BUFFER_LIMIT = 4;
  localparam int GIVE_UP = 16;
  localparam real RESET_NS = 400.0;

  // radius 4 disk, as in the stalls case
  localparam logic [31:0] DISK_LO = 32'hCBBA_8000;
  localparam logic [31:0] DISK_HI = 32'h0000_8ABB;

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

  // watched registers: row 0 is the arriving row, row k the output of LBk
  logic [15:0] prefix_left [ROWS];
  logic [15:0] prefix_right [ROWS];
  logic        address_valid;
  logic [7:0]  address_pair;

  `WATCH_ROW(0, u_row0)
  `WATCH_ROW(1, g_lb[1].u_slice.g_chord)
  `WATCH_ROW(2, g_lb[2].u_slice.g_chord)
  `WATCH_ROW(3, g_lb[3].u_slice.g_chord)
  `WATCH_ROW(4, g_lb[4].u_slice.g_chord)
  `WATCH_ROW(5, g_lb[5].u_slice.g_chord)
  `WATCH_ROW(6, g_lb[6].u_slice.g_chord)
  `WATCH_ROW(7, g_lb[7].u_slice.g_chord)
  `WATCH_ROW(8, g_lb[8].u_slice.g_chord)
  `WATCH_ROW(9, g_lb[9].u_slice.g_chord)
  `WATCH_ROW(10, g_lb[10].u_slice.g_chord)
  `WATCH_ROW(11, g_lb[11].u_slice.g_chord)
  `WATCH_ROW(12, g_lb[12].u_slice.g_chord)
  `WATCH_ROW(13, g_lb[13].u_slice.g_chord)
  `WATCH_ROW(14, g_lb[14].u_slice.g_chord)

  assign address_valid = `ADDRESS_VALID;
  assign address_pair = `ADDRESS_PAIR;

  // run state
  real core_period;
  real ring_period;
  int failures;
  bit finished;
  longint edges;
  logic [31:0] random_state;
  logic [31:0] peak_random;

  // pixels of a beat: the left one enters prefix[15], the right one prefix[16]
  localparam int LEFT = 0;
  localparam int RIGHT = 1;

  // one expected prefix value, waiting for its row's register
  typedef struct {
    int beat;
    logic [15:0] value;
    bit known;
  } expected_t;

  expected_t pending [ROWS][2][$];
  longint accepted_at [$];
  longint loaded_at [$];
  int beat_pair [$];
  int address_waiting [$];

  // line buffer contents by pair, newest row first, as the plan chains them
  logic [23:0] history [256][HISTORY];
  bit history_known [256][HISTORY];
  logic [15:0] row_sum [ROWS];
  bit row_known [ROWS];

  // results by row and pixel
  int largest [ROWS][2];
  longint measured [ROWS][2];
  longint skipped [ROWS][2];
  bit peak_hold;
  int peak_low_left;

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
      end
      $finish(0);
    end
  endtask

  // Print the first 20 failures and count the rest, so that the run still
  // ends with the largest latencies.
  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL [%10.1f ns, edge %0d] %s", $realtime, edges, text);
      $error("alignment: %s", text);
    end
  endtask

  function automatic string row_name(input int row);
    return (row == 0) ? "arriving row" : $sformatf("LB%0d", row);
  endfunction

  function automatic string side_name(input int side);
    return (side == LEFT) ? "left" : "right";
  endfunction

  function automatic int limit_of(input int row);
    return (row == 0) ? ARRIVING_LIMIT : BUFFER_LIMIT;
  endfunction

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  // match the read address of each accepted beat
  always @(negedge core_clk) begin
    int beat;
    if (core_rst_n && address_valid === 1'b1) begin
      if (address_waiting.size() == 0) begin
        fail($sformatf("read address %0d loaded with no beat accepted", address_pair));
      end else begin
        beat = address_waiting.pop_front();
        loaded_at[beat] = edges;
        if (address_pair !== 8'(beat_pair[beat])) begin
          fail($sformatf("beat %0d: read address %0d loaded, expected pair %0d", beat, address_pair,
                         beat_pair[beat]));
        end
      end
    end
    if (address_waiting.size() > 0 && edges - accepted_at[address_waiting[0]] > GIVE_UP) begin
      fail($sformatf("beat %0d: no read address loaded %0d edges after acceptance",
                     address_waiting[0], GIVE_UP));
      void'(address_waiting.pop_front());
    end
  end

  // match each row's prefix registers against the values in order, the left
  // and the right pixel of a beat each on its own
  always @(negedge core_clk) begin
    expected_t head;
    longint since;
    int latency;
    logic [15:0] prefix;
    for (int row = 0; row < ROWS; row++) begin
      for (int side = LEFT; side <= RIGHT; side++) begin
        while (pending[row][side].size() > 0 && !pending[row][side][0].known) begin
          void'(pending[row][side].pop_front());
          skipped[row][side]++;
        end
        if (pending[row][side].size() == 0) begin
          continue;
        end
        head = pending[row][side][0];
        since = (row == 0) ? accepted_at[head.beat] : loaded_at[head.beat];
        if (since < 0) begin
          continue;
        end
        prefix = (side == LEFT) ? prefix_left[row] : prefix_right[row];
        if (prefix === head.value) begin
          latency = int'(edges - since);
          measured[row][side]++;
          if (latency > largest[row][side]) begin
            largest[row][side] = latency;
          end
          if (latency > limit_of(row)) begin
            fail($sformatf("%s: %s pixel of beat %0d (pair %0d) entered its prefix %0d cycles after its %s, limit %0d",
                           row_name(row), side_name(side), head.beat, beat_pair[head.beat], latency,
                           (row == 0) ? "acceptance" : "read address", limit_of(row)));
          end
          void'(pending[row][side].pop_front());
        end else if (edges - since > GIVE_UP) begin
          fail($sformatf("%s: %s pixel of beat %0d (pair %0d) did not enter its prefix within %0d cycles, expected 0x%04h, prefix 0x%04h",
                         row_name(row), side_name(side), head.beat, beat_pair[head.beat], GIVE_UP,
                         head.value, prefix));
          void'(pending[row][side].pop_front());
        end
      end
    end
  end

  // queue what each prefix must take for a beat accepted at the next edge
  function automatic void expect_beat(input int pair, input logic [11:0] left, input logic [11:0] right);
    int beat;
    logic [23:0] word;
    logic [15:0] low;
    logic [15:0] high;
    beat = accepted_at.size();
    accepted_at.push_back(edges + 1);
    loaded_at.push_back(-1);
    beat_pair.push_back(pair);
    address_waiting.push_back(beat);
    for (int row = 0; row < ROWS; row++) begin
      if (row == 0) begin
        word = {right, left};
      end else begin
        word = history[pair][row - 1];
      end
      if (pair == 0) begin
        row_sum[row] = 16'd0;
        row_known[row] = 1;
      end
      if (row > 0 && !history_known[pair][row - 1]) begin
        row_known[row] = 0;
      end
      low = row_sum[row] + 16'(word[11:0]);
      high = low + 16'(word[23:12]);
      row_sum[row] = high;
      pending[row][LEFT].push_back('{beat: beat, value: low, known: row_known[row]});
      pending[row][RIGHT].push_back('{beat: beat, value: high, known: row_known[row]});
    end
    for (int k = HISTORY - 1; k > 0; k--) begin
      history[pair][k] = history[pair][k - 1];
      history_known[pair][k] = history_known[pair][k - 1];
    end
    history[pair][0] = {right, left};
    history_known[pair][0] = 1;
  endfunction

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

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] reply;
    ring_packet(HEADER_WRITE, address, data, reply);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_packet(HEADER_READ, address, 32'h0, data);
  endtask

  // commit a frame size with the disk template once the core can take it
  task automatic commit_size(input int width, input int height);
    logic [31:0] status;
    int tries;
    ring_write(REG_FRAME_SIZE, {5'd0, 11'(height), 6'd0, 10'(width)});
    ring_write(REG_TEMPLATE_LO, DISK_LO);
    ring_write(REG_TEMPLATE_HI, DISK_HI);
    ring_write(REG_AREA_RATIO, area_ratio_of(DISK_LO, DISK_HI));
    ring_write(REG_THRESHOLD, 32'h0);
    tries = 0;
    ring_read(REG_STATUS, status);
    while (status[COMMIT_READY] !== 1'b1 && tries < 200) begin
      ring_read(REG_STATUS, status);
      tries++;
    end
    if (status[COMMIT_READY] !== 1'b1) begin
      fail($sformatf("COMMIT_READY never rose for %0d x %0d (STATUS 0x%03h)", width, height, status));
    end
    ring_write(REG_CONTROL, CONTROL_COMMIT);

    // The transfer lands within 4 ring_clk and 4 core_clk cycles.
    repeat (5) @(negedge ring_clk);
    repeat (5) @(negedge core_clk);
    ring_read(REG_STATUS, status);
    if (status[COMMIT_REFUSED] !== 1'b0) begin
      fail($sformatf("COMMIT of %0d x %0d was refused (STATUS 0x%03h)", width, height, status));
    end
    note($sformatf("committed %0d x %0d", width, height));
  endtask

  // peak_tready: high, or low for a span that a frame asks for
  always @(negedge core_clk) begin
    if (peak_low_left > 0) begin
      peak_low_left--;
      peak_tready = 1'b0;
    end else begin
      peak_random = next_random(peak_random);
      peak_tready = peak_hold ? 1'b0 : (peak_random[2:0] != 3'd0);
    end
  end

  // Stream one frame of random pixels from 1 to 4095, with gaps on
  // pix_tvalid. An offered beat is held until it is accepted, which at one
  // lane is in every second cycle.
  task automatic stream_frame(input int width, input int height, input int peak_low_at,
                              input int peak_low_cycles, input string name);
    int pairs;
    int beats;
    int beat;
    int gap;
    bit offered;
    logic [11:0] left;
    logic [11:0] right;
    longint first;
    longint last;
    pairs = width / 2;
    beats = pairs * height;
    beat = 0;
    gap = 0;
    offered = 0;
    while (beat < beats) begin
      @(negedge core_clk);
      if (!offered) begin
        random_state = next_random(random_state);
        if (gap > 0) begin
          gap--;
        end else if (random_state[9:0] == 10'd0) begin
          gap = 20 + int'(random_state[16:10]) % 60;
        end else if (random_state[12:10] == 3'd0) begin
          gap = int'(random_state[14:13]);
        end
        if (beat == peak_low_at) begin
          peak_low_left = peak_low_cycles;
        end
        if (gap > 0) begin
          pix_tvalid = 1'b0;
          pix_tdata = random_state;
          pix_tuser = random_state[31];
          pix_tlast = random_state[30];
          continue;
        end
        random_state = next_random(random_state);
        left = 12'(1 + random_state[15:0] % 4095);
        right = 12'(1 + random_state[31:16] % 4095);
      end
      pix_tvalid = 1'b1;
      pix_tdata = {4'd0, right, 4'd0, left};
      pix_tuser = (beat == 0);
      pix_tlast = ((beat % pairs) == pairs - 1);
      offered = 1;
      if (pix_tready === 1'b1) begin
        offered = 0;
        expect_beat(beat % pairs, left, right);
        if (beat == 0) begin
          first = edges + 1;
        end
        last = edges + 1;
        beat++;
      end
    end
    @(negedge core_clk);
    pix_tvalid = 1'b0;
    note($sformatf("%s: %0d x %0d, %0d beats accepted at edges %0d to %0d", name, width, height,
                   beats, first, last));
  endtask

  task automatic drain();
    int waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (busy && waited < 200) begin
      @(negedge core_clk);
      waited++;
      busy = address_waiting.size() > 0;
      for (int row = 0; row < ROWS; row++) begin
        busy |= pending[row][LEFT].size() > 0 || pending[row][RIGHT].size() > 0;
      end
    end
  endtask

  // print each row, then the largest latency of each rule for each pixel
  task automatic report();
    int buffers [2];
    longint buffer_count [2];
    for (int side = LEFT; side <= RIGHT; side++) begin
      buffers[side] = 0;
      buffer_count[side] = 0;
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int side = LEFT; side <= RIGHT; side++) begin
        note($sformatf("%s %s: %0d pixels measured, %0d skipped, largest latency %0d", row_name(row),
                       side_name(side), measured[row][side], skipped[row][side], largest[row][side]));
        if (measured[row][side] == 0) begin
          fail($sformatf("%s: no %s pixel was seen entering the prefix", row_name(row), side_name(side)));
        end
        if (row > 0) begin
          buffer_count[side] += measured[row][side];
          if (largest[row][side] > buffers[side]) begin
            buffers[side] = largest[row][side];
          end
        end
      end
    end
    for (int side = LEFT; side <= RIGHT; side++) begin
      $display("ALIGNMENT arriving row %s: %0d pixels, largest latency %0d cycles after acceptance, limit %0d",
               side_name(side), measured[0][side], largest[0][side], ARRIVING_LIMIT);
    end
    for (int side = LEFT; side <= RIGHT; side++) begin
      $display("ALIGNMENT line buffers %s: %0d pixels, largest latency %0d cycles after the read address, limit %0d",
               side_name(side), buffer_count[side], buffers[side], BUFFER_LIMIT);
    end
  endtask

  initial begin
    string text;
    core_period = 6.25;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period = text.atoreal();
    end
    ring_period = 50.0;
    failures = 0;
    finished = 0;
    edges = 0;
    random_state = 32'h5EED_0A11;
    peak_random = 32'h0BAD_F00D;
    peak_hold = 0;
    peak_low_left = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int side = LEFT; side <= RIGHT; side++) begin
        largest[row][side] = 0;
        measured[row][side] = 0;
        skipped[row][side] = 0;
      end
      row_sum[row] = '0;
      row_known[row] = 0;
    end
    for (int pair = 0; pair < 256; pair++) begin
      for (int k = 0; k < HISTORY; k++) begin
        history[pair][k] = '0;
        history_known[pair][k] = 0;
      end
    end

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

    note($sformatf("alignment: core_clk %0.3f ns, %0d pixel lanes", core_period, PIXEL_LANES));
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
        #(400_000.0 * real'(BEAT_CYCLES));
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    join_none

    // Let the reset synchronizers fill with ones before both resets, because
    // the back end's gated clock clears its flops only on a falling reset.
    // The design's own assertions see unknown state until then, so they are
    // switched off until the resets end.
    $assertoff;
    #(RESET_NS / 2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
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

    // narrow frames back to back
    commit_size(32, 20);
    stream_frame(32, 20, -1, 0, "narrow frame 0");
    stream_frame(32, 20, 100, 400, "narrow frame 1");

    // wide frame with peak_tready low across most of it
    commit_size(512, 18);
    stream_frame(512, 18, 300, 3000, "wide frame");

    // narrow again, over the words that the wide frame left
    commit_size(32, 18);
    peak_hold = 1;
    stream_frame(32, 18, -1, 0, "narrow frame 2");
    peak_hold = 0;

    drain();
    report();
    finish_run();
  end

endmodule
