// Simulation model of the ASAP7 fakeram7_64x256 macro (+sram_short=N shorts bits N and N+1)
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  reg [255:0] short_mask;
  integer     short_bit;

  // optional bit-line short
  initial begin
    short_mask = 256'b0;
    if ($value$plusargs("sram_short=%d", short_bit)) begin
      short_mask = 256'b11 << short_bit;
    end
  end

  // Two shorted bit lines read back as the AND of the stored bits.
  function [255:0] shorted(input [255:0] word);
    if ((word & short_mask) == short_mask) begin
      shorted = word;
    end
    else begin
      shorted = word & ~short_mask;
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= shorted(mem[addr_in]);
      end
    end
  end

endmodule
