module vtx_fitter (
    input  logic         clk_core,
    input  logic         clk_ro,
    input  logic         clk_sc,
    input  logic         rst_core_n,
    input  logic         rst_ro_n,
    input  logic         rst_sc_n,

    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic         cand_last,
    input  logic [127:0] cand_data,

    output logic         fit_valid,
    input  logic         fit_ready,
    output logic         fit_last,
    output logic [127:0] fit_data,

    input  logic [143:0] pass_in,
    output logic [143:0] pass_out,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic         test_mode,
    // bits 21 to 16 reach the top's own chains only after scan insertion
    // verilator lint_off UNUSEDSIGNAL
    input  logic [21:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [21:0]  scan_out
);

    logic              rst_core_sync_n;
    logic              rst_ro_sync_n;
    logic              rst_port_ack_n;
    logic              rst_port_sc_sync_n;
    logic              rst_port_sc_n;
    logic              rst_sc_core_sync_n;
    logic              rst_port_core_n;

    logic              queue_write_valid;
    logic [9:0]        queue_write_addr;
    logic [63:0]       queue_write_data;
    logic [10:0]       commit_ptr;
    logic [10:0]       free_ptr;
    logic [10:0]       fetch_ptr;
    logic              queue_read_request;
    logic [9:0]        queue_read_addr;
    logic              queue_read_grant;
    logic              queue_read_valid;
    logic [63:0]       queue_read_data;

    logic              slot_alloc;
    logic              slot_ready;
    logic [7:0]        slot_tag;
    logic              rob_empty;

    logic [3:0]        lane_in_valid;
    logic [3:0]        lane_in_ready;
    logic              lane_in_last;
    logic [127:0]      lane_in_data;
    logic [7:0]        lane_in_tag;
    logic [3:0]        lane_out_valid;
    logic [3:0]        lane_out_ready;
    logic [3:0]        lane_out_last;
    logic [3:0][127:0] lane_out_data;
    logic [3:0][7:0]   lane_out_tag;
    logic [3:0][10:0]  lane_stat_load;
    logic [3:0]        lane_stat_free;
    logic [3:0]        lane_stat_busy;
    logic [3:0]        lane_stat_corrected;
    logic [3:0]        lane_stat_uncorrectable;

    logic              access;
    logic              access_write;
    logic [15:0]       access_addr;
    logic [31:0]       access_wdata;
    logic [31:0]       access_rdata;

    logic              input_committed;
    logic              input_discarded;
    logic              input_corrected;
    logic              input_uncorrectable;
    logic              dispatch_discarded;
    logic              track_out;

    logic [3:0]        lane_enable;
    logic [15:0]       cfg_noise0;
    logic [15:0]       cfg_noise1;
    logic [15:0]       cfg_noise2;
    logic [15:0]       cfg_noise3;
    logic [15:0]       cfg_var_x;
    logic [15:0]       cfg_var_y;
    logic [15:0]       cfg_seed_c00;
    logic [15:0]       cfg_seed_c11;
    logic [15:0]       cfg_beam_x;
    logic [15:0]       cfg_beam_y;
    logic [15:0]       cfg_zwin_lo;
    logic [15:0]       cfg_zwin_hi;

    // reset synchronizers
    vtx_reset_sync u_core_reset_sync (
        .clk      (clk_core),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_core_sync_n)
    );

    vtx_reset_sync u_ro_reset_sync (
        .clk      (clk_ro),
        .rst_in_n (rst_ro_n),
        .test_mode(test_mode),
        .rst_out_n(rst_ro_sync_n)
    );

    // either reset clears both ends of the register-port handshake
    // The held bus and the register file have no reset from the other domain,
    // so each end's state enters reset at an edge of its own clock, through a
    // synchronizer of the other reset. rst_core_n clears the core end at once,
    // as it clears the register file. reg_ack and reg_rdata fall at once.
    vtx_reset_sync u_port_ack_reset_sync (
        .clk      (clk_sc),
        .rst_in_n (rst_sc_n && rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_port_ack_n)
    );

    vtx_sync #(
        .WIDTH(1)
    ) u_port_sc_reset_sync (
        .clk     (clk_sc),
        .rst_n   (1'b1),
        .async_in(rst_sc_n && rst_core_n),
        .sync_out(rst_port_sc_sync_n)
    );

    vtx_sync #(
        .WIDTH(1)
    ) u_port_core_reset_sync (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .async_in(rst_sc_n),
        .sync_out(rst_sc_core_sync_n)
    );

    // scan controls the reset from the pins
    assign rst_port_sc_n = test_mode ? rst_sc_n && rst_core_n : rst_port_sc_sync_n;
    assign rst_port_core_n = test_mode ? rst_core_n && rst_sc_n : rst_core_sync_n && rst_sc_core_sync_n;

    // candidate path
    vtx_cand_input u_cand_input (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .scan_en            (scan_en),
        .cand_valid         (cand_valid),
        .cand_ready         (cand_ready),
        .cand_last          (cand_last),
        .cand_data          (cand_data),
        .write_valid        (queue_write_valid),
        .write_addr         (queue_write_addr),
        .write_data         (queue_write_data),
        .commit_ptr         (commit_ptr),
        .free_ptr           (free_ptr),
        .fetch_ptr          (fetch_ptr),
        .read_request       (queue_read_request),
        .read_grant         (queue_read_grant),
        .read_bank          (queue_read_addr[9]),
        .lane_enable        (lane_enable),
        .event_committed    (input_committed),
        .event_discarded    (input_discarded),
        .event_corrected    (input_corrected),
        .event_uncorrectable(input_uncorrectable)
    );

    vtx_cand_queue u_cand_queue (
        .clk         (clk_core),
        .rst_n       (rst_core_sync_n),
        .scan_en     (scan_en),
        .write_valid (queue_write_valid),
        .write_addr  (queue_write_addr),
        .write_data  (queue_write_data),
        .read_request(queue_read_request),
        .read_addr   (queue_read_addr),
        .read_grant  (queue_read_grant),
        .read_valid  (queue_read_valid),
        .read_data   (queue_read_data)
    );

    vtx_dispatcher u_dispatcher (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .scan_en        (scan_en),
        .commit_ptr     (commit_ptr),
        .free_ptr       (free_ptr),
        .fetch_ptr      (fetch_ptr),
        .read_request   (queue_read_request),
        .read_addr      (queue_read_addr),
        .read_grant     (queue_read_grant),
        .read_valid     (queue_read_valid),
        .read_data      (queue_read_data),
        .lane_enable    (lane_enable),
        .slot_ready     (slot_ready),
        .slot_tag       (slot_tag),
        .slot_alloc     (slot_alloc),
        .lane_in_valid  (lane_in_valid),
        .lane_in_data   (lane_in_data),
        .lane_in_last   (lane_in_last),
        .lane_in_tag    (lane_in_tag),
        .lane_in_ready  (lane_in_ready),
        .lane_stat_free (lane_stat_free),
        .lane_stat_load (lane_stat_load),
        .event_discarded(dispatch_discarded)
    );

    // track path
    vtx_reorder_buffer u_reorder_buffer (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .scan_en        (scan_en),
        .slot_alloc     (slot_alloc),
        .slot_ready     (slot_ready),
        .slot_tag       (slot_tag),
        .lane_out_valid (lane_out_valid),
        .lane_out_ready (lane_out_ready),
        .lane_out_last  (lane_out_last),
        .lane_out_data  (lane_out_data),
        .lane_out_tag   (lane_out_tag),
        .fit_valid      (fit_valid),
        .fit_ready      (fit_ready),
        .fit_last       (fit_last),
        .fit_data       (fit_data),
        .empty          (rob_empty),
        .event_track_out(track_out)
    );

    // lanes
    // Instances are written out, not generated, because the floorplan and the scan
    // chains refer to u_lane0 to u_lane3 at the top of the hierarchy.
    vtx_lane u_lane0 (
        .clk_core, .rst_core_n(rst_core_sync_n), .scan_en, .test_mode,
        .in_valid(lane_in_valid[0]), .in_ready(lane_in_ready[0]),
        .in_last(lane_in_last), .in_data(lane_in_data), .in_tag(lane_in_tag),
        .out_valid(lane_out_valid[0]), .out_ready(lane_out_ready[0]), .out_last(lane_out_last[0]),
        .out_data(lane_out_data[0]), .out_tag(lane_out_tag[0]),
        .cfg_noise0, .cfg_noise1, .cfg_noise2, .cfg_noise3, .cfg_var_x, .cfg_var_y,
        .cfg_seed_c00, .cfg_seed_c11, .cfg_beam_x, .cfg_beam_y, .cfg_zwin_lo, .cfg_zwin_hi,
        .stat_load(lane_stat_load[0]), .stat_free(lane_stat_free[0]), .stat_busy(lane_stat_busy[0]),
        .stat_corrected(lane_stat_corrected[0]), .stat_uncorrectable(lane_stat_uncorrectable[0]),
        .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0])
    );

    vtx_lane u_lane1 (
        .clk_core, .rst_core_n(rst_core_sync_n), .scan_en, .test_mode,
        .in_valid(lane_in_valid[1]), .in_ready(lane_in_ready[1]),
        .in_last(lane_in_last), .in_data(lane_in_data), .in_tag(lane_in_tag),
        .out_valid(lane_out_valid[1]), .out_ready(lane_out_ready[1]), .out_last(lane_out_last[1]),
        .out_data(lane_out_data[1]), .out_tag(lane_out_tag[1]),
        .cfg_noise0, .cfg_noise1, .cfg_noise2, .cfg_noise3, .cfg_var_x, .cfg_var_y,
        .cfg_seed_c00, .cfg_seed_c11, .cfg_beam_x, .cfg_beam_y, .cfg_zwin_lo, .cfg_zwin_hi,
        .stat_load(lane_stat_load[1]), .stat_free(lane_stat_free[1]), .stat_busy(lane_stat_busy[1]),
        .stat_corrected(lane_stat_corrected[1]), .stat_uncorrectable(lane_stat_uncorrectable[1]),
        .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4])
    );

    vtx_lane u_lane2 (
        .clk_core, .rst_core_n(rst_core_sync_n), .scan_en, .test_mode,
        .in_valid(lane_in_valid[2]), .in_ready(lane_in_ready[2]),
        .in_last(lane_in_last), .in_data(lane_in_data), .in_tag(lane_in_tag),
        .out_valid(lane_out_valid[2]), .out_ready(lane_out_ready[2]), .out_last(lane_out_last[2]),
        .out_data(lane_out_data[2]), .out_tag(lane_out_tag[2]),
        .cfg_noise0, .cfg_noise1, .cfg_noise2, .cfg_noise3, .cfg_var_x, .cfg_var_y,
        .cfg_seed_c00, .cfg_seed_c11, .cfg_beam_x, .cfg_beam_y, .cfg_zwin_lo, .cfg_zwin_hi,
        .stat_load(lane_stat_load[2]), .stat_free(lane_stat_free[2]), .stat_busy(lane_stat_busy[2]),
        .stat_corrected(lane_stat_corrected[2]), .stat_uncorrectable(lane_stat_uncorrectable[2]),
        .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8])
    );

    vtx_lane u_lane3 (
        .clk_core, .rst_core_n(rst_core_sync_n), .scan_en, .test_mode,
        .in_valid(lane_in_valid[3]), .in_ready(lane_in_ready[3]),
        .in_last(lane_in_last), .in_data(lane_in_data), .in_tag(lane_in_tag),
        .out_valid(lane_out_valid[3]), .out_ready(lane_out_ready[3]), .out_last(lane_out_last[3]),
        .out_data(lane_out_data[3]), .out_tag(lane_out_tag[3]),
        .cfg_noise0, .cfg_noise1, .cfg_noise2, .cfg_noise3, .cfg_var_x, .cfg_var_y,
        .cfg_seed_c00, .cfg_seed_c11, .cfg_beam_x, .cfg_beam_y, .cfg_zwin_lo, .cfg_zwin_hi,
        .stat_load(lane_stat_load[3]), .stat_free(lane_stat_free[3]), .stat_busy(lane_stat_busy[3]),
        .stat_corrected(lane_stat_corrected[3]), .stat_uncorrectable(lane_stat_uncorrectable[3]),
        .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12])
    );

    // registers
    vtx_reg_port u_reg_port (
        .clk_sc      (clk_sc),
        .rst_sc_n    (rst_port_sc_n),
        .rst_ack_n   (rst_port_ack_n),
        .clk_core    (clk_core),
        .rst_core_n  (rst_port_core_n),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .access      (access),
        .access_write(access_write),
        .access_addr (access_addr),
        .access_wdata(access_wdata),
        .access_rdata(access_rdata)
    );

    vtx_reg_file u_reg_file (
        .clk                    (clk_core),
        .rst_n                  (rst_core_sync_n),
        .access                 (access),
        .access_write           (access_write),
        .access_addr            (access_addr),
        .access_wdata           (access_wdata),
        .access_rdata           (access_rdata),
        .rob_empty              (rob_empty),
        .lane_stat_busy         (lane_stat_busy),
        .lane_stat_corrected    (lane_stat_corrected),
        .lane_stat_uncorrectable(lane_stat_uncorrectable),
        .input_committed        (input_committed),
        .input_discarded        (input_discarded),
        .input_corrected        (input_corrected),
        .input_uncorrectable    (input_uncorrectable),
        .dispatch_discarded     (dispatch_discarded),
        .track_out              (track_out),
        .lane_enable            (lane_enable),
        .cfg_noise0             (cfg_noise0),
        .cfg_noise1             (cfg_noise1),
        .cfg_noise2             (cfg_noise2),
        .cfg_noise3             (cfg_noise3),
        .cfg_var_x              (cfg_var_x),
        .cfg_var_y              (cfg_var_y),
        .cfg_seed_c00           (cfg_seed_c00),
        .cfg_seed_c11           (cfg_seed_c11),
        .cfg_beam_x             (cfg_beam_x),
        .cfg_beam_y             (cfg_beam_y),
        .cfg_zwin_lo            (cfg_zwin_lo),
        .cfg_zwin_hi            (cfg_zwin_hi)
    );

    // pass-through
    vtx_pass_through u_pass_through (
        .clk     (clk_ro),
        .rst_n   (rst_ro_sync_n),
        .pass_in (pass_in),
        .pass_out(pass_out)
    );

    // the flow stitches the top's own chains into these bits
    assign scan_out[21:16] = '0;

endmodule
