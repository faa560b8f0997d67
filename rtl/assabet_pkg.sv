// Assabet-NCC shared types

package assabet_pkg;

  // sizing
  // A beat always carries two pixels. The one-lane derivative scores them one
  // column a cycle and so takes a beat at most every second cycle.
`ifdef ASSABET_ONE_LANE
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif
  localparam int BEAT_PIXELS = 2;
  localparam int PIXEL_BITS = 12;
  localparam int WINDOW_ROWS = 15;
  localparam int MACROS = 20;

  // configuration bank, as committed through the register ring
  typedef struct packed {
    logic [9:0]        width;
    logic [10:0]       height;
    logic [14:0]       row_enable;
    logic [14:0][2:0]  half_width;
    logic [15:0]       area_ratio;
    logic [15:0]       gain;
    logic [31:0]       var_floor;
    logic [15:0]       threshold;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{
    width:      10'd512,
    height:     11'd512,
    row_enable: '0,
    half_width: '0,
    area_ratio: '0,
    gain:       16'h0400,
    var_floor:  '0,
    threshold:  16'h7fff
  };

  // frame tag carried by every valid beat
  typedef struct packed {
    logic        bank;
    logic [15:0] frame;
    logic        sof;
    logic        eof;
    logic        line_error;
    logic        frame_error;
  } tag_t;

  // one accepted in-frame beat, from pix_in onwards
  typedef struct packed {
    logic                                   valid;
    tag_t                                   tag;
    logic [7:0]                             pair;
    logic [10:0]                            row;
    logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0] pixel;
  } beat_t;

  // disk and box sums of one beat; lane l is centred on (2*pair-7+l, row-7)
  // At one lane the register carries one column a cycle, and column tells
  // which of the pair it is (0 for 2*pair-7, then 1 a cycle later).
  typedef struct packed {
    logic                     valid;
    tag_t                     tag;
    logic [7:0]               pair;
    logic [10:0]              row;
`ifdef ASSABET_ONE_LANE
    logic                     column;
`endif
    logic [LANES-1:0]         scored;
    logic [LANES-1:0][19:0]   disk_sum;
    logic [LANES-1:0][19:0]   box_sum;
    logic [LANES-1:0][31:0]   box_square_sum;
  } box_t;

  // signed scores of one beat, same positions as box_t
  typedef struct packed {
    logic                         valid;
    tag_t                         tag;
    logic [7:0]                   pair;
    logic [10:0]                  row;
    logic [BEAT_PIXELS-1:0]       scored;
    logic [BEAT_PIXELS-1:0][15:0] score;
  } score_t;

  // memory BIST bus, broadcast to every SRAM wrapper
  typedef struct packed {
    logic        active;
    logic        write;
    logic [7:0]  write_addr;
    logic [31:0] write_data;
    logic        read;
    logic [7:0]  read_addr;
    logic        compare;
    logic [31:0] expect_data;
    logic        clear;
  } bist_bus_t;

endpackage
