// Release 1.3's change to release 1.2's netlist, in terms of the nets that it reads and cuts.
// In word 1 the data register's next state is the NAND of two terms that are both high, because
// release 1.2 writes zero there. Gating one of them with the late flag gives the 1.3 record, and
// leaves the register's own D net, which runs up to TopMetal1 for bit 3, as it is.
module late_flags_patch (
  input  logic [2:0] record_word,
  input  logic [1:0] contribute,
  input  logic [1:0] lead_sign,
  input  logic [1:0] term_before,
  output logic [1:0] term_after
);

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      term_after[j] = term_before[j] && !(record_word == 3'd1 && contribute[j] && lead_sign[j]);
    end
  end

endmodule
