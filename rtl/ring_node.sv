// Register ring node

module ring_node
  import assabet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ring bytes
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // register file towards the crossings
  output cfg_t        shadow,
  output logic        commit_write,
  output logic        bist_start_write,

  // status, already in the ring domain
  input  logic        commit_ready,
  input  logic        core_ready,
  input  logic        frame_active,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [19:0] bist_fail_map,
  input  logic        commit_refused,
  input  logic        bist_refused,
  input  logic        line_error,
  input  logic        frame_error
);

  // map the registers
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_BIST_FAIL_MAP = 8'h03;
  localparam logic [7:0] ADDR_FRAME_SIZE    = 8'h10;
  localparam logic [7:0] ADDR_TEMPLATE_LO   = 8'h11;
  localparam logic [7:0] ADDR_TEMPLATE_HI   = 8'h12;
  localparam logic [7:0] ADDR_AREA_RATIO    = 8'h13;
  localparam logic [7:0] ADDR_GAIN          = 8'h14;
  localparam logic [7:0] ADDR_VAR_FLOOR     = 8'h15;
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h16;

  // the one-lane derivative has an ID of its own
  localparam logic [31:0] ID_VALUE = (LANES == 1) ? 32'h4E43_1102 : 32'h4E43_0102;

  logic [2:0]  byte_index;
  logic        served;
  logic        write_packet;
  logic [7:0]  address;
  logic [31:0] read_value;
  logic [23:0] write_value;

  logic        header_byte;
  logic        header_served;
  logic [7:0]  header_out;
  logic [7:0]  forward_byte;
  logic        write_strobe;
  logic [31:0] write_data;
  logic [31:0] register_value;
  logic [31:0] template_lo;
  logic [31:0] template_hi;
  logic [9:0]  status;
  logic        clear_flags;

  logic        commit_refused_flag;
  logic        bist_refused_flag;
  logic        line_error_flag;
  logic        frame_error_flag;

  assign header_byte = (byte_index == 3'd0);

  // decode the header
  assign header_served = !ring_in_data[6] && (ring_in_data[4:0] == 5'd0);

  always_comb begin
    header_out = ring_in_data;
    if (!ring_in_data[6]) begin
      if (ring_in_data[4:0] != 5'd0) begin
        header_out[4:0] = ring_in_data[4:0] - 5'd1;
      end else begin
        header_out[6] = 1'b1;
      end
    end
  end

  // choose the forwarded byte
  always_comb begin
    forward_byte = ring_in_data;
    if (header_byte) begin
      forward_byte = header_out;
    end else if (served && !write_packet && (byte_index >= 3'd2)) begin
      forward_byte = read_value[7:0];
    end
  end

  // count bytes, abort on a gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 3'd0;
    end else if (!ring_in_valid || (byte_index == 3'd5)) begin
      byte_index <= 3'd0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // forward with one cycle of latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= forward_byte;
    end
  end

  // capture the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      write_packet <= 1'b0;
      address <= 8'd0;
    end else if (ring_in_valid) begin
      if (header_byte) begin
        served <= header_served;
        write_packet <= ring_in_data[7];
      end
      if (byte_index == 3'd1) begin
        address <= ring_in_data;
      end
    end
  end

  // sample the read value at byte 1 and shift it out
  always_ff @(posedge clk) begin
    if (ring_in_valid && (byte_index == 3'd1)) begin
      read_value <= register_value;
    end else if (ring_in_valid && (byte_index >= 3'd2)) begin
      read_value <= {8'd0, read_value[31:8]};
    end
  end

  // collect write data
  always_ff @(posedge clk) begin
    if (ring_in_valid && (byte_index >= 3'd2) && (byte_index <= 3'd4)) begin
      write_value <= {ring_in_data, write_value[23:8]};
    end
  end

  assign write_strobe = ring_in_valid && (byte_index == 3'd5) && served && write_packet;
  assign write_data = {ring_in_data, write_value};

  // decode the control bits
  assign commit_write = write_strobe && (address == ADDR_CONTROL) && write_data[0];
  assign bist_start_write = write_strobe && (address == ADDR_CONTROL) && write_data[1];
  assign clear_flags = write_strobe && (address == ADDR_CONTROL) && write_data[2];

  // write the shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= CFG_DEFAULT;
    end else if (write_strobe) begin
      case (address)
        ADDR_FRAME_SIZE: begin
          shadow.width <= write_data[9:0];
          shadow.height <= write_data[26:16];
        end
        ADDR_TEMPLATE_LO: begin
          for (int row = 0; row < 8; row++) begin
            shadow.half_width[row] <= write_data[4*row +: 3];
            shadow.row_enable[row] <= write_data[4*row + 3];
          end
        end
        ADDR_TEMPLATE_HI: begin
          for (int row = 8; row < 15; row++) begin
            shadow.half_width[row] <= write_data[4*(row-8) +: 3];
            shadow.row_enable[row] <= write_data[4*(row-8) + 3];
          end
        end
        ADDR_AREA_RATIO: shadow.area_ratio <= write_data[15:0];
        ADDR_GAIN:       shadow.gain <= write_data[15:0];
        ADDR_VAR_FLOOR:  shadow.var_floor <= write_data;
        ADDR_THRESHOLD:  shadow.threshold <= write_data[15:0];
        default: ;
      endcase
    end
  end

  // set and clear the sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_refused_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
      line_error_flag <= 1'b0;
      frame_error_flag <= 1'b0;
    end else begin
      commit_refused_flag <= (commit_refused_flag && !clear_flags) || commit_refused;
      bist_refused_flag <= (bist_refused_flag && !clear_flags) || bist_refused;
      line_error_flag <= (line_error_flag && !clear_flags) || line_error;
      frame_error_flag <= (frame_error_flag && !clear_flags) || frame_error;
    end
  end

  // assemble read values
  always_comb begin
    template_lo = 32'd0;
    template_hi = 32'd0;
    for (int row = 0; row < 8; row++) begin
      template_lo[4*row +: 4] = {shadow.row_enable[row], shadow.half_width[row]};
    end
    for (int row = 8; row < 15; row++) begin
      template_hi[4*(row-8) +: 4] = {shadow.row_enable[row], shadow.half_width[row]};
    end
  end

  // show events in the cycle they arrive
  assign status = {frame_error_flag || frame_error, line_error_flag || line_error,
                   commit_refused_flag, bist_refused_flag || bist_refused,
                   bist_fail, bist_done, bist_running, frame_active, core_ready, commit_ready};

  always_comb begin
    case (ring_in_data)
      ADDR_ID:            register_value = ID_VALUE;
      ADDR_STATUS:        register_value = {22'd0, status};
      ADDR_BIST_FAIL_MAP: register_value = {12'd0, bist_fail_map};
      ADDR_FRAME_SIZE:    register_value = {5'd0, shadow.height, 6'd0, shadow.width};
      ADDR_TEMPLATE_LO:   register_value = template_lo;
      ADDR_TEMPLATE_HI:   register_value = template_hi;
      ADDR_AREA_RATIO:    register_value = {16'd0, shadow.area_ratio};
      ADDR_GAIN:          register_value = {16'd0, shadow.gain};
      ADDR_VAR_FLOOR:     register_value = shadow.var_floor;
      ADDR_THRESHOLD:     register_value = {16'd0, shadow.threshold};
      default:            register_value = 32'd0;
    endcase
  end

  // check that nothing leaves in reset
  always_ff @(posedge clk) begin
    assert (rst_n || !ring_out_valid)
      else $error("ring_node: ring_out_valid high during ring reset");
  end

endmodule
