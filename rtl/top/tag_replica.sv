// ============================================================================
// tag_replica.sv : one core's copy of all tags and its compares
// ============================================================================

module tag_replica
  import l1d_pkg::*;
(
  input  logic                   clk,

  // Lookup issue and compare stage
  input  logic                   look_valid,
  input  logic [SET_W-1:0]       look_set,
  input  logic [TAG_W-1:0]       compare_tag,
  input  logic [SECTORS-1:0]     compare_sectors,
  input  logic [CORES*WAYS-1:0]  compare_valid,
  output logic [CORES*WAYS-1:0]  hit_valid,
  output logic [CORES*WAYS-1:0]  hit_full,
  output logic [CORES-1:0]       hit_core_valid,
  output logic [CORES-1:0]       hit_core_full,

  // Install read and write from tag_update
  input  logic                   install_read,
  input  logic                   install_write,
  input  logic                   install_sram_b,
  input  logic [SET_W-1:0]       install_set,
  input  logic [255:0]           install_wdata,
  output logic [255:0]           rdata_a,
  output logic [255:0]           rdata_b
);

  // --------------------------------------------------------------------------
  // SRAM control
  // --------------------------------------------------------------------------
  // SRAM A holds cores 0 and 1, SRAM B cores 2 and 3. A lookup reads both.
  logic             install_access;
  logic             ce_a;
  logic             ce_b;
  logic             we_a;
  logic             we_b;
  logic [SET_W-1:0] addr;

  assign install_access = install_read | install_write;
  assign ce_a           = look_valid | (install_access & !install_sram_b);
  assign ce_b           = look_valid | (install_access & install_sram_b);
  assign we_a           = install_write & !install_sram_b;
  assign we_b           = install_write & install_sram_b;
  assign addr           = install_access ? install_set : look_set;

  sram_64x256 u_sram_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (addr),
    .wdata (install_wdata),
    .rdata (rdata_a)
  );

  sram_64x256 u_sram_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (addr),
    .wdata (install_wdata),
    .rdata (rdata_b)
  );

  // --------------------------------------------------------------------------
  // Way compares
  // --------------------------------------------------------------------------
  // Way field: sector valids [31:28], tag [27:1], bit 0 written zero. The
  // line valid bits arrive early from their own read and only gate the
  // compare results, which also keeps unknown words of an SRAM never
  // written out of the hit vector.
  logic [CORES*WAYS-1:0] match_next;
  logic [CORES*WAYS-1:0] cover_next;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      for (int w = 0; w < WAYS; w++) begin
        int                 base;
        logic [TAG_W-1:0]   field_tag;
        logic [SECTORS-1:0] field_valid;

        base = (c % 2) * 128 + w * 32;
        if (c < 2) begin
          field_tag   = rdata_a[base + 1 +: TAG_W];
          field_valid = rdata_a[base + 28 +: SECTORS];
        end
        else begin
          field_tag   = rdata_b[base + 1 +: TAG_W];
          field_valid = rdata_b[base + 28 +: SECTORS];
        end
        match_next[c * WAYS + w] = field_tag == compare_tag;
        cover_next[c * WAYS + w] = &(field_valid | ~compare_sectors);
      end
    end
  end

  // Hit vector register, with each core's ways also reduced
  logic [CORES*WAYS-1:0] valid_next;
  logic [CORES*WAYS-1:0] full_next;

  assign valid_next = match_next & compare_valid;
  assign full_next  = valid_next & cover_next;

  always_ff @(posedge clk) begin
    hit_valid <= valid_next;
    hit_full  <= full_next;
    for (int c = 0; c < CORES; c++) begin
      hit_core_valid[c] <= |valid_next[c * WAYS +: WAYS];
      hit_core_full[c]  <= |full_next[c * WAYS +: WAYS];
    end
  end

endmodule
