// =============================================================================
// cranefly_fec.sv : Cranefly-FEC decoder slice, top level
// =============================================================================

module cranefly_fec
    import cranefly_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // LLR stream
    input  logic [31:0]  llr_data,
    input  logic         llr_valid,
    input  logic         llr_last,
    output logic         llr_ready,

    // Decision stream
    output logic [31:0]  dec_data,
    output logic         dec_valid,
    output logic         dec_last,
    input  logic         dec_ready,

    // Framer bus
    input  logic [511:0] fbus_in_data,
    input  logic         fbus_in_valid,
    output logic [511:0] fbus_out_data,
    output logic         fbus_out_valid,

    // AHB-Lite
    input  logic         hsel,
    input  logic [7:0]   haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    // Scan
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [71:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [71:0]  scan_out
);

    // =========================================================================
    // Core reset
    // =========================================================================

    logic core_reset_n;

    sync_bit u_reset_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_reset_n)
    );

    // =========================================================================
    // LLR input
    // =========================================================================

    logic [1:0]       buffer_full;
    logic [3:0]       llr_write_enable;
    logic [7:0]       llr_write_address;
    logic [31:0]      llr_write_data;
    logic             frame_complete;
    logic             complete_buffer;
    logic [15:0]      llr_errors;
    logic [3:0]       llr_read_enable;
    logic [7:0]       llr_read_address;
    logic [3:0][31:0] llr_read_data;

    llr_writer u_llr_writer (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .llr_data        (llr_data),
        .llr_valid       (llr_valid),
        .llr_last        (llr_last),
        .llr_ready       (llr_ready),
        .buffer_full     (buffer_full),
        .write_enable    (llr_write_enable),
        .write_address   (llr_write_address),
        .write_data      (llr_write_data),
        .frame_complete  (frame_complete),
        .complete_buffer (complete_buffer),
        .llr_errors      (llr_errors)
    );

    // Buffer b is made of memories 2b (variable groups 0 to 255) and 2b + 1
    llr_buffer_ram u_llr_ram_0 (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .write_enable  (llr_write_enable[0]),
        .write_address (llr_write_address),
        .write_data    (llr_write_data),
        .read_enable   (llr_read_enable[0]),
        .read_address  (llr_read_address),
        .read_data     (llr_read_data[0])
    );

    llr_buffer_ram u_llr_ram_1 (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .write_enable  (llr_write_enable[1]),
        .write_address (llr_write_address),
        .write_data    (llr_write_data),
        .read_enable   (llr_read_enable[1]),
        .read_address  (llr_read_address),
        .read_data     (llr_read_data[1])
    );

    llr_buffer_ram u_llr_ram_2 (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .write_enable  (llr_write_enable[2]),
        .write_address (llr_write_address),
        .write_data    (llr_write_data),
        .read_enable   (llr_read_enable[2]),
        .read_address  (llr_read_address),
        .read_data     (llr_read_data[2])
    );

    llr_buffer_ram u_llr_ram_3 (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .write_enable  (llr_write_enable[3]),
        .write_address (llr_write_address),
        .write_data    (llr_write_data),
        .read_enable   (llr_read_enable[3]),
        .read_address  (llr_read_address),
        .read_data     (llr_read_data[3])
    );

    // =========================================================================
    // Frame control and schedule
    // =========================================================================

    logic           schedule_free;
    logic           frame_start;
    logic [3:0]     frame_iterations;
    logic           frame_buffer;
    logic [3:0]     core_iterations;
    logic           check_done;
    logic           check_slot;
    logic           stream_done;
    logic           stream_slot;
    logic           entry_valid;
    logic           entry_first;
    logic           entry_first_iteration;
    logic           entry_final;
    logic           entry_release;
    logic           entry_buffer;
    section_entry_t entry;

    frame_control u_frame_control (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .frame_complete   (frame_complete),
        .complete_buffer  (complete_buffer),
        .buffer_full      (buffer_full),
        .schedule_free    (schedule_free),
        .release_valid    (entry_release),
        .release_buffer   (entry_buffer),
        .iterations       (core_iterations),
        .frame_start      (frame_start),
        .frame_iterations (frame_iterations),
        .frame_buffer     (frame_buffer),
        .check_done       (check_done),
        .check_slot       (check_slot),
        .stream_done      (stream_done),
        .stream_slot      (stream_slot)
    );

    schedule u_schedule (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .scan_en               (scan_en),
        .frame_start           (frame_start),
        .frame_iterations      (frame_iterations),
        .frame_buffer          (frame_buffer),
        .schedule_free         (schedule_free),
        .entry_valid           (entry_valid),
        .entry_first           (entry_first),
        .entry_first_iteration (entry_first_iteration),
        .entry_final           (entry_final),
        .entry_release         (entry_release),
        .entry_buffer          (entry_buffer),
        .entry                 (entry)
    );

    // =========================================================================
    // Feeders
    // =========================================================================

    logic [2:0]            extrinsic_read_enable;
    logic [6:0]            extrinsic_read_address;
    logic [2:0][63:0]      extrinsic_read_data;
    logic                  partner_read;
    logic                  partner_half;
    logic [TILES-1:0]      tile_in_valid;
    logic [TILES-1:0]      tile_in_first;
    logic [TILES-1:0][3:0] tile_in_message;

    feeder u_feeder (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .scan_en                (scan_en),
        .entry_valid            (entry_valid),
        .entry_first            (entry_first),
        .entry_first_iteration  (entry_first_iteration),
        .entry_buffer           (entry_buffer),
        .entry                  (entry),
        .llr_read_enable        (llr_read_enable),
        .llr_read_address       (llr_read_address),
        .llr_read_data          (llr_read_data),
        .extrinsic_read_enable  (extrinsic_read_enable),
        .extrinsic_read_address (extrinsic_read_address),
        .extrinsic_read_data    (extrinsic_read_data),
        .partner_read           (partner_read),
        .partner_half           (partner_half),
        .tile_valid             (tile_in_valid),
        .tile_first             (tile_in_first),
        .tile_message           (tile_in_message)
    );

    // =========================================================================
    // Check tiles
    // =========================================================================

    // Tiles 0 to 3 form the north row and tiles 4 to 7 the south row
    logic [TILES-1:0]      tile_out_valid;
    logic [TILES-1:0]      tile_out_first;
    logic [TILES-1:0][3:0] tile_extrinsic_a;
    logic [TILES-1:0][3:0] tile_extrinsic_b;
    logic [TILES-1:0]      tile_decision_a;
    logic [TILES-1:0]      tile_decision_b;

    check_tile u_tile_0 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[0]),
        .in_first        (tile_in_first[0]),
        .in_message      (tile_in_message[0]),
        .out_valid       (tile_out_valid[0]),
        .out_first       (tile_out_first[0]),
        .out_extrinsic_a (tile_extrinsic_a[0]),
        .out_extrinsic_b (tile_extrinsic_b[0]),
        .out_decision_a  (tile_decision_a[0]),
        .out_decision_b  (tile_decision_b[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0])
    );

    check_tile u_tile_1 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[1]),
        .in_first        (tile_in_first[1]),
        .in_message      (tile_in_message[1]),
        .out_valid       (tile_out_valid[1]),
        .out_first       (tile_out_first[1]),
        .out_extrinsic_a (tile_extrinsic_a[1]),
        .out_extrinsic_b (tile_extrinsic_b[1]),
        .out_decision_a  (tile_decision_a[1]),
        .out_decision_b  (tile_decision_b[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8])
    );

    check_tile u_tile_2 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[2]),
        .in_first        (tile_in_first[2]),
        .in_message      (tile_in_message[2]),
        .out_valid       (tile_out_valid[2]),
        .out_first       (tile_out_first[2]),
        .out_extrinsic_a (tile_extrinsic_a[2]),
        .out_extrinsic_b (tile_extrinsic_b[2]),
        .out_decision_a  (tile_decision_a[2]),
        .out_decision_b  (tile_decision_b[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16])
    );

    check_tile u_tile_3 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[3]),
        .in_first        (tile_in_first[3]),
        .in_message      (tile_in_message[3]),
        .out_valid       (tile_out_valid[3]),
        .out_first       (tile_out_first[3]),
        .out_extrinsic_a (tile_extrinsic_a[3]),
        .out_extrinsic_b (tile_extrinsic_b[3]),
        .out_decision_a  (tile_decision_a[3]),
        .out_decision_b  (tile_decision_b[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24])
    );

    check_tile u_tile_4 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[4]),
        .in_first        (tile_in_first[4]),
        .in_message      (tile_in_message[4]),
        .out_valid       (tile_out_valid[4]),
        .out_first       (tile_out_first[4]),
        .out_extrinsic_a (tile_extrinsic_a[4]),
        .out_extrinsic_b (tile_extrinsic_b[4]),
        .out_decision_a  (tile_decision_a[4]),
        .out_decision_b  (tile_decision_b[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[39:32]),
        .scan_out        (scan_out[39:32])
    );

    check_tile u_tile_5 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[5]),
        .in_first        (tile_in_first[5]),
        .in_message      (tile_in_message[5]),
        .out_valid       (tile_out_valid[5]),
        .out_first       (tile_out_first[5]),
        .out_extrinsic_a (tile_extrinsic_a[5]),
        .out_extrinsic_b (tile_extrinsic_b[5]),
        .out_decision_a  (tile_decision_a[5]),
        .out_decision_b  (tile_decision_b[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[47:40]),
        .scan_out        (scan_out[47:40])
    );

    check_tile u_tile_6 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[6]),
        .in_first        (tile_in_first[6]),
        .in_message      (tile_in_message[6]),
        .out_valid       (tile_out_valid[6]),
        .out_first       (tile_out_first[6]),
        .out_extrinsic_a (tile_extrinsic_a[6]),
        .out_extrinsic_b (tile_extrinsic_b[6]),
        .out_decision_a  (tile_decision_a[6]),
        .out_decision_b  (tile_decision_b[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[55:48]),
        .scan_out        (scan_out[55:48])
    );

    check_tile u_tile_7 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .in_valid        (tile_in_valid[7]),
        .in_first        (tile_in_first[7]),
        .in_message      (tile_in_message[7]),
        .out_valid       (tile_out_valid[7]),
        .out_first       (tile_out_first[7]),
        .out_extrinsic_a (tile_extrinsic_a[7]),
        .out_extrinsic_b (tile_extrinsic_b[7]),
        .out_decision_a  (tile_decision_a[7]),
        .out_decision_b  (tile_decision_b[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[63:56]),
        .scan_out        (scan_out[63:56])
    );

    // Top-level chains are stitched in the layout
    assign scan_out[71:64] = 8'h0;

    // =========================================================================
    // Write-back and extrinsic store
    // =========================================================================

    logic [2:0]       bank_write_enable;
    logic [2:0][6:0]  bank_write_address;
    logic [2:0]       bank_write_half;
    logic [2:0][31:0] bank_write_data;
    logic             decision_valid;
    logic [7:0]       decision_byte;

    write_back u_write_back (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .entry_valid        (entry_valid),
        .entry_first        (entry_first),
        .entry_final        (entry_final),
        .entry              (entry),
        .partner_read       (partner_read),
        .partner_half       (partner_half),
        .tile_valid         (tile_out_valid),
        .tile_first         (tile_out_first),
        .tile_extrinsic_a   (tile_extrinsic_a),
        .tile_extrinsic_b   (tile_extrinsic_b),
        .tile_decision_a    (tile_decision_a),
        .tile_decision_b    (tile_decision_b),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_half    (bank_write_half),
        .bank_write_data    (bank_write_data),
        .decision_valid     (decision_valid),
        .decision_byte      (decision_byte)
    );

    extrinsic_bank u_extrinsic_bank_0 (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .read_enable   (extrinsic_read_enable[0]),
        .read_address  (extrinsic_read_address),
        .read_data     (extrinsic_read_data[0]),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[0]),
        .write_half    (bank_write_half[0]),
        .write_data    (bank_write_data[0])
    );

    extrinsic_bank u_extrinsic_bank_1 (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .read_enable   (extrinsic_read_enable[1]),
        .read_address  (extrinsic_read_address),
        .read_data     (extrinsic_read_data[1]),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[1]),
        .write_half    (bank_write_half[1]),
        .write_data    (bank_write_data[1])
    );

    extrinsic_bank u_extrinsic_bank_2 (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .read_enable   (extrinsic_read_enable[2]),
        .read_address  (extrinsic_read_address),
        .read_data     (extrinsic_read_data[2]),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[2]),
        .write_half    (bank_write_half[2]),
        .write_data    (bank_write_data[2])
    );

    // =========================================================================
    // Decisions
    // =========================================================================

    logic        store_write_request;
    logic [6:0]  store_write_address;
    logic [63:0] store_write_data;
    logic        frame_written;
    logic        written_slot;
    logic        check_request;
    logic [6:0]  check_address;
    logic        check_grant;
    logic        stream_request;
    logic [6:0]  stream_address;
    logic        stream_grant;
    logic [63:0] store_read_data;
    status_t     core_status;

    decision_packer u_decision_packer (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .decision_valid (decision_valid),
        .decision_byte  (decision_byte),
        .write_request  (store_write_request),
        .write_address  (store_write_address),
        .write_data     (store_write_data),
        .frame_written  (frame_written),
        .written_slot   (written_slot)
    );

    decision_ram u_decision_ram (
        .clk            (clk),
        .write_request  (store_write_request),
        .write_address  (store_write_address),
        .write_data     (store_write_data),
        .check_request  (check_request),
        .check_address  (check_address),
        .check_grant    (check_grant),
        .stream_request (stream_request),
        .stream_address (stream_address),
        .stream_grant   (stream_grant),
        .read_data      (store_read_data)
    );

    syndrome_check u_syndrome_check (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .frame_written (frame_written),
        .written_slot  (written_slot),
        .check_request (check_request),
        .check_address (check_address),
        .check_grant   (check_grant),
        .read_data     (store_read_data),
        .check_done    (check_done),
        .check_slot    (check_slot),
        .last_fails    (core_status.last_fails),
        .checked       (core_status.checked),
        .frame_count   (core_status.frame_count),
        .fail_count    (core_status.fail_count)
    );

    assign core_status.llr_errors = llr_errors;

    output_streamer u_output_streamer (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .frame_written  (frame_written),
        .written_slot   (written_slot),
        .stream_request (stream_request),
        .stream_address (stream_address),
        .stream_grant   (stream_grant),
        .read_data      (store_read_data),
        .stream_done    (stream_done),
        .stream_slot    (stream_slot),
        .dec_data       (dec_data),
        .dec_valid      (dec_valid),
        .dec_last       (dec_last),
        .dec_ready      (dec_ready)
    );

    // =========================================================================
    // Registers and crossings
    // =========================================================================

    logic [3:0] fabric_iterations;
    status_t    fabric_status;

    ahb_registers u_ahb_registers (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .iterations (fabric_iterations),
        .status     (fabric_status)
    );

    control_crossing u_control_crossing (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .fabric_iterations (fabric_iterations),
        .clk               (clk),
        .reset_n           (core_reset_n),
        .core_iterations   (core_iterations)
    );

    status_crossing u_status_crossing (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .core_status   (core_status),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .fabric_status (fabric_status)
    );

    // =========================================================================
    // Framer bus
    // =========================================================================

    framer_pipeline u_framer_pipeline (
        .clk            (clk),
        .scan_en        (scan_en),
        .fbus_in_data   (fbus_in_data),
        .fbus_in_valid  (fbus_in_valid),
        .fbus_out_data  (fbus_out_data),
        .fbus_out_valid (fbus_out_valid)
    );

endmodule
