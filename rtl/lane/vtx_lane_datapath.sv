module vtx_lane_datapath #(
    parameter int N_MULT = 3,
    parameter int II = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 busy_clk,
    input  logic [II-1:0]        phase_clk,

    input  logic                 rotate,

    input  logic                 slot_valid,
    input  logic [1:0]           slot_kind,
    input  logic                 slot_projection,
    input  logic                 slot_track_first,
    input  logic                 slot_backward,
    input  logic                 slot_go,

    input  logic [56:0]          hit_data,
    input  logic                 hit_uncorrectable,

    input  logic [15:0]          cfg_noise0,
    input  logic [15:0]          cfg_noise1,
    input  logic [15:0]          cfg_noise2,
    input  logic [15:0]          cfg_noise3,
    input  logic [15:0]          cfg_var_x,
    input  logic [15:0]          cfg_var_y,
    input  logic [15:0]          cfg_seed_c00,
    input  logic [15:0]          cfg_seed_c11,
    input  logic [15:0]          cfg_beam_x,
    input  logic [15:0]          cfg_beam_y,
    input  logic [15:0]          cfg_zwin_lo,
    input  logic [15:0]          cfg_zwin_hi,

    output logic [1:0][31:0]     track_x,
    output logic [1:0][31:0]     track_t,
    output logic [1:0][31:0]     track_c00,
    output logic [1:0][31:0]     track_c01,
    output logic [1:0][31:0]     track_c11,
    output logic [31:0]          track_chi2,
    output logic [19:0]          track_z,
    output logic [6:0]           track_nused,
    output logic                 track_hit_error,
    output logic                 track_clamped,

    output logic                 busy
);

    localparam logic [1:0] KIND_UPDATE = 2'd1;
    localparam logic [1:0] KIND_NEAREST = 2'd2;
    localparam logic [1:0] KIND_TRANSPORT = 2'd3;

    localparam logic signed [31:0] MAXIMUM = 32'sh7fff_ffff;
    localparam logic signed [31:0] MINIMUM = 32'sh8000_0000;

    // products of one projection-hit
    localparam int MUL_A = 0;
    localparam int MUL_X = 1;
    localparam int MUL_U = 2;
    localparam int MUL_K0 = 3;
    localparam int MUL_K1 = 4;
    localparam int MUL_W = 5;
    localparam int MUL_XC = 6;
    localparam int MUL_TC = 7;
    localparam int MUL_CHI = 8;
    localparam int MUL_C00 = 9;
    localparam int MUL_C01 = 10;
    localparam int MUL_C11 = 11;
    localparam int PRODUCTS = 12;

    // issue age of every product, counted from the cycle in which the hit
    // operand register holds the slot's hit
    // with four-cycle slots the corrections move to ages 18 and 19, because
    // three multipliers take at most three products in each phase
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic int product_age(int index);
        case (index)
            MUL_A, MUL_X: return 0;
            MUL_U: return 4;
            MUL_K0, MUL_K1, MUL_W: return 13;
            MUL_C01, MUL_C11: return 18;
            MUL_C00: return (II == 4) ? 18 : 17;
            default: return (II == 4) ? 19 : 17;
        endcase
    endfunction

    // multiplier of every product
    function automatic int product_unit(int index);
        int unit3 [PRODUCTS];
        int unit4 [PRODUCTS];
        int unit5 [PRODUCTS];
        unit3 = '{0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2};
        unit4 = '{0, 1, 0, 1, 2, 3, 0, 1, 2, 3, 2, 3};
        unit5 = '{0, 1, 4, 0, 1, 2, 3, 4, 0, 1, 2, 3};
        return (N_MULT == 3) ? unit3[index] : (N_MULT == 4) ? unit4[index] : unit5[index];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // ages of the sums after the corrections, from the products they take
    localparam int CORRECT_AGE = product_age(MUL_XC) + 3;
    localparam int C00_AGE = product_age(MUL_C00) + 3;
    localparam int COVARIANCE_AGE = product_age(MUL_C01) + 3;

    if (N_MULT < 3 || N_MULT > 5 || II < 3 || II > 4) begin : check_units
        $error("the schedule is written for N_MULT = 3 to 5, which give II = 4 or 3");
    end

    // write ages, each the age at the end of which the write lands
    localparam int COUNT_WRITE = 1;
    localparam int C11P_WRITE = 2;
    localparam int XP_WRITE = 4;
    localparam int C01P_WRITE = 5;
    localparam int C00P_WRITE = 8;
    localparam int CORRECT_WRITE = CORRECT_AGE + 1;
    localparam int C00_WRITE = C00_AGE + 1;
    localparam int COVARIANCE_WRITE = COVARIANCE_AGE + 1;

    function automatic int later(int first, int second);
        return (first > second) ? first : second;
    endfunction

    // last write of every context field
    localparam int FIELDS = 9;
    localparam int FIELD_WRITE [FIELDS] = '{
        later(XP_WRITE, CORRECT_WRITE),
        CORRECT_WRITE,
        later(C00P_WRITE, C00_WRITE),
        later(C01P_WRITE, COVARIANCE_WRITE),
        later(C11P_WRITE, COVARIANCE_WRITE),
        later(C11P_WRITE, CORRECT_WRITE),
        CORRECT_WRITE,
        COUNT_WRITE,
        CORRECT_WRITE
    };
    localparam string FIELD_NAME [FIELDS] = '{"x", "t", "c00", "c01", "c11", "z", "chi2", "counts", "clamped"};

    // the loop must close within 24 cycles at every N_MULT, which is tighter
    // than the 8 * II cycles to the next read of the context
    localparam int LOOP_CYCLES = 24;

    for (genvar field = 0; field < FIELDS; field++) begin : check_loop
        if (FIELD_WRITE[field] >= LOOP_CYCLES) begin : late
            $error("context field %s is written at the end of age %0d, after the %0d-cycle loop",
                   FIELD_NAME[field], FIELD_WRITE[field], LOOP_CYCLES);
        end
    end

    for (genvar first = 0; first < PRODUCTS; first++) begin : check_schedule
        for (genvar second = first + 1; second < PRODUCTS; second++) begin : pair
            if (product_unit(first) == product_unit(second)
                && product_age(first) % II == product_age(second) % II) begin : clash
                $error("two products share a multiplier position");
            end
        end
    end

    function automatic logic signed [31:0] saturate_sum(logic a_sign, logic b_sign, logic [31:0] sum);
        if (a_sign == b_sign && sum[31] != a_sign) begin
            return a_sign ? MINIMUM : MAXIMUM;
        end
        return sum;
    endfunction

    // phase, one-hot
    logic [II-1:0] phase_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_now <= II'(1);
        end else begin
            phase_now <= {phase_now[II-2:0], phase_now[II-1]};
        end
    end

    // configuration as the arithmetic uses it
    logic signed [31:0] seed_c00;
    logic signed [31:0] seed_c11;
    logic signed [31:0] window_low;
    logic signed [31:0] window_high;

    assign seed_c00 = {4'd0, cfg_seed_c00, 12'd0};
    assign seed_c11 = {2'd0, cfg_seed_c11, 14'd0};
    assign window_low = {{12{cfg_zwin_lo[15]}}, cfg_zwin_lo, 4'd0};
    assign window_high = {{12{cfg_zwin_hi[15]}}, cfg_zwin_hi, 4'd0};

    // slot record by age
    typedef struct packed {
        logic       valid;
        logic       apply;
        logic [1:0] kind;
        logic       projection;
        logic       seed;
        logic       reset;
        logic       backward;
    } tag_t;

    function automatic int last_write();
        int age;
        age = 0;
        for (int field = 0; field < FIELDS; field++) begin
            age = later(age, FIELD_WRITE[field]);
        end
        return age;
    endfunction

    localparam int LAST_AGE = last_write();
    localparam int TAG_DEPTH = (LAST_AGE - 1) / II + 1;

    // a slot must keep the pipeline busy until the next slot of its context
    // enters the sequencer's first stage, or the rings would stop under a track
    if (TAG_DEPTH < 6) begin : check_busy
        $error("the slot record ends before the next slot of its context is sequenced");
    end

    tag_t                                   tag_now;
    logic [TAG_DEPTH-1:0][$bits(tag_t)-1:0] tag_q;
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t                                   tag [LAST_AGE+1];
    /* verilator lint_on UNUSEDSIGNAL */

    vtx_lane_hold #(
        .WIDTH($bits(tag_t)),
        .DEPTH(TAG_DEPTH)
    ) u_tag (
        .clk  (phase_clk[0]),
        .rst_n(rst_n),
        .d    (tag_now),
        .q    (tag_q)
    );

    assign tag[0] = tag_now;

    for (genvar age = 1; age <= LAST_AGE; age++) begin : tag_by_age
        assign tag[age] = tag_t'(tag_q[(age - 1) / II]);
    end

    always_comb begin
        busy = 1'b0;
        for (int stage = 0; stage < TAG_DEPTH; stage++) begin
            busy = busy || tag_q[stage][$bits(tag_t)-1];
        end
    end

    // kind of the slot at an age
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic is_update(tag_t slot);
        return slot.valid && slot.kind == KIND_UPDATE;
    endfunction

    function automatic logic is_nearest(tag_t slot);
        return slot.valid && slot.kind == KIND_NEAREST;
    endfunction

    function automatic logic is_transport(tag_t slot);
        return slot.valid && slot.kind == KIND_TRANSPORT;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */


    // context state
    // x, t, c00, c01, c11 and z per projection, chi2 and counts per context, in
    // rings that turn at every slot boundary. the entry of the slot at age a
    // stands at position a / II, so a read at a given age is a fixed position.
    // a slot writes intermediate values (xp, c01p, c00p, c11p) into its own
    // entry and reads them back later, because each context has exactly one
    // slot in flight.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][7:0]       x_write;
    logic [7:0][31:0]      x_data;
    logic [1:0][7:0][31:0] x_position;
    logic [1:0][7:0]       t_write;
    logic [7:0][31:0]      t_data;
    logic [1:0][7:0][31:0] t_position;
    logic [1:0][7:0]       c00_write;
    logic [7:0][31:0]      c00_data;
    logic [1:0][7:0][31:0] c00_position;
    logic [1:0][7:0]       c01_write;
    logic [7:0][31:0]      c01_data;
    logic [1:0][7:0][31:0] c01_position;
    logic [1:0][7:0]       c11_write;
    logic [7:0][31:0]      c11_data;
    logic [1:0][7:0][31:0] c11_position;
    logic [1:0][7:0]       z_write;
    logic [7:0][19:0]      z_data;
    logic [1:0][7:0][19:0] z_position;
    logic [7:0]            chi2_write;
    logic [7:0][31:0]      chi2_data;
    logic [7:0][31:0]      chi2_position;
    logic [7:0]            count_write;
    logic [7:0][8:0]       count_data;
    logic [7:0][8:0]       count_position;
    logic [7:0]            clamped_write;
    logic [7:0][0:0]       clamped_data;
    logic [7:0][0:0]       clamped_position;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar projection = 0; projection < 2; projection++) begin : state
        vtx_lane_context_file #(.WIDTH(32)) u_x (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .rotate      (rotate),
            .write_enable(x_write[projection]),
            .write_data  (x_data),
            .position    (x_position[projection])
        );

        vtx_lane_context_file #(.WIDTH(32)) u_t (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .rotate      (rotate),
            .write_enable(t_write[projection]),
            .write_data  (t_data),
            .position    (t_position[projection])
        );

        vtx_lane_context_file #(.WIDTH(32)) u_c00 (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .rotate      (rotate),
            .write_enable(c00_write[projection]),
            .write_data  (c00_data),
            .position    (c00_position[projection])
        );

        vtx_lane_context_file #(.WIDTH(32)) u_c01 (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .rotate      (rotate),
            .write_enable(c01_write[projection]),
            .write_data  (c01_data),
            .position    (c01_position[projection])
        );

        vtx_lane_context_file #(.WIDTH(32)) u_c11 (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .rotate      (rotate),
            .write_enable(c11_write[projection]),
            .write_data  (c11_data),
            .position    (c11_position[projection])
        );

        vtx_lane_context_file #(.WIDTH(20)) u_z (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .rotate      (rotate),
            .write_enable(z_write[projection]),
            .write_data  (z_data),
            .position    (z_position[projection])
        );

        assign track_x[projection] = x_position[projection][0];
        assign track_t[projection] = t_position[projection][0];
        assign track_c00[projection] = c00_position[projection][0];
        assign track_c01[projection] = c01_position[projection][0];
        assign track_c11[projection] = c11_position[projection][0];
    end

    vtx_lane_context_file #(.WIDTH(32)) u_chi2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rotate      (rotate),
        .write_enable(chi2_write),
        .write_data  (chi2_data),
        .position    (chi2_position)
    );

    vtx_lane_context_file #(.WIDTH(9)) u_counts (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rotate      (rotate),
        .write_enable(count_write),
        .write_data  (count_data),
        .position    (count_position)
    );

    vtx_lane_context_file #(.WIDTH(1)) u_clamped (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rotate      (rotate),
        .write_enable(clamped_write),
        .write_data  (clamped_data),
        .position    (clamped_position)
    );

    // the finishing context is read at age 0
    assign track_z = z_position[0][0];
    assign track_chi2 = chi2_position[0];
    assign track_nused = count_position[0][6:0];
    assign track_hit_error = count_position[0][7];
    assign track_clamped = clamped_position[0][0];

    // reads by age
    // the late reads follow the corrections: t before them, x, chi2 and z at
    // CORRECT_AGE, c00 at C00_AGE and c11 at COVARIANCE_AGE
    localparam int T_AGE = CORRECT_AGE - II;

    if (product_age(MUL_XC) / II != T_AGE / II) begin : check_t_read
        $error("the transport reads t for XC from another position than the update");
    end

    logic [1:0][31:0] x_read_3;
    logic [1:0][31:0] x_read_10;
    logic [1:0][31:0] x_read_late;
    logic [1:0][31:0] t_read_0;
    logic [1:0][31:0] t_read_13;
    logic [1:0][31:0] t_read_late;
    logic [1:0][31:0] c00_read_6;
    logic [1:0][31:0] c00_read_13;
    logic [1:0][31:0] c00_read_late;
    logic [1:0][31:0] c01_read_3;
    logic [1:0][31:0] c01_read_13;
    logic [1:0][31:0] c11_read_0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][31:0] c11_read_13;
    logic [1:0][19:0] z_read_late;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][31:0] c11_read_late;
    logic [1:0][19:0] z_read_0;
    logic [1:0][19:0] z_read_13;
    logic [31:0]      chi2_read_late;
    logic [8:0]       count_read_0;

    for (genvar projection = 0; projection < 2; projection++) begin : read
        assign x_read_3[projection] = x_position[projection][3 / II];
        assign x_read_10[projection] = x_position[projection][10 / II];
        assign x_read_late[projection] = x_position[projection][CORRECT_AGE / II];
        assign t_read_0[projection] = t_position[projection][0];
        assign t_read_13[projection] = t_position[projection][13 / II];
        assign t_read_late[projection] = t_position[projection][T_AGE / II];
        assign c00_read_6[projection] = c00_position[projection][6 / II];
        assign c00_read_13[projection] = c00_position[projection][13 / II];
        assign c00_read_late[projection] = c00_position[projection][C00_AGE / II];
        assign c01_read_3[projection] = c01_position[projection][3 / II];
        assign c01_read_13[projection] = c01_position[projection][13 / II];
        assign c11_read_0[projection] = c11_position[projection][0];
        assign c11_read_13[projection] = c11_position[projection][13 / II];
        assign c11_read_late[projection] = c11_position[projection][COVARIANCE_AGE / II];
        assign z_read_0[projection] = z_position[projection][0];
        assign z_read_13[projection] = z_position[projection][13 / II];
        assign z_read_late[projection] = z_position[projection][CORRECT_AGE / II];
    end

    assign chi2_read_late = chi2_position[CORRECT_AGE / II];
    assign count_read_0 = count_position[0];

    // per-product operands and results
    logic signed [31:0] operand_a [PRODUCTS];
    logic signed [31:0] operand_b [PRODUCTS];
    logic signed [6:0]  operand_shift [PRODUCTS];
    logic signed [31:0] product [PRODUCTS];
    logic signed [31:0] unit_a [N_MULT];
    logic signed [31:0] unit_b [N_MULT];
    logic signed [6:0]  unit_shift [N_MULT];
    logic signed [31:0] unit_result [N_MULT];

    for (genvar unit = 0; unit < N_MULT; unit++) begin : multiplier
        always_comb begin
            unit_a[unit] = '0;
            unit_b[unit] = '0;
            unit_shift[unit] = '0;
            for (int index = 0; index < PRODUCTS; index++) begin
                if (product_unit(index) == unit && phase_now[product_age(index) % II]) begin
                    unit_a[unit] = unit_a[unit] | operand_a[index];
                    unit_b[unit] = unit_b[unit] | operand_b[index];
                    unit_shift[unit] = unit_shift[unit] | operand_shift[index];
                end
            end
        end

        vtx_multiplier u_multiplier (
            .clk   (busy_clk),
            .rst_n (rst_n),
            .a     (unit_a[unit]),
            .b     (unit_b[unit]),
            .shift (unit_shift[unit]),
            .result(unit_result[unit])
        );
    end

    for (genvar index = 0; index < PRODUCTS; index++) begin : result
        assign product[index] = unit_result[product_unit(index)];
    end

    // age 0: hit, counts, seed and reset, dz
    logic [2:0]         hit_type;
    logic [1:0]         hit_class;
    logic signed [15:0] hit_x;
    logic signed [15:0] hit_y;
    logic signed [19:0] hit_z;
    logic               hit_unusable;
    logic               usable;
    logic [6:0]         nused_before;
    logic               error_before;
    logic               started_before;
    logic               seed;
    logic               reset;

    assign hit_type = hit_data[2:0];
    assign hit_class = hit_data[4:3];
    assign hit_x = hit_data[20:5];
    assign hit_y = hit_data[36:21];
    assign hit_z = hit_data[56:37];

    assign hit_unusable = hit_uncorrectable || (hit_type != 3'd2);
    assign usable = slot_valid && (slot_kind == KIND_UPDATE) && !hit_unusable;

    // a track starts with counts cleared, and its y slot of each hit counts it
    assign nused_before = slot_track_first ? 7'd0 : count_read_0[6:0];
    assign error_before = slot_track_first ? 1'b0 : count_read_0[7];
    assign started_before = slot_track_first ? 1'b0 : count_read_0[8];
    assign seed = usable && !slot_backward && (nused_before == 7'd0);
    assign reset = usable && slot_backward && !started_before;

    assign tag_now.valid = slot_valid && (slot_kind != 2'd0);
    assign tag_now.apply = slot_valid && slot_go && ((slot_kind == KIND_NEAREST) || (slot_kind == KIND_TRANSPORT) || usable);
    assign tag_now.kind = slot_kind;
    assign tag_now.projection = slot_projection;
    assign tag_now.seed = seed;
    assign tag_now.reset = reset;
    assign tag_now.backward = slot_backward;

    logic               counting;
    logic [8:0]         counts_next;
    logic [8:0]         counts_q;

    assign counting = slot_valid && slot_go && (slot_kind == KIND_UPDATE);
    assign counts_next = {started_before || (slot_backward && slot_projection && usable),
                          error_before || hit_unusable,
                          nused_before + 7'((!slot_backward && slot_projection && usable) ? 1 : 0)};

    always_ff @(posedge phase_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            counts_q <= '0;
        end else begin
            counts_q <= counts_next;
        end
    end

    // dz of an update, or zx - zy of the transport
    logic signed [19:0] z_first;
    logic signed [19:0] z_second;
    logic [20:0]        z_difference;
    logic signed [20:0] dz_now;

    assign z_first = (slot_kind == KIND_TRANSPORT) ? z_read_0[0] : hit_z;
    assign z_second = (slot_kind == KIND_TRANSPORT) ? z_read_0[1] : z_read_0[slot_projection];

    vtx_prefix_adder #(
        .WIDTH(21)
    ) u_dz (
        .a        (21'(z_first)),
        .b        (~21'(z_second)),
        .carry_in (1'b1),
        .sum      (z_difference)
    );

    assign dz_now = seed ? 21'sd0 : z_difference;

    logic signed [31:0] c11_start;
    logic signed [31:0] t_start;

    assign c11_start = (seed || reset) ? seed_c11 : c11_read_0[slot_projection];
    assign t_start = seed ? 32'sd0 : t_read_0[slot_projection];

    always_comb begin
        if (slot_kind == KIND_NEAREST) begin
            operand_a[MUL_A] = t_read_0[0];
            operand_b[MUL_A] = t_read_0[0];
            operand_shift[MUL_A] = 7'sd28;
            operand_a[MUL_X] = t_read_0[1];
            operand_b[MUL_X] = t_read_0[1];
            operand_shift[MUL_X] = 7'sd28;
        end else begin
            operand_a[MUL_A] = 32'(dz_now);
            operand_b[MUL_A] = c11_start;
            operand_shift[MUL_A] = 7'sd10;
            operand_a[MUL_X] = 32'(dz_now);
            operand_b[MUL_X] = t_start;
            operand_shift[MUL_X] = 7'sd14;
        end
    end

    localparam int DZ_DEPTH = (product_age(MUL_U) - 1) / II + 1;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [DZ_DEPTH-1:0][20:0] dz_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [31:0] c11_start_q;
    logic [3:0]         class_q;

    vtx_lane_hold #(
        .WIDTH(21),
        .DEPTH(DZ_DEPTH)
    ) u_dz_hold (
        .clk  (phase_clk[0]),
        .rst_n(rst_n),
        .d    (dz_now),
        .q    (dz_q)
    );

    always_ff @(posedge phase_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            c11_start_q <= '0;
            class_q <= '0;
        end else begin
            c11_start_q <= c11_start;
            class_q <= 4'(1) << hit_class;
        end
    end

    // age 1: c11p = c11 + Q, written back at age 2 and read again at age 21
    // the noise adds to the low half only, and the upper half is incremented
    // from registers alone, so that the configuration meets a single 16-bit sum
    logic [15:0]        noise;
    logic [16:0]        c11_noise_low;
    logic [15:0]        c11_upper_next;
    logic signed [31:0] c11_noise;
    logic signed [31:0] c11p_q;

    assign noise = (cfg_noise0 & {16{class_q[0]}}) | (cfg_noise1 & {16{class_q[1]}})
                 | (cfg_noise2 & {16{class_q[2]}}) | (cfg_noise3 & {16{class_q[3]}});

    vtx_prefix_adder #(
        .WIDTH(17)
    ) u_c11_noise (
        .a       ({1'b0, c11_start_q[15:0]}),
        .b       ({1'b0, noise}),
        .carry_in(1'b0),
        .sum     (c11_noise_low)
    );

    vtx_prefix_adder #(
        .WIDTH(16)
    ) u_c11_upper (
        .a       (c11_start_q[31:16]),
        .b       (16'd0),
        .carry_in(1'b1),
        .sum     (c11_upper_next)
    );

    always_comb begin
        if (!c11_noise_low[16]) begin
            c11_noise = {c11_start_q[31:16], c11_noise_low[15:0]};
        end else if (!c11_start_q[31] && c11_upper_next[15]) begin
            c11_noise = MAXIMUM;
        end else begin
            c11_noise = {c11_upper_next, c11_noise_low[15:0]};
        end
    end

    always_ff @(posedge phase_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            c11p_q <= '0;
        end else begin
            c11p_q <= c11_noise;
        end
    end

    // age 2: measurement
    logic signed [15:0] measure_q;

    always_ff @(posedge phase_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            measure_q <= '0;
        end else begin
            measure_q <= tag[2].projection ? hit_y : hit_x;
        end
    end

    // age 3: predicted position, c01p and u, or s2 of the nearest slot
    // c01p/u and the transport's c01p/u of the second projection at age 16
    // share one pair of adders
    logic signed [31:0] x_start;
    logic signed [31:0] c01_start;
    logic [31:0]        predicted_sum;
    logic signed [31:0] predicted;
    logic               predicted_first;
    logic signed [31:0] covariance_base;
    logic signed [31:0] covariance_step;
    logic [31:0]        covariance_sum;
    logic [33:0]        covariance_double_sum;
    logic signed [31:0] covariance_next;
    logic signed [31:0] covariance_double;
    logic signed [31:0] xp_q;
    logic signed [31:0] c01p_q;
    logic signed [31:0] u_q;

    assign predicted_first = is_nearest(tag[3]);
    assign x_start = tag[3].seed ? {{4{measure_q[15]}}, measure_q, 12'd0} : x_read_3[tag[3].projection];
    assign c01_start = (tag[3].seed || tag[3].reset) ? 32'sd0 : c01_read_3[tag[3].projection];

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_predicted (
        .a        (predicted_first ? product[MUL_A] : x_start),
        .b        (product[MUL_X]),
        .carry_in (1'b0),
        .sum      (predicted_sum)
    );

    assign predicted = saturate_sum(predicted_first ? product[MUL_A][31] : x_start[31], product[MUL_X][31],
                                    predicted_sum);

    always_comb begin
        if (phase_now[3 % II]) begin
            covariance_base = c01_start;
            covariance_step = product[MUL_A];
        end else if (is_nearest(tag[16])) begin
            covariance_base = product[MUL_K1];
            covariance_step = product[MUL_K0];
        end else begin
            covariance_base = c01p_h;
            covariance_step = product[MUL_K0];
        end
    end

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_covariance (
        .a        (covariance_base),
        .b        (covariance_step),
        .carry_in (1'b0),
        .sum      (covariance_sum)
    );

    // u = c01 + c01p, which is c01p itself when c01 + a saturates
    vtx_prefix_adder #(
        .WIDTH(34)
    ) u_covariance_double (
        .a        ({covariance_base[31], covariance_base, 1'b0}),
        .b        (34'(covariance_step)),
        .carry_in (1'b0),
        .sum      (covariance_double_sum)
    );

    logic covariance_overflow;

    assign covariance_overflow = (covariance_base[31] == covariance_step[31]) && (covariance_sum[31] != covariance_base[31]);
    assign covariance_next = saturate_sum(covariance_base[31], covariance_step[31], covariance_sum);

    always_comb begin
        if (covariance_overflow) begin
            covariance_double = covariance_next;
        end else if (covariance_double_sum[33:31] != 3'b000 && covariance_double_sum[33:31] != 3'b111) begin
            covariance_double = covariance_double_sum[33] ? MINIMUM : MAXIMUM;
        end else begin
            covariance_double = covariance_double_sum[31:0];
        end
    end

    always_ff @(posedge phase_clk[3 % II] or negedge rst_n) begin
        if (!rst_n) begin
            xp_q <= '0;
            c01p_q <= '0;
            u_q <= '0;
        end else begin
            xp_q <= predicted;
            c01p_q <= covariance_next;
            u_q <= covariance_double;
        end
    end

    // age 4: residual, and the product dz * u
    logic [31:0]        residual_sum;
    logic signed [31:0] residual;
    logic signed [31:0] measure_wide;

    assign measure_wide = {{4{measure_q[15]}}, measure_q, 12'd0};

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_residual (
        .a        (measure_wide),
        .b        (~xp_q),
        .carry_in (1'b1),
        .sum      (residual_sum)
    );

    assign residual = saturate_sum(measure_wide[31], !xp_q[31], residual_sum);

    assign operand_a[MUL_U] = 32'(signed'(dz_q[DZ_DEPTH-1]));
    assign operand_b[MUL_U] = u_q;
    assign operand_shift[MUL_U] = 7'sd6;

    // r from age 4 to W and CHI
    localparam int R_W = (product_age(MUL_W) - 5) / II;
    localparam int R_CHI = (product_age(MUL_CHI) - 5) / II;

    logic signed [31:0] r_q [R_CHI+1];

    always_ff @(posedge phase_clk[4 % II] or negedge rst_n) begin
        if (!rst_n) begin
            r_q <= '{default: '0};
        end else begin
            r_q[0] <= residual;
            for (int stage = 1; stage <= R_CHI; stage++) begin
                r_q[stage] <= r_q[stage-1];
            end
        end
    end

    // age 6: c00 before the update
    logic signed [31:0] c00_start_q;

    always_ff @(posedge phase_clk[6 % II] or negedge rst_n) begin
        if (!rst_n) begin
            c00_start_q <= '0;
        end else if (is_nearest(tag[6])) begin
            c00_start_q <= xp_q;
        end else begin
            c00_start_q <= (tag[6].seed || tag[6].reset) ? seed_c00 : c00_read_6[tag[6].projection];
        end
    end

    // age 7: c00p = c00 + dz * u; the nearest slot passes s2 on
    logic signed [31:0] c00_step;
    logic [31:0]        c00p_sum;
    logic signed [31:0] c00p_q;

    assign c00_step = is_nearest(tag[7]) ? 32'sd0 : product[MUL_U];

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_c00p (
        .a        (c00_start_q),
        .b        (c00_step),
        .carry_in (1'b0),
        .sum      (c00p_sum)
    );

    always_ff @(posedge phase_clk[7 % II] or negedge rst_n) begin
        if (!rst_n) begin
            c00p_q <= '0;
        end else begin
            c00p_q <= saturate_sum(c00_start_q[31], c00_step[31], c00p_sum);
        end
    end

    // age 8: S = c00p + V, or s2
    // V has four zero bits below and sixteen bits of register, so the
    // configuration meets one 16-bit sum for each projection, chosen after the
    // sum, and the upper bits are incremented from registers alone
    logic [1:0]         variance_select;
    logic [16:0]        innovation_x_low;
    logic [16:0]        innovation_y_low;
    logic [16:0]        innovation_low;
    logic [11:0]        innovation_upper_next;
    logic signed [31:0] innovation;
    logic signed [31:0] innovation_q;

    always_ff @(posedge phase_clk[7 % II] or negedge rst_n) begin
        if (!rst_n) begin
            variance_select <= '0;
        end else begin
            variance_select <= is_nearest(tag[7]) ? 2'b00 : (tag[7].projection ? 2'b10 : 2'b01);
        end
    end

    vtx_prefix_adder #(
        .WIDTH(17)
    ) u_innovation_x (
        .a       ({1'b0, c00p_q[19:4]}),
        .b       ({1'b0, cfg_var_x}),
        .carry_in(1'b0),
        .sum     (innovation_x_low)
    );

    vtx_prefix_adder #(
        .WIDTH(17)
    ) u_innovation_y (
        .a       ({1'b0, c00p_q[19:4]}),
        .b       ({1'b0, cfg_var_y}),
        .carry_in(1'b0),
        .sum     (innovation_y_low)
    );

    vtx_prefix_adder #(
        .WIDTH(12)
    ) u_innovation_upper (
        .a       (c00p_q[31:20]),
        .b       (12'd0),
        .carry_in(1'b1),
        .sum     (innovation_upper_next)
    );

    always_comb begin
        case (variance_select)
            2'b01: innovation_low = innovation_x_low;
            2'b10: innovation_low = innovation_y_low;
            default: innovation_low = {1'b0, c00p_q[19:4]};
        endcase
        if (!innovation_low[16]) begin
            innovation = {c00p_q[31:20], innovation_low[15:0], c00p_q[3:0]};
        end else if (!c00p_q[31] && innovation_upper_next[11]) begin
            innovation = MAXIMUM;
        end else begin
            innovation = {innovation_upper_next, innovation_low[15:0], c00p_q[3:0]};
        end
    end

    always_ff @(posedge phase_clk[8 % II] or negedge rst_n) begin
        if (!rst_n) begin
            innovation_q <= '0;
        end else begin
            innovation_q <= innovation;
        end
    end

    // ages 9 to 12: reciprocal
    logic [16:0] mantissa;
    logic [4:0]  normal_shift;
    logic        nonpositive;
    logic [16:0] mantissa_q;
    logic [4:0]  normal_shift_q;
    logic        nonpositive_q;

    vtx_reciprocal u_reciprocal (
        .clk        (busy_clk),
        .rst_n      (rst_n),
        .value      (innovation_q),
        .mantissa   (mantissa),
        .shift      (normal_shift),
        .nonpositive(nonpositive)
    );

    always_ff @(posedge phase_clk[12 % II] or negedge rst_n) begin
        if (!rst_n) begin
            mantissa_q <= '0;
            normal_shift_q <= '0;
            nonpositive_q <= 1'b0;
        end else begin
            mantissa_q <= mantissa;
            normal_shift_q <= normal_shift;
            nonpositive_q <= nonpositive;
        end
    end

    // age 10: beam offsets of the nearest slot
    // the beam position has twelve zero bits below, so only the upper twenty
    // bits of x are subtracted. the differences are registered before their
    // saturation, so that the configuration meets one 20-bit sum.
    logic signed [19:0] beam_upper_x;
    logic signed [19:0] beam_upper_y;
    logic [20:0]        beam_difference_x;
    logic [20:0]        beam_difference_y;
    logic [32:0]        beam_difference_x_q;
    logic [32:0]        beam_difference_y_q;
    logic signed [31:0] beam_offset_x;
    logic signed [31:0] beam_offset_y;

    assign beam_upper_x = 20'(signed'(cfg_beam_x));
    assign beam_upper_y = 20'(signed'(cfg_beam_y));

    vtx_prefix_adder #(
        .WIDTH(21)
    ) u_beam_x (
        .a       (21'(signed'(x_read_10[0][31:12]))),
        .b       (~21'(beam_upper_x)),
        .carry_in(1'b1),
        .sum     (beam_difference_x)
    );

    vtx_prefix_adder #(
        .WIDTH(21)
    ) u_beam_y (
        .a       (21'(signed'(x_read_10[1][31:12]))),
        .b       (~21'(beam_upper_y)),
        .carry_in(1'b1),
        .sum     (beam_difference_y)
    );

    always_ff @(posedge phase_clk[10 % II] or negedge rst_n) begin
        if (!rst_n) begin
            beam_difference_x_q <= '0;
            beam_difference_y_q <= '0;
        end else begin
            beam_difference_x_q <= {beam_difference_x, x_read_10[0][11:0]};
            beam_difference_y_q <= {beam_difference_y, x_read_10[1][11:0]};
        end
    end

    // a 21-bit difference outside the 20-bit range clamps x - B
    function automatic logic signed [31:0] clamp_offset(logic [32:0] difference);
        if (difference[32] != difference[31]) begin
            return difference[32] ? MINIMUM : MAXIMUM;
        end
        return difference[31:0];
    endfunction

    assign beam_offset_x = clamp_offset(beam_difference_x_q);
    assign beam_offset_y = clamp_offset(beam_difference_y_q);

    // age 13: gains and weight, or the products of the extrapolation slots
    logic signed [31:0] inverse;
    logic signed [6:0]  inverse_shift;
    logic [20:0]        transport_dz;
    logic signed [31:0] c00p_h;
    logic signed [31:0] c01p_h;

    assign inverse = {15'd0, mantissa_q};
    assign inverse_shift = {2'd0, normal_shift_q};

    vtx_prefix_adder #(
        .WIDTH(21)
    ) u_transport_dz (
        .a        (21'(signed'(z_read_13[0]))),
        .b        (~21'(signed'(z_read_13[1]))),
        .carry_in (1'b1),
        .sum      (transport_dz)
    );

    always_comb begin
        operand_a[MUL_W] = r_q[R_W];
        operand_b[MUL_W] = inverse;
        operand_shift[MUL_W] = 7'sd21 - inverse_shift;
        operand_a[MUL_K1] = c01_read_13[tag[13].projection];
        operand_b[MUL_K1] = inverse;
        operand_shift[MUL_K1] = 7'sd23 - inverse_shift;
        operand_a[MUL_K0] = c00_read_13[tag[13].projection];
        operand_b[MUL_K0] = inverse;
        operand_shift[MUL_K0] = 7'sd17 - inverse_shift;
        if (tag[13].kind == KIND_NEAREST) begin
            operand_a[MUL_K0] = beam_offset_x;
            operand_b[MUL_K0] = t_read_13[0];
            operand_shift[MUL_K0] = 7'sd28;
            operand_a[MUL_K1] = beam_offset_y;
            operand_b[MUL_K1] = t_read_13[1];
            operand_shift[MUL_K1] = 7'sd28;
        end else if (tag[13].kind == KIND_TRANSPORT) begin
            operand_a[MUL_K0] = 32'(signed'(transport_dz));
            operand_b[MUL_K0] = c11_read_13[1];
            operand_shift[MUL_K0] = 7'sd10;
        end
    end

    always_ff @(posedge phase_clk[13 % II] or negedge rst_n) begin
        if (!rst_n) begin
            c00p_h <= '0;
            c01p_h <= '0;
        end else begin
            c00p_h <= is_transport(tag[13]) ? 32'(signed'(transport_dz)) : c00_read_13[tag[13].projection];
            c01p_h <= c01_read_13[is_transport(tag[13]) ? 1'b1 : tag[13].projection];
        end
    end

    // the reciprocal is kept for the product num * y at TC
    // y and n are registered at the end of age 12 and held for one slot, so
    // the copy must be taken by age 12 + II
    localparam int HOLD_AGE = product_age(MUL_TC) - II;
    localparam int MARGIN_AGE = CORRECT_AGE - 1;
    localparam int NONPOSITIVE_MARGIN = (MARGIN_AGE - HOLD_AGE - 1) / II;
    localparam int NONPOSITIVE_TARGET = (CORRECT_AGE - HOLD_AGE - 1) / II;

    if (HOLD_AGE < 13 || HOLD_AGE > 12 + II || MARGIN_AGE <= HOLD_AGE || NONPOSITIVE_TARGET < 1) begin : check_hold
        $error("the reciprocal is not held until num * y");
    end

    logic [16:0]                     mantissa_h;
    logic [4:0]                      normal_shift_h;
    logic [NONPOSITIVE_TARGET:0]     nonpositive_h;

    always_ff @(posedge phase_clk[HOLD_AGE % II] or negedge rst_n) begin
        if (!rst_n) begin
            mantissa_h <= '0;
            normal_shift_h <= '0;
            nonpositive_h <= '0;
        end else begin
            mantissa_h <= mantissa_q;
            normal_shift_h <= normal_shift_q;
            nonpositive_h <= {nonpositive_h[NONPOSITIVE_TARGET-1:0], nonpositive_q};
        end
    end

    // age 16: gains and weight; num of the nearest slot; c01p and u of the
    // transport's second projection
    logic signed [31:0] gain0_q;
    logic signed [31:0] gain1_q;
    logic signed [31:0] weight_q;
    logic signed [31:0] c00p_h2;
    logic signed [31:0] c01p_h2;
    logic signed [31:0] c01p_h3;

    always_ff @(posedge phase_clk[16 % II] or negedge rst_n) begin
        if (!rst_n) begin
            gain0_q <= '0;
            gain1_q <= '0;
            weight_q <= '0;
            c00p_h2 <= '0;
            c01p_h2 <= '0;
        end else begin
            case (tag[16].kind)
                KIND_NEAREST: gain0_q <= covariance_next;
                KIND_TRANSPORT: gain0_q <= covariance_double;
                default: gain0_q <= product[MUL_K0];
            endcase
            gain1_q <= product[MUL_K1];
            weight_q <= product[MUL_W];
            c00p_h2 <= c00p_h;
            c01p_h2 <= is_transport(tag[16]) ? covariance_next : c01p_h;
        end
    end

    // c01p_h3 is loaded at age 16 + II for the c01 correction
    if (COVARIANCE_AGE <= 16 + II || COVARIANCE_AGE > 16 + 2 * II) begin : check_c01_hold
        $error("c01p is not held until the c01 correction");
    end

    always_ff @(posedge phase_clk[16 % II] or negedge rst_n) begin
        if (!rst_n) begin
            c01p_h3 <= '0;
        end else begin
            c01p_h3 <= c01p_h2;
        end
    end

    // corrections
    logic signed [31:0] t_before_q;

    always_ff @(posedge phase_clk[T_AGE % II] or negedge rst_n) begin
        if (!rst_n) begin
            t_before_q <= '0;
        end else begin
            t_before_q <= tag[T_AGE].seed ? 32'sd0 : t_read_late[tag[T_AGE].projection];
        end
    end

    always_comb begin
        operand_a[MUL_XC] = c00p_h2;
        operand_b[MUL_XC] = weight_q;
        operand_shift[MUL_XC] = 7'sd26;
        if (tag[product_age(MUL_XC)].kind == KIND_TRANSPORT) begin
            operand_b[MUL_XC] = t_read_late[1];
            operand_shift[MUL_XC] = 7'sd14;
        end
    end

    always_comb begin
        operand_a[MUL_TC] = c01p_h2;
        operand_b[MUL_TC] = weight_q;
        operand_shift[MUL_TC] = 7'sd18;
        if (tag[product_age(MUL_TC)].kind == KIND_NEAREST) begin
            operand_a[MUL_TC] = gain0_q;
            operand_b[MUL_TC] = {15'd0, mantissa_h};
            operand_shift[MUL_TC] = 7'sd33 - {2'd0, normal_shift_h};
        end
    end

    assign operand_a[MUL_CHI] = r_q[R_CHI];
    assign operand_b[MUL_CHI] = weight_q;
    assign operand_shift[MUL_CHI] = 7'sd20;

    assign operand_a[MUL_C00] = gain0_q;
    assign operand_b[MUL_C00] = c00p_h2;
    assign operand_shift[MUL_C00] = (tag[product_age(MUL_C00)].kind == KIND_TRANSPORT) ? 7'sd6 : 7'sd30;

    assign operand_a[MUL_C01] = gain0_q;
    assign operand_b[MUL_C01] = c01p_h2;
    assign operand_shift[MUL_C01] = 7'sd30;

    assign operand_a[MUL_C11] = gain1_q;
    assign operand_b[MUL_C11] = c01p_h2;
    assign operand_shift[MUL_C11] = 7'sd20;

    // x, t, chi2 and c00, and the z of the nearest slot
    logic               x_pick_late;
    logic signed [31:0] x_before;
    logic [31:0]        x_sum;
    logic [31:0]        t_sum;
    logic               chi2_clear;
    logic signed [31:0] chi2_before;
    logic [31:0]        chi2_sum;
    logic               c00_add;
    logic signed [31:0] c00_before;
    logic signed [31:0] c00_change;
    logic [31:0]        c00_sum;
    logic signed [31:0] x_next_q;
    logic signed [31:0] t_next_q;
    logic signed [31:0] chi2_next_q;
    logic signed [31:0] c00_next_q;

    assign x_pick_late = is_transport(tag[CORRECT_AGE]) ? 1'b1 : tag[CORRECT_AGE].projection;
    assign x_before = x_read_late[x_pick_late];

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_x_next (
        .a        (x_before),
        .b        (product[MUL_XC]),
        .carry_in (1'b0),
        .sum      (x_sum)
    );

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_t_next (
        .a        (t_before_q),
        .b        (product[MUL_TC]),
        .carry_in (1'b0),
        .sum      (t_sum)
    );

    // one chi2 per context holds the sum of both projections, which is all that
    // the result reports, so it is cleared only at the x slot of the first
    // usable backward hit
    assign chi2_clear = tag[CORRECT_AGE].reset && !tag[CORRECT_AGE].projection;
    assign chi2_before = chi2_clear ? 32'sd0 : chi2_read_late;

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_chi2_next (
        .a        (chi2_before),
        .b        (product[MUL_CHI]),
        .carry_in (1'b0),
        .sum      (chi2_sum)
    );

    // c00 takes the slot record of CORRECT_AGE, which at four-cycle slots is
    // the same register as that of C00_AGE one cycle earlier
    if ((C00_AGE - 1) / II != (CORRECT_AGE - 1) / II) begin : check_c00_record
        $error("c00 and x are corrected from different slot records");
    end

    assign c00_add = is_transport(tag[CORRECT_AGE]);
    assign c00_before = c00_read_late[x_pick_late];
    assign c00_change = c00_add ? product[MUL_C00] : ~product[MUL_C00];

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_c00_next (
        .a        (c00_before),
        .b        (c00_change),
        .carry_in (!c00_add),
        .sum      (c00_sum)
    );

    always_ff @(posedge phase_clk[CORRECT_AGE % II] or negedge rst_n) begin
        if (!rst_n) begin
            x_next_q <= '0;
            t_next_q <= '0;
            chi2_next_q <= '0;
        end else begin
            x_next_q <= saturate_sum(x_before[31], product[MUL_XC][31], x_sum);
            t_next_q <= saturate_sum(t_before_q[31], product[MUL_TC][31], t_sum);
            chi2_next_q <= saturate_sum(chi2_before[31], product[MUL_CHI][31], chi2_sum);
        end
    end

    always_ff @(posedge phase_clk[C00_AGE % II] or negedge rst_n) begin
        if (!rst_n) begin
            c00_next_q <= '0;
        end else begin
            c00_next_q <= saturate_sum(c00_before[31], c00_change[31], c00_sum);
        end
    end

    // c01 and c11
    logic signed [31:0] c01_change;
    logic [31:0]        c01_sum;
    logic signed [31:0] c11_before;
    logic [31:0]        c11_sum;
    logic signed [31:0] c01_next_q;
    logic signed [31:0] c11_next_q;

    assign c01_change = is_transport(tag[COVARIANCE_AGE]) ? 32'sd0 : product[MUL_C01];

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_c01_next (
        .a        (c01p_h3),
        .b        (~c01_change),
        .carry_in (1'b1),
        .sum      (c01_sum)
    );

    assign c11_before = c11_read_late[tag[COVARIANCE_AGE].projection];

    vtx_prefix_adder #(
        .WIDTH(32)
    ) u_c11_next (
        .a        (c11_before),
        .b        (~product[MUL_C11]),
        .carry_in (1'b1),
        .sum      (c11_sum)
    );

    always_ff @(posedge phase_clk[COVARIANCE_AGE % II] or negedge rst_n) begin
        if (!rst_n) begin
            c01_next_q <= '0;
            c11_next_q <= '0;
        end else begin
            c01_next_q <= saturate_sum(c01p_h3[31], !c01_change[31], c01_sum);
            c11_next_q <= saturate_sum(c11_before[31], !product[MUL_C11][31], c11_sum);
        end
    end

    // window margins of the nearest slot
    // zx - P < ZLO exactly when P > zx - ZLO, likewise for ZHI, and saturating
    // zx - P changes neither answer. the margins are formed one cycle ahead, so
    // that the window is decided in the same cycle as zx - P.
    logic signed [19:0] z_margin_read;
    logic [20:0]        low_margin;
    logic [20:0]        high_margin;
    logic [20:0]        low_margin_q;
    logic [20:0]        high_margin_q;
    logic               distance_taken_q;

    assign z_margin_read = z_position[0][MARGIN_AGE / II];

    vtx_prefix_adder #(
        .WIDTH(21)
    ) u_low_margin (
        .a        (21'(z_margin_read)),
        .b        (~21'(signed'(window_low[19:0]))),
        .carry_in (1'b1),
        .sum      (low_margin)
    );

    vtx_prefix_adder #(
        .WIDTH(21)
    ) u_high_margin (
        .a        (21'(z_margin_read)),
        .b        (~21'(signed'(window_high[19:0]))),
        .carry_in (1'b1),
        .sum      (high_margin)
    );

    always_ff @(posedge phase_clk[MARGIN_AGE % II] or negedge rst_n) begin
        if (!rst_n) begin
            low_margin_q <= '0;
            high_margin_q <= '0;
            distance_taken_q <= 1'b0;
        end else begin
            low_margin_q <= low_margin;
            high_margin_q <= high_margin;
            distance_taken_q <= is_nearest(tag[MARGIN_AGE]) && !nonpositive_h[NONPOSITIVE_MARGIN];
        end
    end

    // z of the nearest slot, and zy = zx of the transport
    // the distance is 0 when s2 is not positive and in every other slot, so the
    // transport passes zx through unchanged
    logic signed [31:0] distance;
    logic [19:0]        z_target;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0]        below_difference;
    logic [32:0]        above_difference;
    logic [32:0]        window_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               window_clamp;
    logic               below_window;
    logic               above_window;
    logic               window_empty;
    logic               above_raised;
    logic [19:0]        z_final_q;
    logic               clamped_q;

    assign distance = distance_taken_q ? product[MUL_TC] : 32'sd0;

    // only the low 20 bits of zx - P are kept, because they are used only
    // inside the window
    vtx_prefix_adder #(
        .WIDTH(20)
    ) u_z_target (
        .a        (z_read_late[0]),
        .b        (~distance[19:0]),
        .carry_in (1'b1),
        .sum      (z_target)
    );

    vtx_prefix_adder #(
        .WIDTH(33)
    ) u_below (
        .a        (33'(signed'(low_margin_q))),
        .b        (~33'(distance)),
        .carry_in (1'b1),
        .sum      (below_difference)
    );

    vtx_prefix_adder #(
        .WIDTH(33)
    ) u_above (
        .a        (33'(distance)),
        .b        (~33'(signed'(high_margin_q))),
        .carry_in (1'b1),
        .sum      (above_difference)
    );

    vtx_prefix_adder #(
        .WIDTH(33)
    ) u_window (
        .a        (33'(window_high)),
        .b        (~33'(window_low)),
        .carry_in (1'b1),
        .sum      (window_difference)
    );

    // an empty window (ZLO > ZHI) gives ZHI for every z, as the lower clamp is
    // followed by the upper one
    assign window_clamp = is_nearest(tag[CORRECT_AGE]);
    assign below_window = below_difference[32];
    assign above_raised = above_difference[32];
    assign window_empty = window_difference[32];
    assign above_window = below_window ? window_empty : above_raised;

    always_ff @(posedge phase_clk[CORRECT_AGE % II] or negedge rst_n) begin
        if (!rst_n) begin
            z_final_q <= '0;
            clamped_q <= 1'b0;
        end else begin
            if (window_clamp && above_window) begin
                z_final_q <= window_high[19:0];
            end else if (window_clamp && below_window) begin
                z_final_q <= window_low[19:0];
            end else begin
                z_final_q <= z_target;
            end
            clamped_q <= nonpositive_h[NONPOSITIVE_TARGET] || below_window || above_window;
        end
    end

    // write enables, loaded in the cycle before the write from the slot record
    // of that cycle
    // a write at the end of age w loads position (w + 1) / II, where the entry
    // stands in the next cycle. every late sum is written one cycle after it
    // is registered.
    localparam int XP_PLACE = (XP_WRITE + 1) / II;
    localparam int C01P_PLACE = (C01P_WRITE + 1) / II;
    localparam int C00P_PLACE = (C00P_WRITE + 1) / II;
    localparam int C11P_PLACE = (C11P_WRITE + 1) / II;
    localparam int COUNT_PLACE = (COUNT_WRITE + 1) / II;
    localparam int CORRECT_PLACE = (CORRECT_WRITE + 1) / II;
    localparam int C00_PLACE = (C00_WRITE + 1) / II;
    localparam int COVARIANCE_PLACE = (COVARIANCE_WRITE + 1) / II;

    logic c11p_apply;
    logic xp_apply;
    logic c01p_apply;
    logic c00p_apply;
    logic late_write_correct;
    logic late_write_covariance;
    logic late_pick_covariance;

    assign c11p_apply = tag[C11P_WRITE-1].apply && is_update(tag[C11P_WRITE-1]);
    assign xp_apply = tag[XP_WRITE-1].apply && (is_update(tag[XP_WRITE-1]) || is_transport(tag[XP_WRITE-1]));
    assign c01p_apply = tag[C01P_WRITE-1].apply && (is_update(tag[C01P_WRITE-1]) || is_transport(tag[C01P_WRITE-1]));
    assign c00p_apply = tag[C00P_WRITE-1].apply && (is_update(tag[C00P_WRITE-1]) || is_transport(tag[C00P_WRITE-1]));
    assign late_write_correct = tag[CORRECT_AGE].apply && (is_update(tag[CORRECT_AGE]) || is_transport(tag[CORRECT_AGE]));
    assign late_write_covariance = tag[COVARIANCE_AGE].apply
                                && (is_update(tag[COVARIANCE_AGE]) || is_transport(tag[COVARIANCE_AGE]));
    assign late_pick_covariance = is_transport(tag[COVARIANCE_AGE]) || tag[COVARIANCE_AGE].projection;

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [1:0][7:0] write_at(logic write, logic projection, int place);
        logic [1:0][7:0] enable;
        enable = '0;
        enable[projection][place] = write;
        return enable;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge busy_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_write <= '0;
            t_write <= '0;
            c00_write <= '0;
            c01_write <= '0;
            c11_write <= '0;
            z_write <= '0;
            chi2_write <= '0;
            count_write <= '0;
            clamped_write <= '0;
        end else begin
            // x: xp, then the corrected x
            x_write <= write_at(phase_now[(XP_WRITE-1) % II] && xp_apply, tag[XP_WRITE-1].projection, XP_PLACE)
                     | write_at(phase_now[(CORRECT_WRITE-1) % II] && late_write_correct, x_pick_late, CORRECT_PLACE);
            // t
            t_write <= write_at(phase_now[(CORRECT_WRITE-1) % II] && late_write_correct && is_update(tag[CORRECT_AGE]),
                                tag[CORRECT_AGE].projection, CORRECT_PLACE);
            // c00: c00p, then the corrected c00
            c00_write <= write_at(phase_now[(C00P_WRITE-1) % II] && c00p_apply, tag[C00P_WRITE-1].projection, C00P_PLACE)
                       | write_at(phase_now[(C00_WRITE-1) % II] && late_write_correct, x_pick_late, C00_PLACE);
            // c01: c01p, then the corrected c01
            c01_write <= write_at(phase_now[(C01P_WRITE-1) % II] && c01p_apply, tag[C01P_WRITE-1].projection, C01P_PLACE)
                       | write_at(phase_now[(COVARIANCE_WRITE-1) % II] && late_write_covariance, late_pick_covariance,
                                  COVARIANCE_PLACE);
            // c11: c11p, then the corrected c11
            c11_write <= write_at(phase_now[(C11P_WRITE-1) % II] && c11p_apply, tag[C11P_WRITE-1].projection, C11P_PLACE)
                       | write_at(phase_now[(COVARIANCE_WRITE-1) % II] && late_write_covariance && is_update(tag[COVARIANCE_AGE]),
                                  tag[COVARIANCE_AGE].projection, COVARIANCE_PLACE);
            // z: the hit's z, zy = zx of the transport, zx of the nearest slot
            z_write <= write_at(phase_now[(C11P_WRITE-1) % II] && c11p_apply, tag[C11P_WRITE-1].projection, C11P_PLACE)
                     | write_at(phase_now[(CORRECT_WRITE-1) % II] && tag[CORRECT_AGE].apply && is_transport(tag[CORRECT_AGE]),
                                1'b1, CORRECT_PLACE)
                     | write_at(phase_now[(CORRECT_WRITE-1) % II] && tag[CORRECT_AGE].apply && is_nearest(tag[CORRECT_AGE]),
                                1'b0, CORRECT_PLACE);
            // chi2, counts and clamped
            chi2_write <= 8'(phase_now[(CORRECT_WRITE-1) % II] && late_write_correct && is_update(tag[CORRECT_AGE])
                             && tag[CORRECT_AGE].backward) << CORRECT_PLACE;
            count_write <= 8'(phase_now[(COUNT_WRITE-1) % II] && counting) << COUNT_PLACE;
            clamped_write <= 8'(phase_now[(CORRECT_WRITE-1) % II] && tag[CORRECT_AGE].apply && is_nearest(tag[CORRECT_AGE]))
                          << CORRECT_PLACE;
        end
    end

    // write data by position
    always_comb begin
        x_data = '0;
        t_data = '0;
        c00_data = '0;
        c01_data = '0;
        c11_data = '0;
        z_data = '0;
        chi2_data = '0;
        count_data = '0;
        clamped_data = '0;
        x_data[XP_PLACE] = xp_q;
        x_data[CORRECT_PLACE] = x_next_q;
        t_data[CORRECT_PLACE] = t_next_q;
        c00_data[C00P_PLACE] = c00p_q;
        c00_data[C00_PLACE] = c00_next_q;
        c01_data[C01P_PLACE] = c01p_q;
        c01_data[COVARIANCE_PLACE] = c01_next_q;
        c11_data[C11P_PLACE] = c11p_q;
        c11_data[COVARIANCE_PLACE] = c11_next_q;
        z_data[C11P_PLACE] = hit_z;
        z_data[CORRECT_PLACE] = z_final_q;
        chi2_data[CORRECT_PLACE] = chi2_next_q;
        count_data[COUNT_PLACE] = counts_q;
        clamped_data[CORRECT_PLACE] = clamped_q;
    end

endmodule
