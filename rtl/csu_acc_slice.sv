// ============================================================================
// csu_acc_slice.sv : read-add-write slice of one bank
// ============================================================================

module csu_acc_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic [6:0]  update_addr,
  input  logic        update_half,
  input  logic [31:0] update_value,
  input  logic        read_valid,
  input  logic [6:0]  read_addr,
  output logic        read_data_valid,
  output logic [63:0] read_data,
  input  logic        clear_valid,
  input  logic [6:0]  clear_addr,
  output logic        busy
);

  logic        clk_slice;
  logic        active;

  logic        a0_valid;
  logic        a0_read;
  logic [6:0]  a0_addr;
  logic        a0_half;
  logic [31:0] a0_value;

  logic        a1_valid;
  logic        a1_read;
  logic [6:0]  a1_addr;
  logic        a1_half;
  logic [31:0] a1_value;
  logic        hit_a2;
  logic        hit_a3;
  logic        hit_a4;

  logic        a2_valid;
  logic        a2_read;
  logic [6:0]  a2_addr;
  logic        a2_half;
  logic [31:0] a2_value;
  logic [63:0] a2_data;
  logic        a2_take_a3;
  logic        a2_take_a4;
  logic        a2_take_a5;
  logic        a2_take_low;
  logic        a2_take_high;
  logic [31:0] operand;
  logic [31:0] sum;

  logic        a3_valid;
  logic        a3_clear;
  logic [6:0]  a3_addr;
  logic        a3_half;
  logic [31:0] a3_sum;

  logic        a4_valid;
  logic [6:0]  a4_addr;
  logic        a4_half;
  logic [31:0] a4_sum;
  logic [31:0] a5_sum;

  logic [63:0] ram_read_data;
  logic [63:0] ram_write_mask;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // a4_valid stays out of the enable. An entry left in a4 when the clock
  // stops is shifted out by the two edges that bring the next update to its
  // compare.
  assign active = rst
                | update_valid | read_valid | clear_valid
                | a0_valid | a0_read
                | a1_valid | a1_read
                | a2_valid | a2_read
                | a3_valid | a3_clear;

  csu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .clk_gated   (clk_slice)
  );

  // --------------------------------------------------------------------------
  // A0 input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      a0_valid <= 1'b0;
      a0_read  <= 1'b0;
    end
    else begin
      a0_valid <= update_valid;
      a0_read  <= read_valid;
    end
  end

  always_ff @(posedge clk_slice) begin
    a0_addr  <= read_valid ? read_addr : update_addr;
    a0_half  <= update_half;
    a0_value <= update_value;
  end

  // --------------------------------------------------------------------------
  // A1 read address captured
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      a1_valid <= 1'b0;
      a1_read  <= 1'b0;
    end
    else begin
      a1_valid <= a0_valid;
      a1_read  <= a0_read;
    end
  end

  always_ff @(posedge clk_slice) begin
    a1_addr  <= a0_addr;
    a1_half  <= a0_half;
    a1_value <= a0_value;
  end

  // Compare a cycle early against the three older updates, which stand in
  // a2, a3 and a4 now and in a3, a4 and a5 when this one adds.
  assign hit_a2 = a2_valid & (a2_addr == a1_addr) & (a2_half == a1_half);
  assign hit_a3 = a3_valid & (a3_addr == a1_addr) & (a3_half == a1_half);
  assign hit_a4 = a4_valid & (a4_addr == a1_addr) & (a4_half == a1_half);

  // --------------------------------------------------------------------------
  // A2 read data and select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      a2_valid <= 1'b0;
      a2_read  <= 1'b0;
    end
    else begin
      a2_valid <= a1_valid;
      a2_read  <= a1_read;
    end
  end

  always_ff @(posedge clk_slice) begin
    a2_addr      <= a1_addr;
    a2_half      <= a1_half;
    a2_value     <= a1_value;
    a2_data      <= ram_read_data;
    a2_take_a3   <= hit_a2;
    a2_take_a4   <= ~hit_a2 & hit_a3;
    a2_take_a5   <= ~hit_a2 & ~hit_a3 & hit_a4;
    a2_take_low  <= ~hit_a2 & ~hit_a3 & ~hit_a4 & ~a1_half;
    a2_take_high <= ~hit_a2 & ~hit_a3 & ~hit_a4 & a1_half;
  end

  assign read_data_valid = a2_read;
  assign read_data       = a2_data;

  // --------------------------------------------------------------------------
  // A3 forward and add
  // --------------------------------------------------------------------------

  assign operand = ({32{a2_take_a3}}   & a3_sum)
                 | ({32{a2_take_a4}}   & a4_sum)
                 | ({32{a2_take_a5}}   & a5_sum)
                 | ({32{a2_take_low}}  & a2_data[31:0])
                 | ({32{a2_take_high}} & a2_data[63:32]);

  assign sum = operand + a2_value;

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      a3_valid <= 1'b0;
      a3_clear <= 1'b0;
    end
    else begin
      a3_valid <= a2_valid;
      a3_clear <= clear_valid;
    end
  end

  // A clear from the readout takes the write stage directly. It never meets
  // an update, so it is kept out of the forwarding compare.
  always_ff @(posedge clk_slice) begin
    a3_addr <= clear_valid ? clear_addr : a2_addr;
    a3_half <= a2_half;
    a3_sum  <= clear_valid ? 32'd0 : sum;
  end

  // --------------------------------------------------------------------------
  // A4 write and forwarding history
  // --------------------------------------------------------------------------

  assign ram_write_mask = {{32{a3_clear | a3_half}}, {32{a3_clear | ~a3_half}}};

  always_ff @(posedge clk_slice) begin
    if (rst) begin
      a4_valid <= 1'b0;
    end
    else begin
      a4_valid <= a3_valid;
    end
  end

  always_ff @(posedge clk_slice) begin
    a4_addr <= a3_addr;
    a4_half <= a3_half;
    a4_sum  <= a3_sum;
    a5_sum  <= a4_sum;
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  csu_bank_ram u_bank (
    .clk          (clk_slice),
    .read_enable  (a0_valid | a0_read),
    .read_addr    (a0_addr),
    .read_data    (ram_read_data),
    .write_enable (a3_valid | a3_clear),
    .write_addr   (a3_addr),
    .write_data   ({a3_sum, a3_sum}),
    .write_mask   (ram_write_mask)
  );

  assign busy = a0_valid | a1_valid | a2_valid | a3_valid;

endmodule
