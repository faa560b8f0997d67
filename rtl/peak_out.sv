// Peak FIFO and output port

module peak_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_peak,
  input  logic        in_end_of_frame,
  input  logic [15:0] in_frame,
  input  logic        in_bank,
  input  logic [1:0]  in_flags,
  input  logic [15:0] in_x_position,
  input  logic [15:0] in_y_position,
  input  logic [15:0] in_score,

  output logic [63:0] peak_tdata,
  output logic        peak_tvalid,
  input  logic        peak_tready,
  output logic        peak_tlast,

  output logic        frame_done,
  output logic        frame_done_bank,
  output logic        busy_next
);

  // The 16 entries are split into a store next to the fit and a short
  // queue at the east pins, so that peak_tready only reaches the queue.
  // The store sends records against credits, one for each queue entry,
  // which return one cycle after a record is taken. A credit goes round
  // in four cycles (pop, hop, take, return), so four entries give one
  // record a cycle.
  localparam int FIFO_ENTRIES  = 16;
  localparam int QUEUE_ENTRIES = 4;
  localparam int SKID_ENTRIES  = QUEUE_ENTRIES - 1;
  localparam int STORE_ENTRIES = FIFO_ENTRIES - QUEUE_ENTRIES;

  // register the hop from the fit
  logic        p0_peak;
  logic        p0_end_of_frame;
  logic [15:0] p0_frame;
  logic        p0_bank;
  logic [1:0]  p0_flags;
  logic [15:0] p0_x_position;
  logic [15:0] p0_y_position;
  logic [15:0] p0_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_peak         <= 1'b0;
      p0_end_of_frame <= 1'b0;
    end else begin
      p0_peak         <= in_peak;
      p0_end_of_frame <= in_end_of_frame;
    end
  end

  always_ff @(posedge clk) begin
    p0_frame      <= in_frame;
    p0_bank       <= in_bank;
    p0_flags      <= in_flags;
    p0_x_position <= in_x_position;
    p0_y_position <= in_y_position;
    p0_score      <= in_score;
  end

  // Count a taken record as in use until its credit returns, one cycle
  // after the take.
  logic [3:0] store_count;
  logic [3:0] store_count_next;
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       taken;
  logic [4:0] used;
  logic       peak_enter;
  logic       peak_drop;
  logic       end_enter;
  logic       merge;
  logic       store_write;
  logic       pop;

  assign used        = 5'(store_count) + 5'(QUEUE_ENTRIES) - 5'(credits);
  assign peak_enter  = p0_peak && (used < 5'(FIFO_ENTRIES - 1));
  assign peak_drop   = p0_peak && !(used < 5'(FIFO_ENTRIES - 1));
  assign end_enter   = p0_end_of_frame && (used < 5'(FIFO_ENTRIES));
  assign merge       = p0_end_of_frame && !(used < 5'(FIFO_ENTRIES));
  assign store_write = peak_enter || end_enter;
  assign pop         = (store_count != 4'd0) && (credits != 3'd0);

  assign store_count_next = store_count + 4'(store_write) - 4'(pop);
  assign credits_next     = credits - 3'(pop) + 3'(taken);

  // count the frame's peaks
  logic [15:0] entered;
  logic [15:0] dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entered <= '0;
      dropped <= '0;
    end else if (p0_end_of_frame) begin
      entered <= '0;
      dropped <= '0;
    end else begin
      if (peak_enter && entered != 16'hffff) begin
        entered <= entered + 16'd1;
      end
      if (peak_drop && dropped != 16'hffff) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // pack the records
  logic [15:0] newest_entered;
  logic [15:0] newest_dropped;
  logic [7:0]  newest_frames;
  logic [1:0]  newest_flags;

  logic [16:0] sum_entered;
  logic [16:0] sum_dropped;
  logic [8:0]  sum_frames;
  logic [15:0] merged_entered;
  logic [15:0] merged_dropped;
  logic [7:0]  merged_frames;
  logic [1:0]  merged_flags;
  logic [63:0] record;

  assign sum_entered    = {1'b0, newest_entered} + {1'b0, entered};
  assign sum_dropped    = {1'b0, newest_dropped} + {1'b0, dropped};
  assign sum_frames     = {1'b0, newest_frames} + 9'd1;
  assign merged_entered = sum_entered[16] ? 16'hffff : sum_entered[15:0];
  assign merged_dropped = sum_dropped[16] ? 16'hffff : sum_dropped[15:0];
  assign merged_frames  = sum_frames[8] ? 8'hff : sum_frames[7:0];
  assign merged_flags   = newest_flags | p0_flags;

  // Bit 2 of an end-of-frame record, LOSS, is set when the record counts
  // dropped peaks or stands for more than one frame. A merged record
  // stands for at least two frames, so its LOSS is always set.
  always_comb begin
    if (merge) begin
      record = {p0_frame, merged_entered, merged_dropped, merged_frames, 5'd0, 1'b1, merged_flags};
    end else if (p0_end_of_frame) begin
      record = {p0_frame, entered, dropped, 8'd1, 5'd0, dropped != 16'd0, p0_flags};
    end else begin
      record = {p0_frame, p0_x_position, p0_y_position, p0_score};
    end
  end

  // Keep the fields of the newest end-of-frame record, because a merge
  // only ever goes into that entry.
  always_ff @(posedge clk) begin
    if (p0_end_of_frame) begin
      newest_entered <= record[47:32];
      newest_dropped <= record[31:16];
      newest_frames  <= record[15:8];
      newest_flags   <= record[1:0];
    end
  end

  // write the store
  logic [63:0] store_data [STORE_ENTRIES];
  logic        store_last [STORE_ENTRIES];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  newest_pointer;

  function automatic logic [3:0] next_pointer(input logic [3:0] pointer);
    return (pointer == 4'(STORE_ENTRIES - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      if ((store_write && write_pointer == 4'(i)) || (merge && newest_pointer == 4'(i))) begin
        store_data[i] <= record;
        store_last[i] <= p0_end_of_frame;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count     <= '0;
      credits         <= 3'(QUEUE_ENTRIES);
      write_pointer   <= '0;
      read_pointer    <= '0;
      newest_pointer  <= '0;
      frame_done      <= 1'b0;
      frame_done_bank <= 1'b0;
    end else begin
      store_count <= store_count_next;
      credits     <= credits_next;
      frame_done  <= p0_end_of_frame;
      if (p0_end_of_frame) begin
        frame_done_bank <= p0_bank;
      end

      if (store_write) begin
        write_pointer  <= next_pointer(write_pointer);
        newest_pointer <= write_pointer;
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end

      assert (!merge || store_last[newest_pointer])
        else $error("peak_out: merge into an entry that is not an end-of-frame record");
      assert (!(store_write && !pop && store_count == 4'(STORE_ENTRIES)))
        else $error("peak_out: write into a full store");
    end
  end

  // send to the queue
  logic        hop_valid;
  logic [63:0] hop_data;
  logic        hop_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    hop_data <= store_data[read_pointer];
    hop_last <= store_last[read_pointer];
  end

  // Keep the oldest queued record in the port register and up to three more
  // in skid entries behind it. The skid entries load on hop_valid alone, so
  // peak_tready reaches only the port register, the skid pointers and taken.
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;
  logic [63:0] skid_data [SKID_ENTRIES];
  logic        skid_last [SKID_ENTRIES];
  logic [1:0]  skid_count;
  logic [1:0]  skid_write_pointer;
  logic [1:0]  skid_read_pointer;
  logic        take;
  logic        port_free;
  logic        skid_pop;
  logic        skid_push;
  logic        skid_not_empty;
  logic        skid_push_free;
  logic        next_valid;
  logic        next_last;
  logic [63:0] next_data;
  logic [63:0] held_data;

  function automatic logic [1:0] next_skid(input logic [1:0] pointer);
    return (pointer == 2'(SKID_ENTRIES - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign take      = port_valid && peak_tready;
  assign port_free = take || !port_valid;
  assign skid_not_empty = (skid_count != 2'd0);
  assign skid_push_free = hop_valid && skid_not_empty;
  assign skid_pop       = port_free && skid_not_empty;
  assign skid_push      = port_free ? skid_push_free : hop_valid;

  // A hop is written into the skid entry under the write pointer even when
  // it goes straight to the port, to keep peak_tready off the skid entries.
  // That entry is free then, or is being moved to the port at the same edge.
  always_ff @(posedge clk) begin
    if (hop_valid) begin
      skid_data[skid_write_pointer] <= hop_data;
      skid_last[skid_write_pointer] <= hop_last;
    end
  end

  assign next_valid = skid_not_empty || hop_valid;
  assign next_last  = skid_not_empty ? skid_last[skid_read_pointer] : hop_last;
  assign next_data  = skid_not_empty ? skid_data[skid_read_pointer] : hop_data;

  // Load the port register whenever it is free, even with no record to
  // load, so that peak_tready is the last select before its data pins.
  assign held_data = port_valid ? port_data : next_data;

  always_ff @(posedge clk) begin
    port_data <= peak_tready ? next_data : held_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid         <= 1'b0;
      port_last          <= 1'b0;
      skid_count         <= 2'd0;
      skid_write_pointer <= 2'd0;
      skid_read_pointer  <= 2'd0;
      taken              <= 1'b0;
    end else begin
      taken <= take;

      if (port_free) begin
        port_valid <= next_valid;
        port_last  <= next_valid && next_last;
      end

      // Work out both outcomes from registers and let peak_tready choose.
      if (peak_tready || !port_valid) begin
        skid_count <= skid_count + 2'(skid_push_free) - 2'(skid_not_empty);
        if (skid_push_free) begin
          skid_write_pointer <= next_skid(skid_write_pointer);
        end
        if (skid_not_empty) begin
          skid_read_pointer <= next_skid(skid_read_pointer);
        end
      end else begin
        skid_count <= skid_count + 2'(hop_valid);
        if (hop_valid) begin
          skid_write_pointer <= next_skid(skid_write_pointer);
        end
      end

      assert (!(skid_push && !skid_pop && skid_count == 2'(SKID_ENTRIES)))
        else $error("peak_out: record sent to a full queue");
      assert (port_valid || skid_count == 2'd0)
        else $error("peak_out: skid entry held behind an empty port register");
    end
  end

  assign peak_tdata  = port_data;
  assign peak_tvalid = port_valid;
  assign peak_tlast  = port_last;

  // report busy for the next cycle
  assign busy_next = in_peak
                  || in_end_of_frame
                  || (store_count_next != 4'd0)
                  || (credits_next != 3'(QUEUE_ENTRIES));

  // check the port record under backpressure
  logic        held;
  logic [64:0] held_record;

  always_ff @(posedge clk) begin
    held_record <= {peak_tlast, peak_tdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= peak_tvalid && !peak_tready;

      assert (!held || (peak_tvalid && {peak_tlast, peak_tdata} == held_record))
        else $error("peak_out: record changed before peak_tready took it");
    end
  end

endmodule
