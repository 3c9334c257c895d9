// ============================================================================
// l1d_reference.sv : reference model of the cache's visible behaviour
// ============================================================================

package l1d_reference_pkg;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int error_count = 0;
  int max_errors  = 10;
  bit run_over    = 0;

  // Errors found after the verdict line are counted but not printed
  function automatic void fail(string message);
    error_count++;
    if (!run_over)
      $display("ERROR %s", message);
  endfunction

  // ---------------------------------------------------------------------------
  // Sector banks of each partition in the build under test. The bench may
  // not reach inside the design for its parameter, so the build that sets
  // the design's BANKS to 2 sets this one with it (make sim-b0-two-banks).
  // ---------------------------------------------------------------------------
  localparam int BANKS = 4;

  // ---------------------------------------------------------------------------
  // Order in which the L2 model returns ready beats
  // ---------------------------------------------------------------------------
  localparam int L2_ORDER_ARRIVAL      = 0;
  localparam int L2_ORDER_SECTOR_FIRST = 1;
  localparam int L2_ORDER_RANDOM       = 2;

  // ---------------------------------------------------------------------------
  // Address helpers
  // ---------------------------------------------------------------------------
  function automatic bit [39:0] line_address(int tag, int set);
    bit [39:0] address;
    address         = '0;
    address[39:13]  = tag[26:0];
    address[12:7]   = set[5:0];
    return address;
  endfunction

  function automatic bit [34:0] sector_address(bit [39:0] address, int sector);
    return {address[39:7], sector[1:0]};
  endfunction

  // Memory contents before any store, a function of the address alone
  function automatic bit [255:0] fill_pattern(bit [34:0] sector_addr);
    bit [255:0] data;
    bit [31:0]  word;
    for (int w = 0; w < 8; w++) begin
      word = {sector_addr[31:0]} ^ {29'(sector_addr[34:32]), 3'(w)} * 32'h9E37_79B9;
      word = word ^ (word >> 15);
      word = word * 32'h2C1B_3C6D;
      word = word ^ (word >> 12);
      word = word + 32'h6A09_E667 * (w + 1);
      data[32*w +: 32] = word;
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random source, the same on every simulator
  // ---------------------------------------------------------------------------
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] sector_data();
      bit [255:0] data;
      for (int w = 0; w < 8; w++)
        data[32*w +: 32] = next();
      return data;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  typedef struct {
    int          core;
    int          id;
    bit [34:0]   sector_addr;
    bit [255:0]  data;
    bit [31:0]   strobe;
    longint      accept_cycle;
    longint      ack_cycle;
    longint      link_cycle;
    int          position;
    bit          dropped;
  } store_record_t;

  typedef struct {
    bit          write;
    bit [39:0]   address;
    bit [3:0]    sectors;
    longint      accept_cycle;
    int          store_index;
  } pending_request_t;

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  class l1d_reference;

    // every store of the run, indexed by acceptance order
    store_record_t     stores[$];

    // per sector: its stores, and the order in which they reached L2
    int                sector_stores [bit [34:0]][$];
    int                sector_history[bit [34:0]][$];

    // per core: stores not yet seen on the L2 link, oldest first
    int                link_pending[4][$];

    // per core: accepted requests without a response, by id
    pending_request_t  outstanding[4][int];

    longint            loads_checked;
    longint            stores_acknowledged;
    longint            racing_sectors;

    function new();
      loads_checked       = 0;
      stores_acknowledged = 0;
      racing_sectors      = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Request accepted by the cache
    // -------------------------------------------------------------------------
    function void accept(int core, int id, bit write, bit [39:0] address, bit [3:0] sectors,
                         bit [255:0] wdata, bit [31:0] wstrb, longint cycle);
      pending_request_t request;
      store_record_t    store;
      int               sector;

      if (outstanding[core].exists(id)) begin
        fail($sformatf("cycle %0d core %0d: id %0d accepted while outstanding", cycle, core, id));
        return;
      end

      request.write        = write;
      request.address      = address;
      request.sectors      = sectors;
      request.accept_cycle = cycle;
      request.store_index  = -1;

      if (write) begin
        sector = 0;
        for (int s = 0; s < 4; s++)
          if (sectors[s])
            sector = s;
        store.core          = core;
        store.id            = id;
        store.sector_addr   = sector_address(address, sector);
        store.data          = wdata;
        store.strobe        = wstrb;
        store.accept_cycle  = cycle;
        store.ack_cycle     = -1;
        store.link_cycle    = -1;
        store.position      = -1;
        store.dropped       = 0;
        request.store_index = stores.size();
        stores.push_back(store);
        sector_stores[store.sector_addr].push_back(request.store_index);
        link_pending[core].push_back(request.store_index);
      end

      outstanding[core][id] = request;
    endfunction

    // -------------------------------------------------------------------------
    // Write-through seen by L2
    // -------------------------------------------------------------------------
    function void l2_write(bit [4:0] tag, bit [34:0] address, bit [255:0] wdata, bit [31:0] wstrb,
                           longint cycle);
      int            core;
      int            index;
      store_record_t store;

      core = tag[4:3];

      if (link_pending[core].size() == 0) begin
        fail($sformatf("cycle %0d: L2 write to %h with core %0d's tag, but core %0d has no store waiting",
                       cycle, address, core, core));
        return;
      end

      index = link_pending[core].pop_front();
      store = stores[index];

      if (address != store.sector_addr)
        fail($sformatf("cycle %0d: L2 write of core %0d to sector %h, oldest store (id %0d) is to %h",
                       cycle, core, address, store.id, store.sector_addr));
      else if (wstrb != store.strobe)
        fail($sformatf("cycle %0d: L2 write of core %0d id %0d: strobe %h, expected %h",
                       cycle, core, store.id, wstrb, store.strobe));
      else
        for (int b = 0; b < 32; b++)
          if (store.strobe[b] && wdata[8*b +: 8] != store.data[8*b +: 8]) begin
            fail($sformatf("cycle %0d: L2 write of core %0d id %0d: byte %0d is %h, expected %h",
                           cycle, core, store.id, b, wdata[8*b +: 8], store.data[8*b +: 8]));
            break;
          end

      stores[index].position   = sector_history[store.sector_addr].size();
      stores[index].link_cycle = cycle;
      sector_history[store.sector_addr].push_back(index);
    endfunction

    // -------------------------------------------------------------------------
    // Sector contents after the first (position + 1) writes that reached L2
    // -------------------------------------------------------------------------
    function bit [255:0] value_at(bit [34:0] sector_addr, int position);
      bit [255:0] value;
      int         index;
      value = fill_pattern(sector_addr);
      if (sector_history.exists(sector_addr))
        for (int p = 0; p <= position && p < sector_history[sector_addr].size(); p++) begin
          index = sector_history[sector_addr][p];
          for (int b = 0; b < 32; b++)
            if (stores[index].strobe[b])
              value[8*b +: 8] = stores[index].data[8*b +: 8];
        end
      return value;
    endfunction

    function bit [255:0] memory_image(bit [34:0] sector_addr);
      if (!sector_history.exists(sector_addr))
        return fill_pattern(sector_addr);
      return value_at(sector_addr, sector_history[sector_addr].size() - 1);
    endfunction

    // -------------------------------------------------------------------------
    // One sector of a load: the value of every older store of this core and of
    // every store acknowledged before the load was accepted must be seen; a
    // store still racing may be seen or not, byte by byte.
    //
    // A store's verdict comes before its write leaves on the link, and a
    // load's verdict at least four edges after its acceptance, so a write on
    // the link by the third edge after the load was taken is ahead of the load
    // in verdict order, and must be seen as well (section 9.1).
    // -------------------------------------------------------------------------
    localparam int VERDICT_EDGES = 4;

    function bit visible(int core, longint load_accept, int index);
      if (stores[index].dropped)
        return 0;
      if (stores[index].core == core)
        return stores[index].accept_cycle < load_accept;
      if (stores[index].link_cycle >= 0 && stores[index].link_cycle < load_accept + VERDICT_EDGES)
        return 1;
      return stores[index].ack_cycle >= 0 && stores[index].ack_cycle < load_accept;
    endfunction

    function bit check_sector(int core, int id, bit [34:0] sector_addr, logic [255:0] data,
                              longint load_accept, longint cycle);
      int          indices[$];
      int          lowest;
      bit [255:0]  expected;
      bit [31:0]   own_bytes;
      bit          allowed;
      bit          raced;
      int          index;

      if ($isunknown(data)) begin
        fail($sformatf("cycle %0d core %0d id %0d: sector %h data is unknown", cycle, core, id, sector_addr));
        return 0;
      end

      if (sector_stores.exists(sector_addr))
        indices = sector_stores[sector_addr];

      lowest = -1;
      foreach (indices[i])
        if (visible(core, load_accept, indices[i]) && stores[indices[i]].position > lowest)
          lowest = stores[indices[i]].position;

      expected  = value_at(sector_addr, lowest);
      own_bytes = '0;
      foreach (indices[i]) begin
        index = indices[i];
        if (visible(core, load_accept, index) && stores[index].position < 0) begin
          for (int b = 0; b < 32; b++)
            if (stores[index].strobe[b])
              expected[8*b +: 8] = stores[index].data[8*b +: 8];
          own_bytes |= stores[index].strobe;
        end
      end

      raced = 0;
      for (int b = 0; b < 32; b++) begin
        if (data[8*b +: 8] == expected[8*b +: 8])
          continue;
        raced = 1;
        allowed = 0;
        foreach (indices[i]) begin
          index = indices[i];
          if (stores[index].dropped || visible(core, load_accept, index))
            continue;
          if (stores[index].core == core || !stores[index].strobe[b])
            continue;
          if (stores[index].position >= 0 && (stores[index].position <= lowest || own_bytes[b]))
            continue;
          if (stores[index].data[8*b +: 8] == data[8*b +: 8]) begin
            allowed = 1;
            break;
          end
        end
        if (!allowed) begin
          fail($sformatf("cycle %0d core %0d id %0d (accepted at %0d): sector %h byte %0d is %h, expected %h",
                         cycle, core, id, load_accept, sector_addr, b, data[8*b +: 8], expected[8*b +: 8]));
          return 0;
        end
      end
      if (raced)
        racing_sectors++;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Response sampled by the core; returns the request's acceptance cycle
    // -------------------------------------------------------------------------
    function longint response(int core, logic write, logic [5:0] id, logic [3:0] sectors,
                              logic [1023:0] data, longint cycle);
      pending_request_t request;
      int               index;

      if ($isunknown({write, id, sectors})) begin
        fail($sformatf("cycle %0d core %0d: response with unknown write, id or sectors", cycle, core));
        return -1;
      end
      if (!outstanding[core].exists(int'(id))) begin
        fail($sformatf("cycle %0d core %0d: response for id %0d, which has no request outstanding",
                       cycle, core, id));
        return -1;
      end

      request = outstanding[core][int'(id)];
      outstanding[core].delete(int'(id));

      if (write != request.write) begin
        fail($sformatf("cycle %0d core %0d id %0d: response write=%0b for a %s", cycle, core, id, write,
                       request.write ? "store" : "load"));
        return request.accept_cycle;
      end
      if (sectors != request.sectors) begin
        fail($sformatf("cycle %0d core %0d id %0d: response sectors %b, requested %b", cycle, core, id,
                       sectors, request.sectors));
        return request.accept_cycle;
      end

      if (write) begin
        index = request.store_index;
        if (stores[index].position < 0)
          fail($sformatf("cycle %0d core %0d id %0d: store acknowledged before its L2 write", cycle, core, id));
        if (data !== '0)
          fail($sformatf("cycle %0d core %0d id %0d: store acknowledgement data is not zero", cycle, core, id));
        stores[index].ack_cycle = cycle;
        stores_acknowledged++;
      end else begin
        for (int s = 0; s < 4; s++)
          if (!request.sectors[s] && data[256*s +: 256] !== '0) begin
            fail($sformatf("cycle %0d core %0d id %0d: sector %0d was not requested but is not zero", cycle, core,
                           id, s));
            break;
          end
        for (int s = 0; s < 4; s++)
          if (request.sectors[s])
            if (!check_sector(core, id, sector_address(request.address, s), data[256*s +: 256],
                              request.accept_cycle, cycle))
              break;
        loads_checked++;
      end
      return request.accept_cycle;
    endfunction

    // -------------------------------------------------------------------------
    // Reset of the cluster clock: requests in flight are lost, stores that
    // reached L2 stay in memory and stores that did not are forgotten.
    // -------------------------------------------------------------------------
    function void cluster_reset(longint cycle);
      int index;
      for (int core = 0; core < 4; core++) begin
        outstanding[core].delete();
        while (link_pending[core].size() > 0) begin
          index = link_pending[core].pop_front();
          stores[index].dropped = 1;
        end
      end
      foreach (stores[i])
        if (!stores[i].dropped && stores[i].ack_cycle < 0)
          stores[i].ack_cycle = cycle;
    endfunction

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------
    function int stores_waiting_for_link();
      int count = 0;
      for (int core = 0; core < 4; core++)
        count += link_pending[core].size();
      return count;
    endfunction

    function bit idle();
      for (int core = 0; core < 4; core++)
        if (outstanding[core].num() != 0 || link_pending[core].size() != 0)
          return 0;
      return 1;
    endfunction

    function string oldest_outstanding(int core, output longint accept_cycle);
      string text;
      accept_cycle = -1;
      text         = "";
      foreach (outstanding[core][id])
        if (accept_cycle < 0 || outstanding[core][id].accept_cycle < accept_cycle) begin
          accept_cycle = outstanding[core][id].accept_cycle;
          text = $sformatf("core %0d id %0d %s %h sectors %b accepted at %0d", core, id,
                           outstanding[core][id].write ? "store" : "load", outstanding[core][id].address,
                           outstanding[core][id].sectors, accept_cycle);
        end
      return text;
    endfunction

  endclass

  // Shared by the L2 model and the testbench
  l1d_reference reference_model;

endpackage
