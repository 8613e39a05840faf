// Shared sizes and types
package rmsc_pkg;

  // Taps per output pixel (12 to 16)
  parameter int TAPS = 14;

  localparam int PIXEL_BITS = 10;
  localparam int BEATS_PER_ROW = 512;

  typedef logic [PIXEL_BITS-1:0] pixel_t;

  // Taken pixel beat, as it enters the newest column (S5)
  typedef struct packed {
    logic       valid;
    logic       row_start;
    logic       stripe_start;
    logic [8:0] beat;
    logic       row_odd;
    logic       row_one;
    logic       row_early;
    logic       pair_valid;
    logic       pair_row_start;
    logic       pair_frame;
    logic [5:0] pair_py;
    logic [5:0] pair_px;
  } beat_t;

  // Coherence thresholds of one stripe
  typedef struct packed {
    logic [7:0]  ratio;
    logic [15:0] floor;
  } coherence_t;

  // Pair on its way to the east port
  typedef struct packed {
    logic       valid;
    logic       row_start;
    logic       frame;
  } pair_t;

endpackage
