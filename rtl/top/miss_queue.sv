// ============================================================================
// miss_queue.sv : one core's L2 reads and write-through stores
// ============================================================================

module miss_queue
  import l1d_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Push at the verdict
  input  logic               push,
  input  logic               push_write,
  input  logic [34:0]        push_addr,
  input  logic [SECTORS-1:0] push_sectors,
  input  logic [4:0]         push_tag,
  input  logic [ID_W-1:0]    push_id,
  input  logic [7:0]         push_seq,
  output logic               full,

  // Head toward l2_link
  output logic               mq_valid,
  output logic               mq_write,
  output logic [34:0]        mq_addr,
  output logic [SECTORS-1:0] mq_sectors,
  output logic [4:0]         mq_tag,
  output logic [ID_W-1:0]    mq_id,
  output logic [7:0]         mq_seq,
  input  logic               mq_pop
);

  typedef struct packed {
    logic               write;
    logic [34:0]        addr;
    logic [SECTORS-1:0] sectors;
    logic [4:0]         tag;
    logic [ID_W-1:0]    id;
    logic [7:0]         seq;
  } entry_t;

  entry_t     entries [MISS_Q];
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] tail_next;
  logic [3:0] count;
  logic [3:0] count_up;
  logic [3:0] count_down;

  assign tail_next  = tail + 3'd1;
  assign count_up   = count + 4'd1;
  assign count_down = count - 4'd1;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // The entry at the tail is free while the queue is not full, so it takes
  // the push fields every cycle and the late push only moves the tail.
  always_ff @(posedge clk) begin
    if (!full) begin
      entries[tail] <= '{write:   push_write,
                         addr:    push_addr,
                         sectors: push_sectors,
                         tag:     push_tag,
                         id:      push_id,
                         seq:     push_seq};
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (mq_pop) begin
        head <= head + 3'd1;
      end

      if (push) begin
        tail <= tail_next;
      end

      case ({push, mq_pop})
        2'b10:   count <= count_up;
        2'b01:   count <= count_down;
        default: count <= count;
      endcase
    end
  end

  assign full = count == 4'(MISS_Q);

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  // The head's stamp is kept in a register of its own, which follows the
  // storage exactly, so that the oldest-first choice in l2_link starts from
  // flops and not from the head multiplexer.
  logic [2:0] head_next;
  logic [7:0] head_seq;

  assign head_next = mq_pop ? head + 3'd1 : head;

  always_ff @(posedge clk) begin
    if (!full && head_next == tail) begin
      head_seq <= push_seq;
    end
    else begin
      head_seq <= entries[head_next].seq;
    end
  end

  assign mq_valid   = count != '0;
  assign mq_write   = entries[head].write;
  assign mq_addr    = entries[head].addr;
  assign mq_sectors = entries[head].sectors;
  assign mq_tag     = entries[head].tag;
  assign mq_id      = entries[head].id;
  assign mq_seq     = head_seq;

endmodule
