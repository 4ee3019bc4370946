// Exact minimum of streamed step ratios, one candidate a cycle.
module ratio_test (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        clear,
    input  logic        last,
    input  logic [31:0] num,
    input  logic [31:0] den,
    input  logic [6:0]  key,
    output logic        done,
    output logic        is_end,
    output logic [6:0]  win_key,
    output logic [31:0] win_num,
    output logic [31:0] win_den
);

    // Two running winners take alternate candidates, because one comparison
    // needs two cycles. They are merged after the last candidate. END starts
    // in both as the ratio 1/1, ahead of any candidate of equal ratio.

    typedef struct packed {
        logic [31:0] num;
        logic [31:0] den;
        logic [6:0]  key;
        logic        is_end;
    } entry_t;

    localparam entry_t END_ENTRY = '{num: 32'h3F800000, den: 32'h3F800000, key: 7'd0, is_end: 1'b1};
    localparam entry_t END_SHOWN = '{num: 32'd0, den: 32'd0, key: 7'd0, is_end: 1'b1};

    // Booth rows of both products, added up modulo 2^50, leave the
    // difference of the products plus this constant, which takes back the
    // inverted sign bits and the last row's negation.
    localparam logic [49:0] TREE_CONSTANT = 50'h1555559000000;

    function automatic logic [49:0] carry_save_sum(logic [49:0] x, logic [49:0] y, logic [49:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [49:0] carry_save_carry(logic [49:0] x, logic [49:0] y, logic [49:0] z);
        return {(x[48:0] & y[48:0]) | (x[48:0] & z[48:0]) | (y[48:0] & z[48:0]), 1'b0};
    endfunction

    // Radix-4 Booth digits of a factor, as {one, two, negative} each
    function automatic logic [38:0] booth_digits(logic [23:0] factor);
        logic [26:0] multiplier;
        logic [38:0] digits;

        multiplier = {2'b00, factor, 1'b0};
        for (int i = 0; i < 13; i++) begin
            digits[3 * i + 2] = multiplier[2 * i + 1] ^ multiplier[2 * i];
            digits[3 * i + 1] = (multiplier[2 * i + 2] & ~multiplier[2 * i + 1] & ~multiplier[2 * i])
                              | (~multiplier[2 * i + 2] & multiplier[2 * i + 1] & multiplier[2 * i]);
            digits[3 * i]     = multiplier[2 * i + 2];
        end
        return digits;
    endfunction

    // Radix-4 Booth rows of multiplicand * factor, or of its negation, from
    // the factor's digits. Row i also carries the negation bit of row i - 1
    // at bit 2i - 2.
    function automatic logic [649:0] booth_rows(logic [24:0] multiplicand, logic [38:0] digits, logic negate);
        logic [49:0] rows [13];
        logic        one, two, negative;
        logic [25:0] magnitude;
        logic [26:0] row;
        logic [649:0] packed_rows;

        for (int i = 0; i < 13; i++) begin
            rows[i] = 50'd0;
        end
        for (int i = 0; i < 13; i++) begin
            one       = digits[3 * i + 2];
            two       = digits[3 * i + 1];
            negative  = digits[3 * i] ^ negate;
            magnitude = ({26{one}} & {1'b0, multiplicand}) | ({26{two}} & {multiplicand, 1'b0});
            row       = {~negative, magnitude ^ {26{negative}}};
            rows[i]   = rows[i] | 50'(77'(row) << (2 * i));
            if (i < 12) begin
                rows[i + 1][2 * i] = negative;
            end
        end
        for (int i = 0; i < 13; i++) begin
            packed_rows[50 * i +: 50] = rows[i];
        end
        return packed_rows;
    endfunction

    // Exponent 255 counts as an ordinary exponent, so infinity orders above
    // every finite value. A zero exponent decides the order on its own.
    function automatic logic [24:0] shifted_significand(logic [31:0] x, logic shift);
        return shift ? {1'b1, x[22:0], 1'b0} : {2'b01, x[22:0]};
    endfunction

    // ORDER AGAINST ONE INCUMBENT

    // Both products lie in [2^46, 2^48), so exponents two apart decide
    // alone. Otherwise the side with the larger exponent sum gets its
    // incumbent significand doubled, and the tree compares the products.
    typedef struct packed {
        logic        less;
        logic        equal;
        logic        greater;
        logic        tie_wins;
        logic [24:0] left_multiplicand;
        logic [24:0] right_multiplicand;
    } order_t;

    // True when x + y + offset is zero modulo 2^10, without a carry chain
    function automatic logic sum_is_zero(logic [9:0] x, logic [9:0] y, logic [9:0] offset);
        logic [9:0] sum, carry;

        sum   = x ^ y ^ offset;
        carry = {(x[8:0] & y[8:0]) | (x[8:0] & offset[8:0]) | (y[8:0] & offset[8:0]), 1'b0};
        return (sum ^ carry) == {sum[8:0] | carry[8:0], 1'b0};
    endfunction

    function automatic order_t order_against(entry_t candidate, entry_t incumbent);
        logic [9:0]        term_sum, term_carry, partial_sum, partial_carry;
        logic signed [9:0] difference;
        logic              left_zero, right_zero;
        logic              plus_one, minus_one;
        order_t            order;

        // The exponent difference as sum and carry is two below the true one.
        partial_sum   = {2'b00, candidate.num[30:23]} ^ {2'b00, incumbent.den[30:23]} ^ {2'b11, ~incumbent.num[30:23]};
        partial_carry = {({1'b0, candidate.num[30:23]} & {1'b0, incumbent.den[30:23]})
                         | ({1'b0, candidate.num[30:23]} & {1'b1, ~incumbent.num[30:23]})
                         | ({1'b0, incumbent.den[30:23]} & {1'b1, ~incumbent.num[30:23]}), 1'b0};
        term_sum      = partial_sum ^ partial_carry ^ {2'b11, ~candidate.den[30:23]};
        term_carry    = {(partial_sum[8:0] & partial_carry[8:0]) | (partial_sum[8:0] & {1'b1, ~candidate.den[30:23]})
                         | (partial_carry[8:0] & {1'b1, ~candidate.den[30:23]}), 1'b0};
        difference    = $signed(term_sum + term_carry + 10'd2);
        plus_one      = sum_is_zero(term_sum, term_carry, 10'd1);
        minus_one     = sum_is_zero(term_sum, term_carry, 10'd3);
        left_zero     = (candidate.num[30:23] == 8'd0) | (incumbent.den[30:23] == 8'd0);
        right_zero    = (incumbent.num[30:23] == 8'd0) | (candidate.den[30:23] == 8'd0);

        order.less    = (left_zero & ~right_zero) | (~left_zero & ~right_zero & (difference < -10'sd1));
        order.equal   = left_zero & right_zero;
        order.greater = (~left_zero & right_zero) | (~left_zero & ~right_zero & (difference > 10'sd1));
        order.tie_wins = ~candidate.is_end & ~incumbent.is_end & (candidate.key < incumbent.key);
        order.left_multiplicand  = shifted_significand(incumbent.den, plus_one);
        order.right_multiplicand = shifted_significand(incumbent.num, minus_one);
        return order;
    endfunction

    // RUNNING WINNERS

    // A slot's new winner waits one cycle in the pending register before it
    // is written into best, so readers take the pending entry while its flag
    // is set.
    entry_t best [2];
    entry_t pending;
    logic   pending_for [2];
    entry_t current [2];
    logic   in_slot;

    assign current[0] = pending_for[0] ? pending : best[0];
    assign current[1] = pending_for[1] ? pending : best[1];

    // INPUT STAGE

    // The merge enters here as a candidate: the winner of the slot that the
    // next candidate would have taken, against the other slot's winner.
    logic   merge_load;
    logic   load_valid;
    logic   load_slot;
    entry_t load_entry;
    entry_t held;
    order_t order_held, order_fresh;

    logic   compare_valid;
    logic   compare_merge;
    logic   compare_slot;
    entry_t compare_entry;
    logic   candidate_wins;
    logic   take_fresh;

    // The selects are worked out a cycle ahead, one-hot over the two slots
    // and the pending entry, so that the multiplexers in front of the order
    // logic start from flops.
    logic held_slot;
    logic held_from_pending;
    logic held_from_best [2];
    logic merge_pick [2];
    logic merge_from_pending;
    logic merge_from_best [2];
    logic in_slot_next;
    logic held_slot_next;
    logic merge_pick_next [2];

    assign merge_load = merge_pick[0] | merge_pick[1];
    assign load_valid = in_valid | merge_load;
    assign load_slot  = ~clear & held_slot;
    assign load_entry = ({$bits(entry_t){merge_from_pending}} & pending)
                      | ({$bits(entry_t){merge_from_best[0]}} & best[0])
                      | ({$bits(entry_t){merge_from_best[1]}} & best[1])
                      | ({$bits(entry_t){~merge_load}} & {num, den, key, 1'b0});
    assign held       = clear ? END_ENTRY
                      : (({$bits(entry_t){held_from_pending}} & pending)
                         | ({$bits(entry_t){held_from_best[0]}} & best[0])
                         | ({$bits(entry_t){held_from_best[1]}} & best[1]));

    assign order_held  = order_against(load_entry, held);
    assign order_fresh = order_against(load_entry, compare_entry);

    logic        input_valid;
    logic        input_merge;
    logic        input_last;
    logic        input_slot;
    entry_t      input_entry;
    order_t      input_order;
    logic [38:0] input_num_digits;    // Booth digits of the candidate's significands,
    logic [38:0] input_den_digits;    // encoded here to keep stage A short

    assign in_slot_next       = clear ? in_valid : (in_slot ^ in_valid);
    assign held_slot_next     = input_last ? ~in_slot_next : in_slot_next;
    assign merge_pick_next[0] = input_last & ~in_slot_next;
    assign merge_pick_next[1] = input_last & in_slot_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_slot     <= 1'b0;
            held_slot   <= 1'b0;
            merge_pick  <= '{1'b0, 1'b0};
            input_valid <= 1'b0;
            input_merge <= 1'b0;
            input_last  <= 1'b0;
        end else begin
            in_slot     <= in_slot_next;
            held_slot   <= held_slot_next;
            merge_pick  <= merge_pick_next;
            input_valid <= load_valid;
            input_merge <= merge_load;
            input_last  <= last;
        end
    end

    always_ff @(posedge clk) begin
        input_slot       <= load_slot;
        input_entry      <= load_entry;
        input_order      <= take_fresh ? order_fresh : order_held;
        input_num_digits <= booth_digits({1'b1, load_entry.num[22:0]});
        input_den_digits <= booth_digits({1'b1, load_entry.den[22:0]});
    end

    // STAGE A PRODUCT DIFFERENCE

    // candidate num * incumbent den - incumbent num * candidate den, with
    // the doubling already in the multiplicands, as carry-save rows
    logic [49:0] tree_sum, tree_carry;

    always_comb begin
        logic [649:0] left_rows, right_rows;
        logic [49:0]  rows [27];
        logic [49:0]  level_a [18];
        logic [49:0]  level_b [12];
        logic [49:0]  level_c [8];
        logic [49:0]  level_d [6];
        logic [49:0]  level_e [4];
        logic [49:0]  level_f [3];

        left_rows  = booth_rows(input_order.left_multiplicand, input_num_digits, 1'b0);
        right_rows = booth_rows(input_order.right_multiplicand, input_den_digits, 1'b1);
        for (int i = 0; i < 13; i++) begin
            rows[2 * i]     = left_rows[50 * i +: 50];
            rows[2 * i + 1] = right_rows[50 * i +: 50];
        end
        rows[26] = TREE_CONSTANT;

        for (int i = 0; i < 9; i++) begin
            level_a[2 * i]     = carry_save_sum(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
            level_a[2 * i + 1] = carry_save_carry(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
        end
        for (int i = 0; i < 6; i++) begin
            level_b[2 * i]     = carry_save_sum(level_a[3 * i], level_a[3 * i + 1], level_a[3 * i + 2]);
            level_b[2 * i + 1] = carry_save_carry(level_a[3 * i], level_a[3 * i + 1], level_a[3 * i + 2]);
        end
        for (int i = 0; i < 4; i++) begin
            level_c[2 * i]     = carry_save_sum(level_b[3 * i], level_b[3 * i + 1], level_b[3 * i + 2]);
            level_c[2 * i + 1] = carry_save_carry(level_b[3 * i], level_b[3 * i + 1], level_b[3 * i + 2]);
        end
        for (int i = 0; i < 2; i++) begin
            level_d[2 * i]     = carry_save_sum(level_c[3 * i], level_c[3 * i + 1], level_c[3 * i + 2]);
            level_d[2 * i + 1] = carry_save_carry(level_c[3 * i], level_c[3 * i + 1], level_c[3 * i + 2]);
        end
        level_d[4] = level_c[6];
        level_d[5] = level_c[7];
        for (int i = 0; i < 2; i++) begin
            level_e[2 * i]     = carry_save_sum(level_d[3 * i], level_d[3 * i + 1], level_d[3 * i + 2]);
            level_e[2 * i + 1] = carry_save_carry(level_d[3 * i], level_d[3 * i + 1], level_d[3 * i + 2]);
        end
        level_f[0] = carry_save_sum(level_e[0], level_e[1], level_e[2]);
        level_f[1] = carry_save_carry(level_e[0], level_e[1], level_e[2]);
        level_f[2] = level_e[3];
        tree_sum   = carry_save_sum(level_f[0], level_f[1], level_f[2]);
        tree_carry = carry_save_carry(level_f[0], level_f[1], level_f[2]);
    end

    // STAGE A REGISTERS

    logic [49:0] compare_sum, compare_carry;
    logic        compare_less, compare_equal, compare_greater, compare_tie_wins;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_merge <= 1'b0;
        end else begin
            compare_valid <= input_valid;
            compare_merge <= input_merge;
        end
    end

    always_ff @(posedge clk) begin
        compare_slot     <= input_slot;
        compare_entry    <= input_entry;
        compare_sum      <= tree_sum;
        compare_carry    <= tree_carry;
        compare_less     <= input_order.less;
        compare_equal    <= input_order.equal;
        compare_greater  <= input_order.greater;
        compare_tie_wins <= input_order.tie_wins;
    end

    // STAGE B SIGN AND ZERO

    // The difference is below 2^49 in magnitude, so bit 49 is its sign. The
    // zero test compares sum bits with the carries a zero total would need.
    logic difference_negative;
    logic difference_zero;

    always_comb begin
        logic [49:0] group_generate, group_propagate;
        int          j;

        group_generate  = compare_sum & compare_carry;
        group_propagate = compare_sum ^ compare_carry;
        j = 0;
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < 50; i++) begin
                if (((i >> level) & 1) != 0) begin
                    j = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
                    group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[j]);
                    group_propagate[i] = group_propagate[i] & group_propagate[j];
                end
            end
        end
        difference_negative = compare_sum[49] ^ compare_carry[49] ^ group_generate[48];
    end

    assign difference_zero = ((compare_sum ^ compare_carry) ^ {compare_sum[48:0] | compare_carry[48:0], 1'b0}) == 50'd0;

    // STAGE B DECISION

    // The decision reaches only flops and the select of the input stage.
    // Every other use waits a cycle for the pending flags.
    logic ratio_less, ratio_equal;

    assign ratio_less  = compare_less
                       | (~compare_equal & ~compare_greater & difference_negative);
    assign ratio_equal = compare_equal
                       | (~compare_less & ~compare_greater & difference_zero);
    assign candidate_wins = ratio_less | (ratio_equal & compare_tie_wins);

    // The incumbent is the slot's winner after the decision now in stage B.
    logic write_allowed;
    logic fresh_allowed;

    assign write_allowed = compare_valid & ~compare_merge & ~clear;
    assign fresh_allowed = write_allowed & (compare_slot == load_slot);
    assign take_fresh    = fresh_allowed & candidate_wins;

    logic pending_next [2];
    logic held_pending_next;

    assign pending_next[0]   = write_allowed & candidate_wins & ~compare_slot;
    assign pending_next[1]   = write_allowed & candidate_wins & compare_slot;
    assign held_pending_next = held_slot_next ? pending_next[1] : pending_next[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_for        <= '{1'b0, 1'b0};
            held_from_pending  <= 1'b0;
            held_from_best     <= '{1'b1, 1'b0};
            merge_from_pending <= 1'b0;
            merge_from_best    <= '{1'b0, 1'b0};
        end else begin
            pending_for        <= pending_next;
            held_from_pending  <= held_pending_next;
            held_from_best     <= '{~held_slot_next & ~held_pending_next, held_slot_next & ~held_pending_next};
            merge_from_pending <= (merge_pick_next[0] & pending_next[0]) | (merge_pick_next[1] & pending_next[1]);
            merge_from_best    <= '{merge_pick_next[0] & ~pending_next[0], merge_pick_next[1] & ~pending_next[1]};
        end
    end

    always_ff @(posedge clk) begin
        pending <= compare_entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best[0] <= END_ENTRY;
            best[1] <= END_ENTRY;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (clear) begin
                    best[s] <= END_ENTRY;
                end else if (pending_for[s]) begin
                    best[s] <= pending;
                end
            end
        end
    end

    // RESULT

    // Both finalists are registered and the ports select between them, so
    // the decision loads one flop instead of every result bit. The ports
    // therefore have a multiplexer behind their flops, which their consumers
    // have slack for. END is reported with zero fields.
    entry_t result_challenger, result_incumbent;
    logic   result_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done              <= 1'b0;
            result_pick       <= 1'b0;
            result_challenger <= END_SHOWN;
            result_incumbent  <= END_SHOWN;
        end else begin
            done <= compare_merge;
            if (compare_merge) begin
                result_pick       <= candidate_wins;
                result_challenger <= compare_entry.is_end ? END_SHOWN : compare_entry;
                result_incumbent  <= current[compare_slot].is_end ? END_SHOWN : current[compare_slot];
            end
        end
    end

    assign {win_num, win_den, win_key, is_end} = result_pick ? result_challenger : result_incumbent;

endmodule
