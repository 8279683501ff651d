// Acquirer parameters

package uwd_pkg;

    // Carrier contexts, 6 to 12
    localparam int NUM_CARRIERS = 6;
    localparam int CARRIER_BITS = 4;
    localparam int CARRIER_INDEX_BITS = $clog2(NUM_CARRIERS);

    // Stream positions
    localparam int SYMBOL_SPAN = 2 * NUM_CARRIERS;
    localparam int POSITION_BITS = $clog2(SYMBOL_SPAN);

    // History layout
    localparam int HISTORY_MACROS = 4;
    localparam int HISTORY_WORDS = 512;
    localparam int HISTORY_ADDR_BITS = 9;
    localparam int SLOTS_PER_MACRO = (NUM_CARRIERS + HISTORY_MACROS - 1) / HISTORY_MACROS;
    localparam int HISTORY_SPAN = HISTORY_WORDS / SLOTS_PER_MACRO;
    localparam int HISTORY_DEPTH = (HISTORY_SPAN < 256) ? HISTORY_SPAN : 256;
    localparam int HISTORY_INDEX_BITS = $clog2(HISTORY_DEPTH);

    // Unique word and correlator
    localparam int UW_SYMBOLS = 33;
    localparam int NUM_TAPS = 32;
    localparam int DELAY_STAGES = 62 * NUM_CARRIERS + 1;
    localparam int REFILL_SAMPLES = 64 * NUM_CARRIERS + 1;
    localparam int REFILL_BITS = $clog2(REFILL_SAMPLES);

    // Datapath widths
    localparam int SAMPLE_WIDTH = 8;
    localparam int PRODUCT_WIDTH = 6;
    localparam int TAP_WIDTH = 2 * PRODUCT_WIDTH;
    localparam int CORR_WIDTH = 11;
    localparam int POWER_WIDTH = 16;
    localparam int METRIC_WIDTH = 21;
    localparam int PRODUCT_LIMIT = 31;

    // Detection rules
    localparam int HOLDOFF_SAMPLES = 65;
    localparam int MAX_OUTSTANDING = 2;

    // Plan memory
    localparam int PLAN_WORDS = 256;

    // Sample context carried down the pipeline
    typedef struct packed {
        logic [CARRIER_BITS-1:0] carrier;
        logic [15:0]             sym_count;
        logic                    phase;
        logic [15:0]             word;
        logic                    refilled;
    } sample_info_t;

endpackage
