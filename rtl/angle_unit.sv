// Givens rotation, reciprocal and drop-chain pivot on one pipelined multiply-add.
module angle_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [1:0]  op,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [31:0] u,
    input  logic [31:0] v,
    output logic        done,
    output logic [31:0] c,
    output logic [31:0] s,
    output logic [31:0] r,
    output logic        skip,
    output logic [31:0] pivot,
    output logic [31:0] reciprocal,
    output logic        special
);

    localparam logic [1:0]  OP_GIVENS = 2'd0;
    localparam logic [1:0]  OP_ADD    = 2'd1;
    localparam logic [1:0]  OP_DROP   = 2'd2;
    localparam logic [1:0]  OP_RECIP  = 2'd3;

    localparam logic [31:0] WORD_ONE          = 32'h3F800000;
    localparam logic [31:0] WORD_ONE_AND_HALF = 32'h3FC00000;
    localparam logic [31:0] WORD_NEG_ZERO     = 32'h80000000;
    localparam logic [31:0] WORD_NAN          = 32'h7FC00000;

    // Same Booth row constant as in fma_lane.
    localparam logic [75:0] ROW_ZERO_CONSTANT = 76'h0000001555550000000;

    // SEED TABLE

    // Written by model/gen_unit_vectors.py from nowra_model.fp32.RSQRT_TABLE,
    // as {base, slope} for each segment. Regenerate rather than edit.
    function automatic logic [63:0] seed_entry(logic [5:0] segment);
        case (segment)
            6'd0:   seed_entry = {32'h3f800000, 32'hbefa26f0};
            6'd1:   seed_entry = {32'h3f7c1764, 32'hbeef087f};
            6'd2:   seed_entry = {32'h3f785b42, 32'hbee4b6dc};
            6'd3:   seed_entry = {32'h3f74c867, 32'hbedb1dfa};
            6'd4:   seed_entry = {32'h3f715bef, 32'hbed22c3f};
            6'd5:   seed_entry = {32'h3f6e133e, 32'hbec9d22b};
            6'd6:   seed_entry = {32'h3f6aebf5, 32'hbec2020c};
            6'd7:   seed_entry = {32'h3f67e3ed, 32'hbebaafbb};
            6'd8:   seed_entry = {32'h3f64f92e, 32'hbeb3d06a};
            6'd9:   seed_entry = {32'h3f6229ed, 32'hbead5a74};
            6'd10:  seed_entry = {32'h3f5f7483, 32'hbea74539};
            6'd11:  seed_entry = {32'h3f5cd76e, 32'hbea188fc};
            6'd12:  seed_entry = {32'h3f5a514a, 32'hbe9c1ec7};
            6'd13:  seed_entry = {32'h3f57e0cf, 32'hbe970054};
            6'd14:  seed_entry = {32'h3f5584cd, 32'hbe9227f5};
            6'd15:  seed_entry = {32'h3f533c2e, 32'hbe8d9088};
            6'd16:  seed_entry = {32'h3f5105ec, 32'hbe893564};
            6'd17:  seed_entry = {32'h3f4ee116, 32'hbe851249};
            6'd18:  seed_entry = {32'h3f4ccccd, 32'hbe81235c};
            6'd19:  seed_entry = {32'h3f4ac83f, 32'hbe7aca29};
            6'd20:  seed_entry = {32'h3f48d2ab, 32'hbe73a870};
            6'd21:  seed_entry = {32'h3f46eb5a, 32'hbe6cdba3};
            6'd22:  seed_entry = {32'h3f4511a3, 32'hbe665e53};
            6'd23:  seed_entry = {32'h3f4344e6, 32'hbe602b85};
            6'd24:  seed_entry = {32'h3f41848f, 32'hbe5a3e9e};
            6'd25:  seed_entry = {32'h3f3fd012, 32'hbe549363};
            6'd26:  seed_entry = {32'h3f3e26eb, 32'hbe4f25ea};
            6'd27:  seed_entry = {32'h3f3c889f, 32'hbe49f294};
            6'd28:  seed_entry = {32'h3f3af4ba, 32'hbe44f609};
            6'd29:  seed_entry = {32'h3f396ace, 32'hbe402d2d};
            6'd30:  seed_entry = {32'h3f37ea74, 32'hbe3b951d};
            6'd31:  seed_entry = {32'h3f36734a, 32'hbe372b2d};
            6'd32:  seed_entry = {32'h3f3504f3, 32'hbe30e25e};
            6'd33:  seed_entry = {32'h3f32416a, 32'hbe2905a1};
            6'd34:  seed_entry = {32'h3f2f9d53, 32'hbe21b9b6};
            6'd35:  seed_entry = {32'h3f2d166c, 32'hbe1af06e};
            6'd36:  seed_entry = {32'h3f2aaaab, 32'hbe149d59};
            6'd37:  seed_entry = {32'h3f285835, 32'hbe0eb580};
            6'd38:  seed_entry = {32'h3f261d5f, 32'hbe092f33};
            6'd39:  seed_entry = {32'h3f23f8a2, 32'hbe0401db};
            6'd40:  seed_entry = {32'h3f21e89b, 32'hbdfe4baa};
            6'd41:  seed_entry = {32'h3f1fec04, 32'hbdf5289c};
            6'd42:  seed_entry = {32'h3f1e01b3, 32'hbdec8e5b};
            6'd43:  seed_entry = {32'h3f1c2896, 32'hbde471f4};
            6'd44:  seed_entry = {32'h3f1a5fb2, 32'hbddcc990};
            6'd45:  seed_entry = {32'h3f18a61f, 32'hbdd58c4d};
            6'd46:  seed_entry = {32'h3f16fb06, 32'hbdceb227};
            6'd47:  seed_entry = {32'h3f155da2, 32'hbdc833da};
            6'd48:  seed_entry = {32'h3f13cd3a, 32'hbdc20acd};
            6'd49:  seed_entry = {32'h3f124925, 32'hbdbc3101};
            6'd50:  seed_entry = {32'h3f10d0c3, 32'hbdb6a0ff};
            6'd51:  seed_entry = {32'h3f0f6381, 32'hbdb155c8};
            6'd52:  seed_entry = {32'h3f0e00d5, 32'hbdac4acd};
            6'd53:  seed_entry = {32'h3f0ca83f, 32'hbda77bde};
            6'd54:  seed_entry = {32'h3f0b5948, 32'hbda2e525};
            6'd55:  seed_entry = {32'h3f0a137d, 32'hbd9e831b};
            6'd56:  seed_entry = {32'h3f08d677, 32'hbd9a527e};
            6'd57:  seed_entry = {32'h3f07a1d2, 32'hbd965051};
            6'd58:  seed_entry = {32'h3f067532, 32'hbd9279d0};
            6'd59:  seed_entry = {32'h3f05503e, 32'hbd8ecc6b};
            6'd60:  seed_entry = {32'h3f0432a5, 32'hbd8b45c3};
            6'd61:  seed_entry = {32'h3f031c1a, 32'hbd87e3a8};
            6'd62:  seed_entry = {32'h3f020c52, 32'hbd84a40e};
            default: seed_entry = {32'h3f01030a, 32'hbd818512};
        endcase
    endfunction

    // END OF SEED TABLE

    function automatic logic [75:0] carry_save_sum(logic [75:0] x, logic [75:0] y, logic [75:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [75:0] carry_save_carry(logic [75:0] x, logic [75:0] y, logic [75:0] z);
        return {(x[74:0] & y[74:0]) | (x[74:0] & z[74:0]) | (y[74:0] & z[74:0]), 1'b0};
    endfunction

    // Han-Carlson prefix tree, {group propagate, group generate}. No node
    // drives more than two others, which keeps the mapper from rebuilding
    // wide fanouts into long chains, at the cost of one more level.
    function automatic logic [151:0] prefix_tree(logic [75:0] generate_bits, logic [75:0] propagate_bits);
        logic [75:0] group_generate;
        logic [75:0] group_propagate;

        group_generate  = generate_bits;
        group_propagate = propagate_bits;
        for (int i = 1; i < 76; i += 2) begin
            group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - 1]);
            group_propagate[i] = group_propagate[i] & group_propagate[i - 1];
        end
        for (int level = 1; level < 7; level++) begin
            for (int i = 75; i >= (1 << level); i -= 2) begin
                group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
                group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
            end
        end
        for (int i = 2; i < 76; i += 2) begin
            group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - 1]);
            group_propagate[i] = group_propagate[i] & group_propagate[i - 1];
        end
        return {group_propagate, group_generate};
    endfunction

    // Sum of two 11-bit words and a carry through a Kogge-Stone prefix
    // tree, in which no node drives more than two others
    function automatic logic [10:0] prefix_sum(logic [10:0] x, logic [10:0] y, logic carry_in);
        logic [10:0] group_generate, group_propagate;

        group_generate    = x & y;
        group_propagate   = x ^ y;
        group_generate[0] = group_generate[0] | (group_propagate[0] & carry_in);
        for (int level = 0; level < 4; level++) begin
            for (int i = 10; i >= (1 << level); i--) begin
                group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
                group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
            end
        end
        return (x ^ y) ^ {group_generate[9:0], carry_in};
    endfunction

    // CONTROL STATE

    // One bit a step, so that every operand select comes straight from a flop
    logic [1:0]  op_q;
    logic [7:1]  pivot_at;
    logic [23:1] core_at;
    logic [17:1] recip_at;
    logic        exit_waits;      // a drop request that exited waits for its reciprocal
    logic        pivot_phase;

    // WORKING REGISTERS

    logic [31:0] first_scaled;    // a' or the reciprocal operand
    logic [31:0] second_scaled;   // b', or b with exponent 127 before the drop pivot
    logic [7:0]  scale_exponent;  // E, the larger biased exponent
    logic        recip_sign;
    logic        previous_skip;
    logic [31:0] sum_of_squares;  // ssq, or t1 before its scaling in a drop
    logic [31:0] fraction_offset; // f - f_i as a raw significand, or u in a drop
    logic [31:0] seed_slope;
    logic [31:0] seed_base;       // also t1 after scaling in a drop
    logic [31:0] seed_estimate;   // y0
    logic [31:0] root_estimate;   // y, or v in a drop

    // RECIPROCAL CONTEXT
    // A reciprocal runs on its own registers, so that a drop request can
    // take the reciprocal of the previous r in the issue slots its rotation
    // leaves free. It shares only the seed registers, which each context
    // holds for a single cycle.
    logic [23:0] recip_square;    // parity and fraction of the operand's square
    logic        recip_root_shift;
    logic [31:0] recip_estimate;  // y0
    logic [7:0]  recip_exponent;

    logic [31:0] fma_result;
    logic [31:0] mul_result;

    // SETUP

    // The same block scales the first Givens pair at start and the drop pivot
    // in pivot step 7.
    logic [31:0] setup_first;
    logic [31:0] setup_second;
    logic [7:0]  setup_exponent;
    logic        setup_second_zero;
    logic        setup_special;
    logic [31:0] setup_first_scaled;
    logic [31:0] setup_second_scaled;
    logic [31:0] drop_pivot;
    logic [31:0] drop_square_scaled;

    // x scaled so that the larger of the two exponents becomes 127, from
    // the other exponent less its own. 127 - lag is the inverse of lag in
    // seven bits, so no second adder follows the subtraction.
    function automatic logic [31:0] scale_down(logic [31:0] x, logic signed [8:0] lag);
        if (x[30:23] == 8'd0 || (~lag[8] & (lag[7] | (&lag[6:0])))) begin
            return {x[31], 31'd0};
        end
        if (lag[8] || lag == 9'd0) begin
            return {x[31], 8'd127, x[22:0]};
        end
        return {x[31], 1'b0, ~lag[6:0], x[22:0]};
    endfunction

    assign drop_pivot = previous_skip ? root_estimate : fma_result;

    // A request starts only while the unit is idle, so pivot step 7 never
    // meets start and the selects below leave start out.
    always_comb begin
        if (pivot_at[7]) begin
            setup_first  = drop_pivot;
            setup_second = first_scaled;
        end else begin
            setup_first  = a;
            setup_second = (op == OP_ADD) ? r : b;
        end
    end

    // Both differences are formed side by side, and each decides alone.
    logic signed [8:0] first_lag;    // second exponent less the first
    logic signed [8:0] second_lag;   // first exponent less the second
    logic              first_leads;

    assign first_lag  = $signed(9'(prefix_sum({3'd0, setup_second[30:23]}, {3'b111, ~setup_first[30:23]}, 1'b1)));
    assign second_lag = $signed(9'(prefix_sum({3'd0, setup_first[30:23]}, {3'b111, ~setup_second[30:23]}, 1'b1)));
    assign first_leads = ~second_lag[8] & (second_lag != 9'd0);

    assign setup_exponent      = first_leads ? setup_first[30:23] : setup_second[30:23];
    assign setup_second_zero   = (setup_second[30:23] == 8'd0);
    assign setup_special       = (setup_first[30:23] == 8'hFF) | (setup_second[30:23] == 8'hFF);
    assign setup_first_scaled  = scale_down(setup_first, first_lag);
    assign setup_second_scaled = scale_down(setup_second, second_lag);

    // t1 was squared at exponent 127, so it takes twice the exponent step.
    // The step is formed from the pivot directly, beside the comparison
    // rather than behind it.
    always_comb begin
        logic signed [10:0] exponent;
        logic signed [10:0] stepped;

        stepped  = $signed({3'd0, sum_of_squares[30:23]}) + $signed({2'd0, first_scaled[30:23], 1'b0})
                 - $signed({2'd0, drop_pivot[30:23], 1'b0});
        exponent = (drop_pivot[30:23] > first_scaled[30:23]) ? stepped : $signed({3'd0, sum_of_squares[30:23]});
        if (exponent < 11'sd1) begin
            drop_square_scaled = 32'd0;
        end else begin
            drop_square_scaled = {1'b0, exponent[7:0], sum_of_squares[22:0]};
        end
    end

    // ISSUE

    logic [22:0]       operand_fraction;    // fraction of the multiplicand
    logic [31:0]       operand_c;
    logic              operand_raw;
    logic signed [9:0] operand_offset;

    logic [22:0] start_fraction;
    logic        start_exit;
    logic        drop_exit;
    logic        square_parity;
    logic [1:0]  root_shift;

    assign start_fraction = (op == OP_RECIP) ? a[22:0] : (op == OP_GIVENS) ? b[22:0] : r[22:0];
    assign square_parity  = ~sum_of_squares[23];
    assign root_shift     = {1'b0, sum_of_squares[30:23] == 8'd129};

    // The reciprocal context's steps match core steps 7, 11, 13 and 17 of a
    // rotation, two cycles earlier. In a drop request they fall between the
    // rotation's own issues.
    logic [31:0] recip_half;

    assign recip_half = {1'b1, 7'b0111111, ~recip_square[23], recip_square[22:0]};

    // Operand selects, one flop for each source and operand, loaded from
    // the step bits of the next cycle so that no OR of steps sits in front
    // of the multiplexers
    logic [10:0] pick_a;
    logic [5:0]  pick_b;
    logic [2:0]  pick_c;    // mul_result, seed_base, 1.5; none gives -0
    logic        pick_raw;

    logic [31:0] sequence_a;
    logic [31:0] sequence_b;
    logic [31:0] sequence_c;

    always_comb begin
        sequence_a = ({32{pick_a[0]}} & {~s[31], s[30:0]})
                   | ({32{pick_a[1]}} & second_scaled)
                   | ({32{pick_a[2]}} & c)
                   | ({32{pick_a[3]}} & first_scaled)
                   | ({32{pick_a[4]}} & seed_slope)
                   | ({32{pick_a[5]}} & fma_result)
                   | ({32{pick_a[6]}} & {1'b1, 7'b0111111, square_parity, sum_of_squares[22:0]})
                   | ({32{pick_a[7]}} & recip_half)
                   | ({32{pick_a[8]}} & seed_estimate)
                   | ({32{pick_a[9]}} & recip_estimate)
                   | ({32{pick_a[10]}} & sum_of_squares);
        sequence_b = ({32{pick_b[0]}} & fraction_offset)
                   | ({32{pick_b[1]}} & second_scaled)
                   | ({32{pick_b[2]}} & root_estimate)
                   | ({32{pick_b[3]}} & first_scaled)
                   | ({32{pick_b[4]}} & fma_result)
                   | ({32{pick_b[5]}} & mul_result);
        sequence_c = ({32{pick_c[0]}} & mul_result)
                   | ({32{pick_c[1]}} & seed_base)
                   | ({32{pick_c[2]}} & WORD_ONE_AND_HALF)
                   | ({32{pick_c == 3'd0}} & WORD_NEG_ZERO);
    end

    // The sequence terms are all clear in the cycle of start, and c is then -0.
    assign operand_fraction = ({23{start}} & start_fraction) | sequence_a[22:0];
    assign operand_c        = sequence_c;
    assign operand_raw      = pick_raw;

    always_comb begin
        if (recip_at[15]) begin
            operand_offset = 10'sd127 - $signed({2'b00, recip_exponent}) - $signed({9'd0, recip_root_shift});
        end else if (core_at[17]) begin
            operand_offset = -$signed({8'd0, root_shift});
        end else if (core_at[21]) begin
            operand_offset = $signed({2'b00, scale_exponent}) - 10'sd127;
        end else begin
            operand_offset = 10'sd0;
        end
    end

    // MULTIPLY-ADD STAGE 1 DECODE

    logic        a_zero, b_zero, c_zero;
    logic        a_inf, b_inf, c_inf;
    logic        a_nan, b_nan, c_nan;
    logic        product_sign;
    logic        product_zero;
    logic        product_inf;
    logic        any_nan;

    // In the cycle of start every sequence term is clear and c is -0, and
    // both operands are a significand at exponent 127. The exponent and
    // class logic therefore reads the sequence words, which keeps start off
    // the alignment, and only the results that start changes are forced.
    assign a_zero = ~start & (sequence_a[30:23] == 8'h00);
    assign b_zero = ~start & (operand_raw ? (sequence_b[17:0] == 18'd0) : (sequence_b[30:23] == 8'h00));
    assign c_zero = (operand_c[30:23] == 8'h00);
    assign a_inf  = (sequence_a[30:23] == 8'hFF) & (sequence_a[22:0] == 23'd0);
    assign b_inf  = (sequence_b[30:23] == 8'hFF) & (sequence_b[22:0] == 23'd0);
    assign c_inf  = (operand_c[30:23] == 8'hFF) & (operand_c[22:0] == 23'd0);
    assign a_nan  = (sequence_a[30:23] == 8'hFF) & (sequence_a[22:0] != 23'd0);
    assign b_nan  = (sequence_b[30:23] == 8'hFF) & (sequence_b[22:0] != 23'd0);
    assign c_nan  = (operand_c[30:23] == 8'hFF) & (operand_c[22:0] != 23'd0);

    assign product_sign = sequence_a[31] ^ sequence_b[31];
    assign product_zero = a_zero | b_zero;
    assign product_inf  = a_inf | b_inf;
    assign any_nan = a_nan | b_nan | c_nan
                   | (product_inf & product_zero)
                   | (product_inf & c_inf & (product_sign != operand_c[31]));

    // MULTIPLY-ADD STAGE 1 BOOTH PRODUCT

    // A raw multiplier is f - f_i, given as the low 18 fraction bits of f at
    // the exponent of f and without a hidden bit. The sum stays exact because
    // the window is placed from the nominal exponent.
    logic [23:0] multiplicand;
    logic [26:0] multiplier;
    logic [38:0] digits;          // {one, two, negative} of each radix-4 digit
    logic [75:0] booth_rows [13];

    function automatic logic [38:0] booth_digits(logic [26:0] x);
        logic [38:0] encoded;

        for (int i = 0; i < 13; i++) begin
            encoded[3 * i + 2] = x[2 * i + 1] ^ x[2 * i];
            encoded[3 * i + 1] = (x[2 * i + 2] & ~x[2 * i + 1] & ~x[2 * i]) | (~x[2 * i + 2] & x[2 * i + 1] & x[2 * i]);
            encoded[3 * i]     = x[2 * i + 2];
        end
        return encoded;
    endfunction

    // The start operand is encoded from each input before op picks one, so
    // that the encoder sits beside the select rather than behind it.
    logic [38:0] start_digits;

    always_comb begin
        logic [38:0] from_a, from_b, from_r;

        from_a = booth_digits({2'b00, 1'b1, a[22:0], 1'b0});
        from_b = booth_digits({2'b00, 1'b1, b[22:0], 1'b0});
        from_r = booth_digits({2'b00, 1'b1, r[22:0], 1'b0});
        if (op == OP_RECIP) begin
            start_digits = from_a;
        end else if (op == OP_GIVENS) begin
            start_digits = from_b;
        end else begin
            start_digits = from_r;
        end
    end

    assign multiplicand = {1'b1, operand_fraction};
    assign multiplier   = operand_raw ? {2'b00, 6'd0, sequence_b[17:0], 1'b0}
                                      : {2'b00, 1'b1, sequence_b[22:0], 1'b0};
    assign digits       = start ? start_digits : booth_digits(multiplier);

    always_comb begin
        logic        one, two, negative;
        logic [24:0] magnitude;
        logic [25:0] row;

        for (int i = 0; i < 13; i++) begin
            booth_rows[i] = 76'd0;
        end
        for (int i = 0; i < 13; i++) begin
            one       = digits[3 * i + 2];
            two       = digits[3 * i + 1];
            negative  = digits[3 * i];
            magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
            row = {~negative, magnitude ^ {25{negative}}};
            booth_rows[i] = booth_rows[i] | (76'(row) << (2 * i));
            if (i == 0) begin
                booth_rows[0][27:25] = {~negative, negative, negative};
            end
            if (i < 12) begin
                booth_rows[i + 1][2 * i] = negative;
            end
        end
        booth_rows[0] = booth_rows[0] | ROW_ZERO_CONSTANT;
    end

    // The tree stops at three rows, and its last level runs in stage 2,
    // which has the shorter path of the two.
    logic [75:0] product_rows [3];

    always_comb begin
        logic [75:0] level_a [9];
        logic [75:0] level_b [6];
        logic [75:0] level_c [4];

        for (int i = 0; i < 4; i++) begin
            level_a[2 * i]     = carry_save_sum(booth_rows[3 * i], booth_rows[3 * i + 1], booth_rows[3 * i + 2]);
            level_a[2 * i + 1] = carry_save_carry(booth_rows[3 * i], booth_rows[3 * i + 1], booth_rows[3 * i + 2]);
        end
        level_a[8] = booth_rows[12];

        for (int i = 0; i < 3; i++) begin
            level_b[2 * i]     = carry_save_sum(level_a[3 * i], level_a[3 * i + 1], level_a[3 * i + 2]);
            level_b[2 * i + 1] = carry_save_carry(level_a[3 * i], level_a[3 * i + 1], level_a[3 * i + 2]);
        end

        for (int i = 0; i < 2; i++) begin
            level_c[2 * i]     = carry_save_sum(level_b[3 * i], level_b[3 * i + 1], level_b[3 * i + 2]);
            level_c[2 * i + 1] = carry_save_carry(level_b[3 * i], level_b[3 * i + 1], level_b[3 * i + 2]);
        end

        product_rows[0] = carry_save_sum(level_c[0], level_c[1], level_c[2]);
        product_rows[1] = carry_save_carry(level_c[0], level_c[1], level_c[2]);
        product_rows[2] = level_c[3];
    end

    // MULTIPLY-ADD STAGE 1 ADDEND ALIGNMENT

    logic signed [9:0] shift_raw;
    logic signed [9:0] product_exponent;
    logic [4:0]        addend_trailing_zeros;
    logic              addend_dominates;
    logic              keep_product;
    logic [97:0]       addend_shifted;
    logic [73:0]       addend_window;
    logic              addend_sticky;
    logic signed [9:0] exponent_reference;

    // ea + eb - ec - 100 as ea + eb + ~ec - 99, reduced to two words first
    // so that its sign, which decides whether the product is kept, comes
    // out of a prefix tree.
    always_comb begin
        logic [9:0] exponent_a, exponent_b, addend_inverted, offset;
        logic [9:0] partial_sum, partial_carry, term_sum, term_carry;

        exponent_a      = {2'b00, sequence_a[30:23]};
        exponent_b      = {2'b00, sequence_b[30:23]};
        addend_inverted = {2'b11, ~operand_c[30:23]};
        offset          = -10'd99;
        partial_sum     = exponent_a ^ exponent_b ^ addend_inverted;
        partial_carry   = {(exponent_a[8:0] & exponent_b[8:0]) | (exponent_a[8:0] & addend_inverted[8:0])
                           | (exponent_b[8:0] & addend_inverted[8:0]), 1'b0};
        term_sum        = partial_sum ^ partial_carry ^ offset;
        term_carry      = {(partial_sum[8:0] & partial_carry[8:0]) | (partial_sum[8:0] & offset[8:0])
                           | (partial_carry[8:0] & offset[8:0]), 1'b0};
        shift_raw       = $signed(10'(prefix_sum({1'b0, term_sum}, {1'b0, term_carry}, 1'b0)));
    end

    // ea + eb - 127, and the same plus the step's offset for the multiply
    // exit, each as two carry-save words ahead of a prefix adder. At start
    // the product exponent is 127 and the square's offset comes straight
    // from the two input exponents, as 2 es - 2 ef + 127 when ef leads.
    logic signed [10:0] offset_exponent;
    logic signed [9:0]  step_exponent;
    logic signed [10:0] step_offset_exponent;
    logic signed [10:0] start_exponent;

    always_comb begin
        logic [10:0] doubled_second, doubled_first_inverted, bias;
        logic [10:0] partial_sum, partial_carry;

        doubled_second         = {2'd0, setup_second[30:23], 1'b0};
        doubled_first_inverted = {2'b11, ~setup_first[30:23], 1'b1};
        bias                   = 11'd128;
        partial_sum            = doubled_second ^ doubled_first_inverted ^ bias;
        partial_carry          = {(doubled_second[9:0] & doubled_first_inverted[9:0]) | (doubled_second[9:0] & bias[9:0])
                                  | (doubled_first_inverted[9:0] & bias[9:0]), 1'b0};
        if ((op == OP_GIVENS || op == OP_ADD) && first_leads) begin
            start_exponent = $signed(prefix_sum(partial_sum, partial_carry, 1'b0));
        end else begin
            start_exponent = 11'sd127;
        end
    end

    always_comb begin
        logic [10:0] exponent_a, exponent_b, bias, offset;
        logic [10:0] partial_sum, partial_carry, term_sum, term_carry;

        exponent_a       = {3'd0, sequence_a[30:23]};
        exponent_b       = {3'd0, sequence_b[30:23]};
        bias             = -11'd127;
        offset           = {operand_offset[9], operand_offset};
        partial_sum      = exponent_a ^ exponent_b ^ bias;
        partial_carry    = {(exponent_a[9:0] & exponent_b[9:0]) | (exponent_a[9:0] & bias[9:0])
                            | (exponent_b[9:0] & bias[9:0]), 1'b0};
        term_sum         = partial_sum ^ partial_carry ^ offset;
        term_carry       = {(partial_sum[9:0] & partial_carry[9:0]) | (partial_sum[9:0] & offset[9:0])
                            | (partial_carry[9:0] & offset[9:0]), 1'b0};
        step_exponent        = $signed(10'(prefix_sum(partial_sum, partial_carry, 1'b0)));
        step_offset_exponent = $signed(prefix_sum(term_sum, term_carry, 1'b0));
    end

    assign product_exponent = start ? 10'sd127 : step_exponent;
    assign offset_exponent  = start ? start_exponent : step_offset_exponent;

    assign addend_dominates = shift_raw[9] & ~c_zero;
    assign keep_product     = ~product_zero & ~addend_dominates;

    always_comb begin
        addend_trailing_zeros = 5'd23;
        for (int i = 22; i >= 0; i--) begin
            if (operand_c[i]) begin
                addend_trailing_zeros = 5'(i);
            end
        end
    end

    // Shift from the low bit of the amount up, because the adder settles
    // the low bits first.
    always_comb begin
        logic [97:0] step;

        step = {1'b1, operand_c[22:0], 74'd0};
        for (int i = 0; i < 7; i++) begin
            if (shift_raw[i]) begin
                step = step >> (1 << i);
            end
        end
        addend_shifted = step;
    end

    always_comb begin
        if (c_zero) begin
            addend_window = 74'd0;
        end else if (~keep_product) begin
            addend_window = {1'b1, operand_c[22:0], 50'd0};
        end else if (shift_raw[8:7] != 2'b00) begin
            addend_window = 74'd0;
        end else begin
            addend_window = addend_shifted[97:24];
        end
    end

    assign addend_sticky = keep_product & ~c_zero
                         & (shift_raw > $signed({5'd0, addend_trailing_zeros}) + 10'sd50);

    assign exponent_reference = keep_product ? product_exponent
                                             : $signed({2'b00, operand_c[30:23]}) - 10'sd27;

    // MULTIPLY-ADD STAGE 1 REGISTERS

    logic [50:0]        s1_product_rows [3];
    logic               s1_product_kept;
    logic [73:0]        s1_addend;
    logic               s1_sticky;
    logic               s1_subtract;
    logic               s1_product_sign;
    logic               s1_addend_sign;
    logic               s1_zero_sign;
    logic signed [9:0]  s1_exponent;
    logic signed [10:0] s1_product_exponent;
    logic               s1_product_zero;
    logic               s1_nan;
    logic               s1_inf;
    logic               s1_inf_sign;

    always_ff @(posedge clk) begin
        s1_product_rows[0]  <= keep_product ? product_rows[0][50:0] : 51'd0;
        s1_product_rows[1]  <= keep_product ? product_rows[1][50:0] : 51'd0;
        s1_product_rows[2]  <= keep_product ? product_rows[2][50:0] : 51'd0;
        s1_product_kept     <= keep_product;
        s1_addend           <= (product_sign ^ operand_c[31]) ? ~addend_window : addend_window;
        s1_sticky           <= addend_sticky;
        s1_subtract         <= product_sign ^ operand_c[31];
        s1_product_sign     <= product_sign;
        s1_addend_sign      <= operand_c[31];
        s1_zero_sign        <= product_zero & c_zero & product_sign & operand_c[31];
        s1_exponent         <= exponent_reference;
        s1_product_exponent <= offset_exponent;
        s1_product_zero     <= product_zero;
        s1_nan              <= any_nan;
        s1_inf              <= product_inf | c_inf;
        s1_inf_sign         <= product_inf ? product_sign : operand_c[31];
    end

    // MULTIPLY-ADD STAGE 2 PRODUCT ROWS

    // The rows add up to the product plus 2^50 modulo 2^51. A dropped
    // product comes in as zero rows, and its flag stands in for bit 50.
    logic [49:0] merged_sum;
    logic [49:0] merged_carry;
    logic        merged_top;

    always_comb begin
        logic [75:0] sum, carry;

        sum          = carry_save_sum(76'(s1_product_rows[0]), 76'(s1_product_rows[1]), 76'(s1_product_rows[2]));
        carry        = carry_save_carry(76'(s1_product_rows[0]), 76'(s1_product_rows[1]), 76'(s1_product_rows[2]));
        merged_sum   = sum[49:0];
        merged_carry = carry[49:0];
        merged_top   = ~s1_product_kept | sum[50] | carry[50];
    end

    // MULTIPLY EXIT

    // Products leave after stage 2 on their own rounding path. The low 50
    // bits of the two rows add up to the product, to which half an ulp is
    // added for either normalization, so no incrementer follows the adder.
    // A tie clears the last bit, and the sticky bits come from a zero test
    // on the rows, which needs no carry.
    logic [49:0]        injected_high, injected_low;
    logic [49:0]        zero_test;
    logic               select_high;
    logic               tie_high, tie_low;
    logic [22:0]        high_fraction, low_fraction;
    logic signed [10:0] mul_exponent_plain, mul_exponent_one, mul_exponent_two;
    logic [31:0]        word_plain, word_one, word_two;
    logic               special_product;
    logic [31:0]        special_word;
    logic [31:0]        mul_word;

    function automatic logic [49:0] add_rows(logic [49:0] x, logic [49:0] y, int position);
        logic [75:0]  sum, carry;
        logic [151:0] tree;

        sum   = carry_save_sum(76'(x), 76'(y), 76'd1 << position);
        carry = carry_save_carry(76'(x), 76'(y), 76'd1 << position);
        tree  = prefix_tree(sum & carry, sum ^ carry);
        return (sum[49:0] ^ carry[49:0]) ^ {tree[48:0], 1'b0};
    endfunction

    assign injected_high = add_rows(merged_sum, merged_carry, 23);
    assign injected_low  = add_rows(merged_sum, merged_carry, 22);

    assign zero_test = (merged_sum ^ merged_carry) ^ {merged_sum[48:0] | merged_carry[48:0], 1'b0};
    assign tie_high  = ~injected_high[23] & ~(|zero_test[22:0]);
    assign tie_low   = ~injected_low[22] & ~(|zero_test[21:0]);

    // A product that rounds up to 2^47 takes the upper path, which gives the
    // same word.
    assign select_high   = injected_low[48] | injected_low[47];
    assign high_fraction = {injected_high[46:25], injected_high[24] & ~tie_high};
    assign low_fraction  = {injected_low[45:24], injected_low[23] & ~tie_low};

    // Each exponent candidate gets its whole word, range included, beside
    // the adder, so that the adder's top bits only pick one of three words.
    function automatic logic [31:0] candidate_word(logic sign, logic signed [10:0] exponent, logic [22:0] fraction);
        if (exponent < 11'sd1) begin
            return {sign, 31'd0};
        end else if (exponent > 11'sd254) begin
            return {sign, 8'hFF, 23'd0};
        end
        return {sign, exponent[7:0], fraction};
    endfunction

    assign mul_exponent_plain = s1_product_exponent;
    assign mul_exponent_one   = s1_product_exponent + 11'sd1;
    assign mul_exponent_two   = s1_product_exponent + 11'sd2;

    assign word_plain = candidate_word(s1_product_sign, mul_exponent_plain, low_fraction);
    assign word_one   = candidate_word(s1_product_sign, mul_exponent_one, high_fraction);
    assign word_two   = candidate_word(s1_product_sign, mul_exponent_two, high_fraction);

    assign special_product = s1_nan | s1_inf | s1_product_zero;

    always_comb begin
        if (s1_nan) begin
            special_word = WORD_NAN;
        end else if (s1_inf) begin
            special_word = {s1_inf_sign, 8'hFF, 23'd0};
        end else begin
            special_word = {s1_zero_sign, 31'd0};
        end
    end

    always_comb begin
        if (special_product) begin
            mul_word = special_word;
        end else if (!select_high) begin
            mul_word = word_plain;
        end else if (injected_high[48]) begin
            mul_word = word_two;
        end else begin
            mul_word = word_one;
        end
    end

    always_ff @(posedge clk) begin
        mul_result <= mul_word;
    end

    // MULTIPLY-ADD STAGE 2

    logic [75:0] product_row;
    logic [75:0] product_carry_row;
    logic [75:0] addend_row;
    logic [75:0] final_sum, final_carry;
    logic [75:0] sum_plain;
    logic [75:0] sum_plus_one;
    logic        reverse;
    logic [74:0] magnitude;

    assign product_row       = {25'h1FFFFFF, ~merged_top, merged_sum};
    assign product_carry_row = {24'd0, merged_top, 1'b0, merged_carry};
    assign addend_row        = {{2{s1_subtract}}, s1_addend};

    assign final_sum   = carry_save_sum(product_row, product_carry_row, addend_row);
    assign final_carry = carry_save_carry(product_row, product_carry_row, addend_row);

    always_comb begin
        logic [151:0] tree;
        logic [75:0]  generate_bits, propagate_bits;

        generate_bits  = final_sum & final_carry;
        propagate_bits = final_sum ^ final_carry;
        tree           = prefix_tree(generate_bits, propagate_bits);
        sum_plain      = propagate_bits ^ {tree[74:0], 1'b0};
        sum_plus_one   = propagate_bits ^ {tree[74:0] | tree[150:76], 1'b1};
    end

    assign reverse = s1_subtract & sum_plain[75];

    always_comb begin
        if (reverse) begin
            magnitude = ~sum_plain[74:0];
        end else if (s1_subtract & ~s1_sticky) begin
            magnitude = sum_plus_one[74:0];
        end else begin
            magnitude = sum_plain[74:0];
        end
    end

    logic [74:0]       s2_magnitude;
    logic              s2_sticky;
    logic              s2_sign;
    logic              s2_zero_sign;
    logic signed [9:0] s2_exponent;
    logic              s2_nan;
    logic              s2_inf;
    logic              s2_inf_sign;

    always_ff @(posedge clk) begin
        s2_magnitude <= magnitude;
        s2_sticky    <= s1_sticky;
        s2_sign      <= reverse ? s1_addend_sign : s1_product_sign;
        s2_zero_sign <= s1_zero_sign;
        s2_exponent  <= s1_exponent;
        s2_nan       <= s1_nan;
        s2_inf       <= s1_inf;
        s2_inf_sign  <= s1_inf_sign;
    end

    // MULTIPLY-ADD STAGE 3

    logic [6:0]  leading_zeros;
    logic        magnitude_zero;
    logic [74:0] coarse_normalized;

    always_comb begin
        logic       zero_level  [8][128];
        logic [6:0] count_level [8][128];

        for (int i = 0; i < 128; i++) begin
            zero_level[0][i]  = (i < 75) ? ~s2_magnitude[74 - i] : 1'b1;
            count_level[0][i] = 7'd0;
        end
        for (int level = 1; level < 8; level++) begin
            for (int i = 0; i < 128; i++) begin
                zero_level[level][i]  = 1'b0;
                count_level[level][i] = 7'd0;
            end
            for (int i = 0; i < (128 >> level); i++) begin
                zero_level[level][i] = zero_level[level - 1][2 * i] & zero_level[level - 1][2 * i + 1];
                if (zero_level[level - 1][2 * i]) begin
                    count_level[level][i] = count_level[level - 1][2 * i + 1] | 7'(1 << (level - 1));
                end else begin
                    count_level[level][i] = count_level[level - 1][2 * i];
                end
            end
        end
        leading_zeros  = count_level[7][0];
        magnitude_zero = zero_level[7][0];
    end

    // The two low count bits settle last, so their shift is left to stage 4,
    // on three more bits of the register.
    always_comb begin
        coarse_normalized = s2_magnitude;
        for (int i = 6; i >= 2; i--) begin
            if (leading_zeros[i]) begin
                coarse_normalized = coarse_normalized << (1 << i);
            end
        end
    end

    // A bit ends up below the round position exactly when some set bit lies
    // 25 or more places above it. Testing that on the magnitude keeps the
    // sticky off the count and the shifter.
    logic [74:25] upper_any;
    logic         below_round;

    // Suffix OR, Kogge-Stone
    always_comb begin
        logic [74:0] span;

        span = s2_magnitude;
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < 75; i++) begin
                if (i + (1 << level) < 75) begin
                    span[i] = span[i] | span[i + (1 << level)];
                end
            end
        end
        upper_any = span[74:25];
    end

    assign below_round = |(s2_magnitude[49:0] & upper_any);

    logic [27:0]       s3_coarse;
    logic              s3_sticky;
    logic              s3_zero;
    logic [6:0]        s3_leading_zeros;
    logic              s3_sign;
    logic              s3_zero_sign;
    logic signed [9:0] s3_exponent;
    logic              s3_nan;
    logic              s3_inf;
    logic              s3_inf_sign;

    always_ff @(posedge clk) begin
        s3_coarse        <= coarse_normalized[74:47];
        s3_sticky        <= below_round | s2_sticky;
        s3_zero          <= magnitude_zero & ~s2_sticky;
        s3_leading_zeros <= leading_zeros;
        s3_sign          <= s2_sign;
        s3_zero_sign     <= s2_zero_sign;
        s3_exponent      <= s2_exponent;
        s3_nan           <= s2_nan;
        s3_inf           <= s2_inf;
        s3_inf_sign      <= s2_inf_sign;
    end

    // MULTIPLY-ADD STAGE 4

    logic [24:0]        s3_normalized;
    logic               round_up;
    logic [24:0]        rounded;
    logic signed [10:0] exponent_unrounded;
    logic signed [10:0] exponent_carried;
    logic [7:0]         exponent_field;
    logic               underflow;
    logic               overflow;
    logic [31:0]        fma_word;

    always_comb begin
        logic [27:0] fine;

        fine = s3_coarse << s3_leading_zeros[1:0];
        s3_normalized = fine[27:3];
    end

    assign round_up = s3_normalized[0] & (s3_sticky | s3_normalized[1]);

    always_comb begin
        logic carry;

        for (int i = 0; i < 24; i++) begin
            carry = round_up;
            for (int j = 0; j < i; j++) begin
                carry = carry & s3_normalized[j + 1];
            end
            rounded[i] = s3_normalized[i + 1] ^ carry;
        end
        rounded[24] = round_up & (&s3_normalized[24:1]);
    end

    assign exponent_unrounded = 11'(s3_exponent) + 11'sd28 - $signed({4'd0, s3_leading_zeros});
    assign exponent_carried   = 11'(s3_exponent) + 11'sd29 - $signed({4'd0, s3_leading_zeros});

    always_comb begin
        if (rounded[24]) begin
            exponent_field = exponent_carried[7:0];
            underflow      = exponent_carried < 11'sd1;
            overflow       = exponent_carried > 11'sd254;
        end else begin
            exponent_field = exponent_unrounded[7:0];
            underflow      = exponent_unrounded < 11'sd1;
            overflow       = exponent_unrounded > 11'sd254;
        end
    end

    always_comb begin
        if (s3_nan) begin
            fma_word = WORD_NAN;
        end else if (s3_inf) begin
            fma_word = {s3_inf_sign, 8'hFF, 23'd0};
        end else if (s3_zero) begin
            fma_word = {s3_zero_sign, 31'd0};
        end else if (underflow) begin
            fma_word = {s3_sign, 31'd0};
        end else if (overflow) begin
            fma_word = {s3_sign, 8'hFF, 23'd0};
        end else begin
            fma_word = {s3_sign, exponent_field, rounded[22:0]};
        end
    end

    always_ff @(posedge clk) begin
        fma_result <= fma_word;
    end

    // SEQUENCE

    // Op 0 and op 1 run the core from cycle 0 and the drop chain after
    // seven pivot steps. A reciprocal runs its own context from cycle 0, and
    // so does a drop request on the previous r, whatever its value, so that
    // a drop request leaves its outputs alone until cycle 17 or later.
    logic start_skip;
    logic start_nan;
    logic recip_exit;
    logic finish_givens;
    logic finish_recip;
    logic recip_nan, recip_inf, recip_zero;    // class of the drop request's previous r
    logic exit_skip;                           // the drop request that exited was skipped

    function automatic logic [31:0] recip_of_special(logic [31:0] x);
        if (x[30:23] == 8'hFF && x[22:0] != 23'd0) begin
            return WORD_NAN;
        end else if (x[30:23] == 8'hFF) begin
            return {x[31], 31'd0};
        end
        return {x[31], 8'hFF, 23'd0};
    endfunction

    assign start_skip    = (op != OP_RECIP) && (op != OP_DROP) && setup_second_zero;
    assign start_nan     = (op != OP_RECIP) && (op != OP_DROP) && ~setup_second_zero && setup_special;
    assign recip_exit    = (op == OP_RECIP) && ((a[30:23] == 8'd0) || (a[30:23] == 8'hFF));
    assign start_exit    = start_skip | start_nan | recip_exit;
    assign drop_exit     = pivot_at[7] && (setup_second_zero || setup_special);
    assign finish_givens = core_at[23];
    assign finish_recip  = recip_at[17];
    assign pivot_phase   = |pivot_at;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!start || (pivot_at == '0 && core_at == '0 && recip_at == '0 && !exit_waits));
        end
    end

    // Step bits of the next cycle, which also load the operand selects
    logic [1:0]  op_next;
    logic [7:1]  pivot_next;
    logic [23:1] core_next;
    logic [17:1] recip_next;

    always_comb begin
        if (start) begin
            op_next    = op;
            pivot_next = (op == OP_DROP) ? 7'd1 : 7'd0;
            core_next  = '0;
            recip_next = '0;
            if (!start_exit && (op == OP_RECIP || op == OP_DROP)) begin
                recip_next[1] = 1'b1;
            end else if (!start_exit) begin
                core_next[1] = 1'b1;
            end
        end else begin
            op_next    = op_q;
            pivot_next = {pivot_at[6:1], 1'b0};
            core_next  = {core_at[22:2], core_at[1] | (pivot_at[7] & ~drop_exit), 1'b0};
            recip_next = {recip_at[16:1], 1'b0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_a   <= '0;
            pick_b   <= '0;
            pick_c   <= '0;
            pick_raw <= 1'b0;
        end else begin
            pick_a[0]  <= pivot_next[1];
            pick_a[1]  <= pivot_next[2] | core_next[20];
            pick_a[2]  <= pivot_next[3];
            pick_a[3]  <= core_next[2] | core_next[19];
            pick_a[4]  <= core_next[7] | recip_next[5];
            pick_a[5]  <= core_next[11] | recip_next[9];
            pick_a[6]  <= core_next[13];
            pick_a[7]  <= recip_next[11];
            pick_a[8]  <= core_next[17];
            pick_a[9]  <= recip_next[15];
            pick_a[10] <= core_next[21];
            pick_b[0]  <= pivot_next[1] | core_next[7] | recip_next[5];
            pick_b[1]  <= pivot_next[2];
            pick_b[2]  <= pivot_next[3] | core_next[20] | core_next[21];
            pick_b[3]  <= core_next[2];
            pick_b[4]  <= core_next[11] | core_next[17] | recip_next[9] | recip_next[15];
            pick_b[5]  <= core_next[13] | core_next[19] | recip_next[11];
            pick_raw   <= core_next[7] | recip_next[5];
            if (pivot_next[3] || (core_next[2] && op_next != OP_DROP)) begin
                pick_c <= 3'b001;
            end else if (core_next[2] || core_next[7] || recip_next[5]) begin
                pick_c <= 3'b010;
            end else if (core_next[13] || recip_next[11]) begin
                pick_c <= 3'b100;
            end else begin
                pick_c <= 3'b000;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_q       <= OP_GIVENS;
            pivot_at   <= '0;
            core_at    <= '0;
            recip_at   <= '0;
            exit_waits <= 1'b0;
            done       <= 1'b0;
        end else begin
            done     <= 1'b0;
            op_q     <= op_next;
            pivot_at <= pivot_next;
            core_at  <= core_next;
            recip_at <= recip_next;
            if (start) begin
                exit_waits <= 1'b0;
                done       <= start_exit;
            end else begin
                if (drop_exit) begin
                    exit_waits <= 1'b1;
                end else if (finish_recip) begin
                    exit_waits <= 1'b0;
                end
                done <= finish_givens | (finish_recip && (op_q == OP_RECIP || exit_waits));
            end
        end
    end

    // WORKING REGISTER LOADS

    always_ff @(posedge clk) begin
        if (start) begin
            if (op == OP_DROP) begin
                first_scaled    <= b;
                second_scaled   <= {1'b0, 8'd127, b[22:0]};
                fraction_offset <= u;
                root_estimate   <= v;
                previous_skip   <= skip;
                recip_exponent  <= r[30:23];
                recip_sign      <= r[31];
                recip_nan       <= (r[30:23] == 8'hFF) && (r[22:0] != 23'd0);
                recip_inf       <= (r[30:23] == 8'hFF) && (r[22:0] == 23'd0);
                recip_zero      <= (r[30:23] == 8'd0);
            end else begin
                first_scaled   <= setup_first_scaled;
                second_scaled  <= setup_second_scaled;
                scale_exponent <= setup_exponent;
                recip_exponent <= a[30:23];
                recip_sign     <= a[31];
                recip_nan      <= 1'b0;
                recip_inf      <= 1'b0;
                recip_zero     <= 1'b0;
            end
        end else if (pivot_at[4]) begin
            sum_of_squares <= mul_result;
        end else if (pivot_at[7]) begin
            first_scaled   <= setup_first_scaled;
            second_scaled  <= setup_second_scaled;
            scale_exponent <= setup_exponent;
            seed_base      <= drop_square_scaled;
        end else begin
            if (core_at[6]) begin
                sum_of_squares  <= fma_result;
                fraction_offset <= {1'b0, fma_result[23] ? 8'h7F : 8'h80, 5'd0, fma_result[17:0]};
                {seed_base, seed_slope} <= seed_entry({~fma_result[23], fma_result[22:18]});
            end
            if (core_at[11]) begin
                seed_estimate <= fma_result;
            end
            if (core_at[19]) begin
                root_estimate <= mul_result;
            end
        end

        // The reciprocal context loads outside the chain above, because its
        // step 4 meets pivot step 4 of a drop request.
        if (recip_at[4]) begin
            fraction_offset  <= {1'b0, fma_result[23] ? 8'h7F : 8'h80, 5'd0, fma_result[17:0]};
            {seed_base, seed_slope} <= seed_entry({~fma_result[23], fma_result[22:18]});
            recip_square     <= fma_result[23:0];
            recip_root_shift <= (fma_result[30:23] == 8'd129);
        end
        if (recip_at[9]) begin
            recip_estimate <= fma_result;
        end
        if (pivot_at[7]) begin
            exit_skip <= setup_second_zero;
        end
    end

    // RESULTS

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c          <= 32'd0;
            s          <= 32'd0;
            r          <= 32'd0;
            skip       <= 1'b0;
            pivot      <= 32'd0;
            reciprocal <= 32'd0;
        end else begin
            if (start && op != OP_RECIP && op != OP_DROP) begin
                pivot <= a;
                skip  <= start_skip;
                if (start_skip) begin
                    c <= WORD_ONE;
                    s <= 32'd0;
                    r <= a;
                end else if (start_nan) begin
                    c <= WORD_NAN;
                    s <= WORD_NAN;
                    r <= WORD_NAN;
                end
            end
            if (start && recip_exit) begin
                r          <= recip_of_special(a);
                reciprocal <= recip_of_special(a);
            end

            // a drop request that exits keeps its results until its reciprocal is done
            if (pivot_at[7]) begin
                pivot <= drop_pivot;
            end
            if (finish_recip && exit_waits) begin
                skip <= exit_skip;
                if (exit_skip) begin
                    c <= WORD_ONE;
                    s <= 32'd0;
                    r <= pivot;
                end else begin
                    c <= WORD_NAN;
                    s <= WORD_NAN;
                    r <= WORD_NAN;
                end
            end

            if (finish_recip) begin
                if (recip_nan) begin
                    reciprocal <= WORD_NAN;
                end else if (recip_inf) begin
                    reciprocal <= {recip_sign, 31'd0};
                end else if (recip_zero) begin
                    reciprocal <= {recip_sign, 8'hFF, 23'd0};
                end else begin
                    reciprocal <= mul_result | {recip_sign, 31'd0};
                end
            end
            if (finish_recip && op_q == OP_RECIP) begin
                r <= mul_result | {recip_sign, 31'd0};
            end
            if (op_q != OP_RECIP) begin
                if (core_at[21]) begin
                    c    <= mul_result;
                    skip <= 1'b0;
                end
                if (core_at[22]) begin
                    s <= mul_result;
                end
                if (core_at[23]) begin
                    r <= mul_result;
                end
            end
        end
    end

    // A reciprocal touches only r, and only the drop chain computes its pivot.
    always_comb begin
        special = (r[30:23] == 8'hFF);
        if (op_q != OP_RECIP) begin
            special = special | (c[30:23] == 8'hFF) | (s[30:23] == 8'hFF);
        end
        if (op_q == OP_DROP) begin
            special = special | (pivot[30:23] == 8'hFF);
        end
    end

endmodule
