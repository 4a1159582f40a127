// The top holds the four lanes, the update partition and its own units.
// Capture feeds the lanes over the cap bus and measures the block power, and
// the sequencer runs the passes over the seq_ pins.  The update partition's
// tap words reach the lanes and the equalizer port through one broadcast
// register per lane pair, and the register file runs on axi_clk.

`include "cma_defs.vh"

module cma_top (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,

    input  wire         smp_valid,
    input  wire [63:0]  smp_data,
    output wire         smp_ready,

    output wire         eq_valid,
    output wire [7:0]   eq_addr,
    output wire [27:0]  eq_tap,
    input  wire [27:0]  eq_rdata,

    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [7:0]   s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    output wire         done,
    output wire         irq,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Resets
    wire axi_rst;
    wire clk_rst;
    wire partition_rst;
    wire partitions_running;

    cma_top_reset u_reset (
        .clk                (clk),
        .axi_clk            (axi_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .axi_rst            (axi_rst),
        .clk_rst            (clk_rst),
        .partition_rst      (partition_rst),
        .partitions_running (partitions_running)
    );

    // Register file
    wire        start_req;
    wire        start_ack;
    wire        start_error;
    wire        tap_req;
    wire        tap_write;
    wire [7:0]  tap_addr;
    wire [27:0] tap_wdata;
    wire        tap_ack;
    wire        tap_error;
    wire [27:0] tap_rdata;
    wire [7:0]  pass_limit;
    wire [3:0]  restart_limit;
    wire [4:0]  mu_base;
    wire [4:0]  conv_shift;
    wire [3:0]  max_halvings;
    wire        busy;
    wire        acquisition_done;
    wire [2:0]  status_code;
    wire        taps_written;
    wire        warm_flag;
    wire [7:0]  pass_count;
    wire [4:0]  restart_count;
    wire [31:0] energy;
    wire [31:0] best_energy;
    wire [15:0] power_mean;
    wire [3:0]  power_exp;

    cma_top_regs u_regs (
        .axi_clk          (axi_clk),
        .axi_rst          (axi_rst),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .done             (done),
        .irq              (irq),
        .start_req        (start_req),
        .start_ack        (start_ack),
        .start_error      (start_error),
        .tap_req          (tap_req),
        .tap_write        (tap_write),
        .tap_addr         (tap_addr),
        .tap_wdata        (tap_wdata),
        .tap_ack          (tap_ack),
        .tap_error        (tap_error),
        .tap_rdata        (tap_rdata),
        .pass_limit       (pass_limit),
        .restart_limit    (restart_limit),
        .mu_base          (mu_base),
        .conv_shift       (conv_shift),
        .max_halvings     (max_halvings),
        .busy             (busy),
        .acquisition_done (acquisition_done),
        .status_code      (status_code),
        .taps_written     (taps_written),
        .warm_flag        (warm_flag),
        .pass_count       (pass_count),
        .restart_count    (restart_count),
        .energy           (energy),
        .best_energy      (best_energy),
        .power_mean       (power_mean),
        .power_exp        (power_exp)
    );

    // Capture and normalization
    wire        load_start;
    wire        beat_valid;
    wire [9:0]  beat_number;
    wire [63:0] beat_data;
    wire [27:0] psum;
    wire        psum_done;
    wire [4:0]  mu_base_q;
    wire [13:0] centre;
    wire [23:0] radius_sq;
    wire [4:0]  step_shift;
    wire        norm_done;

    cma_top_capture u_capture (
        .clk         (clk),
        .rst         (clk_rst),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load_start  (load_start),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .smp_ready   (smp_ready),
        .beat_valid  (beat_valid),
        .beat_number (beat_number),
        .beat_data   (beat_data),
        .psum        (psum),
        .psum_done   (psum_done)
    );

    cma_top_norm u_norm (
        .clk        (clk),
        .rst        (clk_rst),
        .scan_en    (scan_en),
        .load       (psum_done),
        .psum       (psum),
        .mu_base    (mu_base_q),
        .power_mean (power_mean),
        .power_exp  (power_exp),
        .centre     (centre),
        .radius_sq  (radius_sq),
        .step_shift (step_shift),
        .done       (norm_done)
    );

    // Cap bus, lane 0 westmost
    wire        cap_valid [0:3];
    wire        cap_pass [0:3];
    wire [1:0]  cap_lane [0:3];
    wire [7:0]  cap_addr [0:3];
    wire [63:0] cap_data [0:3];

    cma_top_cap_stage #(.LANE(0)) u_cap0 (
        .clk        (clk),
        .rst        (clk_rst),
        .scan_en    (scan_en),
        .in_valid   (beat_valid),
        .in_lane    (beat_number[9:8]),
        .in_addr    (beat_number[7:0]),
        .in_data    (beat_data),
        .cap_valid  (cap_valid[0]),
        .pass_valid (cap_pass[0]),
        .lane       (cap_lane[0]),
        .cap_addr   (cap_addr[0]),
        .cap_data   (cap_data[0])
    );

    cma_top_cap_stage #(.LANE(1)) u_cap1 (
        .clk        (clk),
        .rst        (clk_rst),
        .scan_en    (scan_en),
        .in_valid   (cap_pass[0]),
        .in_lane    (cap_lane[0]),
        .in_addr    (cap_addr[0]),
        .in_data    (cap_data[0]),
        .cap_valid  (cap_valid[1]),
        .pass_valid (cap_pass[1]),
        .lane       (cap_lane[1]),
        .cap_addr   (cap_addr[1]),
        .cap_data   (cap_data[1])
    );

    cma_top_cap_stage #(.LANE(2)) u_cap2 (
        .clk        (clk),
        .rst        (clk_rst),
        .scan_en    (scan_en),
        .in_valid   (cap_pass[1]),
        .in_lane    (cap_lane[1]),
        .in_addr    (cap_addr[1]),
        .in_data    (cap_data[1]),
        .cap_valid  (cap_valid[2]),
        .pass_valid (cap_pass[2]),
        .lane       (cap_lane[2]),
        .cap_addr   (cap_addr[2]),
        .cap_data   (cap_data[2])
    );

    cma_top_cap_stage #(.LANE(3)) u_cap3 (
        .clk        (clk),
        .rst        (clk_rst),
        .scan_en    (scan_en),
        .in_valid   (cap_pass[2]),
        .in_lane    (cap_lane[2]),
        .in_addr    (cap_addr[2]),
        .in_data    (cap_data[2]),
        .cap_valid  (cap_valid[3]),
        .pass_valid (cap_pass[3]),
        .lane       (cap_lane[3]),
        .cap_addr   (cap_addr[3]),
        .cap_data   (cap_data[3])
    );

    // Sequencer
    wire        sweep_start;
    wire        sweep_check;
    wire        sweep_done;
    wire        mismatch;
    wire        lane_start;
    wire [1:0]  lane_phase;
    wire        update_start;
    wire [2:0]  update_phase;
    wire        cfg_warm_default;
    wire [4:0]  cfg_conv_shift;
    wire [3:0]  cfg_max_halvings;
    wire        sts_done;
    wire        sts_settled;
    wire        sts_singular;
    wire        sts_best_valid;
    wire [33:0] sts_energy;
    wire [33:0] sts_best_energy;

    cma_top_sequencer u_sequencer (
        .clk              (clk),
        .rst              (clk_rst),
        .scan_en          (scan_en),
        .running          (partitions_running),
        .start_req        (start_req),
        .start_ack        (start_ack),
        .start_error      (start_error),
        .pass_limit       (pass_limit),
        .restart_limit    (restart_limit),
        .mu_base          (mu_base),
        .conv_shift       (conv_shift),
        .max_halvings     (max_halvings),
        .warm_flag        (warm_flag),
        .busy             (busy),
        .done             (acquisition_done),
        .status_code      (status_code),
        .taps_written     (taps_written),
        .pass_count       (pass_count),
        .restart_count    (restart_count),
        .energy           (energy),
        .best_energy      (best_energy),
        .load_start       (load_start),
        .psum_done        (psum_done),
        .norm_done        (norm_done),
        .mu_base_q        (mu_base_q),
        .sweep_start      (sweep_start),
        .sweep_check      (sweep_check),
        .sweep_done       (sweep_done),
        .mismatch         (mismatch),
        .lane_start       (lane_start),
        .lane_phase       (lane_phase),
        .update_start     (update_start),
        .update_phase     (update_phase),
        .cfg_warm_default (cfg_warm_default),
        .cfg_conv_shift   (cfg_conv_shift),
        .cfg_max_halvings (cfg_max_halvings),
        .sts_done         (sts_done),
        .sts_settled      (sts_settled),
        .sts_singular     (sts_singular),
        .sts_best_valid   (sts_best_valid),
        .sts_energy       (sts_energy[33:2]),
        .sts_best_energy  (sts_best_energy[33:2])
    );

    // Tap access
    wire        tw_valid;
    wire        tw_write;
    wire [7:0]  tw_addr;
    wire [27:0] tw_wdata;
    wire        tw_rvalid;
    wire [27:0] tw_rdata;

    cma_top_tap_bridge u_tap_bridge (
        .clk       (clk),
        .rst       (clk_rst),
        .scan_en   (scan_en),
        .running   (partitions_running),
        .busy      (busy),
        .tap_req   (tap_req),
        .tap_write (tap_write),
        .tap_addr  (tap_addr),
        .tap_wdata (tap_wdata),
        .tap_ack   (tap_ack),
        .tap_error (tap_error),
        .tap_rdata (tap_rdata),
        .warm_flag (warm_flag),
        .tw_valid  (tw_valid),
        .tw_write  (tw_write),
        .tw_addr   (tw_addr),
        .tw_wdata  (tw_wdata),
        .tw_rvalid (tw_rvalid),
        .tw_rdata  (tw_rdata)
    );

    // Tap broadcast, one register per lane pair (E3)
    wire         update_tap_valid;
    wire [3:0]   update_tap_idx;
    wire [111:0] update_tap_data;
    wire         pair_tap_valid [0:1];
    wire [3:0]   pair_tap_idx [0:1];
    wire [111:0] pair_tap_data [0:1];
    wire         pair_seq_start [0:1];
    wire [1:0]   pair_seq_phase [0:1];

    cma_top_tap_pair u_pair01 (
        .clk          (clk),
        .rst          (clk_rst),
        .tap_valid_in (update_tap_valid),
        .tap_idx_in   (update_tap_idx),
        .tap_data_in  (update_tap_data),
        .seq_start_in (lane_start),
        .seq_phase_in (lane_phase),
        .tap_valid    (pair_tap_valid[0]),
        .tap_idx      (pair_tap_idx[0]),
        .tap_data     (pair_tap_data[0]),
        .seq_start    (pair_seq_start[0]),
        .seq_phase    (pair_seq_phase[0])
    );

    cma_top_tap_pair u_pair23 (
        .clk          (clk),
        .rst          (clk_rst),
        .tap_valid_in (update_tap_valid),
        .tap_idx_in   (update_tap_idx),
        .tap_data_in  (update_tap_data),
        .seq_start_in (lane_start),
        .seq_phase_in (lane_phase),
        .tap_valid    (pair_tap_valid[1]),
        .tap_idx      (pair_tap_idx[1]),
        .tap_data     (pair_tap_data[1]),
        .seq_start    (pair_seq_start[1]),
        .seq_phase    (pair_seq_phase[1])
    );

    // Equalizer port, fed from the east pair register
    cma_top_eq_port u_eq_port (
        .clk         (clk),
        .rst         (clk_rst),
        .scan_en     (scan_en),
        .sweep_start (sweep_start),
        .sweep_check (sweep_check),
        .tap_valid   (pair_tap_valid[1]),
        .tap_idx     (pair_tap_idx[1]),
        .tap_data    (pair_tap_data[1]),
        .eq_valid    (eq_valid),
        .eq_addr     (eq_addr),
        .eq_tap      (eq_tap),
        .eq_rdata    (eq_rdata),
        .sweep_done  (sweep_done),
        .mismatch    (mismatch)
    );

    // Lanes
    wire        grd_valid [0:3];
    wire [31:0] grd_data [0:3];
    wire [15:0] lane_scan_out [0:3];

    cma_lane u_lane0 (
        .clk       (clk),
        .rst       (partition_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (lane_scan_out[0]),
        .cap_valid (cap_valid[0]),
        .cap_addr  (cap_addr[0]),
        .cap_data  (cap_data[0]),
        .seq_start (pair_seq_start[0]),
        .seq_phase (pair_seq_phase[0]),
        .cfg_r2    (radius_sq),
        .tap_valid (pair_tap_valid[0]),
        .tap_idx   (pair_tap_idx[0]),
        .tap_data  (pair_tap_data[0]),
        .grd_valid (grd_valid[0]),
        .grd_data  (grd_data[0])
    );

    cma_lane u_lane1 (
        .clk       (clk),
        .rst       (partition_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (lane_scan_out[0]),
        .scan_out  (lane_scan_out[1]),
        .cap_valid (cap_valid[1]),
        .cap_addr  (cap_addr[1]),
        .cap_data  (cap_data[1]),
        .seq_start (pair_seq_start[0]),
        .seq_phase (pair_seq_phase[0]),
        .cfg_r2    (radius_sq),
        .tap_valid (pair_tap_valid[0]),
        .tap_idx   (pair_tap_idx[0]),
        .tap_data  (pair_tap_data[0]),
        .grd_valid (grd_valid[1]),
        .grd_data  (grd_data[1])
    );

    cma_lane u_lane2 (
        .clk       (clk),
        .rst       (partition_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (lane_scan_out[1]),
        .scan_out  (lane_scan_out[2]),
        .cap_valid (cap_valid[2]),
        .cap_addr  (cap_addr[2]),
        .cap_data  (cap_data[2]),
        .seq_start (pair_seq_start[1]),
        .seq_phase (pair_seq_phase[1]),
        .cfg_r2    (radius_sq),
        .tap_valid (pair_tap_valid[1]),
        .tap_idx   (pair_tap_idx[1]),
        .tap_data  (pair_tap_data[1]),
        .grd_valid (grd_valid[2]),
        .grd_data  (grd_data[2])
    );

    cma_lane u_lane3 (
        .clk       (clk),
        .rst       (partition_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (lane_scan_out[2]),
        .scan_out  (lane_scan_out[3]),
        .cap_valid (cap_valid[3]),
        .cap_addr  (cap_addr[3]),
        .cap_data  (cap_data[3]),
        .seq_start (pair_seq_start[1]),
        .seq_phase (pair_seq_phase[1]),
        .cfg_r2    (radius_sq),
        .tap_valid (pair_tap_valid[1]),
        .tap_idx   (pair_tap_idx[1]),
        .tap_data  (pair_tap_data[1]),
        .grd_valid (grd_valid[3]),
        .grd_data  (grd_data[3])
    );

    // Update partition, last on the scan chains
    cma_update u_update (
        .clk              (clk),
        .rst              (partition_rst),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (lane_scan_out[3]),
        .scan_out         (scan_out),
        .seq_start        (update_start),
        .seq_phase        (update_phase),
        .cfg_centre       (centre),
        .cfg_warm_default (cfg_warm_default),
        .cfg_sh0          (step_shift),
        .cfg_conv_shift   (cfg_conv_shift),
        .cfg_max_halvings (cfg_max_halvings),
        .grd0_valid       (grd_valid[0]),
        .grd0_data        (grd_data[0]),
        .grd1_valid       (grd_valid[1]),
        .grd1_data        (grd_data[1]),
        .grd2_valid       (grd_valid[2]),
        .grd2_data        (grd_data[2]),
        .grd3_valid       (grd_valid[3]),
        .grd3_data        (grd_data[3]),
        .tap_valid        (update_tap_valid),
        .tap_idx          (update_tap_idx),
        .tap_data         (update_tap_data),
        .tw_valid         (tw_valid),
        .tw_write         (tw_write),
        .tw_addr          (tw_addr),
        .tw_wdata         (tw_wdata),
        .tw_rvalid        (tw_rvalid),
        .tw_rdata         (tw_rdata),
        .sts_done         (sts_done),
        .sts_settled      (sts_settled),
        .sts_singular     (sts_singular),
        .sts_best_valid   (sts_best_valid),
        .sts_energy       (sts_energy),
        .sts_best_energy  (sts_best_energy)
    );

endmodule
