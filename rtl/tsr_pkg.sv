package tsr_pkg;

  // burst format
  localparam int WINDOW = 256;
  localparam int SAMPLE_BITS = 14;
  localparam int WIDE_BITS = 16;
  localparam int PILOT_SYMBOLS = 16;
  localparam int DATA_SYMBOLS = 40;
  localparam int TIMING_FIRST = 4;
  localparam int TIMINGS = 9;
  localparam logic [15:0] PILOT = 16'b1011_0011_1000_1111;
  localparam int BURSTS = 24;
  localparam int HYPOTHESES = 32;
  localparam int CHANNELS = 64;
  localparam int SLOT_WORDS = 240;
  localparam int BURST_WORDS = 10;

  // spectrum and jammer pick
  localparam int FFT_POINTS = 64;
  localparam int TWIDDLE_FRAC = 13;
  localparam int JAM_MARGIN = 24;

  // notch
  localparam int NOTCH_STEP_SHIFT = 8;

  // canceller
  localparam int LMS_TAPS = 4;
  localparam int LMS_DELAY = 12;
  localparam int WEIGHT_FRAC = 14;
  localparam int LMS_STEP_SHIFT = 18;

  // lane
  localparam int PHASE_STEP = 2;
  localparam int DIFF_SHIFT = 12;
  localparam int SOVA_WINDOW = 8;
  localparam int RELIABILITY_SHIFT = 10;
  localparam int SINR_OFFSET = 64;

  // token from capture to canceller, canceller to search, search to combiner
  typedef struct packed {
    logic       empty;
    logic       late;
    logic       dropped;
    logic       last;
    logic       slot;
    logic [4:0] burst;
    logic [5:0] channel;
    logic       buffer;
    logic       jam0_valid;
    logic [5:0] jam0_bin;
    logic       jam1_valid;
    logic [5:0] jam1_bin;
    logic       saturated;
  } token_t;

  // descriptor as queued
  typedef struct packed {
    logic [31:0] start;
    logic        last;
    logic        slot;
    logic [4:0]  burst;
    logic [5:0]  channel;
  } descriptor_t;

endpackage
