module tfs_spine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        lane_rpt_valid,
  input  logic [7:0][3:0]   lane_rpt_stack,
  input  logic [7:0][2:0]   lane_rpt_plane,
  input  logic [7:0][9:0]   lane_rpt_dx,
  input  logic [7:0][9:0]   lane_rpt_dy,
  input  logic [7:0][7:0]   lane_rpt_score,
  output logic [7:0]        rpt_valid,
  output logic [7:0][3:0]   rpt_stack,
  output logic [7:0][2:0]   rpt_plane,
  output logic [7:0][9:0]   rpt_dx,
  output logic [7:0][9:0]   rpt_dy,
  output logic [7:0][7:0]   rpt_score,
  input  logic [7:0]        prm_valid,
  input  logic [7:0][2:0]   prm_plane,
  input  logic [7:0][11:0]  prm_dx,
  input  logic [7:0][11:0]  prm_dy,
  input  logic [7:0][15:0]  prm_mag,
  output logic [7:0]        lane_prm_valid,
  output logic [7:0][2:0]   lane_prm_plane,
  output logic [7:0][11:0]  lane_prm_dx,
  output logic [7:0][11:0]  lane_prm_dy,
  output logic [7:0][15:0]  lane_prm_mag,
  input  logic              cfg_valid,
  input  logic              cfg_resample,
  input  logic [7:0]        cfg_min_score,
  output logic [7:0]        lane_cfg_valid,
  output logic [7:0]        lane_cfg_resample,
  output logic [7:0][7:0]   lane_cfg_min_score,
  input  logic [7:0]        lane_sts_error,
  output logic [7:0]        sts_error,
  input  logic              bist_mode,
  input  logic              bist_start,
  output logic [7:0]        lane_bist_mode,
  output logic [7:0]        lane_bist_start,
  input  logic [7:0]        lane_bist_done,
  input  logic [7:0][10:0]  lane_bist_fail,
  output logic [7:0]        bist_done,
  output logic [7:0][10:0]  bist_fail,
  output logic [7:0]        lane_rst_n
);

  // half stages, one for lanes 0 to 3 and one for lanes 4 to 7, in the south strip
  // between the middle lanes of each half, and a relay stage for each half between
  // the control and the half stage. Configuration, memory test and the core reset
  // cross the strip from the control to a relay stage in one cycle, to the half stage
  // in the next and from there to each lane's stage in the third; the memory test
  // results come back through the same stages. A path from the control to a half
  // stage in one cycle missed setup at placement (top place 7, -134.5 ps at SS).
  logic [1:0]       relay_rst_n;
  logic [1:0]       relay_cfg_valid;
  logic [1:0]       relay_cfg_resample;
  logic [1:0][7:0]  relay_cfg_min_score;
  logic [1:0]       relay_bist_mode;
  logic [1:0]       relay_bist_start;
  logic [7:0]       relay_bist_done;
  logic [7:0][10:0] relay_bist_fail;
  logic [7:0]       half_bist_done;
  logic [7:0][10:0] half_bist_fail;
  logic [1:0]       half_rst_n;
  logic [1:0]       half_cfg_valid;
  logic [1:0]       half_cfg_resample;
  logic [1:0][7:0]  half_cfg_min_score;
  logic [1:0]       half_bist_mode;
  logic [1:0]       half_bist_start;
  logic [7:0]       stage_bist_done;
  logic [7:0][10:0] stage_bist_fail;

  // the two halves and the lanes' reset copies keep separate registers, which
  // synthesis would otherwise merge for their equal inputs
  for (genvar half = 0; half < 2; half++) begin : g_half
    (* keep *)
    always_ff @(posedge clk) begin
      relay_rst_n[half] <= rst_n;
      half_rst_n[half] <= relay_rst_n[half];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!relay_rst_n[half]) begin
        relay_cfg_valid[half] <= 1'b0;
        relay_bist_mode[half] <= 1'b0;
        relay_bist_start[half] <= 1'b0;
      end else begin
        relay_cfg_valid[half] <= cfg_valid;
        relay_bist_mode[half] <= bist_mode;
        relay_bist_start[half] <= bist_start;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!half_rst_n[half]) begin
        half_cfg_valid[half] <= 1'b0;
        half_bist_mode[half] <= 1'b0;
        half_bist_start[half] <= 1'b0;
      end else begin
        half_cfg_valid[half] <= relay_cfg_valid[half];
        half_bist_mode[half] <= relay_bist_mode[half];
        half_bist_start[half] <= relay_bist_start[half];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      relay_cfg_resample[half] <= cfg_resample;
      relay_cfg_min_score[half] <= cfg_min_score;
      half_cfg_resample[half] <= relay_cfg_resample[half];
      half_cfg_min_score[half] <= relay_cfg_min_score[half];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!half_rst_n[half]) begin
        half_bist_done[4 * half +: 4] <= '0;
        half_bist_fail[4 * half +: 4] <= '0;
      end else begin
        half_bist_done[4 * half +: 4] <= stage_bist_done[4 * half +: 4];
        half_bist_fail[4 * half +: 4] <= stage_bist_fail[4 * half +: 4];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!relay_rst_n[half]) begin
        relay_bist_done[4 * half +: 4] <= '0;
        relay_bist_fail[4 * half +: 4] <= '0;
      end else begin
        relay_bist_done[4 * half +: 4] <= half_bist_done[4 * half +: 4];
        relay_bist_fail[4 * half +: 4] <= half_bist_fail[4 * half +: 4];
      end
    end
  end

  assign bist_done = relay_bist_done;
  assign bist_fail = relay_bist_fail;

  // one stage at each lane's drop point, with its own copy of the reset. The shared
  // signals keep a register for every lane, because one register could not reach
  // all eight within half a period
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n[lane] <= half_rst_n[lane / 4];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!lane_rst_n[lane]) begin
        rpt_valid[lane] <= 1'b0;
        lane_prm_valid[lane] <= 1'b0;
        lane_cfg_valid[lane] <= 1'b0;
        sts_error[lane] <= 1'b0;
        lane_bist_mode[lane] <= 1'b0;
        lane_bist_start[lane] <= 1'b0;
        stage_bist_done[lane] <= 1'b0;
        stage_bist_fail[lane] <= '0;
      end else begin
        rpt_valid[lane] <= lane_rpt_valid[lane];
        lane_prm_valid[lane] <= prm_valid[lane];
        lane_cfg_valid[lane] <= half_cfg_valid[lane / 4];
        sts_error[lane] <= lane_sts_error[lane];
        lane_bist_mode[lane] <= half_bist_mode[lane / 4];
        lane_bist_start[lane] <= half_bist_start[lane / 4];
        stage_bist_done[lane] <= lane_bist_done[lane];
        stage_bist_fail[lane] <= lane_bist_fail[lane];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      rpt_stack[lane] <= lane_rpt_stack[lane];
      rpt_plane[lane] <= lane_rpt_plane[lane];
      rpt_dx[lane] <= lane_rpt_dx[lane];
      rpt_dy[lane] <= lane_rpt_dy[lane];
      rpt_score[lane] <= lane_rpt_score[lane];
      lane_prm_plane[lane] <= prm_plane[lane];
      lane_prm_dx[lane] <= prm_dx[lane];
      lane_prm_dy[lane] <= prm_dy[lane];
      lane_prm_mag[lane] <= prm_mag[lane];
      lane_cfg_resample[lane] <= half_cfg_resample[lane / 4];
      lane_cfg_min_score[lane] <= half_cfg_min_score[lane / 4];
    end
  end

endmodule
