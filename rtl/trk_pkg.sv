package trk_pkg;

  // bank size
  localparam int ENGINES = 2;
  localparam int GROUPS = 4;
  localparam int GROUP_CHANNELS = 3 * ENGINES;
  localparam int CHANNELS = GROUPS * GROUP_CHANNELS;

  // channel-write kinds (cw_addr[11:8])
  localparam logic [3:0] CW_CODE = 4'h0;
  localparam logic [3:0] CW_NEXT = 4'h1;
  localparam logic [3:0] CW_START_PHASE = 4'h2;
  localparam logic [3:0] CW_START_RATE = 4'h3;
  localparam logic [3:0] CW_START_GO = 4'h4;
  localparam logic [3:0] CW_STOP = 4'h5;

  // fixed latencies in core_clk cycles
  localparam int GROUP_READ_LATENCY = 4;
  localparam int LOOP_READ_LATENCY = GROUP_READ_LATENCY + 6;

  // code length in chips
  localparam int CODE_CHIPS = 1023;

  // samples between the last sample of a served window and the end of a cancellation wait
  localparam int CANCEL_WAIT_SAMPLES = 24000;

  // samples between a start command and the first correlated sample
  localparam int START_MARGIN_SAMPLES = 128;

endpackage
