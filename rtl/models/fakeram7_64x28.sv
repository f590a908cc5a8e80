// Tag SRAM model

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  import iecc_tb_inject_pkg::*;

  logic [27:0] memory [64];

  // Read the old word, then write
  // The testbench can ask for one written word to be stored with bits flipped. The flag is
  // cleared at once, so that only one of the tag SRAMs takes it.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        if (armed && ((wd_in & match_mask) == match_value)) begin
          memory[addr_in] <= wd_in ^ flip;
          armed = 1'b0;
          applied = applied + 1;
        end else begin
          memory[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
