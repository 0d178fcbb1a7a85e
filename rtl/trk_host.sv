module trk_host
  import trk_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [31:0] sample_count,
  input  logic [15:0] overflow_count,
  output logic        overflow_clear_request,
  input  logic        overflow_clear_done,
  input  logic [15:0] overrun_count,
  output logic        overrun_clear_request,
  input  logic        overrun_clear_done,

  output logic [15:0] strong_config,
  output logic [31:0] pll_gain,
  output logic [15:0] dll_gain,

  input  logic        coef_bank,
  output logic        coef_swap_request,
  input  logic        coef_swap_done,
  output logic        coef_write_valid,
  output logic [7:0]  coef_write_address,
  output logic [63:0] coef_write_data,
  input  logic        coef_write_accepted,

  output logic        host_start_valid,
  output logic [5:0]  host_start_channel,
  output logic [3:0]  host_start_code,
  output logic [15:0] host_start_tag,
  output logic [31:0] host_start_code_phase,
  output logic [31:0] host_start_carrier_frequency,
  output logic [31:0] host_start_code_rate,
  input  logic        host_start_taken,
  output logic        host_stop_valid,
  output logic [5:0]  host_stop_channel,
  input  logic        host_stop_taken,

  output logic        host_code_write_valid,
  output logic [3:0]  host_code_write_groups,
  output logic [7:0]  host_code_write_address,
  output logic [63:0] host_code_write_data,
  input  logic        host_code_write_done,
  output logic        host_read_valid,
  output logic [1:0]  host_read_group,
  output logic [9:0]  host_read_address,
  input  logic [31:0] host_read_data,
  input  logic        host_read_done,

  output logic        snapshot_request,
  input  logic        snapshot_grant,
  output logic        meas_read_enable,
  output logic [7:0]  meas_read_address,
  input  logic [31:0] meas_read_data
);

  // register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] SAMPLE_COUNT_ADDRESS = 16'h0004;
  localparam logic [15:0] OVERFLOW_ADDRESS = 16'h0008;
  localparam logic [15:0] OVERRUN_ADDRESS = 16'h000c;
  localparam logic [15:0] STRONG_ADDRESS = 16'h0010;
  localparam logic [15:0] PLL_GAIN_ADDRESS = 16'h0014;
  localparam logic [15:0] DLL_GAIN_ADDRESS = 16'h0018;
  localparam logic [15:0] COEF_BANK_ADDRESS = 16'h001c;
  localparam logic [15:0] START_CODE_PHASE_ADDRESS = 16'h0020;
  localparam logic [15:0] START_CARR_FREQ_ADDRESS = 16'h0024;
  localparam logic [15:0] START_CODE_RATE_ADDRESS = 16'h0028;
  localparam logic [15:0] START_CMD_ADDRESS = 16'h002c;
  localparam logic [15:0] STOP_CMD_ADDRESS = 16'h0030;
  localparam logic [15:0] CODE_ADDR_ADDRESS = 16'h0040;
  localparam logic [15:0] CODE_DATA_LO_ADDRESS = 16'h0044;
  localparam logic [15:0] CODE_DATA_HI_ADDRESS = 16'h0048;
  localparam logic [15:0] CODE_READ_LO_ADDRESS = 16'h004c;
  localparam logic [15:0] CODE_READ_HI_ADDRESS = 16'h0050;
  localparam logic [15:0] DUMP_ADDR_ADDRESS = 16'h0054;
  localparam logic [15:0] DUMP_READ_ADDRESS = 16'h0058;
  localparam logic [4:0]  COEF_REGION = 5'b00010;
  localparam logic [5:0]  MEAS_REGION = 6'b010000;
  localparam logic [7:0]  MEAS_WORDS = 8'(5 * CHANNELS);
  localparam logic [31:0] ID_VALUE = 32'h4d54_0000 + 32'(256 * ENGINES + CHANNELS);

  // bits 6 and 14 of STRONG are not implemented
  localparam logic [15:0] STRONG_MASK = 16'hbfbf;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // registers are word aligned, so the byte offset is ignored
  logic unused_offset;
  assign unused_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // write channel
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_WAIT,
    WRITE_RELEASE,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t write_state;
  logic [15:2]  write_address;
  logic [31:0]  write_data;
  logic [15:0]  write_register;
  logic         write_execute;
  logic         write_coef;
  logic         write_held;
  logic         action_done;
  logic         action_idle;

  assign write_register = {write_address, 2'b00};
  assign write_execute = write_state == WRITE_EXECUTE;
  assign write_coef = write_address[15:11] == COEF_REGION;

  always_comb begin
    write_held = 1'b0;
    if (write_coef) begin
      write_held = write_address[2];
    end else begin
      case (write_register)
        OVERFLOW_ADDRESS,
        OVERRUN_ADDRESS,
        START_CMD_ADDRESS,
        STOP_CMD_ADDRESS,
        CODE_DATA_HI_ADDRESS: write_held = 1'b1;
        COEF_BANK_ADDRESS: write_held = write_data[0];
        default: write_held = 1'b0;
      endcase
    end
  end

  // every action is a four-phase handshake with a core_clk unit. The response waits until the
  // acknowledge has dropped again, so the next request cannot meet a stale acknowledge.
  assign action_done = (overflow_clear_request && overflow_clear_done)
                    || (overrun_clear_request && overrun_clear_done)
                    || (coef_swap_request && coef_swap_done)
                    || (coef_write_valid && coef_write_accepted)
                    || (host_start_valid && host_start_taken)
                    || (host_stop_valid && host_stop_taken)
                    || (host_code_write_valid && host_code_write_done);

  assign action_idle = !(overflow_clear_done
                      || overrun_clear_done
                      || coef_swap_done
                      || coef_write_accepted
                      || host_start_taken
                      || host_stop_taken
                      || host_code_write_done);

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_address <= '0;
      write_data <= '0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      overflow_clear_request <= 1'b0;
      overrun_clear_request <= 1'b0;
      coef_swap_request <= 1'b0;
      coef_write_valid <= 1'b0;
      host_start_valid <= 1'b0;
      host_stop_valid <= 1'b0;
      host_code_write_valid <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            write_state <= WRITE_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          write_address <= s_axi_awaddr[15:2];
          write_data <= s_axi_wdata;
          write_state <= WRITE_EXECUTE;
        end

        WRITE_EXECUTE: begin
          overflow_clear_request <= !write_coef && write_register == OVERFLOW_ADDRESS;
          overrun_clear_request <= !write_coef && write_register == OVERRUN_ADDRESS;
          coef_swap_request <= !write_coef && write_register == COEF_BANK_ADDRESS && write_data[0];
          coef_write_valid <= write_coef && write_address[2];
          host_start_valid <= !write_coef && write_register == START_CMD_ADDRESS;
          host_stop_valid <= !write_coef && write_register == STOP_CMD_ADDRESS;
          host_code_write_valid <= !write_coef && write_register == CODE_DATA_HI_ADDRESS;
          if (write_held) begin
            write_state <= WRITE_WAIT;
          end else begin
            s_axi_bvalid <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end
        end

        WRITE_WAIT: begin
          if (action_done) begin
            overflow_clear_request <= 1'b0;
            overrun_clear_request <= 1'b0;
            coef_swap_request <= 1'b0;
            coef_write_valid <= 1'b0;
            host_start_valid <= 1'b0;
            host_stop_valid <= 1'b0;
            host_code_write_valid <= 1'b0;
            write_state <= WRITE_RELEASE;
          end
        end

        WRITE_RELEASE: begin
          if (action_idle) begin
            s_axi_bvalid <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // register file
  logic [7:0]  code_word;
  logic [1:0]  code_group;
  logic [7:0]  dump_word;
  logic [1:0]  dump_group;
  logic        code_broadcast;
  logic [31:0] code_data_lo;
  logic [31:0] code_data_hi;
  logic [31:0] coef_low;

  assign host_code_write_data = {code_data_hi, code_data_lo};

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      strong_config <= '0;
      pll_gain <= '0;
      dll_gain <= '0;
      host_start_code_phase <= '0;
      host_start_carrier_frequency <= '0;
      host_start_code_rate <= '0;
      host_start_channel <= '0;
      host_start_code <= '0;
      host_start_tag <= '0;
      host_stop_channel <= '0;
      code_word <= '0;
      code_group <= '0;
      code_broadcast <= 1'b0;
      dump_word <= '0;
      dump_group <= '0;
      code_data_lo <= '0;
      code_data_hi <= '0;
      host_code_write_groups <= '0;
      host_code_write_address <= '0;
      coef_low <= '0;
      coef_write_address <= '0;
      coef_write_data <= '0;
    end else if (write_execute) begin
      if (write_coef) begin
        if (write_address[2]) begin
          coef_write_address <= write_address[10:3];
          coef_write_data <= {write_data, coef_low};
        end else begin
          coef_low <= write_data;
        end
      end else begin
        case (write_register)
          STRONG_ADDRESS: strong_config <= write_data[15:0] & STRONG_MASK;
          PLL_GAIN_ADDRESS: pll_gain <= write_data;
          DLL_GAIN_ADDRESS: dll_gain <= write_data[15:0];
          START_CODE_PHASE_ADDRESS: host_start_code_phase <= write_data;
          START_CARR_FREQ_ADDRESS: host_start_carrier_frequency <= write_data;
          START_CODE_RATE_ADDRESS: host_start_code_rate <= write_data;
          START_CMD_ADDRESS: begin
            host_start_channel <= write_data[5:0];
            host_start_code <= write_data[11:8];
            host_start_tag <= write_data[31:16];
          end
          STOP_CMD_ADDRESS: host_stop_channel <= write_data[5:0];
          CODE_ADDR_ADDRESS: begin
            code_word <= write_data[7:0];
            code_group <= write_data[9:8];
            code_broadcast <= write_data[15];
          end
          DUMP_ADDR_ADDRESS: begin
            dump_word <= write_data[7:0];
            dump_group <= write_data[9:8];
          end
          CODE_DATA_LO_ADDRESS: code_data_lo <= write_data;
          CODE_DATA_HI_ADDRESS: begin
            code_data_hi <= write_data;
            host_code_write_address <= code_word;
            host_code_write_groups <= code_broadcast ? 4'b1111 : 4'b0001 << code_group;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // read channel
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_DECODE,
    READ_CODE,
    READ_MEAS,
    READ_COPY,
    READ_RESPONSE
  } read_state_t;

  read_state_t read_state;
  logic [15:2] read_address;
  logic [15:0] read_register;
  logic        read_code;
  logic        read_meas;
  logic [31:0] register_value;

  assign read_register = {read_address, 2'b00};
  assign read_code = read_register == CODE_READ_LO_ADDRESS || read_register == CODE_READ_HI_ADDRESS
                  || read_register == DUMP_READ_ADDRESS;

  always_comb begin
    case (read_register)
      ID_ADDRESS: register_value = ID_VALUE;
      SAMPLE_COUNT_ADDRESS: register_value = sample_count;
      OVERFLOW_ADDRESS: register_value = {16'd0, overflow_count};
      OVERRUN_ADDRESS: register_value = {16'd0, overrun_count};
      STRONG_ADDRESS: register_value = {16'd0, strong_config};
      PLL_GAIN_ADDRESS: register_value = pll_gain;
      DLL_GAIN_ADDRESS: register_value = {16'd0, dll_gain};
      COEF_BANK_ADDRESS: register_value = {31'd0, coef_bank};
      START_CODE_PHASE_ADDRESS: register_value = host_start_code_phase;
      START_CARR_FREQ_ADDRESS: register_value = host_start_carrier_frequency;
      START_CODE_RATE_ADDRESS: register_value = host_start_code_rate;
      CODE_ADDR_ADDRESS: register_value = {16'd0, code_broadcast, 5'd0, code_group, code_word};
      DUMP_ADDR_ADDRESS: register_value = {22'd0, dump_group, dump_word};
      CODE_DATA_LO_ADDRESS: register_value = code_data_lo;
      CODE_DATA_HI_ADDRESS: register_value = code_data_hi;
      default: register_value = '0;
    endcase
  end

  // measurement word index split into channel and word
  // multiplying by 205 and dropping ten bits divides by five for every 8-bit index
  logic [7:0]  meas_index;
  logic [5:0]  meas_channel_next;
  logic [7:0]  meas_base_next;
  logic [5:0]  meas_channel;
  logic [7:0]  meas_base;
  logic [2:0]  meas_word;
  logic [2:0]  copy_last;
  logic [2:0]  copy_offset;
  logic        copy_active;
  logic        capture_valid;
  logic [2:0]  capture_offset;
  logic [2:0]  read_offset;
  logic        snapshot_valid;
  logic [5:0]  snapshot_channel;
  logic [31:0] snapshot_word [4];
  logic        snapshot_hit;

  assign meas_index = read_address[9:2];
  assign meas_channel_next = 6'(({8'd0, meas_index} * 16'd205) >> 10);
  assign meas_base_next = {meas_channel_next, 2'b00} + {2'd0, meas_channel_next};
  assign read_meas = read_address[15:10] == MEAS_REGION && meas_index < MEAS_WORDS;

  // word 0 copies the whole record, and words 1 to 4 of another channel read one word. Every
  // read of the memory holds a grant, so it never meets a record write of the same word.
  assign copy_last = meas_word == 3'd0 ? 3'd4 : meas_word;
  assign snapshot_hit = snapshot_valid && snapshot_channel == meas_channel && meas_word != 3'd0;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_address <= '0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      host_read_valid <= 1'b0;
      host_read_group <= '0;
      host_read_address <= '0;
      meas_channel <= '0;
      meas_base <= '0;
      meas_word <= '0;
      snapshot_request <= 1'b0;
      copy_active <= 1'b0;
      copy_offset <= '0;
      snapshot_valid <= 1'b0;
      snapshot_channel <= '0;
      for (int i = 0; i < 4; i++) begin
        snapshot_word[i] <= '0;
      end
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (s_axi_arready && s_axi_arvalid) begin
            read_address <= s_axi_araddr[15:2];
            s_axi_arready <= 1'b0;
            read_state <= READ_DECODE;
          end else begin
            s_axi_arready <= 1'b1;
          end
        end

        READ_DECODE: begin
          meas_channel <= meas_channel_next;
          meas_base <= meas_base_next;
          meas_word <= 3'(meas_index - meas_base_next);
          // group reads: code image half-words, or dump buffer words for the taps that no record carries
          if (read_register == DUMP_READ_ADDRESS) begin
            host_read_group <= dump_group;
            host_read_address <= {2'b00, dump_word};
          end else begin
            host_read_group <= code_group;
            host_read_address <= {1'b1, code_word, read_register == CODE_READ_HI_ADDRESS};
          end
          if (read_code) begin
            read_state <= READ_CODE;
          end else if (read_meas) begin
            read_state <= READ_MEAS;
          end else begin
            s_axi_rdata <= register_value;
            s_axi_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end
        end

        READ_CODE: begin
          if (host_read_valid) begin
            if (host_read_done) begin
              host_read_valid <= 1'b0;
              s_axi_rdata <= host_read_data;
              s_axi_rvalid <= 1'b1;
              read_state <= READ_RESPONSE;
            end
          end else if (!host_read_done) begin
            host_read_valid <= 1'b1;
          end
        end

        READ_MEAS: begin
          if (snapshot_hit) begin
            s_axi_rdata <= snapshot_word[2'(meas_word - 3'd1)];
            s_axi_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end else if (snapshot_request) begin
            if (snapshot_grant) begin
              copy_active <= 1'b1;
              copy_offset <= meas_word;
              read_state <= READ_COPY;
            end
          end else if (!snapshot_grant) begin
            snapshot_request <= 1'b1;
          end
        end

        READ_COPY: begin
          if (copy_active) begin
            copy_offset <= copy_offset + 3'd1;
            copy_active <= copy_offset != copy_last;
          end
          if (capture_valid) begin
            if (capture_offset == meas_word) begin
              s_axi_rdata <= meas_read_data;
            end
            if (meas_word == 3'd0 && capture_offset != 3'd0) begin
              snapshot_word[2'(capture_offset - 3'd1)] <= meas_read_data;
            end
            if (capture_offset == copy_last) begin
              snapshot_request <= 1'b0;
              s_axi_rvalid <= 1'b1;
              read_state <= READ_RESPONSE;
              if (meas_word == 3'd0) begin
                snapshot_valid <= 1'b1;
                snapshot_channel <= meas_channel;
              end
            end
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            s_axi_arready <= 1'b1;
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // measurement RAM reads
  // the word of an enable is captured one axi_clk cycle later
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_read_enable <= 1'b0;
      meas_read_address <= '0;
      read_offset <= '0;
      capture_valid <= 1'b0;
      capture_offset <= '0;
    end else begin
      meas_read_enable <= copy_active;
      if (copy_active) begin
        meas_read_address <= meas_base + {5'd0, copy_offset};
        read_offset <= copy_offset;
      end
      capture_valid <= meas_read_enable;
      capture_offset <= read_offset;
    end
  end

endmodule
