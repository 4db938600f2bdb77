// Tag release and slot reclaim in arrival order

module tcu_reclaim (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            claim_valid,
  input  logic [5:0]      claim_tag,
  output logic [63:0]     in_flight,
  input  logic            close_valid,
  input  logic [5:0]      close_tag,
  input  logic [3:0][8:0] close_ptr,
  input  logic            retire_valid,
  input  logic [5:0]      retire_tag,
  output logic            release_valid,
  output logic [3:0][8:0] release_ptr,
  output logic            busy
);

  logic [63:0]           in_flight_q;
  logic [63:0]           retired_q;

  // Closed tags in arrival order, the oldest held apart as a one-hot vector
  logic                  head_valid_q;
  logic [63:0]           head_bit_q;
  logic [63:0][5:0]      tag_queue_q;
  logic [6:0]            tag_write_q;
  logic [6:0]            tag_read_q;

  // Write pointers at each close, numbered by close count
  logic [7:0][3:0][8:0]  mark_ptr_q;
  logic [7:0][6:0]       mark_seq_q;
  logic [2:0]            mark_write_q;
  logic [2:0]            mark_read_q;
  logic [3:0]            mark_count_q;
  logic [6:0]            close_seq_q;
  logic [6:0]            release_seq_q;

  logic                  tag_queue_empty;
  logic                  pop;
  logic                  head_take;
  logic                  head_from_queue;
  logic                  push_to_queue;
  logic [5:0]            head_next;
  logic                  mark_full;
  logic                  mark_merge;
  logic [2:0]            mark_newest;
  logic                  mark_pop;
  logic [63:0]           claim_mask;
  logic [63:0]           retire_mask;
  logic [63:0]           release_mask;

  assign in_flight = in_flight_q;

  // Release the oldest tag once it has retired
  assign pop = head_valid_q && (retired_q & head_bit_q) != '0;
  assign tag_queue_empty = tag_write_q == tag_read_q;
  assign head_take = pop || !head_valid_q;
  assign head_from_queue = head_take && !tag_queue_empty;
  assign push_to_queue = close_valid && !(head_take && tag_queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tag_write_q <= '0;
      tag_read_q <= '0;
    end else begin
      if (head_take) begin
        head_valid_q <= close_valid || !tag_queue_empty;
      end
      if (head_from_queue) begin
        tag_read_q <= tag_read_q + 7'd1;
      end
      if (push_to_queue) begin
        tag_write_q <= tag_write_q + 7'd1;
      end
    end
  end

  // Write every closed tag at the queue's write pointer, which only a push moves. The entry
  // there is always free, because the queue, the head and the closing tag together hold at
  // most the 64 tags that can be in flight.
  assign head_next = head_from_queue ? tag_queue_q[tag_read_q[5:0]] : close_tag;

  always_ff @(posedge clk) begin
    if (head_take && (close_valid || !tag_queue_empty)) begin
      head_bit_q <= 64'd1 << head_next;
    end
    if (close_valid) begin
      tag_queue_q[tag_write_q[5:0]] <= close_tag;
    end
  end

  // Apply the stored write pointers once every transaction they cover is released. With
  // eight marks waiting, a close moves the newest mark forward instead, so those slots come
  // back with the next transaction's. Only short transactions, which hold few slots, can
  // keep eight marks waiting.
  assign mark_full = mark_count_q[3];
  assign mark_merge = close_valid && mark_full;
  assign mark_newest = mark_write_q - 3'd1;
  assign mark_pop = mark_count_q != '0 && mark_seq_q[mark_read_q] == release_seq_q;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= mark_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_pop) begin
      release_ptr <= mark_ptr_q[mark_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_write_q <= '0;
      mark_read_q <= '0;
      mark_count_q <= '0;
      close_seq_q <= '0;
      release_seq_q <= '0;
    end else begin
      if (close_valid) begin
        close_seq_q <= close_seq_q + 7'd1;
      end
      if (pop) begin
        release_seq_q <= release_seq_q + 7'd1;
      end
      if (close_valid && !mark_full) begin
        mark_write_q <= mark_write_q + 3'd1;
      end
      if (mark_pop) begin
        mark_read_q <= mark_read_q + 3'd1;
      end
      mark_count_q <= mark_count_q + 4'(close_valid && !mark_full) - 4'(mark_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      mark_ptr_q[mark_merge ? mark_newest : mark_write_q] <= close_ptr;
      mark_seq_q[mark_merge ? mark_newest : mark_write_q] <= close_seq_q + 7'd1;
    end
  end

  // Track tags from their first record to their release
  assign claim_mask = claim_valid ? 64'd1 << claim_tag : '0;
  assign retire_mask = retire_valid ? 64'd1 << retire_tag : '0;
  assign release_mask = pop ? head_bit_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      retired_q <= '0;
      busy <= 1'b0;
    end else begin
      in_flight_q <= (in_flight_q | claim_mask) & ~release_mask;
      retired_q <= (retired_q | retire_mask) & ~release_mask;
      busy <= |in_flight_q;
    end
  end

endmodule
