// Memory BIST controller

module mbist
  import assabet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // start and pipeline state
  input  logic        start,
  input  logic        beat_accepted,
  input  logic        frame_start,
  input  logic        frame_active,
  input  logic        frames_in_flight,
  output logic        accept_hold,

  // memories
  output bist_bus_t   bist,
  input  logic [17:0] front_fail,
  input  logic [1:0]  back_fail,

  // result
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [19:0] fail_map,
  output logic        refused
);

  localparam int WORDS = 256;

  // The hold stops accept_enable one edge later and pix_tready one more edge
  // later, so a beat can still be accepted at the third edge after the start.
  localparam logic [8:0] STOP_CYCLES = 9'd3;
  localparam logic [8:0] CLEAR_CYCLES = 9'd2;
  localparam logic [8:0] DRAIN_CYCLES = 9'd4;

  localparam logic [31:0] CHECKER = 32'h5555_5555;

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic [8:0]  step;
  logic [2:0]  element;
  logic        background;

  logic        pipeline_busy;
  logic        last_step;
  logic        element_down;
  logic        element_reads;
  logic        element_writes_one;
  logic        element_reads_one;
  logic        issue_read;
  logic        issue_write;
  logic [7:0]  write_index;
  logic [7:0]  read_addr;
  logic [7:0]  write_addr;
  logic [31:0] read_pattern;
  logic [31:0] write_pattern;
  logic        compare_delayed;
  logic [31:0] expect_issued;
  logic [31:0] expect_delayed;

  assign pipeline_busy = beat_accepted || frame_start || frame_active || frames_in_flight;

  // decode the March C- element
  // (0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0)
  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_reads = (element != 3'd0);
    element_writes_one = (element == 3'd1) || (element == 3'd3);
    element_reads_one = (element == 3'd2) || (element == 3'd4);
  end

  // Reads run two words ahead of writes in the read-then-write elements, so
  // a word is written two edges after it is read, as in the pipeline.
  always_comb begin
    if ((element == 3'd0) || (element == 3'd5)) begin
      last_step = (step == 9'(WORDS - 1));
    end else begin
      last_step = (step == 9'(WORDS + 1));
    end
    issue_read = element_reads && (step < 9'(WORDS));
    if (element == 3'd0) begin
      issue_write = 1'b1;
      write_index = step[7:0];
    end else if (element == 3'd5) begin
      issue_write = 1'b0;
      write_index = step[7:0];
    end else begin
      issue_write = (step >= 9'd2);
      write_index = step[7:0] - 8'd2;
    end
    read_addr = element_down ? ~step[7:0] : step[7:0];
    write_addr = element_down ? ~write_index : write_index;
  end

  // pick solid or checkerboard data
  always_comb begin
    read_pattern = 32'd0;
    write_pattern = 32'd0;
    if (background) begin
      read_pattern = read_addr[0] ? ~CHECKER : CHECKER;
      write_pattern = write_addr[0] ? ~CHECKER : CHECKER;
    end
    if (element_reads_one) begin
      read_pattern = ~read_pattern;
    end
    if (element_writes_one) begin
      write_pattern = ~write_pattern;
    end
  end

  // step through the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 9'd0;
      element <= 3'd0;
      background <= 1'b0;
      accept_hold <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
    end else begin
      refused <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
            step <= 9'd0;
            accept_hold <= 1'b1;
          end
        end
        STOP: begin
          if (step != STOP_CYCLES - 9'd1) begin
            step <= step + 9'd1;
          end else if (pipeline_busy) begin
            state <= IDLE;
            accept_hold <= 1'b0;
            refused <= 1'b1;
          end else begin
            state <= CLEAR;
            step <= 9'd0;
            running <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        CLEAR: begin
          if (step != CLEAR_CYCLES - 9'd1) begin
            step <= step + 9'd1;
          end else begin
            state <= MARCH;
            step <= 9'd0;
            element <= 3'd0;
            background <= 1'b0;
          end
        end
        MARCH: begin
          if (!last_step) begin
            step <= step + 9'd1;
          end else begin
            step <= 9'd0;
            if (element != 3'd5) begin
              element <= element + 3'd1;
            end else if (!background) begin
              element <= 3'd0;
              background <= 1'b1;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (step != DRAIN_CYCLES - 9'd1) begin
            step <= step + 9'd1;
          end else begin
            state <= IDLE;
            step <= 9'd0;
            accept_hold <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
            fail <= ({back_fail, front_fail} != 20'd0);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the map of the last test. The ring samples it while BIST_DONE is
  // high, so it must only change when done rises.
  always_ff @(posedge clk) begin
    if ((state == DRAIN) && (step == DRAIN_CYCLES - 9'd1)) begin
      fail_map <= {back_fail, front_fail};
    end
  end

  // drive the memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
      compare_delayed <= 1'b0;
      expect_issued <= 32'd0;
      expect_delayed <= 32'd0;
    end else begin
      bist.active <= (state == CLEAR) || (state == MARCH) || (state == DRAIN)
                     || ((state == STOP) && (step == STOP_CYCLES - 9'd1) && !pipeline_busy);
      bist.clear <= (state == CLEAR);
      bist.write <= (state == MARCH) && issue_write;
      bist.write_addr <= write_addr;
      bist.write_data <= write_pattern;
      bist.read <= (state == MARCH) && issue_read;
      bist.read_addr <= read_addr;
      expect_issued <= read_pattern;
      compare_delayed <= bist.read;
      expect_delayed <= expect_issued;
      bist.compare <= compare_delayed;
      bist.expect_data <= expect_delayed;
    end
  end

endmodule
