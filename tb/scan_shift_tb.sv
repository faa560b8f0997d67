// Scan shift check

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real SAMPLE_DELAY = 10.0;

  // Each chain gets 0011 repeated, then a single one whose place depends on
  // the chain, so that two crossed chains also differ.
  localparam int REPEAT_BITS = 32;
  localparam int WALK_BITS = CHAINS + 8;
  localparam int PATTERN_BITS = REPEAT_BITS + WALK_BITS;
  localparam int FLUSH_BITS = 8;
  localparam int PROGRESS_CYCLES = 500;
  localparam int REPORT_LIMIT = 4;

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

  int   chain_length [CHAINS];
  bit   chain_inverted [CHAINS];
  int   chain_errors [CHAINS];
  int   chain_compared [CHAINS];
  int   errors;

  // one bit of the sequence shifted into a chain
  function automatic logic pattern_bit(input int chain, input int position);
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (position < REPEAT_BITS) begin
      return (position % 4) >= 2;
    end
    return (position - REPEAT_BITS) == chain + 4;
  endfunction

  // Read the chain lengths and inversions traced from the netlist.
  task automatic read_chains(input string path);
    int file;
    int length;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: cannot read the chain file %s", path);
      errors++;
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d\n", length, inverted) != 2) begin
        $display("scan_shift: the chain file %s has no line for chain %0d", path, chain);
        errors++;
        length = 0;
        inverted = 0;
      end
      chain_length[chain] = length;
      chain_inverted[chain] = inverted != 0;
      if (length <= 0) begin
        $display("scan_shift: chain %0d has no flop", chain);
        errors++;
      end
    end
    $fclose(file);
  endtask

  // shift clock
  initial begin
    core_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    string path;
    int longest;
    int cycles;
    logic expected;

    errors = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      path = "chains.txt";
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      chain_compared[chain] = 0;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    cycles = longest + PATTERN_BITS + FLUSH_BITS;

    // shift mode with both resets released
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_clk = 1'b0;
    pix_tdata = 32'd0;
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    peak_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_in = 16'd0;
    $display("scan_shift: shifting %0d cycles at %0.1f ns, longest chain %0d flops",
             cycles, SHIFT_PERIOD, longest);

    // Drive each bit after the falling edge and compare scan_out shortly
    // before the next rising edge, when the bit shifted in the length of
    // the chain earlier must have arrived.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SAMPLE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] > 0 && cycle >= chain_length[chain]) begin
          expected = pattern_bit(chain, cycle - chain_length[chain]) ^ chain_inverted[chain];
          chain_compared[chain]++;
          if (scan_out[chain] !== expected) begin
            chain_errors[chain]++;
            if (chain_errors[chain] <= REPORT_LIMIT) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
      end
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d: %5d flops, %0d bits compared, %0d wrong", chain, chain_length[chain],
               chain_compared[chain], chain_errors[chain]);
      errors += chain_errors[chain];
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan_shift: %0d errors", errors);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
