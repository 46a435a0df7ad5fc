// ============================================================================
// csu_wrap.sv : atom buffer, group schedule and bank mapping
// ============================================================================

module csu_wrap #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   result_valid,
  output logic                   result_ready,
  input  logic [1:0]             result_dimension,
  input  logic [3:0][15:0]       result_weight,
  input  logic [3:0][3:0]        result_grid,
  input  logic [1:0]             result_collide,

  input  logic                   charge_valid,
  input  logic [1:0]             charge_index,
  input  logic [31:0]            charge_product,

  output logic                   group_valid,
  output logic [1:0][15:0]       group_weight_x,
  output logic [1:0][15:0]       group_weight_y,
  output logic [1:0][31:0]       group_qz,

  output logic                   operand_valid,
  output logic                   product_valid,
  output logic [LANES-1:0][2:0]  product_offset,
  output logic [LANES-1:0]       lane_enable,

  output logic [7:0][LANES-1:0]  bank_select,
  output logic [7:0]             bank_valid,
  output logic [7:0][6:0]        bank_addr,
  output logic [7:0]             bank_half,

  output logic                   conflict,
  output logic                   busy
);

  localparam logic [1:0] DIMENSION_X = 2'd0;
  localparam logic [1:0] DIMENSION_Y = 2'd1;
  localparam logic [1:0] DIMENSION_Z = 2'd2;
  localparam int         STAGES      = 5;

  logic [1:0][3:0][15:0]         entry_weight_x;
  logic [1:0][3:0][15:0]         entry_weight_y;
  logic [1:0][3:0][3:0]          entry_grid_x;
  logic [1:0][3:0][3:0]          entry_grid_y;
  logic [1:0][3:0][3:0]          entry_grid_z;
  logic [1:0][1:0]               entry_collide_x;
  logic [1:0][1:0]               entry_collide_y;
  logic [1:0][1:0]               entry_collide_z;
  logic [7:0][31:0]              entry_qz;
  logic [1:0]                    entry_dimensions_ready;
  logic [1:0]                    entry_charge_ready;
  logic                          write_entry;
  logic                          charge_entry;
  logic                          read_entry;
  logic                          result_write;

  logic [3:0][15:0]              read_weight_x;
  logic [3:0][15:0]              read_weight_y;
  logic [3:0][3:0]               read_grid_x;
  logic [3:0][3:0]               read_grid_y;
  logic [3:0][3:0]               read_grid_z;
  logic [1:0]                    read_collide_x;
  logic [1:0]                    read_collide_y;
  logic [1:0]                    read_collide_z;
  logic [1:0][3:0]               group_grid_x;
  logic [1:0][3:0]               group_grid_y;
  logic [1:0][3:0]               group_grid_z;

  logic [2:0]                    group;
  logic [2:0]                    pattern;
  logic [2:0]                    group_collide;
  logic [2:0]                    group_mask;
  logic                          group_last_cycle;
  logic                          group_conflict;
  logic [2:0]                    pattern_next;

  logic [STAGES-1:0]             slot_valid;
  logic [STAGES-1:0][2:0]        slot_mask;
  logic [STAGES-1:0][2:0]        slot_pattern;
  logic [STAGES-1:0][1:0][3:0]   slot_grid_x;
  logic [STAGES-1:0][1:0][3:0]   slot_grid_y;
  logic [STAGES-1:0][1:0][2:0]   slot_grid_z;

  logic [LANES-1:0]              issue_active;
  logic [LANES-1:0][2:0]         issue_offset;
  logic [LANES-1:0][3:0]         issue_grid_x;
  logic [LANES-1:0][3:0]         issue_grid_y;
  logic [LANES-1:0][2:0]         issue_grid_z;
  logic [LANES-1:0][2:0]         issue_bank;
  logic [LANES-1:0][6:0]         issue_addr;
  logic [LANES-1:0]              issue_half;
  logic [7:0][LANES-1:0]         select_next;
  logic [7:0][6:0]               addr_next;
  logic [7:0]                    half_next;

  // Offset {bz, by, bx} of the point that a lane carries in a cycle of the
  // group. With four lanes the lane number supplies two bits and the
  // cycle's pattern supplies the bit of the split dimension.
  function automatic logic [2:0] point_offset(input int lane, input logic [2:0] mask, input logic [2:0] cycle_pattern);
    logic [1:0] lane_bits;
    logic [2:0] offset;
    lane_bits = 2'(lane);
    if (LANES == 8) begin
      offset = 3'(lane);
    end else if (mask[2]) begin
      offset = {cycle_pattern[2], lane_bits};
    end else if (mask[1]) begin
      offset = {lane_bits[1], cycle_pattern[1], lane_bits[0]};
    end else begin
      offset = {lane_bits, cycle_pattern[0]};
    end
    return offset;
  endfunction

  function automatic logic point_active(input int lane, input logic valid, input logic [2:0] mask, input logic [2:0] cycle_pattern);
    return valid & ((point_offset(lane, mask, cycle_pattern) & mask) == cycle_pattern);
  endfunction

  function automatic logic [6:0] select_addr(input logic [LANES-1:0] select, input logic [LANES-1:0][6:0] addr);
    logic [6:0] selected;
    selected = 7'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | ({7{select[lane]}} & addr[lane]);
    end
    return selected;
  endfunction

  // --------------------------------------------------------------------------
  // Atom buffer
  // --------------------------------------------------------------------------

  // An entry is free again once its last group has issued. The index unit
  // stalls on a full entry only with the z result, the first of an atom.
  // Charge products arrive in atom order, so their entry pointer advances
  // after the fourth product just as the write pointer does after x.
  assign result_ready = ~entry_dimensions_ready[write_entry];
  assign result_write = result_valid & result_ready;

  always_ff @(posedge clk) begin
    if (result_write & (result_dimension == DIMENSION_X)) begin
      entry_weight_x[write_entry]  <= result_weight;
      entry_grid_x[write_entry]    <= result_grid;
      entry_collide_x[write_entry] <= result_collide;
    end
    if (result_write & (result_dimension == DIMENSION_Y)) begin
      entry_weight_y[write_entry]  <= result_weight;
      entry_grid_y[write_entry]    <= result_grid;
      entry_collide_y[write_entry] <= result_collide;
    end
    if (result_write & (result_dimension == DIMENSION_Z)) begin
      entry_grid_z[write_entry]    <= result_grid;
      entry_collide_z[write_entry] <= result_collide;
    end
    if (charge_valid) begin
      entry_qz[{charge_entry, charge_index}] <= charge_product;
    end
  end

  assign read_weight_x  = entry_weight_x[read_entry];
  assign read_weight_y  = entry_weight_y[read_entry];
  assign read_grid_x    = entry_grid_x[read_entry];
  assign read_grid_y    = entry_grid_y[read_entry];
  assign read_grid_z    = entry_grid_z[read_entry];
  assign read_collide_x = entry_collide_x[read_entry];
  assign read_collide_y = entry_collide_y[read_entry];
  assign read_collide_z = entry_collide_z[read_entry];

  // --------------------------------------------------------------------------
  // Group schedule
  // --------------------------------------------------------------------------

  // A group with colliding pairs in n dimensions issues one cycle for each
  // value of the offset bits of those dimensions. With four lanes a group
  // without collisions is split along z to give its two cycles.
  assign group_valid   = entry_dimensions_ready[read_entry] & entry_charge_ready[read_entry];
  assign group_collide = {read_collide_z[group[2]], read_collide_y[group[1]], read_collide_x[group[0]]};

  if (LANES == 8) begin : g_mask_eight
    assign group_mask     = group_collide;
    assign group_conflict = pattern != 3'd0;
  end else begin : g_mask_four
    assign group_mask     = (group_collide == 3'd0) ? 3'b100 : group_collide;
    assign group_conflict = (pattern != 3'd0) & (pattern != (group_mask & (~group_mask + 3'd1)));
  end

  // Next subset of the mask, in increasing order
  assign group_last_cycle = pattern == group_mask;
  assign pattern_next     = group_last_cycle ? 3'd0 : ((pattern | ~group_mask) + 3'd1) & group_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_dimensions_ready <= 2'b00;
      entry_charge_ready     <= 2'b00;
      write_entry            <= 1'b0;
      charge_entry           <= 1'b0;
      read_entry             <= 1'b0;
      group                  <= 3'd0;
      pattern                <= 3'd0;
    end else begin
      if (result_write & (result_dimension == DIMENSION_X)) begin
        entry_dimensions_ready[write_entry] <= 1'b1;
        write_entry                         <= ~write_entry;
      end
      if (charge_valid & (charge_index == 2'd3)) begin
        entry_charge_ready[charge_entry] <= 1'b1;
        charge_entry                     <= ~charge_entry;
      end
      if (group_valid) begin
        pattern <= pattern_next;
        if (group_last_cycle) begin
          group <= group + 3'd1;
        end
        if (group_last_cycle & (group == 3'd7)) begin
          entry_dimensions_ready[read_entry] <= 1'b0;
          entry_charge_ready[read_entry]     <= 1'b0;
          read_entry                         <= ~read_entry;
        end
      end
    end
  end

  assign group_weight_x = group[0] ? read_weight_x[3:2] : read_weight_x[1:0];
  assign group_weight_y = group[1] ? read_weight_y[3:2] : read_weight_y[1:0];
  assign group_qz       = {entry_qz[{read_entry, group[2], 1'b1}], entry_qz[{read_entry, group[2], 1'b0}]};
  assign group_grid_x   = group[0] ? read_grid_x[3:2] : read_grid_x[1:0];
  assign group_grid_y   = group[1] ? read_grid_y[3:2] : read_grid_y[1:0];
  assign group_grid_z   = group[2] ? read_grid_z[3:2] : read_grid_z[1:0];

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      conflict   <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[STAGES-2:0], group_valid};
      conflict   <= group_valid & group_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      slot_mask[0]    <= group_mask;
      slot_pattern[0] <= pattern;
      slot_grid_x[0]  <= group_grid_x;
      slot_grid_y[0]  <= group_grid_y;
      slot_grid_z[0]  <= {group_grid_z[1][2:0], group_grid_z[0][2:0]};
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (slot_valid[stage-1]) begin
        slot_mask[stage]    <= slot_mask[stage-1];
        slot_pattern[stage] <= slot_pattern[stage-1];
        slot_grid_x[stage]  <= slot_grid_x[stage-1];
        slot_grid_y[stage]  <= slot_grid_y[stage-1];
        slot_grid_z[stage]  <= slot_grid_z[stage-1];
      end
    end
  end

  assign operand_valid = slot_valid[0];
  assign product_valid = slot_valid[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign product_offset[lane] = point_offset(lane, slot_mask[1], slot_pattern[1]);
    assign lane_enable[lane]    = point_active(lane, slot_valid[2], slot_mask[2], slot_pattern[2])
                                | point_active(lane, slot_valid[3], slot_mask[3], slot_pattern[3])
                                | point_active(lane, slot_valid[4], slot_mask[4], slot_pattern[4]);
  end

  // --------------------------------------------------------------------------
  // Bank mapping and crossbar selects
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    assign issue_offset[lane] = point_offset(lane, slot_mask[4], slot_pattern[4]);
    assign issue_active[lane] = point_active(lane, slot_valid[4], slot_mask[4], slot_pattern[4]);
    assign issue_grid_x[lane] = issue_offset[lane][0] ? slot_grid_x[4][1] : slot_grid_x[4][0];
    assign issue_grid_y[lane] = issue_offset[lane][1] ? slot_grid_y[4][1] : slot_grid_y[4][0];
    assign issue_grid_z[lane] = issue_offset[lane][2] ? slot_grid_z[4][1] : slot_grid_z[4][0];
    assign issue_bank[lane]   = {issue_grid_z[lane][0], issue_grid_y[lane][0], issue_grid_x[lane][0]};
    assign issue_addr[lane]   = {issue_grid_x[lane][3:1], issue_grid_y[lane][3:1], issue_grid_z[lane][2]};
    assign issue_half[lane]   = issue_grid_z[lane][1];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign select_next[bank][lane] = issue_active[lane] & (issue_bank[lane] == 3'(bank));
    end
    assign addr_next[bank] = select_addr(select_next[bank], issue_addr);
    assign half_next[bank] = |(select_next[bank] & issue_half);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_select <= '0;
      bank_valid  <= 8'd0;
    end else begin
      bank_select <= select_next;
      for (int bank = 0; bank < 8; bank++) begin
        bank_valid[bank] <= |select_next[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (|select_next[bank]) begin
        bank_addr[bank] <= addr_next[bank];
        bank_half[bank] <= half_next[bank];
      end
    end
  end

  assign busy = (|entry_dimensions_ready) | (|slot_valid) | (|bank_valid);

endmodule
