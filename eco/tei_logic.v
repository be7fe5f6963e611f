// Next-state logic that release 1.1 adds to release 1.0's netlist, in terms of its registers and ports.
module tei_logic (
    // APB, pclk domain
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:2] paddr,
    input  wire        pwdata_11,
    input  wire        pready,
    input  wire        pslverr,
    input  wire        config_valid,
    input  wire        hold,               // CTRL.MARK_ERRORS held in pclk
    input  wire        prdata_11_next_old, // release 1.0's next apb_prdata[11]
    output wire        hold_next,
    output wire        prdata_11_next,

    // configuration crossing, dec_clk domain
    input  wire        decoder_ready,
    input  wire        apb_ready_sync,
    input  wire        toggle_sync,
    input  wire        toggle_last,
    input  wire        hold_second,
    input  wire        capture,
    input  wire        written,
    output wire        capture_next,
    output wire        written_next,

    // output stage, dec_clk domain
    input  wire        run,
    input  wire        producing,
    input  wire [2:0]  ready_count,
    input  wire        error_flag_next,
    input  wire        mark_flag,
    input  wire        ts_valid,
    input  wire        ts_ready,
    input  wire [1:0]  buffer_count,
    input  wire        ts_start,
    input  wire        ts_data_7_next_old, // release 1.0's next ts_data[7]
    output wire        mark_flag_next,
    output wire        ts_data_7_next
);

    // CTRL WRITE AND READ
    wire write = psel & penable & pready & pwrite & ~pslverr;
    wire ctrl = paddr == 10'h000;
    wire sync_cfg = paddr == 10'h001;
    wire setup = psel & ~(penable & pready);
    wire mark_read = config_valid & hold;

    assign hold_next = (write & ctrl) ? pwdata_11 : ((write & sync_cfg) ? mark_read : hold);
    assign prdata_11_next = prdata_11_next_old | (setup & ~pwrite & ctrl & mark_read);

    // CAPTURE AND WRITE IN DEC_CLK
    wire detected = decoder_ready & apb_ready_sync & (toggle_sync ^ toggle_last);
    wire received = hold_second & apb_ready_sync;

    assign capture_next = detected ? hold : capture;
    assign written_next = received ? capture : written;

    // PACKET FLAG AND TRANSPORT ERROR INDICATOR
    // Release 1.0's next error flag is 0 without run and takes the slot's
    // flag at a packet start, so it serves as both here.
    wire start_packet = ~producing & (ready_count != 3'd0);
    wire pop = (~ts_valid | ts_ready) & (buffer_count != 2'd0);

    assign mark_flag_next = start_packet ? (written & error_flag_next) : (run & mark_flag);
    assign ts_data_7_next = ts_data_7_next_old | (run & pop & mark_flag & ts_start);

endmodule
