// Width coordinator of the six links.
// It grants one width change at a time over the toggle handshake and waits for
// the link's done toggle before the next. Wakes go first, then targets in
// round-robin order, where a narrowing must keep the socket's active lanes at or
// above the floor. It also gives every link the minimum width that a far-end
// request may set, so that the minimums add up to at least the floor. Minimums
// are raised first and lowered only once every link's pm_min_ack covers its
// minimum, and narrowings wait for the same.

module rll_coord (
  input  logic            clk,
  input  logic            rst_n,

  // link status from the return stages
  input  logic [5:0][1:0] link_width,
  input  logic [5:0]      link_busy,
  input  logic [5:0]      link_wake_req,
  input  logic [5:0][1:0] link_min_ack,
  input  logic [5:0]      done_tgl,

  // targets
  input  logic [5:0][1:0] request_width,
  input  logic [5:0]      request_pending,
  input  logic [5:0][1:0] predicted_width,
  input  logic            predict_enable,
  input  logic [6:0]      lane_floor,

  output logic [5:0]      grant_tgl,
  output logic [5:0][1:0] grant_width,
  output logic [5:0][1:0] min_width,
  output logic [5:0]      request_granted,
  output logic [6:0]      lane_sum,
  output logic            grant_outstanding
);

  localparam logic [1:0] FULL = 2'd3;
  localparam logic [3:0] MIN_SETTLE = 4'd15;

  logic [5:0][1:0] width_seen;
  logic [5:0]      busy_seen;
  logic [5:0]      wake_seen;
  logic [5:0][1:0] min_ack_seen;
  logic [5:0][1:0] target_seen;
  logic [5:0]      target_valid_seen;
  logic [5:0]      from_request_seen;
  logic [5:0][4:0] lower_quads;
  logic [5:1][4:0] lower_quads_seen;
  logic [5:0][4:0] lower_quads_view;
  logic [4:0]      all_quads;
  logic [4:0]      lane_quads;
  logic            blocked_seen;

  logic [5:0]      eligible;
  logic [5:0]      wake_eligible;
  logic [5:0][1:0] eligible_width;
  logic [5:0]      eligible_request;
  logic [5:0]      eligible_narrowing;
  logic [5:0][1:0] min_width_next;
  logic            blocked_eligible;
  logic            quiet;
  logic            acks_cover;
  logic            widths_cover;
  logic            raise_needed;
  logic            narrowing_allowed;
  logic [3:0]      settle_count;

  logic [2:0]      last_granted;
  logic            grant_found;
  logic [5:0]      grant_select;
  logic [1:0]      grant_target;
  logic            grant_request;
  logic            grant_now;

  // Lane counts are kept in groups of four lanes.
  function automatic logic [4:0] quads_of(input logic [1:0] code);
    case (code)
      2'd3:    quads_of = 5'd4;
      2'd2:    quads_of = 5'd2;
      2'd1:    quads_of = 5'd1;
      default: quads_of = 5'd0;
    endcase
  endfunction

  assign grant_outstanding = |(grant_tgl ^ done_tgl);
  assign lane_sum = {lane_quads, 2'b00};

  // lanes of the lower-numbered links
  always_comb begin
    logic [4:0] running_quads;
    running_quads = '0;
    for (int k = 0; k < 6; k++) begin
      lower_quads[k] = running_quads;
      running_quads = running_quads + quads_of(link_width[k]);
    end
    all_quads = running_quads;
  end

  // Stage 1: status, targets and lane sums
  // Every later stage is held off while a grant is outstanding in this stage or
  // now, so that a decision never uses widths from before the last grant ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_seen <= 1'b1;
    end else begin
      blocked_seen <= grant_outstanding;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      width_seen[k] <= link_width[k];
      busy_seen[k] <= link_busy[k];
      wake_seen[k] <= link_wake_req[k];
      min_ack_seen[k] <= link_min_ack[k];
      from_request_seen[k] <= request_pending[k];
      if (request_pending[k]) begin
        target_seen[k] <= request_width[k];
      end else begin
        target_seen[k] <= predicted_width[k];
      end
      target_valid_seen[k] <= request_pending[k] | (predict_enable & (predicted_width[k] != link_width[k]));
    end
    for (int k = 1; k < 6; k++) begin
      lower_quads_seen[k] <= lower_quads[k];
    end
    lane_quads <= all_quads;
  end

  always_comb begin
    lower_quads_view[0] = '0;
    for (int k = 1; k < 6; k++) begin
      lower_quads_view[k] = lower_quads_seen[k];
    end
  end

  // Stage 2: eligibility and minimum widths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_eligible <= 1'b1;
      quiet <= 1'b0;
    end else begin
      blocked_eligible <= blocked_seen | grant_outstanding;
      quiet <= ~blocked_seen & ~grant_outstanding & ~(|busy_seen) & ~(|link_busy);
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] kept_lanes;
    logic [7:0] needed_lanes;
    acks_cover <= 1'b1;
    widths_cover <= 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (min_ack_seen[k] < min_width[k]) begin
        acks_cover <= 1'b0;
      end
      if (width_seen[k] < min_width[k]) begin
        widths_cover <= 1'b0;
      end
      kept_lanes = {1'b0, lane_quads + quads_of(target_seen[k]), 2'b00};
      needed_lanes = {1'b0, lane_floor} + {1'b0, quads_of(width_seen[k]), 2'b00};
      wake_eligible[k] <= wake_seen[k] & ~busy_seen[k];
      eligible[k] <= target_valid_seen[k] & ~busy_seen[k] & (target_seen[k] >= min_width[k]) & ((target_seen[k] >= width_seen[k]) | (kept_lanes >= needed_lanes));
      eligible_width[k] <= target_seen[k];
      eligible_request[k] <= from_request_seen[k];
      eligible_narrowing[k] <= target_seen[k] < width_seen[k];
      if ({lower_quads_view[k], 2'b00} < lane_floor) begin
        min_width_next[k] <= width_seen[k];
      end else begin
        min_width_next[k] <= 2'd0;
      end
    end
  end

  // Stage 3: arbitration
  // A narrowing counts on every other link keeping to its minimum, so it waits
  // while a raise is pending and until each link's pm_min_ack and width cover
  // the minimum given to it.
  assign narrowing_allowed = settle_count == '0 && !raise_needed && acks_cover && widths_cover;

  always_comb begin
    grant_found = 1'b0;
    grant_select = '0;
    grant_target = FULL;
    grant_request = 1'b0;

    // wakes, lowest link first
    for (int k = 0; k < 6; k++) begin
      if (!grant_found && wake_eligible[k]) begin
        grant_found = 1'b1;
        grant_select[k] = 1'b1;
      end
    end

    // targets, round-robin from the link after the last grant
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 6; k++) begin
        if (!grant_found && eligible[k] && (narrowing_allowed || !eligible_narrowing[k])
            && ((pass == 0) == (3'(k) > last_granted))) begin
          grant_found = 1'b1;
          grant_select[k] = 1'b1;
          grant_target = eligible_width[k];
          grant_request = eligible_request[k];
        end
      end
    end
  end

  assign grant_now = grant_found & ~blocked_eligible & ~grant_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_tgl <= '0;
      grant_width <= {6{FULL}};
      last_granted <= 3'd5;
      request_granted <= '0;
    end else begin
      request_granted <= '0;
      if (grant_now) begin
        for (int k = 0; k < 6; k++) begin
          if (grant_select[k]) begin
            grant_tgl[k] <= ~grant_tgl[k];
            grant_width[k] <= grant_target;
            last_granted <= 3'(k);
            request_granted[k] <= grant_request;
          end
        end
      end
    end
  end

  // minimum widths, held while a grant is outstanding or a link is busy
  // A link may have agreed to a far-end request under its old minimum, so a
  // raised minimum counts only once the link's pm_min_ack shows it. Raises go
  // out first, on their own, and lowering waits until every acknowledgement
  // covers its minimum. After each change the acknowledgements are ignored for
  // MIN_SETTLE clocks, the round trip through the stages and the partition.
  always_comb begin
    raise_needed = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (min_width_next[k] > min_width[k]) begin
        raise_needed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_width <= '0;
      settle_count <= '0;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 4'd1;
    end else if (quiet && !grant_outstanding && !grant_now) begin
      if (raise_needed) begin
        for (int k = 0; k < 6; k++) begin
          if (min_width_next[k] > min_width[k]) begin
            min_width[k] <= min_width_next[k];
          end
        end
        settle_count <= MIN_SETTLE;
      end else if (acks_cover && min_width_next != min_width) begin
        min_width <= min_width_next;
        settle_count <= MIN_SETTLE;
      end
    end
  end

endmodule
