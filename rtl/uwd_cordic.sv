// Pipelined CORDIC

module uwd_cordic
#(
    parameter int TAG_WIDTH = 6
) (
    input  logic                        clk,
    input  logic                        rst_core_n,

    input  logic                        in_valid,
    input  logic                        in_rotate,
    input  logic [TAG_WIDTH-1:0]        in_tag,
    input  logic signed [23:0]          in_x,
    input  logic signed [23:0]          in_y,
    input  logic [15:0]                 in_angle,

    output logic                        out_valid,
    output logic                        out_rotate,
    output logic [TAG_WIDTH-1:0]        out_tag,
    output logic signed [23:0]          out_x,
    output logic signed [23:0]          out_y,
    output logic [15:0]                 out_angle
);

    localparam int STAGES = 16;

    function automatic logic [15:0] arctangent(input int stage);
        case (stage)
            0: arctangent = 16'd8192;
            1: arctangent = 16'd4836;
            2: arctangent = 16'd2555;
            3: arctangent = 16'd1297;
            4: arctangent = 16'd651;
            5: arctangent = 16'd326;
            6: arctangent = 16'd163;
            7: arctangent = 16'd81;
            8: arctangent = 16'd41;
            9: arctangent = 16'd20;
            10: arctangent = 16'd10;
            11: arctangent = 16'd5;
            12: arctangent = 16'd3;
            13: arctangent = 16'd1;
            14: arctangent = 16'd1;
            default: arctangent = 16'd0;
        endcase
    endfunction

    logic                       valid  [STAGES+1];
    logic                       rotate [STAGES+1];
    logic                       zero   [STAGES+1];
    logic [TAG_WIDTH-1:0]       tag    [STAGES+1];
    logic signed [23:0]         x      [STAGES+1];
    logic signed [23:0]         y      [STAGES+1];
    logic [15:0]                z      [STAGES+1];

    logic                       input_negate;
    logic                       angle_far;

    // Fold the input into the right half plane
    assign angle_far = in_angle[15] ^ in_angle[14];
    assign input_negate = in_rotate ? angle_far : in_x[23];

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            valid[0] <= 1'b0;
        end else begin
            valid[0] <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        rotate[0] <= in_rotate;
        tag[0] <= in_tag;
        zero[0] <= (in_x == 24'sd0) && (in_y == 24'sd0);
        x[0] <= input_negate ? -in_x : in_x;
        y[0] <= input_negate ? -in_y : in_y;
        if (in_rotate) begin
            z[0] <= {in_angle[15] ^ angle_far, in_angle[14:0]};
        end else begin
            z[0] <= {input_negate, 15'd0};
        end
    end

    // Run one micro-rotation per stage
    // Fold each add or subtract into one adder with a conditional inversion and carry-in, rather
    // than two adders behind a mux.
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
        logic clockwise;
        logic signed [23:0] x_shift;
        logic signed [23:0] y_shift;
        logic [23:0] x_term;
        logic [23:0] y_term;
        logic [15:0] z_term;

        localparam logic [15:0] ANGLE_STEP = arctangent(i);

        assign clockwise = rotate[i] ? z[i][15] : ~y[i][23];
        assign x_shift = x[i] >>> i;
        assign y_shift = y[i] >>> i;
        assign x_term = y_shift ^ {24{!clockwise}};
        assign y_term = x_shift ^ {24{clockwise}};
        assign z_term = ANGLE_STEP ^ {16{!clockwise}};

        always_ff @(posedge clk or negedge rst_core_n) begin
            if (!rst_core_n) begin
                valid[i+1] <= 1'b0;
            end else begin
                valid[i+1] <= valid[i];
            end
        end

        always_ff @(posedge clk) begin
            rotate[i+1] <= rotate[i];
            tag[i+1] <= tag[i];
            zero[i+1] <= zero[i];
            x[i+1] <= x[i] + x_term + 24'(!clockwise);
            y[i+1] <= y[i] + y_term + 24'(clockwise);
            z[i+1] <= z[i] + z_term + 16'(!clockwise);
        end
    end

    // Return angle zero for a zero vector, which the iterations alone would not give.
    assign out_valid = valid[STAGES];
    assign out_rotate = rotate[STAGES];
    assign out_tag = tag[STAGES];
    assign out_x = x[STAGES];
    assign out_y = y[STAGES];
    assign out_angle = (zero[STAGES] && !rotate[STAGES]) ? 16'd0 : z[STAGES];

endmodule
