// ============================================================================
// tag_update.sv : serialized install into all four tag replicas
// ============================================================================

module tag_update
  import l1d_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Install requests from fill_ctrl
  input  logic                   install_push,
  input  logic [1:0]             install_core,
  input  logic [SLOT_W-1:0]      install_slot,
  input  logic [SET_W-1:0]       install_set,
  input  logic [WAY_W-1:0]       install_way,
  input  logic [TAG_W-1:0]       install_tag,
  input  logic [SECTORS-1:0]     install_sectors,
  input  logic                   install_merge,
  output logic                   install_ready,

  // Replica SRAMs
  output logic [CORES-1:0]       sram_read,
  output logic                   sram_write,
  output logic                   sram_b,
  output logic [SET_W-1:0]       sram_set,
  output logic [255:0]           sram_wdata,
  input  logic [CORES*256-1:0]   rdata_a,
  input  logic [CORES*256-1:0]   rdata_b,

  // Lookups that may not issue this cycle
  output logic [CORES-1:0]       lookup_block,

  // Line valid set and completion, both from the write stage
  output logic                   done_valid,
  output logic [1:0]             done_core,
  output logic [SLOT_W-1:0]      done_slot,
  output logic [SET_W-1:0]       done_set,
  output logic [WAY_W-1:0]       done_way,

  // Install check for lookups in their compare stage (R2)
  input  logic [CORES*SET_W-1:0] check_set,
  output logic [CORES-1:0]       check_hit
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]         core;
    logic [SLOT_W-1:0]  slot;
    logic [SET_W-1:0]   set;
    logic [WAY_W-1:0]   way;
    logic [TAG_W-1:0]   tag;
    logic [SECTORS-1:0] sectors;
    logic               merge;
  } install_t;

  // --------------------------------------------------------------------------
  // Install queue
  // --------------------------------------------------------------------------
  install_t   queue [DEPTH];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       start;

  assign install_ready = count != 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (install_push) begin
      queue[tail] <= '{core:    install_core,
                       slot:    install_slot,
                       set:     install_set,
                       way:     install_way,
                       tag:     install_tag,
                       sectors: install_sectors,
                       merge:   install_merge};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      head  <= head + 2'(start);
      tail  <= tail + 2'(install_push);
      count <= count + 3'(install_push) - 3'(start);
    end
  end

  // --------------------------------------------------------------------------
  // Read, merge, write
  // --------------------------------------------------------------------------
  // One install at a time. The read of the next one waits for the write of
  // this one, since both may touch the same word.
  install_t          merge_entry;
  logic              merge_valid;
  logic              write_valid;
  logic [1:0]        write_core;
  logic [SLOT_W-1:0] write_slot;
  logic [SET_W-1:0]  write_set;
  logic [WAY_W-1:0]  write_way;
  logic [255:0]      write_word;
  logic [255:0]      read_word;
  logic [255:0]      merged_word;

  assign start = (count != '0) && !merge_valid && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      merge_valid <= start;
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      merge_entry <= queue[head];
    end
    if (merge_valid) begin
      write_core <= merge_entry.core;
      write_slot <= merge_entry.slot;
      write_set  <= merge_entry.set;
      write_way  <= merge_entry.way;
      write_word <= merged_word;
    end
  end

  // Merge of the way's 32 bits
  always_comb begin
    logic [2:0]  index;
    logic [7:0]  base;
    logic [31:0] field;

    if (merge_entry.core[1]) begin
      read_word = rdata_b[merge_entry.core * 256 +: 256];
    end
    else begin
      read_word = rdata_a[merge_entry.core * 256 +: 256];
    end

    index = {merge_entry.core[0], merge_entry.way};
    base  = {index, 5'd0};
    field = read_word[base +: 32];

    if (merge_entry.merge) begin
      field[31:28] = field[31:28] | merge_entry.sectors;
    end
    else begin
      field = {merge_entry.sectors, merge_entry.tag, 1'b0};
    end

    // Each position is written under a constant select. A variable
    // part-select here becomes a shift by a negative amount in the netlist,
    // and simulation of that netlist put the field at bit 0 for every way.
    merged_word = read_word;
    for (int f = 0; f < 8; f++) begin
      if (index == 3'(f)) begin
        merged_word[f * 32 +: 32] = field;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      sram_read[k] = start && (queue[head].core == 2'(k));
    end
  end

  assign sram_write = write_valid;
  assign sram_b     = write_valid ? write_core[1] : queue[head].core[1];
  assign sram_set   = write_valid ? write_set : queue[head].set;
  assign sram_wdata = write_word;

  assign lookup_block = sram_read | {CORES{write_valid}};

  assign done_valid = write_valid;
  assign done_core  = write_core;
  assign done_slot  = write_slot;
  assign done_set   = write_set;
  assign done_way   = write_way;

  // --------------------------------------------------------------------------
  // Install check (R2)
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      logic [SET_W-1:0] set;

      set          = check_set[k * SET_W +: SET_W];
      check_hit[k] = (merge_valid && merge_entry.set == set)
                   || (write_valid && write_set == set);

      for (int i = 0; i < DEPTH; i++) begin
        check_hit[k] = check_hit[k] || ((3'(i) < count) && queue[2'(head + 2'(i))].set == set);
      end
    end
  end

endmodule
