// Descriptor output queue

module uwd_output_queue (
    input  logic                        clk,
    input  logic                        rst_core_n,
    input  logic                        rst_axi_n,
    input  logic                        rst_core_early_n,

    input  logic                        desc_push_valid,
    input  logic [63:0]                 desc_push_data,
    output logic                        desc_push_ready,

    output logic                        desc_valid,
    input  logic                        desc_ready,
    output logic [63:0]                 desc_data,

    output logic                        outq_sram_req,
    output logic                        outq_sram_we,
    output logic [7:0]                  outq_sram_addr,
    output logic [31:0]                 outq_sram_wdata,
    input  logic [31:0]                 outq_sram_rdata,
    input  logic                        outq_sram_rvalid,

    input  logic                        outq_req,
    input  logic [7:0]                  outq_addr,
    output logic                        outq_ack,
    output logic [31:0]                 outq_rdata,

    input  logic                        cmd_clear_tgl,
    output logic [7:0]                  queue_level,
    output logic [15:0]                 queue_full_count,
    output logic                        evt_qfull
);

    localparam logic [7:0] CAPACITY = 8'd128;
    localparam logic [1:0] STAGE_SLOTS = 2'd3;

    localparam logic [1:0] KIND_NONE = 2'd0;
    localparam logic [1:0] KIND_LOW = 2'd1;
    localparam logic [1:0] KIND_HIGH = 2'd2;
    localparam logic [1:0] KIND_WINDOW = 2'd3;

    logic               queue_full;
    logic               push_accept;
    logic               pop;
    logic [7:0]         push_count;
    logic [7:0]         pop_count;

    logic               write_low_pending;
    logic               write_high_pending;
    logic [6:0]         write_slot;
    logic [63:0]        write_buffer;
    logic [6:0]         push_slot;

    logic [7:0]         unread_count;
    logic [6:0]         read_slot;
    logic [6:0]         high_slot;
    logic               read_high_pending;
    logic [1:0]         reads_in_flight;
    logic [1:0]         staged_count;
    logic [1:0]         kind [3];

    logic               window_busy;
    logic               window_start;

    logic               select_write;
    logic               select_window;
    logic               select_low;
    logic               select_high;
    logic [1:0]         issue_kind;

    logic [31:0]        low_word;
    logic               return_low;
    logic               return_high;
    logic               return_window;

    logic               bypass;
    logic               arrive_valid;
    logic [63:0]        arrive_data;

    logic [63:0]        skid_data [2];
    logic               skid_head;
    logic [1:0]         skid_count;
    logic               output_free;
    logic               load_from_skid;
    logic               load_from_arrival;
    logic               arrival_to_skid;

    logic               clear_seen;
    logic               clear_pulse;
    logic               full_counted;
    logic               full_event;

    // Accept and drain descriptors
    assign queue_full = (queue_level == CAPACITY);
    assign desc_push_ready = !queue_full && !write_low_pending;
    assign push_accept = desc_push_valid && desc_push_ready;
    assign pop = desc_valid && desc_ready;

    // Count pushes and pops apart
    // desc_ready arrives late from the lanes, so a pop only enables its own counter and the
    // level is formed from the two registers.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            push_count <= 8'd0;
        end else if (push_accept) begin
            push_count <= push_count + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pop_count <= 8'd0;
        end else if (pop) begin
            pop_count <= pop_count + 8'd1;
        end
    end

    assign queue_level = push_count - pop_count;

    // Hold the pushed descriptor for its two word writes
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_low_pending <= 1'b0;
            write_high_pending <= 1'b0;
            push_slot <= 7'd0;
        end else begin
            if (push_accept) begin
                write_low_pending <= 1'b1;
                write_high_pending <= 1'b1;
                push_slot <= push_slot + 7'd1;
            end else if (write_low_pending) begin
                write_low_pending <= 1'b0;
            end else if (write_high_pending) begin
                write_high_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push_accept) begin
            write_buffer <= desc_push_data;
            write_slot <= push_slot;
        end
    end

    // Arbitrate the macro port
    // Give writes the port first, so that a slot is written before its prefetch read is issued.
    assign window_start = outq_req && !outq_ack && !window_busy;
    assign select_write = write_low_pending || write_high_pending;
    assign select_window = !select_write && window_start;
    assign select_high = !select_write && !select_window && read_high_pending;
    assign select_low = !select_write && !select_window && !read_high_pending
                        && (unread_count != 8'd0)
                        && ({1'b0, reads_in_flight} + {1'b0, staged_count} < {1'b0, STAGE_SLOTS});

    always_comb begin
        outq_sram_addr = outq_addr;
        outq_sram_wdata = write_buffer[31:0];
        if (select_write) begin
            outq_sram_addr = {write_slot, !write_low_pending};
            outq_sram_wdata = write_low_pending ? write_buffer[31:0] : write_buffer[63:32];
        end else if (select_high) begin
            outq_sram_addr = {high_slot, 1'b1};
        end else if (select_low) begin
            outq_sram_addr = {read_slot, 1'b0};
        end
    end

    // Gate writes in the cycle the core reset takes effect
    assign outq_sram_we = select_write && rst_core_early_n;
    assign outq_sram_req = outq_sram_we || select_window || select_low || select_high;

    // Track reads in flight by kind
    always_comb begin
        issue_kind = KIND_NONE;
        if (select_window) begin
            issue_kind = KIND_WINDOW;
        end else if (select_low) begin
            issue_kind = KIND_LOW;
        end else if (select_high) begin
            issue_kind = KIND_HIGH;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            kind[0] <= KIND_NONE;
            kind[1] <= KIND_NONE;
            kind[2] <= KIND_NONE;
        end else begin
            kind[0] <= issue_kind;
            kind[1] <= kind[0];
            kind[2] <= kind[1];
        end
    end

    assign return_low = outq_sram_rvalid && (kind[2] == KIND_LOW);
    assign return_high = outq_sram_rvalid && (kind[2] == KIND_HIGH);
    assign return_window = outq_sram_rvalid && (kind[2] == KIND_WINDOW);

    // Step the prefetch reader
    // Count the slot of a push into an empty queue as read, because that descriptor goes straight
    // to the output stage.
    assign bypass = push_accept && (unread_count == 8'd0) && (reads_in_flight == 2'd0)
                    && (staged_count < STAGE_SLOTS);

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            unread_count <= 8'd0;
            read_slot <= 7'd0;
            read_high_pending <= 1'b0;
            reads_in_flight <= 2'd0;
        end else begin
            if (push_accept && !bypass && !select_low) begin
                unread_count <= unread_count + 8'd1;
            end else if (select_low && !(push_accept && !bypass)) begin
                unread_count <= unread_count - 8'd1;
            end

            if (select_low || bypass) begin
                read_slot <= read_slot + 7'd1;
            end

            if (select_low) begin
                read_high_pending <= 1'b1;
            end else if (select_high) begin
                read_high_pending <= 1'b0;
            end

            if (select_low && !return_high) begin
                reads_in_flight <= reads_in_flight + 2'd1;
            end else if (return_high && !select_low) begin
                reads_in_flight <= reads_in_flight - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (select_low) begin
            high_slot <= read_slot;
        end

        if (return_low) begin
            low_word <= outq_sram_rdata;
        end
    end

    // Stage descriptors toward the lanes
    assign arrive_valid = bypass || return_high;
    assign arrive_data = bypass ? desc_push_data : {outq_sram_rdata, low_word};
    assign output_free = !desc_valid || desc_ready;
    assign load_from_skid = output_free && (skid_count != 2'd0);
    assign load_from_arrival = output_free && (skid_count == 2'd0) && arrive_valid;
    assign arrival_to_skid = arrive_valid && !load_from_arrival;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            desc_valid <= 1'b0;
            skid_head <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (load_from_skid || load_from_arrival) begin
                desc_valid <= 1'b1;
            end else if (desc_ready) begin
                desc_valid <= 1'b0;
            end

            if (load_from_skid) begin
                skid_head <= !skid_head;
            end

            if (arrival_to_skid && !load_from_skid) begin
                skid_count <= skid_count + 2'd1;
            end else if (load_from_skid && !arrival_to_skid) begin
                skid_count <= skid_count - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_from_skid) begin
            desc_data <= skid_data[skid_head];
        end else if (load_from_arrival) begin
            desc_data <= arrive_data;
        end

        if (arrival_to_skid) begin
            skid_data[skid_head ^ (skid_count == 2'd1)] <= arrive_data;
        end
    end

    assign staged_count = skid_count + {1'b0, desc_valid};

    // Serve the register window
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            window_busy <= 1'b0;
            outq_ack <= 1'b0;
            outq_rdata <= 32'd0;
        end else begin
            if (select_window) begin
                window_busy <= 1'b1;
            end else if (return_window) begin
                window_busy <= 1'b0;
            end

            if (return_window) begin
                outq_ack <= 1'b1;
                outq_rdata <= outq_sram_rdata;
            end else if (!outq_req) begin
                outq_ack <= 1'b0;
            end
        end
    end

    // Count descriptors that met a full queue
    always_ff @(posedge clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= cmd_clear_tgl;
        end
    end

    assign clear_pulse = clear_seen ^ cmd_clear_tgl;
    assign full_event = desc_push_valid && queue_full && !full_counted;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            full_counted <= 1'b0;
            queue_full_count <= 16'd0;
            evt_qfull <= 1'b0;
        end else begin
            if (push_accept) begin
                full_counted <= 1'b0;
            end else if (full_event) begin
                full_counted <= 1'b1;
            end

            if (clear_pulse) begin
                queue_full_count <= 16'd0;
            end else if (full_event && (queue_full_count != 16'hFFFF)) begin
                queue_full_count <= queue_full_count + 16'd1;
            end

            evt_qfull <= full_event;
        end
    end

endmodule
