module trk_spine
  import trk_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic [7:0]  fifo_data,
  output logic [31:0] sample_count,

  output logic        smp_valid [GROUPS],
  output logic [3:0]  smp_i [GROUPS],
  output logic [3:0]  smp_q [GROUPS],
  output logic        cw_valid [GROUPS],
  output logic [11:0] cw_addr [GROUPS],
  output logic [63:0] cw_data [GROUPS],
  input  logic        ev_valid [GROUPS],
  input  logic [3:0]  ev_chan [GROUPS],
  input  logic        ev_bank [GROUPS],
  input  logic [1:0]  ev_gen [GROUPS],
  input  logic [7:0]  ev_stamp [GROUPS],
  output logic        dr_valid [GROUPS],
  output logic [9:0]  dr_addr [GROUPS],
  input  logic [31:0] dr_data [GROUPS],

  input  logic        le_rd_valid,
  input  logic [1:0]  le_rd_group,
  input  logic [9:0]  le_rd_addr,
  output logic        le_rd_return_valid,
  output logic [31:0] le_rd_return_data,
  input  logic        le_cw_valid,
  input  logic [1:0]  le_cw_group,
  input  logic [11:0] le_cw_addr,
  input  logic [63:0] le_cw_data,
  output logic        le_cw_ready,
  output logic [GROUPS-1:0]      le_ev_valid,
  output logic [GROUPS-1:0][3:0] le_ev_chan,
  output logic [GROUPS-1:0]      le_ev_bank,
  output logic [GROUPS-1:0][1:0] le_ev_gen,
  output logic [GROUPS-1:0][7:0] le_ev_stamp,

  input  logic        host_code_write_valid,
  input  logic [3:0]  host_code_write_groups,
  input  logic [7:0]  host_code_write_address,
  input  logic [63:0] host_code_write_data,
  output logic        host_code_write_done,
  input  logic        host_read_valid,
  input  logic [1:0]  host_read_group,
  input  logic [9:0]  host_read_address,
  output logic [31:0] host_read_data,
  output logic        host_read_done
);

  // groups 0 and 1 lie in the west half of the band and groups 2 and 3 in the east half. Every
  // path between the centre and a group pin crosses the same number of stations, so all four
  // groups see a sample or a write in the same cycle. The sample path first runs from the FIFO
  // in the west pocket to the centre.
  localparam int HALVES = 2;
  localparam int STATIONS = 2;
  localparam int FEED_STATIONS = 2;

  // LOOP_READ_LATENCY counts the issue register, the stations both ways, the group and the
  // return register (2 * STATIONS + GROUP_READ_LATENCY + 2)
  localparam int READ_TAG_STAGES = LOOP_READ_LATENCY - 1;

  // sample pop at the FIFO
  logic [1:0] sample_wait;
  logic       sample_take_valid;
  logic [7:0] sample_take_data;

  assign fifo_read = !fifo_empty && sample_wait == 2'd0;

  // the wait starts at two, so no sample leaves the FIFO while the spine is in reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_wait <= 2'd2;
      sample_take_valid <= 1'b0;
      sample_take_data <= '0;
    end else begin
      sample_take_valid <= fifo_read;
      if (fifo_read) begin
        sample_wait <= 2'd2;
        sample_take_data <= fifo_data;
      end else if (sample_wait != 2'd0) begin
        sample_wait <= sample_wait - 2'd1;
      end
    end
  end

  // feed to the centre
  logic       sample_feed_valid [FEED_STATIONS];
  logic [7:0] sample_feed_data [FEED_STATIONS];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < FEED_STATIONS; s++) begin
        sample_feed_valid[s] <= 1'b0;
        sample_feed_data[s] <= '0;
      end
    end else begin
      sample_feed_valid[0] <= sample_take_valid;
      sample_feed_data[0] <= sample_take_data;
      for (int s = 1; s < FEED_STATIONS; s++) begin
        sample_feed_valid[s] <= sample_feed_valid[s - 1];
        sample_feed_data[s] <= sample_feed_data[s - 1];
      end
    end
  end

  // sample issue and count
  // the count is two 16-bit halves. Samples are at least three cycles apart, so the carry into the
  // upper half can come from a register that looked at the lower half one cycle earlier.
  logic       sample_issue_valid;
  logic [7:0] sample_issue_data;
  logic       sample_low_full;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_issue_valid <= 1'b0;
      sample_issue_data <= '0;
      sample_count <= '0;
      sample_low_full <= 1'b0;
    end else begin
      sample_issue_valid <= sample_feed_valid[FEED_STATIONS - 1];
      sample_issue_data <= sample_feed_data[FEED_STATIONS - 1];
      sample_low_full <= &sample_count[15:0];
      if (sample_feed_valid[FEED_STATIONS - 1]) begin
        sample_count[15:0] <= sample_count[15:0] + 16'd1;
        if (sample_low_full) begin
          sample_count[31:16] <= sample_count[31:16] + 16'd1;
        end
      end
    end
  end

  // loop engine write slot
  logic        le_slot_valid;
  logic [1:0]  le_slot_group;
  logic [11:0] le_slot_address;
  logic [63:0] le_slot_data;

  // write arbitration
  logic [1:0]        write_hold [GROUPS];
  logic [GROUPS-1:0] group_free;
  logic              host_turn;
  logic              host_write_waiting;
  logic              le_free;
  logic              host_free;
  logic              le_grant;
  logic              host_grant;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = write_hold[g] == 2'd0;
    end
  end

  assign host_write_waiting = host_code_write_valid && !host_code_write_done;
  assign le_free = le_slot_valid && group_free[le_slot_group];
  assign host_free = host_write_waiting && (host_code_write_groups & ~group_free) == '0;

  // while both sources wait, only the one whose turn it is may go
  assign le_grant = le_free && !(host_write_waiting && host_turn);
  assign host_grant = host_free && !(le_slot_valid && !host_turn);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      le_slot_valid <= 1'b0;
      le_slot_group <= '0;
      le_slot_address <= '0;
      le_slot_data <= '0;
      le_cw_ready <= 1'b0;
    end else begin
      if (le_cw_valid && le_cw_ready) begin
        le_slot_valid <= 1'b1;
        le_slot_group <= le_cw_group;
        le_slot_address <= le_cw_addr;
        le_slot_data <= le_cw_data;
        le_cw_ready <= 1'b0;
      end else if (le_grant) begin
        le_slot_valid <= 1'b0;
        le_cw_ready <= 1'b1;
      end else begin
        le_cw_ready <= !le_slot_valid;
      end
    end
  end

  logic [GROUPS-1:0] write_issue_valid;
  logic [11:0]       write_issue_address;
  logic [63:0]       write_issue_data;
  logic [GROUPS-1:0] write_targets;

  always_comb begin
    write_targets = '0;
    if (le_grant) begin
      write_targets[le_slot_group] = 1'b1;
    end else if (host_grant) begin
      write_targets = host_code_write_groups;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issue_valid <= '0;
      write_issue_address <= '0;
      write_issue_data <= '0;
      host_turn <= 1'b0;
      host_code_write_done <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        write_hold[g] <= '0;
      end
    end else begin
      write_issue_valid <= write_targets;
      if (le_grant) begin
        write_issue_address <= le_slot_address;
        write_issue_data <= le_slot_data;
        host_turn <= 1'b1;
      end else if (host_grant) begin
        write_issue_address <= {CW_CODE, host_code_write_address};
        write_issue_data <= host_code_write_data;
        host_turn <= 1'b0;
      end
      host_code_write_done <= host_code_write_valid && (host_code_write_done || host_grant);

      // a group takes at most one write every three cycles
      for (int g = 0; g < GROUPS; g++) begin
        if (write_targets[g]) begin
          write_hold[g] <= 2'd2;
        end else if (write_hold[g] != 2'd0) begin
          write_hold[g] <= write_hold[g] - 2'd1;
        end
      end
    end
  end

  // read issue
  // the loop engine's reads are never held. A host code read waits for a free cycle, and never
  // goes out beside a code write, because the code RAM of a group has a single port.
  logic              host_read_pending;
  logic              host_read_issue;
  logic [GROUPS-1:0] read_issue_valid;
  logic [9:0]        read_issue_address;
  logic [READ_TAG_STAGES-1:0] le_read_tag;
  logic [READ_TAG_STAGES-1:0] host_read_tag;

  assign host_read_issue = host_read_valid && !host_read_done && !host_read_pending && !le_rd_valid && !host_grant;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue_valid <= '0;
      read_issue_address <= '0;
      host_read_pending <= 1'b0;
      le_read_tag <= '0;
      host_read_tag <= '0;
    end else begin
      read_issue_valid <= '0;
      if (le_rd_valid) begin
        read_issue_valid[le_rd_group] <= 1'b1;
        read_issue_address <= le_rd_addr;
      end else if (host_read_issue) begin
        read_issue_valid[host_read_group] <= 1'b1;
        read_issue_address <= host_read_address;
      end
      le_read_tag <= {le_read_tag[READ_TAG_STAGES-2:0], le_rd_valid};
      host_read_tag <= {host_read_tag[READ_TAG_STAGES-2:0], host_read_issue};
      if (host_read_issue) begin
        host_read_pending <= 1'b1;
      end else if (host_read_tag[READ_TAG_STAGES-1]) begin
        host_read_pending <= 1'b0;
      end
    end
  end

  // outbound stations
  logic       sample_valid_station [HALVES][STATIONS];
  logic [7:0] sample_data_station [HALVES][STATIONS];
  logic [1:0] write_valid_station [HALVES][STATIONS];
  logic [11:0] write_address_station [HALVES][STATIONS];
  logic [63:0] write_data_station [HALVES][STATIONS];
  logic [1:0] read_valid_station [HALVES][STATIONS];
  logic [9:0] read_address_station [HALVES][STATIONS];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < HALVES; h++) begin
        for (int s = 0; s < STATIONS; s++) begin
          sample_valid_station[h][s] <= 1'b0;
          sample_data_station[h][s] <= '0;
          write_valid_station[h][s] <= '0;
          write_address_station[h][s] <= '0;
          write_data_station[h][s] <= '0;
          read_valid_station[h][s] <= '0;
          read_address_station[h][s] <= '0;
        end
      end
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        sample_valid_station[h][0] <= sample_issue_valid;
        sample_data_station[h][0] <= sample_issue_data;
        write_valid_station[h][0] <= write_issue_valid[2 * h +: 2];
        write_address_station[h][0] <= write_issue_address;
        write_data_station[h][0] <= write_issue_data;
        read_valid_station[h][0] <= read_issue_valid[2 * h +: 2];
        read_address_station[h][0] <= read_issue_address;
        for (int s = 1; s < STATIONS; s++) begin
          sample_valid_station[h][s] <= sample_valid_station[h][s - 1];
          sample_data_station[h][s] <= sample_data_station[h][s - 1];
          write_valid_station[h][s] <= write_valid_station[h][s - 1];
          write_address_station[h][s] <= write_address_station[h][s - 1];
          write_data_station[h][s] <= write_data_station[h][s - 1];
          read_valid_station[h][s] <= read_valid_station[h][s - 1];
          read_address_station[h][s] <= read_address_station[h][s - 1];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      smp_valid[g] = sample_valid_station[g / 2][STATIONS - 1];
      smp_i[g] = sample_data_station[g / 2][STATIONS - 1][3:0];
      smp_q[g] = sample_data_station[g / 2][STATIONS - 1][7:4];
      cw_valid[g] = write_valid_station[g / 2][STATIONS - 1][g % 2];
      cw_addr[g] = write_address_station[g / 2][STATIONS - 1];
      cw_data[g] = write_data_station[g / 2][STATIONS - 1];
      dr_valid[g] = read_valid_station[g / 2][STATIONS - 1][g % 2];
      dr_addr[g] = read_address_station[g / 2][STATIONS - 1];
    end
  end

  // read return stations
  // a group drives zero on dr_data in every cycle without a word, so the two groups of a half
  // are joined by an OR at the first station.
  logic [31:0] read_data_station [HALVES][STATIONS];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < HALVES; h++) begin
        for (int s = 0; s < STATIONS; s++) begin
          read_data_station[h][s] <= '0;
        end
      end
      le_rd_return_valid <= 1'b0;
      le_rd_return_data <= '0;
      host_read_data <= '0;
      host_read_done <= 1'b0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        read_data_station[h][0] <= dr_data[2 * h] | dr_data[2 * h + 1];
        for (int s = 1; s < STATIONS; s++) begin
          read_data_station[h][s] <= read_data_station[h][s - 1];
        end
      end
      le_rd_return_valid <= le_read_tag[READ_TAG_STAGES-1];
      le_rd_return_data <= read_data_station[0][STATIONS - 1] | read_data_station[1][STATIONS - 1];
      if (host_read_tag[READ_TAG_STAGES-1]) begin
        host_read_data <= read_data_station[0][STATIONS - 1] | read_data_station[1][STATIONS - 1];
      end
      host_read_done <= host_read_valid && (host_read_done || host_read_tag[READ_TAG_STAGES-1]);
    end
  end

  // event return stations
  logic        event_valid_station [GROUPS][STATIONS];
  logic [14:0] event_station [GROUPS][STATIONS];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < STATIONS; s++) begin
          event_valid_station[g][s] <= 1'b0;
          event_station[g][s] <= '0;
        end
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        event_valid_station[g][0] <= ev_valid[g];
        event_station[g][0] <= {ev_chan[g], ev_bank[g], ev_gen[g], ev_stamp[g]};
        for (int s = 1; s < STATIONS; s++) begin
          event_valid_station[g][s] <= event_valid_station[g][s - 1];
          event_station[g][s] <= event_station[g][s - 1];
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      le_ev_valid[g] = event_valid_station[g][STATIONS - 1];
      {le_ev_chan[g], le_ev_bank[g], le_ev_gen[g], le_ev_stamp[g]} = event_station[g][STATIONS - 1];
    end
  end

endmodule
