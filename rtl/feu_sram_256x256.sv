// Single-port 256x256 memory: one fakeram7_256x256 macro behind a clock gate of its own.
// The gate's enable is the chip enable that the macro samples, so the macro is clocked
// only in a cycle with a read or a write; its read data hold until the next read, as
// with chip enable low. Scan shift opens the gate through the test enable.
module feu_sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;
  logic ram_clk;

  assign chip_enable = read_enable | write_enable;

  feu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // The macro has one port, so a write in the same cycle would silently drop the
  // read. Unknown enables (before the first reset edge) are not taken as a collision.
  always @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1))
      else $error("feu_sram_256x256: read and write in the same cycle");
  end

endmodule
