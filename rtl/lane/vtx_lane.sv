module vtx_lane #(
    parameter int N_MULT = 3
) (
    input  logic         clk_core,
    input  logic         rst_core_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_last,
    input  logic [127:0] in_data,
    input  logic [7:0]   in_tag,

    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_last,
    output logic [127:0] out_data,
    output logic [7:0]   out_tag,

    input  logic [15:0]  cfg_noise0,
    input  logic [15:0]  cfg_noise1,
    input  logic [15:0]  cfg_noise2,
    input  logic [15:0]  cfg_noise3,
    input  logic [15:0]  cfg_var_x,
    input  logic [15:0]  cfg_var_y,
    input  logic [15:0]  cfg_seed_c00,
    input  logic [15:0]  cfg_seed_c11,
    input  logic [15:0]  cfg_beam_x,
    input  logic [15:0]  cfg_beam_y,
    input  logic [15:0]  cfg_zwin_lo,
    input  logic [15:0]  cfg_zwin_hi,

    output logic [10:0]  stat_load,
    output logic         stat_free,
    output logic         stat_busy,
    output logic         stat_corrected,
    output logic         stat_uncorrectable,

    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    localparam int II = (12 + N_MULT - 1) / N_MULT;

    // the scan chains are stitched in the flow
    assign scan_out = 4'd0;

    // reset
    logic rst_n;

    vtx_reset_sync u_reset (
        .clk      (clk_core),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_n)
    );

    // pipeline clocks
    logic [1:0]    phase;
    logic          sequencer_busy;
    logic          datapath_busy;
    logic          pipeline_busy;
    logic          busy_clk;
    logic [II-1:0] phase_clk;

    assign pipeline_busy = sequencer_busy || datapath_busy;

    // the context state turns at every slot boundary while a slot is on its way
    // or a finished track waits for the result stage
    logic rotate;

    assign rotate = pipeline_busy && (phase == 2'(II - 1));

    vtx_clock_gate u_busy_gate (
        .clk      (clk_core),
        .enable   (pipeline_busy),
        .scan_en  (scan_en),
        .gated_clk(busy_clk)
    );

    for (genvar index = 0; index < II; index++) begin : phase_gate
        vtx_clock_gate u_gate (
            .clk      (clk_core),
            .enable   (pipeline_busy && (phase == 2'(index))),
            .scan_en  (scan_en),
            .gated_clk(phase_clk[index])
        );
    end

    // input unit
    logic [7:0][1:0][1:0]  buffer_state;
    logic [7:0][1:0][6:0]  buffer_hits;
    logic [7:0][1:0][11:0] buffer_cand_id;
    logic [7:0][1:0][7:0]  buffer_tag;
    logic [7:0]            front;
    logic                  release_valid;
    logic [2:0]            release_context;
    logic                  release_buffer;
    logic                  write_valid;
    logic                  write_bank;
    logic [8:0]            write_address;
    logic [63:0]           write_data;
    logic                  write_grant;
    logic                  input_holding;

    vtx_lane_input u_input (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_last        (in_last),
        .in_tag         (in_tag),
        .front          (front),
        .release_valid  (release_valid),
        .release_context(release_context),
        .release_buffer (release_buffer),
        .buffer_state   (buffer_state),
        .buffer_hits    (buffer_hits),
        .buffer_cand_id (buffer_cand_id),
        .buffer_tag     (buffer_tag),
        .write_valid    (write_valid),
        .write_bank     (write_bank),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_grant    (write_grant),
        .load           (stat_load),
        .free           (stat_free),
        .holding        (input_holding)
    );

    // slot sequencer
    logic       result_busy;
    logic       read_now;
    logic       read_bank;
    logic [8:0] read_address;
    logic       select_bank;
    logic       operand_valid;
    logic [2:0] next_context;
    logic       next_finish_buffer;
    logic       slot_valid;
    logic [1:0] slot_kind;
    logic       slot_projection;
    logic       slot_track_first;
    logic       slot_backward;
    logic       slot_finish;
    logic       slot_go;

    vtx_lane_sequencer #(
        .II(II)
    ) u_sequencer (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .buffer_state       (buffer_state),
        .buffer_hits        (buffer_hits),
        .front              (front),
        .release_valid      (release_valid),
        .release_context    (release_context),
        .release_buffer     (release_buffer),
        .result_busy        (result_busy),
        .phase              (phase),
        .busy               (sequencer_busy),
        .read_now           (read_now),
        .read_bank          (read_bank),
        .read_address       (read_address),
        .select_bank        (select_bank),
        .operand_valid      (operand_valid),
        .next_context       (next_context),
        .next_finish_buffer (next_finish_buffer),
        .slot_valid         (slot_valid),
        .slot_kind          (slot_kind),
        .slot_projection    (slot_projection),
        .slot_track_first   (slot_track_first),
        .slot_backward      (slot_backward),
        .slot_finish        (slot_finish),
        .slot_go            (slot_go)
    );

    // hit-list store
    logic [1:0]       bank_enable;
    logic [1:0]       bank_write;
    logic [1:0][8:0]  bank_address;
    logic [1:0][63:0] bank_wdata;
    logic [1:0][63:0] bank_rdata;
    logic [56:0]      hit_data;
    logic             hit_valid;
    logic             hit_corrected;
    logic             hit_uncorrectable;

    vtx_sram_512x64 u_bank0 (
        .clk   (clk_core),
        .enable(bank_enable[0]),
        .write (bank_write[0]),
        .addr  (bank_address[0]),
        .wdata (bank_wdata[0]),
        .rdata (bank_rdata[0])
    );

    vtx_sram_512x64 u_bank1 (
        .clk   (clk_core),
        .enable(bank_enable[1]),
        .write (bank_write[1]),
        .addr  (bank_address[1]),
        .wdata (bank_wdata[1]),
        .rdata (bank_rdata[1])
    );

    vtx_lane_store u_store (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .select_clk       (phase_clk[II-2]),
        .operand_clk      (phase_clk[II-1]),
        .read_now         (read_now),
        .read_bank        (read_bank),
        .read_address     (read_address),
        .select_bank      (select_bank),
        .operand_valid    (operand_valid),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_grant      (write_grant),
        .bank_enable      (bank_enable),
        .bank_write       (bank_write),
        .bank_address     (bank_address),
        .bank_wdata       (bank_wdata),
        .bank_rdata       (bank_rdata),
        .hit_data         (hit_data),
        .hit_valid        (hit_valid),
        .hit_corrected    (hit_corrected),
        .hit_uncorrectable(hit_uncorrectable)
    );

    // predict-update datapath
    logic [1:0][31:0] track_x;
    logic [1:0][31:0] track_t;
    logic [1:0][31:0] track_c00;
    logic [1:0][31:0] track_c01;
    logic [1:0][31:0] track_c11;
    logic [31:0]      track_chi2;
    logic [19:0]      track_z;
    logic [6:0]       track_nused;
    logic             track_hit_error;
    logic             track_clamped;

    vtx_lane_datapath #(
        .N_MULT(N_MULT),
        .II    (II)
    ) u_datapath (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .busy_clk           (busy_clk),
        .phase_clk          (phase_clk),
        .rotate             (rotate),
        .slot_valid         (slot_valid),
        .slot_kind          (slot_kind),
        .slot_projection    (slot_projection),
        .slot_track_first   (slot_track_first),
        .slot_backward      (slot_backward),
        .slot_go            (slot_go),
        .hit_data           (hit_data),
        .hit_uncorrectable  (hit_uncorrectable),
        .cfg_noise0         (cfg_noise0),
        .cfg_noise1         (cfg_noise1),
        .cfg_noise2         (cfg_noise2),
        .cfg_noise3         (cfg_noise3),
        .cfg_var_x          (cfg_var_x),
        .cfg_var_y          (cfg_var_y),
        .cfg_seed_c00       (cfg_seed_c00),
        .cfg_seed_c11       (cfg_seed_c11),
        .cfg_beam_x         (cfg_beam_x),
        .cfg_beam_y         (cfg_beam_y),
        .cfg_zwin_lo        (cfg_zwin_lo),
        .cfg_zwin_hi        (cfg_zwin_hi),
        .track_x            (track_x),
        .track_t            (track_t),
        .track_c00          (track_c00),
        .track_c01          (track_c01),
        .track_c11          (track_c11),
        .track_chi2         (track_chi2),
        .track_z            (track_z),
        .track_nused        (track_nused),
        .track_hit_error    (track_hit_error),
        .track_clamped      (track_clamped),
        .busy               (datapath_busy)
    );

    // record of the finishing track, selected in the cycle before the capture
    logic [15:0] record_select;
    logic [11:0] record_cand_id;
    logic [7:0]  record_tag;

    always_ff @(posedge phase_clk[II-1] or negedge rst_n) begin
        if (!rst_n) begin
            record_select <= '0;
        end else begin
            record_select <= 16'(1) << {next_context, next_finish_buffer};
        end
    end

    always_comb begin
        record_cand_id = '0;
        record_tag = '0;
        for (int index = 0; index < 16; index++) begin
            record_cand_id = record_cand_id | (buffer_cand_id[index/2][index%2] & {12{record_select[index]}});
            record_tag = record_tag | (buffer_tag[index/2][index%2] & {8{record_select[index]}});
        end
    end

    // output unit
    logic capture;
    logic output_busy;

    assign capture = (phase == 2'd0) && slot_valid && slot_finish && slot_go;

    vtx_lane_output u_output (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .capture        (capture),
        .track_x        (track_x),
        .track_t        (track_t),
        .track_c00      (track_c00),
        .track_c01      (track_c01),
        .track_c11      (track_c11),
        .track_chi2     (track_chi2),
        .track_z        (track_z),
        .track_nused    (track_nused),
        .track_hit_error(track_hit_error),
        .track_clamped  (track_clamped),
        .track_cand_id  (record_cand_id),
        .track_tag      (record_tag),
        .result_busy    (result_busy),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_last       (out_last),
        .out_tag        (out_tag),
        .busy           (output_busy)
    );

    // status
    logic hit_counted;

    assign hit_counted = (phase == 2'd0) && hit_valid && slot_go;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stat_busy <= 1'b0;
            stat_corrected <= 1'b0;
            stat_uncorrectable <= 1'b0;
        end else begin
            stat_busy <= input_holding || output_busy;
            stat_corrected <= hit_counted && hit_corrected;
            stat_uncorrectable <= hit_counted && hit_uncorrectable;
        end
    end

endmodule
