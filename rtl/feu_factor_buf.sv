// Factor buffer: a queue of 64 slots, beat n of each packet in macro u_factor_n.
// The inbound port writes a packet's beats at the tail slot and commits it on its last
// beat. The front end takes beat 0 at the head, and two periods later reads beats 1 to 3
// of the oldest taken slot, which frees it. A head read has the macro to itself, and
// head_read_macros tells the inbound port which macros are busy in this cycle.
module feu_factor_buf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write_valid,
  input  logic [1:0]    write_beat,
  input  logic [255:0]  write_data,
  input  logic          write_commit,
  output logic [3:0]    head_read_macros,
  output logic          full,
  output logic          all_taken,

  output logic          factor_head_valid,
  input  logic          factor_take,
  input  logic          factor_omega_read,
  output logic [255:0]  factor_take_data,
  output logic [767:0]  factor_omega_data,

  output logic [6:0]    occupancy
);

  // Slot pointers; the wrap bit tells a full buffer from an empty one
  logic [6:0] tail_slot;
  logic [6:0] take_slot;
  logic [5:0] free_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= '0;
      take_slot <= '0;
      free_slot <= '0;
    end else begin
      if (write_commit) begin
        tail_slot <= tail_slot + 7'd1;
      end
      if (factor_take) begin
        take_slot <= take_slot + 7'd1;
      end
      if (factor_omega_read) begin
        free_slot <= free_slot + 6'd1;
      end
    end
  end

  // The occupancy is counted in a register of its own, so that full comes straight from
  // a flop into the inbound port's write decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (write_commit && !factor_omega_read) begin
      occupancy <= occupancy + 7'd1;
    end else if (!write_commit && factor_omega_read) begin
      occupancy <= occupancy - 7'd1;
    end
  end

  assign full              = occupancy[6];
  assign all_taken         = take_slot == tail_slot;
  assign factor_head_valid = !all_taken;
  assign head_read_macros  = {{3{factor_omega_read}}, factor_take};

  // Beat 0: head reads
  feu_sram_64x256 u_factor_0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (factor_take),
    .write_enable (write_valid && write_beat == 2'd0),
    .address      (factor_take ? take_slot[5:0] : tail_slot[5:0]),
    .write_data   (write_data),
    .read_data    (factor_take_data)
  );

  // Beats 1 to 3: information matrix reads
  feu_sram_64x256 u_factor_1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (factor_omega_read),
    .write_enable (write_valid && write_beat == 2'd1),
    .address      (factor_omega_read ? free_slot : tail_slot[5:0]),
    .write_data   (write_data),
    .read_data    (factor_omega_data[255:0])
  );

  feu_sram_64x256 u_factor_2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (factor_omega_read),
    .write_enable (write_valid && write_beat == 2'd2),
    .address      (factor_omega_read ? free_slot : tail_slot[5:0]),
    .write_data   (write_data),
    .read_data    (factor_omega_data[511:256])
  );

  feu_sram_64x256 u_factor_3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (factor_omega_read),
    .write_enable (write_valid && write_beat == 2'd3),
    .address      (factor_omega_read ? free_slot : tail_slot[5:0]),
    .write_data   (write_data),
    .read_data    (factor_omega_data[767:512])
  );

endmodule
