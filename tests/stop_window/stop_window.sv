// Bound into every trk_group for a measurement of the stop window, never into a sign-off bench,
// which may not reach inside the design.
module stop_window (
  input logic             core_clk,
  input logic             reset_n,
  input logic             cw_valid,
  input logic [11:0]      cw_addr,
  input logic             new_load,
  input logic             slot_pointer,
  input logic [1:0]       slot_valid,
  input logic [1:0]       slot_stop,
  input logic [1:0][1:0]  slot_hit
);
  longint cycle = 0;
  longint stop_cycle = -1;
  int stops = 0;
  int followed = 0;
  int smallest = 0;
  int gaps [int];
  int newer [2] = '{0, 0};
  int older [2] = '{0, 0};
  int loads_over_stop = 0;

  // gaps at the pins from a stop to the next write that loads a slot
  always @(posedge core_clk) begin
    int kind;
    int channel;
    int gap;
    cycle++;
    if (cw_valid === 1'b1) begin
      kind = cw_addr[11:8];
      channel = cw_addr[7:0];
      if (stop_cycle >= 0 && (kind == 2 || kind == 3 || ((kind == 1 || kind == 4 || kind == 5) && channel < 6))) begin
        gap = cycle - stop_cycle;
        followed++;
        if (smallest == 0 || gap < smallest)
          smallest = gap;
        gaps[gap] = gaps.exists(gap) ? gaps[gap] + 1 : 1;
        stop_cycle = -1;
      end
      if (kind == 5 && channel < 6) begin
        stops++;
        stop_cycle = cycle;
      end
    end
  end

  // stops that reach an engine through each slot, and loads while a stop waits
  always @(posedge core_clk) begin
    if (reset_n === 1'b1) begin
      for (int e = 0; e < 2; e++) begin
        if (slot_hit[slot_pointer][e] && slot_stop[slot_pointer])
          older[e]++;
        if (slot_hit[~slot_pointer][e] && slot_stop[~slot_pointer])
          newer[e]++;
      end
      if (new_load && slot_valid[~slot_pointer] && slot_stop[~slot_pointer])
        loads_over_stop++;
    end
  end

  final begin
    string text;
    text = "";
    foreach (gaps[gap])
      if (gap <= 32)
        text = {text, $sformatf(" %0d:%0d", gap, gaps[gap])};
    $display("STOP WINDOW %m: %0d stops, %0d followed by a slot write, smallest gap %0d cycles, gaps up to 32 (cycles:count)%s",
             stops, followed, smallest, text);
    $display("STOP WINDOW %m: stops through the newer slot %0d and %0d, through the older slot %0d and %0d (engines 0 and 1), %0d slot writes loaded while a stop waited",
             newer[0], newer[1], older[0], older[1], loads_over_stop);
  end
endmodule

bind trk_group stop_window u_stop_window (.core_clk(core_clk), .reset_n(reset_n), .cw_valid(cw_valid), .cw_addr(cw_addr),
  .new_load(new_load), .slot_pointer(slot_pointer), .slot_valid(slot_valid), .slot_stop(slot_stop), .slot_hit(slot_hit));
