// ============================================================================
// fill_stage.sv : fill slots for lines from the lanes
// ============================================================================

module fill_stage
  import l1d_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // Lanes in
  input  logic [SECTORS-1:0]     ri_valid,
  input  logic [SLOT_W-1:0]      ri_slot,
  input  logic [LINE_BITS-1:0]   ri_data,

  // Bank write of the stream head
  input  logic [SLOT_W-1:0]      write_slot,
  output logic [LINE_BITS-1:0]   write_line,

  // Data stage
  input  logic                   data_release,
  input  logic                   data_rslot,
  input  logic [SLOT_W-1:0]      data_slot,
  input  logic [SECTORS-1:0]     data_sectors,
  output logic                   slot_returnable,
  output logic [LINE_BITS-1:0]   return_line,

  // Slot release to the spine
  output logic                   fc_release,
  output logic [SLOT_W-1:0]      fc_slot,
  output logic                   fc_returned
);

  logic [SECTORS-1:0]              lane_valid;
  logic [SLOT_W-1:0]               lane_slot;
  logic [LINE_BITS-1:0]            lane_data;
  logic [FILL_SLOTS*SECTORS-1:0]   lane_write;
  logic [SECTORS-1:0]              lane_return;
  logic [FILL_SLOTS*LINE_BITS-1:0] slot_data;
  logic [FILL_SLOTS*SECTORS-1:0]   present;
  logic [FILL_SLOTS*SECTORS-1:0]   present_seen;
  logic [FILL_SLOTS-1:0]           returned;
  logic [FILL_SLOTS-1:0]           release_slot;
  logic [FILL_SLOTS-1:0]           data_select;
  logic [FILL_SLOTS-1:0]           write_select;
  logic [SECTORS-1:0]              data_present;
  logic                            data_returned;
  logic                            covered;
  logic                            rslot_return;

  // ---------------------------------------------------------------------------
  // Lane register
  // ---------------------------------------------------------------------------
  // The lanes have a quarter of the period in this partition, too little for
  // a slot decode and a clock gate. They are registered at the pins, and the
  // slot is written from this register one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_slot  <= '0;
    end
    else begin
      lane_valid <= ri_valid;
      lane_slot  <= ri_slot;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= ri_data;
  end

  always_comb begin
    for (int k = 0; k < FILL_SLOTS; k++) begin
      for (int s = 0; s < SECTORS; s++) begin
        lane_write[k*SECTORS + s] = lane_valid[s] & (lane_slot == SLOT_W'(k));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot data, one clock gate a sector
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < FILL_SLOTS; k++) begin : g_slot
    for (genvar s = 0; s < SECTORS; s++) begin : g_sector
      logic                   sector_clock;
      logic [SECTOR_BITS-1:0] sector_data;

      clock_gate u_gate (
        .clk_in      (clk),
        .enable      (lane_write[k*SECTORS + s]),
        .test_enable (test_enable),
        .clk_out     (sector_clock)
      );

      always_ff @(posedge sector_clock) begin
        sector_data <= lane_data[s*SECTOR_BITS +: SECTOR_BITS];
      end

      assign slot_data[k*LINE_BITS + s*SECTOR_BITS +: SECTOR_BITS] = sector_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Present sectors and returned flags
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < FILL_SLOTS; k++) begin
      data_select[k]  = (data_slot  == SLOT_W'(k));
      write_select[k] = (write_slot == SLOT_W'(k));
      release_slot[k] = data_release & data_select[k];
    end
  end

  // A sector in the lane register counts as present in its slot
  assign present_seen = present | lane_write;

  always_comb begin
    data_present  = '0;
    data_returned = 1'b0;
    for (int k = 0; k < FILL_SLOTS; k++) begin
      data_present  |= {SECTORS{data_select[k]}} & present_seen[k*SECTORS +: SECTORS];
      data_returned |= data_select[k] & returned[k];
    end
  end

  assign covered         = &(data_present | ~data_sectors);
  assign rslot_return    = data_rslot & covered & ~data_returned;
  assign slot_returnable = ~data_returned & (~data_rslot | covered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present  <= '0;
      returned <= '0;
    end
    else begin
      for (int k = 0; k < FILL_SLOTS; k++) begin
        for (int s = 0; s < SECTORS; s++) begin
          present[k*SECTORS + s] <= present_seen[k*SECTORS + s] & ~release_slot[k];
        end
        returned[k] <= (returned[k] & ~release_slot[k]) | (rslot_return & data_select[k]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line selects
  // ---------------------------------------------------------------------------
  // An RSLOT right behind its line reads the slot while the sector still
  // waits in the lane register, so the return line takes it from there. A
  // FILL comes only after the fill decision, cycles after its last sector,
  // so the bank write line reads the slots alone.
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      lane_return[s] = lane_valid[s] & (lane_slot == data_slot);
    end
  end

  always_comb begin
    write_line  = '0;
    return_line = '0;
    for (int k = 0; k < FILL_SLOTS; k++) begin
      write_line |= {LINE_BITS{write_select[k]}} & slot_data[k*LINE_BITS +: LINE_BITS];
      for (int s = 0; s < SECTORS; s++) begin
        return_line[s*SECTOR_BITS +: SECTOR_BITS] |= {SECTOR_BITS{data_select[k] & ~lane_return[s]}}
                                                   & slot_data[k*LINE_BITS + s*SECTOR_BITS +: SECTOR_BITS];
      end
    end
    for (int s = 0; s < SECTORS; s++) begin
      return_line[s*SECTOR_BITS +: SECTOR_BITS] |= {SECTOR_BITS{lane_return[s]}}
                                                 & lane_data[s*SECTOR_BITS +: SECTOR_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_release  <= 1'b0;
      fc_slot     <= '0;
      fc_returned <= 1'b0;
    end
    else begin
      fc_release <= data_release;
      if (data_release) begin
        fc_slot     <= data_slot;
        fc_returned <= data_returned;
      end
    end
  end

endmodule
