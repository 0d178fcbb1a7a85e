module trk_phase_advance
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [15:0] sample_count_low,
  input  logic [15:0] tag,
  input  logic [31:0] code_phase,
  input  logic [19:0] carrier_frequency,
  input  logic [31:0] code_rate,

  output logic        done,
  output logic [15:0] start_sample,
  output logic [31:0] start_carrier_phase,
  output logic [31:0] start_code_phase
);

  // code phase modulus, 1023 chips
  localparam logic [32:0] MODULUS = 33'h0_FFC0_0000;

  typedef enum logic [2:0] {
    IDLE,
    REDUCE_RATE,
    REDUCE_PHASE,
    SCALE,
    ADD,
    WRAP
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic [4:0]  periods;
  logic [15:0] distance;
  logic [4:0]  periods_next;
  logic [19:0] frequency;
  logic [32:0] rate_step;
  logic [32:0] code;
  logic [32:0] reduce_in;
  logic [32:0] reduce_difference;
  logic [32:0] reduce_out;

  // periods of 4096 samples from the tagged sample, the latest below the sample count, to the start sample
  assign distance = sample_count_low - 16'd1 - tag;
  assign periods_next = 5'(({1'b0, distance} + 17'(4096 + START_MARGIN_SAMPLES)) >> 12);

  // one subtraction of the modulus serves every step; each input is below twice the modulus,
  // so bit 32 of the difference is set exactly when the input is below the modulus
  always_comb begin
    case (state)
      REDUCE_RATE: reduce_in = rate_step;
      SCALE: reduce_in = {rate_step[31:0], 1'b0};
      default: reduce_in = code;
    endcase
  end

  assign reduce_difference = reduce_in - MODULUS;
  assign reduce_out = reduce_difference[32] ? reduce_in : reduce_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= REDUCE_RATE;
          end
        end
        REDUCE_RATE: state <= REDUCE_PHASE;
        REDUCE_PHASE: begin
          state <= SCALE;
          count <= 4'd0;
        end
        SCALE: begin
          count <= count + 4'd1;
          if (count == 4'd11) begin
            state <= ADD;
          end
        end
        ADD: state <= WRAP;
        default: begin
          if (periods == 5'd1) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= ADD;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          periods <= periods_next;
          start_sample <= tag + {periods_next[3:0], 12'd0};
          frequency <= carrier_frequency;
          start_carrier_phase <= 32'd0;
          code <= {1'b0, code_phase};
          rate_step <= {1'b0, code_rate};
        end
      end
      REDUCE_RATE, SCALE: rate_step <= reduce_out;
      ADD: begin
        code <= code + rate_step;
        start_carrier_phase <= start_carrier_phase + {frequency, 12'd0};
      end
      default: begin
        code <= reduce_out;
        if (state == WRAP) begin
          periods <= periods - 5'd1;
        end
      end
    endcase
  end

  assign start_code_phase = code[31:0];

endmodule
