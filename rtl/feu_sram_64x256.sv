// Single-port 64x256 memory: one fakeram7_64x256 macro.
module feu_sram_64x256 (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // The macro has one port, so a write in the same cycle would silently drop the
  // read. Unknown enables (before the first reset edge) are not taken as a collision.
  always @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1))
      else $error("feu_sram_64x256: read and write in the same cycle");
  end

endmodule
