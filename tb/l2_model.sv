// ============================================================================
// l2_model.sv : L2 side of the credited link, with memory
// ============================================================================

module l2_model
  import l1d_reference_pkg::*;
(
  input  logic          clk,
  input  logic          link_reset,

  input  logic          req_valid,
  input  logic          req_write,
  input  logic [34:0]   req_addr,
  input  logic [3:0]    req_sectors,
  input  logic [4:0]    req_tag,
  input  logic [255:0]  req_wdata,
  input  logic [31:0]   req_wstrb,
  output logic          req_credit,

  output logic          rsp_valid,
  output logic [4:0]    rsp_tag,
  output logic [1:0]    rsp_sector,
  output logic [255:0]  rsp_data,
  input  logic          rsp_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Settings, changed by the testbench between phases
  // ---------------------------------------------------------------------------
  localparam int REQUEST_CREDITS  = 4;
  localparam int RESPONSE_BUFFER  = 4;

  bit            active;
  bit            latency_forced;
  bit            noise_in_reset;
  int            latency;
  int            latency_spread;
  int            order;
  bit            hold;
  int            credit_delay;
  int            gap_percent;
  random_source  random;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [4:0]    tag;
    bit [1:0]    sector;
    bit [255:0]  data;
    longint      ready_cycle;
    longint      order_key;
  } beat_t;

  bit [255:0]    memory[bit [34:0]];
  beat_t         owed[$];
  int            beats_left[32];
  longint        credit_due[$];
  int            credits_to_give;
  int            credits_held;
  int            response_credits;
  longint        cycle;
  longint        arrivals;
  bit            link_was_reset;
  int            reset_cycles;

  int            read_counts[bit [34:0]];
  longint        reads_total;
  longint        writes_total;

  initial begin
    int value;
    active           = 0;
    latency_forced   = 0;
    noise_in_reset   = 0;
    latency          = 20;
    latency_spread   = 0;
    order            = L2_ORDER_ARRIVAL;
    hold             = 0;
    credit_delay     = 1;
    gap_percent      = 0;
    random           = new(7);
    cycle            = 0;
    arrivals         = 0;
    credits_to_give  = 0;
    credits_held     = 0;
    response_credits = 0;
    link_was_reset   = 1;
    reset_cycles     = 0;
    reads_total      = 0;
    writes_total     = 0;
    foreach (beats_left[t])
      beats_left[t] = 0;
    req_credit = 0;
    rsp_valid  = 0;
    rsp_tag    = '0;
    rsp_sector = '0;
    rsp_data   = '0;
    if ($value$plusargs("l2_latency=%d", value)) begin
      latency        = value;
      latency_forced = 1;
    end
  end

  // A latency given on the command line holds for the whole run
  function automatic void set_latency(int value, int spread = 0);
    if (!latency_forced)
      latency = value;
    latency_spread = spread;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------
  function automatic bit [255:0] read_sector(bit [34:0] sector_addr);
    if (memory.exists(sector_addr))
      return memory[sector_addr];
    return fill_pattern(sector_addr);
  endfunction

  function automatic int read_count(int core, bit [39:0] address);
    bit [34:0] key;
    key = {core[1:0], address[39:7]};
    return read_counts.exists(key) ? read_counts[key] : 0;
  endfunction

  function automatic int beats_owed();
    return owed.size();
  endfunction

  function automatic int reads_outstanding();
    int count = 0;
    foreach (beats_left[t])
      if (beats_left[t] != 0)
        count++;
    return count;
  endfunction

  function automatic void drop_link();
    owed.delete();
    credit_due.delete();
    foreach (beats_left[t])
      beats_left[t] = 0;
    credits_to_give  = 0;
    credits_held     = 0;
    response_credits = 0;
    link_was_reset   = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // One request taken from the link
  // ---------------------------------------------------------------------------
  function automatic void take_request();
    beat_t     beat;
    int        sector;
    bit [34:0] key;
    int        delay;

    if ($isunknown({req_write, req_addr, req_sectors, req_tag})) begin
      fail($sformatf("cycle %0d: L2 request with unknown fields", cycle));
      return;
    end

    if (req_write) begin
      sector = 0;
      for (int s = 0; s < 4; s++)
        if (req_sectors[s])
          sector = s;
      if (!$onehot(req_sectors))
        fail($sformatf("cycle %0d: L2 write with sectors %b", cycle, req_sectors));
      else if (req_addr[1:0] != 2'(sector))
        fail($sformatf("cycle %0d: L2 write address %h does not name sector %0d", cycle, req_addr, sector));
      if (req_tag[2:0] != 3'b100)
        fail($sformatf("cycle %0d: L2 write with tag %b", cycle, req_tag));
      if ($isunknown(req_wstrb))
        fail($sformatf("cycle %0d: L2 write with unknown strobe", cycle));
      else begin
        memory[req_addr] = read_sector(req_addr);
        for (int b = 0; b < 32; b++)
          if (req_wstrb[b])
            memory[req_addr][8*b +: 8] = req_wdata[8*b +: 8];
        reference_model.l2_write(req_tag, req_addr, req_wdata, req_wstrb, cycle);
      end
      writes_total++;
      return;
    end

    if (req_tag[2] != 1'b0)
      fail($sformatf("cycle %0d: L2 read with tag %b", cycle, req_tag));
    if (req_sectors == 4'b0000)
      fail($sformatf("cycle %0d: L2 read of %h with no sector", cycle, req_addr));
    if (req_addr[1:0] != 2'b00)
      fail($sformatf("cycle %0d: L2 read address %h is not a line address", cycle, req_addr));
    if (beats_left[req_tag] != 0)
      fail($sformatf("cycle %0d: L2 read with tag %b while that tag is outstanding", cycle, req_tag));

    key = {req_tag[4:3], req_addr[34:2]};
    read_counts[key] = (read_counts.exists(key) ? read_counts[key] : 0) + 1;
    reads_total++;

    delay = latency;
    if (latency_spread > 0)
      delay += random.below(latency_spread + 1);

    for (int s = 0; s < 4; s++)
      if (req_sectors[s]) begin
        beat.tag         = req_tag;
        beat.sector      = 2'(s);
        beat.data        = read_sector({req_addr[34:2], 2'(s)});
        beat.ready_cycle = cycle + delay;
        beat.order_key   = arrivals;
        owed.push_back(beat);
        beats_left[req_tag]++;
      end
    arrivals++;
  endfunction

  // ---------------------------------------------------------------------------
  // Choice of the next beat among those ready
  // ---------------------------------------------------------------------------
  function automatic int next_beat();
    int choice;
    int ready[$];

    foreach (owed[i])
      if (owed[i].ready_cycle <= cycle)
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;

    case (order)
      L2_ORDER_ARRIVAL:
        choice = ready[0];
      L2_ORDER_SECTOR_FIRST: begin
        choice = ready[0];
        foreach (ready[i])
          if (owed[ready[i]].sector < owed[choice].sector)
            choice = ready[i];
      end
      default:
        choice = ready[random.below(ready.size())];
    endcase
    return choice;
  endfunction

  // ---------------------------------------------------------------------------
  // Link, stepped at the falling edge for the next rising edge
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    int choice;

    cycle++;
    req_credit <= 1'b0;
    rsp_valid  <= 1'b0;

    if (!active || link_reset !== 1'b0) begin
      reset_cycles++;
      if (active && link_reset === 1'b1 && req_valid !== 1'b0)
        fail($sformatf("cycle %0d: l2_req_valid is %b while the link is in reset", cycle, req_valid));
      if (active && link_reset === 1'b1 && rsp_credit !== 1'b0)
        fail($sformatf("cycle %0d: l2_rsp_credit is %b while the link is in reset", cycle, rsp_credit));
      if (active && link_reset !== 1'b1)
        fail($sformatf("cycle %0d: l2_link_reset is unknown", cycle));
      drop_link();

      // beats that the cluster must ignore while the link is in reset
      if (active && noise_in_reset && random.chance(50)) begin
        rsp_valid  <= 1'b1;
        rsp_tag    <= 5'(random.next()) & 5'b11011;
        rsp_sector <= 2'(random.next());
        rsp_data   <= random.sector_data();
      end
    end else begin
      reset_cycles = 0;
      if (link_was_reset) begin
        link_was_reset  = 0;
        credits_to_give = REQUEST_CREDITS;
      end

      // request
      if (req_valid === 1'b1) begin
        if (credits_held == 0)
          fail($sformatf("cycle %0d: L2 request without a credit", cycle));
        else
          credits_held--;
        credit_due.push_back(cycle + credit_delay);
        take_request();
      end else if (req_valid !== 1'b0)
        fail($sformatf("cycle %0d: l2_req_valid is unknown", cycle));

      // request credit
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credits_to_give++;
      end
      if (credits_to_give > 0) begin
        credits_to_give--;
        credits_held++;
        req_credit <= 1'b1;
      end

      // response beat
      if (!hold && response_credits > 0 && !(gap_percent > 0 && random.chance(gap_percent))) begin
        choice = next_beat();
        if (choice >= 0) begin
          rsp_valid  <= 1'b1;
          rsp_tag    <= owed[choice].tag;
          rsp_sector <= owed[choice].sector;
          rsp_data   <= owed[choice].data;
          beats_left[owed[choice].tag]--;
          owed.delete(choice);
          response_credits--;
        end
      end

      // response credit
      if (rsp_credit === 1'b1) begin
        response_credits++;
        if (response_credits > RESPONSE_BUFFER)
          fail($sformatf("cycle %0d: more than %0d response credits given to L2", cycle, RESPONSE_BUFFER));
      end else if (rsp_credit !== 1'b0)
        fail($sformatf("cycle %0d: l2_rsp_credit is unknown", cycle));
    end
  end

endmodule
