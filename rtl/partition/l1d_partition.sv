// ============================================================================
// l1d_partition.sv : one core's data partition
// ============================================================================

module l1d_partition
  import l1d_pkg::*;
#(
  parameter int BANKS = 4
) (
  // Clock, reset and test
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [PART_SCAN-1:0]                scan_in,
  output logic [PART_SCAN-1:0]                scan_out,

  // Core request
  input  logic                                c_req_valid,
  output logic                                c_req_ready,
  input  logic                                c_req_write,
  input  logic [ADDR_W-1:0]                   c_req_addr,
  input  logic [SECTORS-1:0]                  c_req_sectors,
  input  logic [ID_W-1:0]                     c_req_id,
  input  logic [SECTOR_BITS-1:0]              c_req_wdata,
  input  logic [STRB_W-1:0]                   c_req_wstrb,

  // Core return
  output logic                                c_rsp_valid,
  output logic                                c_rsp_write,
  output logic [ID_W-1:0]                     c_rsp_id,
  output logic [SECTORS-1:0]                  c_rsp_sectors,
  output logic [LINE_BITS-1:0]                c_rsp_data,

  // Request pass-through
  output logic                                sp_req_valid,
  output logic                                sp_req_write,
  output logic [ADDR_W-1:0]                   sp_req_addr,
  output logic [SECTORS-1:0]                  sp_req_sectors,
  output logic [ID_W-1:0]                     sp_req_id,
  output logic [SECTOR_BITS-1:0]              sp_req_wdata,
  output logic [STRB_W-1:0]                   sp_req_wstrb,
  input  logic                                sp_req_credit,

  // Local command stream
  input  logic                                lc_valid,
  input  logic [2:0]                          lc_op,
  input  logic [SET_W-1:0]                    lc_set,
  input  logic [WAY_W-1:0]                    lc_way,
  input  logic [SECTORS-1:0]                  lc_sectors,
  input  logic [ID_W-1:0]                     lc_id,
  input  logic [SLOT_W-1:0]                   lc_slot,
  output logic                                lc_credit,

  // Remote commands
  input  logic [RC_GROUPS-1:0]                rc_valid,
  input  logic [RC_GROUPS*SET_W-1:0]          rc_set,
  input  logic [RC_GROUPS*WAY_W-1:0]          rc_way,
  input  logic [RC_GROUPS*SECTORS-1:0]        rc_sectors,
  input  logic [RC_GROUPS*2-1:0]              rc_dest,
  input  logic [RC_GROUPS*SLOT_W-1:0]         rc_slot,
  output logic [RC_GROUPS-1:0]                rc_credit,

  // Remote-out lanes
  output logic                                ro_valid,
  output logic [1:0]                          ro_dest,
  output logic [SLOT_W-1:0]                   ro_slot,
  output logic [SECTORS-1:0]                  ro_sectors,
  output logic [LINE_BITS-1:0]                ro_data,
  input  logic                                ro_taken,

  // Lanes in
  input  logic [SECTORS-1:0]                  ri_valid,
  input  logic [SLOT_W-1:0]                   ri_slot,
  input  logic [LINE_BITS-1:0]                ri_data,

  // Fill slot release
  output logic                                fc_release,
  output logic [SLOT_W-1:0]                   fc_slot,
  output logic                                fc_returned
);

  // ---------------------------------------------------------------------------
  // Sizing check
  // ---------------------------------------------------------------------------
  // Four sectors do not divide among any other number of banks. The module
  // named below does not exist, so such a build stops at elaboration.
  if (BANKS != 2 && BANKS != 4) begin : g_banks_check
    l1d_partition_banks_must_be_2_or_4 u_banks_check ();
  end

  localparam int SECTORS_PER_BANK = SECTORS / BANKS;
  localparam int BANK_BITS        = SECTORS_PER_BANK * SECTOR_BITS;
  localparam int KEY_W            = SET_W + WAY_W;
  localparam int KEYS             = LC_FIFO + 2;

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  // Scan chains are stitched after synthesis
  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------
  // rst_n comes late from the spine and reaches every unit, so it is
  // registered at the pin, one copy a unit to sit beside its loads. The
  // partition enters and leaves reset one cycle after the spine, which sends
  // it nothing in its first cycle out of reset.
  logic                           request_rst_n;
  logic                           store_rst_n;
  logic                           queue_rst_n;
  logic [RC_GROUPS-1:0]           remote_rst_n;
  logic                           pipe_rst_n;
  logic [BANKS-1:0]               bank_rst_n;
  logic                           fill_rst_n;
  logic                           return_rst_n;
  logic                           lanes_rst_n;

  always_ff @(posedge clk) begin
    request_rst_n <= rst_n;
    store_rst_n   <= rst_n;
    queue_rst_n   <= rst_n;
    remote_rst_n  <= {RC_GROUPS{rst_n}};
    pipe_rst_n    <= rst_n;
    bank_rst_n    <= {BANKS{rst_n}};
    fill_rst_n    <= rst_n;
    return_rst_n  <= rst_n;
    lanes_rst_n   <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                           store_room;
  logic                           store_write;
  logic [SECTOR_BITS-1:0]         store_data;
  logic [STRB_W-1:0]              store_strobe;

  logic                           head_valid;
  logic [2:0]                     head_op;
  logic [SET_W-1:0]               head_set;
  logic [WAY_W-1:0]               head_way;
  logic [SECTORS-1:0]             head_sectors;
  logic [ID_W-1:0]                head_id;
  logic [SLOT_W-1:0]              head_slot;
  logic [BANKS-1:0]               head_banks;
  logic                           local_request;
  logic                           local_issue;
  logic                           local_fill;
  logic                           local_last;

  logic [KEYS-1:0]                hold_valid;
  logic [KEYS*KEY_W-1:0]          hold_key;
  logic                           access_store_valid;
  logic [KEY_W-1:0]               access_store_key;

  logic [RC_GROUPS-1:0]           remote_valid;
  logic [RC_GROUPS-1:0]           remote_hold;
  logic [RC_GROUPS*SET_W-1:0]     remote_set;
  logic [RC_GROUPS*WAY_W-1:0]     remote_way;
  logic [RC_GROUPS*SECTORS-1:0]   remote_sectors;
  logic [RC_GROUPS*2-1:0]         remote_dest;
  logic [RC_GROUPS*SLOT_W-1:0]    remote_slot;
  logic [RC_GROUPS-1:0]           remote_request;
  logic [RC_GROUPS*BANKS-1:0]     remote_banks;
  logic [RC_GROUPS-1:0]           remote_last;
  logic                           remote_start;
  logic                           remote_room;

  logic [BANKS-1:0]               blocked_banks;
  logic                           write_valid;
  logic [SET_W-1:0]               write_set;
  logic [WAY_W-1:0]               write_way;
  logic [SECTORS-1:0]             write_sectors;

  logic                           data_read;
  logic                           data_stack;
  logic                           data_release;
  logic                           data_rslot;
  logic                           data_slot_op;
  logic                           data_store_pop;
  logic [SECTORS-1:0]             data_sectors;
  logic [ID_W-1:0]                data_id;
  logic [SLOT_W-1:0]              data_slot;

  logic                           remote_data_valid;
  logic [1:0]                     remote_data_dest;
  logic [SLOT_W-1:0]              remote_data_slot;
  logic [SECTORS-1:0]             remote_data_sectors;

  logic [LINE_BITS-1:0]           read_line;
  logic [LINE_BITS-1:0]           write_line;
  logic [LINE_BITS-1:0]           return_line;
  logic                           slot_returnable;

  // Every bank works out the same grants for the whole partition, and the
  // queues are popped from bank 0's copy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]               bank_local_last;
  logic [BANKS*RC_GROUPS-1:0]     bank_remote_last;
  logic [BANKS-1:0]               bank_remote_start;
  logic [PART_SCAN-1:0]           scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused  = scan_in;
  assign local_last   = bank_local_last[0];
  assign remote_last  = bank_remote_last[0 +: RC_GROUPS];
  assign remote_start = bank_remote_start[0];

  // ---------------------------------------------------------------------------
  // Core request and store data
  // ---------------------------------------------------------------------------
  req_stage u_req_stage (
    .clk            (clk),
    .rst_n          (request_rst_n),
    .test_enable    (test_enable),
    .c_req_valid    (c_req_valid),
    .c_req_ready    (c_req_ready),
    .c_req_write    (c_req_write),
    .c_req_addr     (c_req_addr),
    .c_req_sectors  (c_req_sectors),
    .c_req_id       (c_req_id),
    .c_req_wdata    (c_req_wdata),
    .c_req_wstrb    (c_req_wstrb),
    .store_room     (store_room),
    .store_write    (store_write),
    .sp_req_valid   (sp_req_valid),
    .sp_req_write   (sp_req_write),
    .sp_req_addr    (sp_req_addr),
    .sp_req_sectors (sp_req_sectors),
    .sp_req_id      (sp_req_id),
    .sp_req_wdata   (sp_req_wdata),
    .sp_req_wstrb   (sp_req_wstrb),
    .sp_req_credit  (sp_req_credit)
  );

  store_buffer u_store_buffer (
    .clk          (clk),
    .rst_n        (store_rst_n),
    .test_enable  (test_enable),
    .write        (store_write),
    .write_data   (c_req_wdata),
    .write_strobe (c_req_wstrb),
    .pop          (data_store_pop),
    .head_data    (store_data),
    .head_strobe  (store_strobe),
    .room         (store_room)
  );

  // ---------------------------------------------------------------------------
  // Command queues
  // ---------------------------------------------------------------------------
  command_queue #(
    .BANKS (BANKS)
  ) u_command_queue (
    .clk          (clk),
    .rst_n        (queue_rst_n),
    .lc_valid     (lc_valid),
    .lc_op        (lc_op),
    .lc_set       (lc_set),
    .lc_way       (lc_way),
    .lc_sectors   (lc_sectors),
    .lc_id        (lc_id),
    .lc_slot      (lc_slot),
    .lc_credit    (lc_credit),
    .issue        (local_issue),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_set     (head_set),
    .head_way     (head_way),
    .head_sectors (head_sectors),
    .head_id      (head_id),
    .head_slot    (head_slot),
    .head_banks   (head_banks),
    .hold_valid   (hold_valid[LC_FIFO:0]),
    .hold_key     (hold_key[(LC_FIFO+1)*KEY_W-1:0])
  );

  assign hold_valid[KEYS-1]                = access_store_valid;
  assign hold_key[(KEYS-1)*KEY_W +: KEY_W] = access_store_key;

  for (genvar g = 0; g < RC_GROUPS; g++) begin : g_remote
    remote_queue #(
      .KEYS (KEYS)
    ) u_remote_queue (
      .clk          (clk),
      .rst_n        (remote_rst_n[g]),
      .rc_valid     (rc_valid[g]),
      .rc_set       (rc_set[g*SET_W +: SET_W]),
      .rc_way       (rc_way[g*WAY_W +: WAY_W]),
      .rc_sectors   (rc_sectors[g*SECTORS +: SECTORS]),
      .rc_dest      (rc_dest[g*2 +: 2]),
      .rc_slot      (rc_slot[g*SLOT_W +: SLOT_W]),
      .rc_credit    (rc_credit[g]),
      .hold_valid   (hold_valid),
      .hold_key     (hold_key),
      .grant_last   (remote_last[g]),
      .head_valid   (remote_valid[g]),
      .head_hold    (remote_hold[g]),
      .head_set     (remote_set[g*SET_W +: SET_W]),
      .head_way     (remote_way[g*WAY_W +: WAY_W]),
      .head_sectors (remote_sectors[g*SECTORS +: SECTORS]),
      .head_dest    (remote_dest[g*2 +: 2]),
      .head_slot    (remote_slot[g*SLOT_W +: SLOT_W])
    );
  end

  // ---------------------------------------------------------------------------
  // Issue and pipeline stages
  // ---------------------------------------------------------------------------
  command_pipe #(
    .BANKS (BANKS)
  ) u_command_pipe (
    .clk                 (clk),
    .rst_n               (pipe_rst_n),
    .head_valid          (head_valid),
    .head_op             (head_op),
    .head_set            (head_set),
    .head_way            (head_way),
    .head_sectors        (head_sectors),
    .head_id             (head_id),
    .head_slot           (head_slot),
    .head_banks          (head_banks),
    .local_last          (local_last),
    .local_request       (local_request),
    .local_issue         (local_issue),
    .local_fill          (local_fill),
    .remote_valid        (remote_valid),
    .remote_hold         (remote_hold),
    .remote_room         (remote_room),
    .remote_sectors      (remote_sectors),
    .remote_dest         (remote_dest),
    .remote_slot         (remote_slot),
    .remote_last         (remote_last),
    .remote_request      (remote_request),
    .remote_banks        (remote_banks),
    .blocked_banks       (blocked_banks),
    .write_valid         (write_valid),
    .write_set           (write_set),
    .write_way           (write_way),
    .write_sectors       (write_sectors),
    .access_store_valid  (access_store_valid),
    .access_store_key    (access_store_key),
    .data_read           (data_read),
    .data_stack          (data_stack),
    .data_release        (data_release),
    .data_rslot          (data_rslot),
    .data_slot_op        (data_slot_op),
    .data_store_pop      (data_store_pop),
    .data_sectors        (data_sectors),
    .data_id             (data_id),
    .data_slot           (data_slot),
    .remote_data_valid   (remote_data_valid),
    .remote_data_dest    (remote_data_dest),
    .remote_data_slot    (remote_data_slot),
    .remote_data_sectors (remote_data_sectors)
  );

  // ---------------------------------------------------------------------------
  // Sector banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [RC_GROUPS*SECTORS_PER_BANK-1:0] bank_remote_sectors;

    always_comb begin
      for (int g = 0; g < RC_GROUPS; g++) begin
        bank_remote_sectors[g*SECTORS_PER_BANK +: SECTORS_PER_BANK] =
          remote_sectors[g*SECTORS + b*SECTORS_PER_BANK +: SECTORS_PER_BANK];
      end
    end

    bank #(
      .BANKS (BANKS),
      .INDEX (b)
    ) u_bank (
      .clk            (clk),
      .rst_n          (bank_rst_n[b]),
      .test_enable    (test_enable),
      .local_request  (local_request),
      .local_banks    (head_banks),
      .remote_request (remote_request),
      .remote_banks   (remote_banks),
      .blocked_banks  (blocked_banks),
      .local_last     (bank_local_last[b]),
      .remote_last    (bank_remote_last[b*RC_GROUPS +: RC_GROUPS]),
      .remote_start   (bank_remote_start[b]),
      .local_set      (head_set),
      .local_way      (head_way),
      .local_sectors  (head_sectors[b*SECTORS_PER_BANK +: SECTORS_PER_BANK]),
      .local_fill     (local_fill),
      .remote_set     (remote_set),
      .remote_way     (remote_way),
      .remote_sectors (bank_remote_sectors),
      .write_valid    (write_valid),
      .write_set      (write_set),
      .write_way      (write_way),
      .write_sectors  (write_sectors[b*SECTORS_PER_BANK +: SECTORS_PER_BANK]),
      .store_data     (store_data),
      .store_strobe   (store_strobe),
      .fill_data      (write_line[b*BANK_BITS +: BANK_BITS]),
      .read_data      (read_line[b*BANK_BITS +: BANK_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Fill slots, return and remote out
  // ---------------------------------------------------------------------------
  fill_stage u_fill_stage (
    .clk             (clk),
    .rst_n           (fill_rst_n),
    .test_enable     (test_enable),
    .ri_valid        (ri_valid),
    .ri_slot         (ri_slot),
    .ri_data         (ri_data),
    .write_slot      (head_slot),
    .write_line      (write_line),
    .data_release    (data_release),
    .data_rslot      (data_rslot),
    .data_slot       (data_slot),
    .data_sectors    (data_sectors),
    .slot_returnable (slot_returnable),
    .return_line     (return_line),
    .fc_release      (fc_release),
    .fc_slot         (fc_slot),
    .fc_returned     (fc_returned)
  );

  return_mux u_return_mux (
    .clk             (clk),
    .rst_n           (return_rst_n),
    .test_enable     (test_enable),
    .data_read       (data_read),
    .data_stack      (data_stack),
    .data_slot_op    (data_slot_op),
    .slot_returnable (slot_returnable),
    .data_sectors    (data_sectors),
    .data_id         (data_id),
    .read_line       (read_line),
    .fill_line       (return_line),
    .c_rsp_valid     (c_rsp_valid),
    .c_rsp_write     (c_rsp_write),
    .c_rsp_id        (c_rsp_id),
    .c_rsp_sectors   (c_rsp_sectors),
    .c_rsp_data      (c_rsp_data)
  );

  remote_out u_remote_out (
    .clk          (clk),
    .rst_n        (lanes_rst_n),
    .test_enable  (test_enable),
    .remote_start (remote_start),
    .remote_room  (remote_room),
    .push         (remote_data_valid),
    .push_dest    (remote_data_dest),
    .push_slot    (remote_data_slot),
    .push_sectors (remote_data_sectors),
    .push_data    (read_line),
    .ro_valid     (ro_valid),
    .ro_dest      (ro_dest),
    .ro_slot      (ro_slot),
    .ro_sectors   (ro_sectors),
    .ro_data      (ro_data),
    .ro_taken     (ro_taken)
  );

endmodule
