module trk_code_store
  import trk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    host_write,
  input  logic [7:0]              host_address,
  input  logic [63:0]             host_data,

  input  logic                    read_valid,
  input  logic [8:0]              read_address,
  output logic [31:0]             read_data,

  input  logic [ENGINES-1:0]      fill_request,
  input  logic [ENGINES-1:0][7:0] fill_address,
  output logic [ENGINES-1:0]      fill_grant,
  output logic [63:0]             fill_data
);

  logic        read_taken;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;
  logic [63:0] ram_data_q;
  logic        return1;
  logic        return2;
  logic        half1;
  logic        half2;

  // host writes first, then host reads, then refills with the lowest engine first
  always_comb begin
    read_taken = read_valid & ~host_write;
    fill_grant = '0;
    ram_address = host_write ? host_address : read_address[8:1];
    if (!host_write && !read_valid) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (fill_request[e]) begin
          fill_grant = '0;
          fill_grant[e] = 1'b1;
          ram_address = fill_address[e];
        end
      end
    end
  end

  trk_sram_sp_256x64 u_code_ram (
    .clk          (clk),
    .read_enable  (read_taken | (|fill_grant)),
    .write_enable (host_write),
    .address      (ram_address),
    .write_data   (host_data),
    .read_data    (ram_data)
  );

  // macro output register
  always_ff @(posedge clk) begin
    ram_data_q <= ram_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return1 <= 1'b0;
      return2 <= 1'b0;
    end else begin
      return1 <= read_taken;
      return2 <= return1;
    end
  end

  always_ff @(posedge clk) begin
    half1 <= read_address[0];
    half2 <= half1;
  end

  assign fill_data = ram_data_q;
  assign read_data = {32{return2}} & (half2 ? ram_data_q[63:32] : ram_data_q[31:0]);

endmodule
