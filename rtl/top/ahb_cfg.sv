// ============================================================================
// ahb_cfg.sv : AHB-Lite configuration registers and crossing to clk
// ============================================================================

module ahb_cfg (
  // Cluster clock side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_update,
  output logic [15:0] cfg_way_disable,
  output logic        cfg_sharing,
  input  logic        cfg_applied,

  // AHB-Lite slave, hclk side
  input  logic        hclk,
  input  logic        hrst_n,
  // Burst, protection and the upper data bytes carry nothing for this slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // ==========================================================================
  // hclk domain
  // ==========================================================================
  typedef enum logic [1:0] {
    SEND_IDLE    = 2'd0,
    SEND_REQUEST = 2'd1,
    SEND_RELEASE = 2'd2
  } send_state_t;

  logic        acknowledge_sync;
  logic        need_sync;

  logic [15:0] way_disable;
  logic        sharing;
  logic        dirty;
  send_state_t send_state;
  logic        request;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic       accept;
  logic [1:0] lanes;
  logic       hit_way_disable;
  logic       hit_sharing;
  logic       hit_status;

  assign accept          = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign hit_way_disable = (ahb_haddr[11:2] == 10'd0);
  assign hit_sharing     = (ahb_haddr[11:2] == 10'd1);
  assign hit_status      = (ahb_haddr[11:2] == 10'd2);

  // Byte lanes 0 and 1, the only ones that hold register bits
  always_comb begin
    case (ahb_hsize)
      3'd0:    lanes = {ahb_haddr[1:0] == 2'd1, ahb_haddr[1:0] == 2'd0};
      3'd1:    lanes = {2{!ahb_haddr[1]}};
      default: lanes = 2'b11;
    endcase
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------
  logic       data_valid;
  logic       data_write;
  logic       data_way_disable;
  logic       data_sharing;
  logic [1:0] data_lanes;
  logic       hreadyout;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_valid <= 1'b0;
    end
    else if (accept) begin
      data_valid <= 1'b1;
    end
    else if (hreadyout) begin
      data_valid <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_write       <= 1'b0;
      data_way_disable <= 1'b0;
      data_sharing     <= 1'b0;
      data_lanes       <= '0;
    end
    else if (accept) begin
      data_write       <= ahb_hwrite;
      data_way_disable <= hit_way_disable;
      data_sharing     <= hit_sharing;
      data_lanes       <= lanes;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  logic        commit;
  logic [15:0] way_disable_next;
  logic        sharing_next;
  logic        changed;

  assign commit = data_valid && data_write && hreadyout;

  always_comb begin
    way_disable_next = way_disable;
    sharing_next     = sharing;
    if (commit && data_way_disable) begin
      if (data_lanes[0]) begin
        way_disable_next[7:0] = ahb_hwdata[7:0];
      end
      if (data_lanes[1]) begin
        way_disable_next[15:8] = ahb_hwdata[15:8];
      end
    end
    if (commit && data_sharing && data_lanes[0]) begin
      sharing_next = ahb_hwdata[0];
    end
  end

  assign changed = (way_disable_next != way_disable) || (sharing_next != sharing);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      way_disable <= '0;
      sharing     <= 1'b1;
    end
    else begin
      way_disable <= way_disable_next;
      sharing     <= sharing_next;
    end
  end

  // --------------------------------------------------------------------------
  // Change handshake, requesting side
  // --------------------------------------------------------------------------
  // Four-phase: request rises with the registers frozen, falls on the
  // acknowledge, and a new change waits for the acknowledge to fall. The
  // registers come out of reset dirty, so the defaults are always sent.
  logic        start;
  logic        dirty_next;
  send_state_t send_state_next;
  logic        busy_next;

  assign start = (send_state == SEND_IDLE) && !acknowledge_sync && (dirty || need_sync) && !commit;

  always_comb begin
    send_state_next = send_state;
    case (send_state)
      SEND_IDLE: begin
        if (start) begin
          send_state_next = SEND_REQUEST;
        end
      end
      SEND_REQUEST: begin
        if (acknowledge_sync) begin
          send_state_next = SEND_RELEASE;
        end
      end
      default: begin
        if (!acknowledge_sync) begin
          send_state_next = SEND_IDLE;
        end
      end
    endcase
  end

  assign dirty_next = (dirty && !start) || changed;
  assign busy_next  = dirty_next || (send_state_next != SEND_IDLE) || need_sync;

  // The request leaves hclk from a flip-flop of its own, so that the
  // synchronizer samples one signal and not a decode of two state bits.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      send_state <= SEND_IDLE;
      request    <= 1'b0;
      dirty      <= 1'b1;
    end
    else begin
      send_state <= send_state_next;
      request    <= (send_state_next == SEND_REQUEST);
      dirty      <= dirty_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ready and read data
  // --------------------------------------------------------------------------
  // A write's data phase waits while a change is on its way, so the
  // registers never move under the clk side's capture.
  logic        waiting;
  logic [31:0] read_value;

  assign waiting = data_valid && data_write && !hreadyout;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hreadyout <= 1'b1;
    end
    else if (accept && ahb_hwrite) begin
      hreadyout <= !busy_next;
    end
    else if (waiting) begin
      hreadyout <= !busy_next;
    end
    else begin
      hreadyout <= 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    if (hit_way_disable) begin
      read_value[15:0] = way_disable_next;
    end
    if (hit_sharing) begin
      read_value[0] = sharing_next;
    end
    if (hit_status) begin
      read_value[0] = busy_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hrdata <= '0;
    end
    else if (accept && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  assign ahb_hreadyout = hreadyout;
  assign ahb_hresp     = 1'b0;

  // ==========================================================================
  // Crossing
  // ==========================================================================
  logic acknowledge;
  logic need;
  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_need_sync (
    .clk (hclk),
    .d   (need),
    .q   (need_sync)
  );

  // ==========================================================================
  // clk domain
  // ==========================================================================
  typedef enum logic [1:0] {
    TAKE_IDLE        = 2'd0,
    TAKE_APPLY       = 2'd1,
    TAKE_ACKNOWLEDGE = 2'd2
  } take_state_t;

  take_state_t take_state;
  logic        voided;
  logic        started;

  // --------------------------------------------------------------------------
  // Change handshake, taking side
  // --------------------------------------------------------------------------
  // A request that falls before the change is applied was cut by an hclk
  // reset: the change is still finished, but it is not acknowledged, and the
  // request that follows is taken afresh. An hclk reset holds the request low
  // for at least two hclk cycles, which clk sees because it is the faster
  // clock; any acknowledge it raised meanwhile has fallen before the hclk
  // side leaves reset. The acknowledge is a flip-flop of its own, like the
  // request, set on entry to TAKE_ACKNOWLEDGE and cleared on leaving it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_state  <= TAKE_IDLE;
      acknowledge <= 1'b0;
      voided      <= 1'b0;
    end
    else begin
      case (take_state)
        TAKE_IDLE: begin
          voided <= 1'b0;
          if (request_sync) begin
            take_state <= TAKE_APPLY;
          end
        end
        TAKE_APPLY: begin
          if (!request_sync) begin
            voided <= 1'b1;
          end
          if (cfg_applied) begin
            if (voided || !request_sync) begin
              take_state <= TAKE_IDLE;
            end
            else begin
              take_state  <= TAKE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            take_state  <= TAKE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Captured values
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_update      <= 1'b0;
      cfg_way_disable <= '0;
      cfg_sharing     <= 1'b1;
    end
    else begin
      cfg_update <= (take_state == TAKE_IDLE) && request_sync;
      if ((take_state == TAKE_IDLE) && request_sync) begin
        cfg_way_disable <= way_disable;
        cfg_sharing     <= sharing;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetch after a clk reset
  // --------------------------------------------------------------------------
  // need rises in the first cycle after reset, so that a clk reset alone
  // does not hold AHB writes, and falls with the first acknowledged change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      need    <= 1'b0;
    end
    else begin
      started <= 1'b1;
      if (!started) begin
        need <= 1'b1;
      end
      else if ((take_state == TAKE_APPLY) && cfg_applied && !voided && request_sync) begin
        need <= 1'b0;
      end
    end
  end

endmodule
