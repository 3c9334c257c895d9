// ============================================================================
// bank_arbiter.sv : one-cycle grant between local and remote reads
// ============================================================================

module bank_arbiter
  import l1d_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int INDEX = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Requests
  input  logic                         local_request,
  input  logic [BANKS-1:0]             local_banks,
  input  logic [RC_GROUPS-1:0]         remote_request,
  input  logic [RC_GROUPS*BANKS-1:0]   remote_banks,
  input  logic [BANKS-1:0]             blocked_banks,

  // Grants of the whole partition
  output logic                         local_last,
  output logic [RC_GROUPS-1:0]         remote_last,
  output logic                         remote_start,

  // Use of this bank
  output logic                         bank_local,
  output logic [RC_GROUPS-1:0]         bank_remote,
  output logic [RC_GROUPS-1:0]         remote_select,
  output logic                         bank_second
);

  // Each bank keeps its own copy of the decision for the whole partition.
  // A command is granted in all its banks in the same cycle, and each copy
  // drives the controls of its own SRAMs from logic placed beside them. The
  // copies see the same requests, so their pointers stay equal, and
  // synthesis must not merge them.

  localparam int PHASES = SECTORS / BANKS;

  logic                 local_grant;
  logic                 local_start;
  logic [RC_GROUPS-1:0] remote_grant;
  logic [RC_GROUPS-1:0] pointer;
  logic [RC_GROUPS-1:0] open_request;
  logic [RC_GROUPS-1:0] candidate;
  logic [RC_GROUPS-1:0] local_conflict;
  logic [RC_GROUPS-1:0] winner;
  logic [BANKS-1:0]     busy;
  logic                 remote_open;

  // ---------------------------------------------------------------------------
  // Local command, first in A0
  // ---------------------------------------------------------------------------
  // Local commands wait for a STORE's write before they request, so only
  // remote reads are checked against the write slot.
  if (PHASES == 1) begin : g_one_phase
    assign busy          = blocked_banks;
    assign local_start   = local_request;
    assign local_grant   = local_request;
    assign local_last    = local_request;
    assign remote_open   = 1'b1;
    assign remote_grant  = winner;
    assign remote_last   = winner;
    assign remote_select = candidate;
    assign bank_second   = 1'b0;
  end
  else begin : g_two_phases
    // A bank read in two phases keeps its banks for the second cycle
    logic                 local_second;
    logic [RC_GROUPS-1:0] remote_second;
    logic [BANKS-1:0]     reserved;

    always_comb begin
      reserved = local_second ? local_banks : '0;
      for (int g = 0; g < RC_GROUPS; g++) begin
        reserved |= remote_second[g] ? remote_banks[g*BANKS +: BANKS] : '0;
      end
    end

    assign busy          = blocked_banks | reserved;
    assign local_start   = local_request & ~local_second & ~(|(local_banks & busy));
    assign local_grant   = local_start | local_second;
    assign local_last    = local_second;
    assign remote_open   = ~(|remote_second);
    assign remote_grant  = winner | remote_second;
    assign remote_last   = remote_second;
    assign remote_select = remote_open ? candidate : remote_second;
    assign bank_second   = (local_second & local_banks[INDEX])
                         | (|(remote_second & bank_remote));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_second  <= 1'b0;
        remote_second <= '0;
      end
      else begin
        local_second  <= local_start;
        remote_second <= winner;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Remote candidate, round robin
  // ---------------------------------------------------------------------------
  // The candidate is chosen without the local command, so the SRAM address
  // can follow it early. A candidate that meets the local command in any of
  // its banks waits, and the pointer stays on it.
  always_comb begin
    for (int g = 0; g < RC_GROUPS; g++) begin
      open_request[g]   = remote_request[g] & remote_open & ~(|(remote_banks[g*BANKS +: BANKS] & busy));
      local_conflict[g] = local_start & (|(remote_banks[g*BANKS +: BANKS] & local_banks));
    end
  end

  // A requesting source is the candidate unless a source from the pointer's
  // up to it requests as well
  always_comb begin
    for (int g = 0; g < RC_GROUPS; g++) begin
      logic any_turn;
      any_turn = 1'b0;
      for (int k = 0; k < RC_GROUPS; k++) begin
        logic turn;
        turn = pointer[k];
        for (int n = 0; n < RC_GROUPS; n++) begin
          if (n < (g - k + RC_GROUPS) % RC_GROUPS) begin
            turn = turn & ~open_request[(k + n) % RC_GROUPS];
          end
        end
        any_turn = any_turn | turn;
      end
      candidate[g] = open_request[g] & any_turn;
    end
  end

  assign winner       = candidate & ~local_conflict;
  assign remote_start = |winner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= RC_GROUPS'(1);
    end
    else if (remote_start) begin
      pointer <= {winner[RC_GROUPS-2:0], winner[RC_GROUPS-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // This bank
  // ---------------------------------------------------------------------------
  assign bank_local = local_grant & local_banks[INDEX];

  always_comb begin
    for (int g = 0; g < RC_GROUPS; g++) begin
      bank_remote[g] = remote_grant[g] & remote_banks[g*BANKS + INDEX];
    end
  end

endmodule
