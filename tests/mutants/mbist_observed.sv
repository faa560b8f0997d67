// BIST controller as the design sees it

module mbist_observed
  import assabet_pkg::*;
#(
  parameter bit MASKED = 1'b1
)
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        beat_accepted,
  input  logic        frame_start,
  input  logic        frame_active,
  input  logic        frames_in_flight,
  output logic        accept_hold,

  input  logic [17:0] front_fail,
  input  logic [1:0]  back_fail,

  output logic        bist_active,
  output logic        bist_write,
  output logic [7:0]  bist_write_addr,
  output logic [31:0] bist_write_data,
  output logic        bist_read,
  output logic [7:0]  bist_read_addr,
  output logic        bist_compare,
  output logic [31:0] bist_expect_data,
  output logic        bist_clear,

  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [19:0] fail_map,
  output logic        refused
);

  bist_bus_t bist;

  mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .beat_accepted    (beat_accepted),
    .frame_start      (frame_start),
    .frame_active     (frame_active),
    .frames_in_flight (frames_in_flight),
    .accept_hold      (accept_hold),
    .bist             (bist),
    .front_fail       (front_fail),
    .back_fail        (back_fail),
    .running          (running),
    .done             (done),
    .fail             (fail),
    .fail_map         (fail_map),
    .refused          (refused)
  );

  assign bist_active = bist.active;
  assign bist_write = bist.write;
  assign bist_write_addr = bist.write_addr;
  assign bist_read = bist.read;
  assign bist_read_addr = bist.read_addr;
  assign bist_compare = bist.compare;
  assign bist_clear = bist.clear;

  // The SRAM wrappers take the write data only with bist.write (the macro
  // ignores A_DIN while A_MEN is low) and the expected data only with
  // bist.compare, so the two words are zeroed where nothing reads them.
  // With MASKED at 0 the whole bus is compared, as the self-test needs.
  assign bist_write_data = (bist.write || !MASKED) ? bist.write_data : 32'd0;
  assign bist_expect_data = (bist.compare || !MASKED) ? bist.expect_data : 32'd0;

endmodule
