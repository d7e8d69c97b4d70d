// Stand-in for the top's coordinator: grants width changes and checks their completion

`timescale 1ns / 1ps

module rll_tb_coord (
  input  logic        clk,
  output logic        pm_grant_tgl,
  output logic [1:0]  pm_grant_width,
  output logic [1:0]  pm_min_width,
  input  logic        pm_done_tgl,
  input  logic [1:0]  pm_width,
  input  logic        pm_busy,
  input  logic        pm_wake_req,
  input  logic [1:0]  pm_min_ack,
  input  logic        fab_tx_valid,
  input  logic [15:0] phy_tx_lane_en
);

  import rll_tb_pkg::*;

  // +answer_lead=N sets another bound, to see the check fail
  int unsigned answer_lead_limit;

  logic        last_done;
  int unsigned grant_edge;
  int unsigned lane_check_edge;
  int unsigned standby_stable;
  int unsigned awake_stable;
  int unsigned valid_stable;
  int unsigned idle_stable;
  bit          busy_seen;
  bit          busy_required;
  bit          far_reset_busy_seen;
  int unsigned far_reset_idle_edge;
  bit          far_reset_active;
  logic [1:0]  last_min_width;
  int unsigned min_stable;

  initial begin
    if (!$value$plusargs("answer_lead=%d", answer_lead_limit)) begin
      answer_lead_limit = 5;
    end
    pm_grant_tgl = 0;
    pm_grant_width = WIDTH_FULL;
    pm_min_width = WIDTH_STANDBY;
    last_done = 0;
    grant_edge = 0;
    lane_check_edge = 0;
    standby_stable = 0;
    awake_stable = 0;
    valid_stable = 0;
    idle_stable = 0;
    busy_seen = 0;
    busy_required = 0;
    far_reset_busy_seen = 0;
    far_reset_idle_edge = 0;
    far_reset_active = 0;
    last_min_width = WIDTH_STANDBY;
    min_stable = 0;
  end

  always @(posedge clk) begin
    int code;

    pm_min_width <= coord_min_width;

    // pm_width gives the width that the link runs at and phy_tx_lane_en the transmit width,
    // so the two agree in every clock, in reset too, also when the reset lasts one clock
    if (bench_armed) begin
      code = code_of(phy_tx_lane_en);
      if (code != int'(pm_width)) begin
        fail($sformatf("pm_width %0d with phy_tx_lane_en %h", pm_width, phy_tx_lane_en));
      end
    end

    // A reset reaches the outputs RESET_PORT_DELAY clocks after rst_n, so a reset of one clock
    // clears pm_done_tgl after its release.
    if (!bench_armed || dut_in_reset || now <= dut_release_edge + RESET_PORT_DELAY) begin
      last_done = pm_done_tgl;
      coord_outstanding = 0;
      lane_check_edge = 0;
      far_reset_active = 0;
      far_reset_busy_seen = 0;
      far_reset_idle_edge = 0;
    end
    else begin
      // completion
      if (pm_done_tgl != last_done) begin
        last_done = pm_done_tgl;
        if (!coord_outstanding) begin
          fail("pm_done_tgl toggled with no grant outstanding");
        end
        coord_outstanding = 0;
        coord_done_edge = now - 1;
        note($sformatf("grant done at width %0d", pm_width));
        coord_dones++;
        if (coord_expect_width >= 0 && int'(pm_width) != coord_expect_width) begin
          fail($sformatf("grant ended at width %0d, expected %0d", pm_width, coord_expect_width));
        end
        if (busy_required && !busy_seen) begin
          fail("pm_busy stayed low through a width change");
        end
        lane_check_edge = now + 3;
      end
      if (coord_outstanding && now - grant_edge > coord_timeout) begin
        fail($sformatf("grant of width %0d not done after %0d clocks", pm_grant_width, coord_timeout));
        coord_outstanding = 0;
      end
      if (pm_busy) begin
        busy_seen = 1;
      end

      // the lanes show the width that pm_width reports
      if (lane_check_edge != 0 && now == lane_check_edge) begin
        code = code_of(phy_tx_lane_en);
        if (code != int'(pm_width)) begin
          fail($sformatf("pm_width %0d after the grant, phy_tx_lane_en %h", pm_width, phy_tx_lane_en));
        end
      end

      // wake request while standby and the fabric presents a flit
      standby_stable = pm_width == WIDTH_STANDBY ? standby_stable + 1 : 0;
      awake_stable = pm_width != WIDTH_STANDBY ? awake_stable + 1 : 0;
      valid_stable = fab_tx_valid ? valid_stable + 1 : 0;
      idle_stable = !fab_tx_valid ? idle_stable + 1 : 0;
      if (standby_stable > 3 && valid_stable > 3 && !pm_wake_req) begin
        fail("pm_wake_req low in standby with fab_tx_valid high");
      end
      if ((awake_stable > 3 || idle_stable > 3) && pm_wake_req) begin
        fail("pm_wake_req high outside standby or without fab_tx_valid");
      end

      // busy only while something is in progress
      if (!pm_busy || coord_outstanding || far_wstate != 0 || !ref_running || dut_handles_far_reset()
          || give_up_pending) begin
        coord_busy_quiet = 0;
      end
      else begin
        coord_busy_quiet++;
      end
      if (coord_busy_quiet > coord_busy_limit) begin
        fail($sformatf("pm_busy high for %0d clocks with nothing in progress", coord_busy_quiet));
        coord_busy_quiet = 0;
      end
      if (ref_running == 0 && now > dut_release_edge + 4 && now < ref_answer_edge + 2 && !pm_busy) begin
        fail("pm_busy low during initialisation");
      end

      // Busy through a far end reset, up to the answer's issue. The issue, the select's two
      // stages, the converter and the PHY register put its first beat 5 clocks later.
      if (dut_handles_far_reset()) begin
        far_reset_active = 1;
        if (pm_busy) begin
          far_reset_busy_seen = 1;
        end
        else if (now > ref_far_reset_edge + 8 && far_reset_idle_edge == 0) begin
          far_reset_idle_edge = now - 1;
        end
      end
      else if (far_reset_active) begin
        far_reset_active = 0;
        if (!far_reset_busy_seen) begin
          fail("pm_busy stayed low through a far end reset");
        end
        if (far_reset_idle_edge != 0) begin
          answer_leads++;
          if (mon_init_answer_edge - far_reset_idle_edge > answer_lead_most) begin
            answer_lead_most = mon_init_answer_edge - far_reset_idle_edge;
          end
          if (far_reset_idle_edge + answer_lead_limit < mon_init_answer_edge) begin
            fail($sformatf("pm_busy low from edge %0d while the DUT handled a far end reset, answer at %0d",
                           far_reset_idle_edge, mon_init_answer_edge));
          end
        end
        far_reset_busy_seen = 0;
        far_reset_idle_edge = 0;
      end

      // Outside a far-end request, and once the DUT runs at the agreed width, pm_min_ack
      // shows pm_min_width two edges after the port.
      min_stable = pm_min_width == last_min_width ? min_stable + 1 : 0;
      last_min_width = pm_min_width;
      if (ref_running && !pm_busy && min_stable >= 3 && ref_width_request_edge <= mon_width_answer_edge
          && pm_min_ack != pm_min_width) begin
        fail($sformatf("pm_min_ack %0d with pm_min_width %0d and no far-end request in progress", pm_min_ack,
                       pm_min_width));
      end

      // grants
      if (coord_auto_wake && pm_wake_req && !coord_outstanding) begin
        coord_grant_valid = 1;
        coord_grant_width = WIDTH_FULL;
      end
      if (coord_grant_valid) begin
        coord_grant_valid = 0;
        if (coord_outstanding) begin
          fail("bench granted twice");
        end
        coord_outstanding = 1;
        note($sformatf("grant of width %0d", coord_grant_width));
        coord_grants++;
        grant_edge = now;
        coord_grant_edge = now;
        busy_seen = 0;
        busy_required = coord_grant_width != pm_width;
        pm_grant_tgl <= !pm_grant_tgl;
        pm_grant_width <= coord_grant_width;
      end
    end
  end

endmodule
