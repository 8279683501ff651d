// Hsiao (32,26) decoder

module uwd_hsiao_dec (
    input  logic [31:0] codeword,
    output logic [25:0] data,
    output logic        single_error,
    output logic        double_error,
    output logic [4:0]  error_bit
);

    // Row set of each data column
    localparam logic [26*6-1:0] COLUMN = {
        6'h3E, 6'h3D, 6'h3B, 6'h37, 6'h2F, 6'h1F,
        6'h38, 6'h34, 6'h2C, 6'h1C, 6'h32, 6'h2A, 6'h1A,
        6'h26, 6'h16, 6'h0E, 6'h31, 6'h29, 6'h19, 6'h25,
        6'h15, 6'h0D, 6'h23, 6'h13, 6'h0B, 6'h07
    };

    logic [5:0]  syndrome;
    logic [25:0] data_hit;
    logic [5:0]  check_hit;

    // Form syndrome
    always_comb begin
        syndrome = codeword[31:26];
        for (int d = 0; d < 26; d++) begin
            syndrome = syndrome ^ (COLUMN[d*6 +: 6] & {6{codeword[d]}});
        end
    end

    // Match syndrome against columns
    always_comb begin
        for (int d = 0; d < 26; d++) begin
            data_hit[d] = (syndrome == COLUMN[d*6 +: 6]);
        end
        for (int r = 0; r < 6; r++) begin
            check_hit[r] = (syndrome == 6'(1 << r));
        end
    end

    // Every column has odd weight, so syndrome parity separates single from double errors.
    assign single_error = ^syndrome;
    assign double_error = (syndrome != 6'd0) && !(^syndrome);

    // Correct data bit
    assign data = codeword[25:0] ^ data_hit;

    // Encode error position
    always_comb begin
        error_bit = 5'd0;
        for (int d = 0; d < 26; d++) begin
            if (data_hit[d]) begin
                error_bit = error_bit | 5'(d);
            end
        end
        for (int r = 0; r < 6; r++) begin
            if (check_hit[r]) begin
                error_bit = error_bit | 5'(26 + r);
            end
        end
    end

endmodule
