// Four-state reset check

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and reset length of the interface
  localparam real CORE_PERIOD = 6.25;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 1.3;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RESET_CORE_CYCLES = 8;
  localparam real RESET_NS = (RESET_RING_CYCLES * RING_PERIOD > RESET_CORE_CYCLES * CORE_PERIOD)
                             ? RESET_RING_CYCLES * RING_PERIOD : RESET_CORE_CYCLES * CORE_PERIOD;

  // watch window after the release
  localparam int WATCH_CYCLES = 800;
  localparam int PACKET_DELAY = 10;
  localparam int REPORT_LIMIT = 10;

  // ID of the lane count that the build selects
  import assabet_tb_pkg::ID_VALUE;

  // ports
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
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  bit   skip_core_reset;
  bit   in_reset;
  bit   watching;
  int   errors;
  int   ring_errors;
  int   core_cycles;
  int   ring_cycles;
  int   ready_cycle;
  logic [7:0] expected_bytes [$];
  int   response_bytes;
  logic ring_in_sampled;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("xcheck: %0.2f ns: %s", $realtime, text);
    end
  endtask

  task automatic ring_fail(input string text);
    ring_errors++;
    fail(text);
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Check the core outputs between edges. During reset they must already be
  // 0, and after the release they must never be unknown.
  always @(negedge core_clk) begin
    if (in_reset && !skip_core_reset && core_cycles > 1) begin
      if (pix_tready !== 1'b0 || peak_tvalid !== 1'b0 || peak_tlast !== 1'b0) begin
        fail($sformatf("during reset pix_tready=%b peak_tvalid=%b peak_tlast=%b",
                       pix_tready, peak_tvalid, peak_tlast));
      end
    end
    if (watching) begin
      if ($isunknown(pix_tready)) begin
        fail("pix_tready is unknown");
      end
      if ($isunknown(peak_tvalid)) begin
        fail("peak_tvalid is unknown");
      end
      if ($isunknown(peak_tlast)) begin
        fail("peak_tlast is unknown");
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is unknown (%b)", scan_out));
      end
      if (peak_tvalid === 1'b1 && $isunknown(peak_tdata)) begin
        fail($sformatf("peak_tdata is unknown while valid (%h)", peak_tdata));
      end
      if (pix_tready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycles;
        $display("xcheck: pix_tready rose %0d core_clk cycles after the release", ready_cycle);
      end
    end
    core_cycles++;
  end

  always @(posedge ring_clk) begin
    ring_in_sampled <= ring_in_valid;
  end

  // check the ring outputs and collect the response
  always @(negedge ring_clk) begin
    if (in_reset && ring_cycles > 1 && ring_out_valid !== 1'b0) begin
      ring_fail($sformatf("during reset ring_out_valid=%b", ring_out_valid));
    end
    if (watching) begin
      if ($isunknown(ring_out_valid)) begin
        ring_fail("ring_out_valid is unknown");
      end else if (ring_out_valid !== ring_in_sampled) begin
        ring_fail($sformatf("ring_out_valid is %b one cycle after ring_in_valid %b",
                            ring_out_valid, ring_in_sampled));
      end
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) begin
          ring_fail($sformatf("ring_out_data is unknown while valid (%b)", ring_out_data));
        end else if (expected_bytes.size() == 0) begin
          ring_fail($sformatf("unexpected ring byte %h", ring_out_data));
        end else begin
          logic [7:0] expected;
          expected = expected_bytes.pop_front();
          if (ring_out_data !== expected) begin
            ring_fail($sformatf("ring byte %0d is %h, expected %h", response_bytes, ring_out_data, expected));
          end
          response_bytes++;
        end
      end
    end
    ring_cycles++;
  end

  // Send a read of ID served by this node and queue the forwarded bytes.
  task automatic send_id_read();
    logic [7:0] packet [6];
    packet = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    expected_bytes = '{8'h40, 8'h00, ID_VALUE[7:0], ID_VALUE[15:8], ID_VALUE[23:16], ID_VALUE[31:24]};
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  initial begin
    int packet_errors;

    skip_core_reset = $test$plusargs("no_core_reset");
    errors = 0;
    ring_errors = 0;
    core_cycles = 0;
    ring_cycles = 0;
    ready_cycle = -1;
    response_bytes = 0;
    watching = 1'b0;

    // drive every input, assert both resets
    pix_tdata = 32'd0;
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    peak_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    ring_rst_n = 1'b0;
    core_rst_n = skip_core_reset ? 1'b1 : 1'b0;
    in_reset = 1'b1;
    if (skip_core_reset) begin
      $display("xcheck: ring_rst_n asserted for %0.1f ns, core_rst_n left high", RESET_NS);
    end else begin
      $display("xcheck: both resets asserted for %0.1f ns", RESET_NS);
    end

    // Release both resets away from any clock edge, then count cycles from
    // the release.
    #(RESET_NS + 1.0);
    if (core_cycles < RESET_CORE_CYCLES || ring_cycles < RESET_RING_CYCLES) begin
      fail($sformatf("reset lasted only %0d core_clk and %0d ring_clk cycles", core_cycles, ring_cycles));
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_reset = 1'b0;
    core_cycles = 0;
    ring_cycles = 0;
    watching = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);

    // read ID over the ring
    repeat (PACKET_DELAY) @(negedge ring_clk);
    $display("xcheck: ring read of ID sent");
    packet_errors = ring_errors;
    send_id_read();
    repeat (3) @(negedge ring_clk);
    if (response_bytes == 6 && expected_bytes.size() == 0 && ring_errors == packet_errors) begin
      $display("xcheck: ring response carries ID %h", ID_VALUE);
    end else begin
      ring_fail($sformatf("ring response of %0d bytes does not carry ID", response_bytes));
    end

    // watch to the end of the window
    wait (core_cycles >= WATCH_CYCLES);
    @(posedge core_clk);
    watching = 1'b0;
    if (ready_cycle < 0) begin
      fail("pix_tready never rose");
    end
    $display("xcheck: watched %0d core_clk and %0d ring_clk cycles after the release, %0d errors",
             core_cycles, ring_cycles, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d errors", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
