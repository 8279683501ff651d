// Hsiao (32,26) encoder

module uwd_hsiao_enc (
    input  logic [25:0] data,
    output logic [31:0] codeword
);

    // Data bits covered by each check row
    localparam logic [6*26-1:0] ROW_MASK = {
        26'h3EED348,
        26'h3DDAAA4,
        26'h3BB6592,
        26'h3771C71,
        26'h2F0FC0F,
        26'h1F003FF
    };

    logic [5:0] check;

    // Form check bits
    always_comb begin
        for (int r = 0; r < 6; r++) begin
            check[r] = ^(data & ROW_MASK[r*26 +: 26]);
        end
    end

    assign codeword = {check, data};

endmodule
