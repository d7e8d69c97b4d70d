// The receive buffer keeps 64 flits in one store, with one linked list for each class.
// An accepted flit takes the free entry picked a clock earlier and joins the tail of its
// class. The egress picks a class round-robin among the ready ones that hold a flit and
// shows the head flit three edges after the ready. Each delivery returns one credit.

module rll_rx_buffer
  import rll_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               test_enable,
  input  logic                               link_clear,

  input  logic                               write_valid,
  input  logic [1:0]                         write_class,
  input  logic [PAYLOAD_BITS-1:0]            write_payload,

  input  logic [CLASSES-1:0]                 fab_rx_ready,
  output logic                               fab_rx_valid,
  output logic [PAYLOAD_BITS-1:0]            fab_rx_payload,

  output logic [CLASSES-1:0][COUNT_BITS-1:0] return_counts,
  output logic                               empty,
  output logic                               busy
);

  localparam int MACROS = 4;
  localparam int INDEX_BITS = 6;

  typedef logic [INDEX_BITS-1:0] index_t;

  logic [RX_ENTRIES-1:0]  free;
  logic [RX_ENTRIES-1:0]  free_left;
  logic [RX_ENTRIES-1:0]  below_left;
  logic [RX_ENTRIES-1:0]  below_all;
  logic [RX_ENTRIES-1:0]  onehot_left;
  logic [RX_ENTRIES-1:0]  onehot_all;
  index_t                 pick_left;
  index_t                 pick_all;
  index_t                 write_entry;
  logic [RX_ENTRIES-1:0]  write_onehot;
  logic                   entry_free;
  logic                   enqueue;

  index_t                 next_entry [RX_ENTRIES];
  index_t                 head [CLASSES];
  index_t                 tail [CLASSES];
  logic [CLASSES-1:0][6:0] count;

  logic [CLASSES-1:0]     ready_q;
  logic [CLASSES-1:0]     eligible;
  logic [3:0]             eligible_by_class;
  logic [1:0]             last_class;
  logic [CLASSES-1:0][1:0] order;
  logic [1:0]             pick_class;
  logic                   dequeue;
  index_t                 dequeue_index;

  logic                   read_enable;
  index_t                 read_address;
  logic [1:0]             read_class;
  logic                   data_valid;
  logic [1:0]             data_class;
  logic [FLIT_BITS-1:0]   write_word;
  logic [FLIT_BITS-1:0]   read_word;
  logic                   output_clk;

  // free entries; the entry for the next write is picked one clock ahead
  assign enqueue = write_valid && entry_free;

  assign free_left = free & ~write_onehot;

  // An entry freed at this edge is left out of the pick, so it is written two edges
  // after its read address was registered and never at the edge that reads it. Both
  // picks are made from registers, and the write only chooses between them.
  always_comb begin
    below_left = free_left;
    below_all = free;
    for (int shift = 1; shift < RX_ENTRIES; shift = shift * 2) begin
      below_left = below_left | (below_left << shift);
      below_all = below_all | (below_all << shift);
    end
    onehot_left = free_left & ~(below_left << 1);
    onehot_all = free & ~(below_all << 1);
    pick_left = '0;
    pick_all = '0;
    for (int entry = 0; entry < RX_ENTRIES; entry++) begin
      if (onehot_left[entry]) begin
        pick_left = pick_left | index_t'(entry);
      end
      if (onehot_all[entry]) begin
        pick_all = pick_all | index_t'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '1;
      entry_free <= 1'b0;
    end
    else begin
      free <= (enqueue ? free_left : free) | (dequeue ? (RX_ENTRIES'(1) << dequeue_index) : '0);
      entry_free <= enqueue ? (free_left != '0) : (free != '0);
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= enqueue ? pick_left : pick_all;
    write_onehot <= enqueue ? onehot_left : onehot_all;
  end

  // lists
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end
    else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        count[class_index] <= count[class_index]
                            + 7'(enqueue && (write_class == 2'(class_index)))
                            - 7'(dequeue && (pick_class == 2'(class_index)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (enqueue && (write_class == 2'(class_index))) begin
        tail[class_index] <= write_entry;
        if ((count[class_index] == 7'd0)
            || ((count[class_index] == 7'd1) && dequeue && (pick_class == 2'(class_index)))) begin
          head[class_index] <= write_entry;
        end
        else begin
          next_entry[tail[class_index]] <= write_entry;
        end
      end
      if (dequeue && (pick_class == 2'(class_index)) && (count[class_index] != 7'd1)) begin
        head[class_index] <= next_entry[head[class_index]];
      end
    end
  end

  // egress: ready register and round-robin pick after the class delivered last
  always_ff @(posedge clk) begin
    ready_q <= fab_rx_ready;
  end

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      eligible[class_index] = ready_q[class_index] && (count[class_index] != 7'd0);
    end
    // order of the search, starting after the class delivered last
    case (last_class)
      2'd0: order = {2'd0, 2'd2, 2'd1};
      2'd1: order = {2'd1, 2'd0, 2'd2};
      default: order = {2'd2, 2'd1, 2'd0};
    endcase
    eligible_by_class = {1'b0, eligible};
    pick_class = order[0];
    dequeue = 1'b0;
    for (int step = CLASSES - 1; step >= 0; step--) begin
      if (eligible_by_class[order[step]]) begin
        pick_class = order[step];
        dequeue = 1'b1;
      end
    end
    case (pick_class)
      2'd1: dequeue_index = head[1];
      2'd2: dequeue_index = head[2];
      default: dequeue_index = head[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_class <= 2'd2;
    end
    else if (dequeue) begin
      last_class <= pick_class;
    end
  end

  // read address, SRAM read, output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      data_valid <= 1'b0;
      fab_rx_valid <= 1'b0;
    end
    else begin
      read_enable <= dequeue;
      data_valid <= read_enable;
      fab_rx_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= dequeue_index;
    read_class <= pick_class;
    data_class <= read_class;
  end

  assign write_word = {{(FLIT_BITS - PAYLOAD_BITS){1'b0}}, write_payload};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    rll_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[macro*SEGMENT_BITS +: SEGMENT_BITS]),
      .write_enable  (enqueue),
      .write_address (write_entry),
      .write_data    (write_word[macro*SEGMENT_BITS +: SEGMENT_BITS])
    );
  end

  rll_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fab_rx_payload <= read_word[PAYLOAD_BITS-1:0];
  end

  // cumulative credit counts, one per delivered flit
  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      return_counts <= '0;
    end
    else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (data_valid && (data_class == 2'(class_index))) begin
          return_counts[class_index] <= return_counts[class_index] + 8'd1;
        end
      end
    end
  end

  // Empty also waits for writes and deliveries on the way, since a far-end reset
  // clears the credit counts once the buffer is empty.
  assign empty = (count == '0) && !write_valid && !read_enable && !data_valid;
  assign busy = write_valid || !empty || read_enable || data_valid || fab_rx_valid;

endmodule
