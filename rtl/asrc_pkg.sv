// Shared sizes and encodings of the sample-rate converter slice
package asrc_pkg;

  // Size parameter: 8 lanes (one per channel of a group) or 4 (two channel slices each)
  localparam int LANES = 8;
  localparam int SLICES = 8 / LANES;

  localparam int GROUPS = 16;
  localparam int CHANNELS = 8;
  localparam int TAPS = 32;
  localparam int RING = 64;

  localparam int SAMPLE_W = 16;
  localparam int COEF_W = 20;
  localparam int ACC_W = 40;
  localparam int PHASE_W = 40;
  localparam int FRAC_W = 34;
  localparam int TIME_W = 16;

  // Datapath latencies in cycles after a tap issue
  localparam int COEF_LATENCY = 9;
  localparam int HISTORY_READ_DELAY = COEF_LATENCY - 1;
  localparam int RESULT_LATENCY = COEF_LATENCY + 5;

  // Beat kinds on in_kind and out_kind
  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_GROUP_ENABLE = 16'h0001;
  localparam logic [15:0] ADDR_KERNEL_SELECT = 16'h0002;
  localparam logic [15:0] ADDR_OVERRUN_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_RESERVED_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_ADDRESS_ERROR_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_DROPPED_LOAD_COUNT = 16'h0006;
  localparam logic [15:0] ADDR_LOCK_STATE = 16'h0007;
  localparam logic [15:0] ADDR_INSTANT_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_WINDOW_ERROR_COUNT = 16'h0009;
  localparam logic [15:0] ADDR_RATIO_SEED = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_BANDWIDTH = 16'h0011;
  localparam logic [15:0] ADDR_PHASE_INCREMENT = 16'h0012;
  localparam logic [15:0] ADDR_PHASE = 16'h0013;
  localparam logic [7:0] ADDR_COEF_PAGE = 8'h01;

  localparam logic [31:0] SLICE_ID = 32'h4153_5243;
  localparam logic [39:0] SEED_RESET = 40'h04_0000_0000;
  localparam logic [7:0] BANDWIDTH_RESET = 8'h83;

endpackage
